source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_place.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set failures {}

# DLLx1 is transparent while its clock is low. Clocked by the launching tree, it holds the bit launched
# at the rising edge until the falling edge, so the next tree gets half a shift period of hold margin.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

# clock port behind a register, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# order by bands of the given height from the north, alternately west to east and east to west
proc serpentine {flops band} {
  set north 0
  foreach flop $flops {
    set north [expr {max($north, [lindex [$flop getLocation] 1])}]
  }
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {($north - $y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The first stage of a synchronizer must feed a register and nothing else, so a run of flops that
# ends at a latch or a port never ends on one. The last flop that is not such a stage moves to the end.
proc settle_end {flops} {
  global early_stages
  set last [expr {[llength $flops] - 1}]
  if {$last < 1 || ![dict exists $early_stages [lindex $flops end]]} {
    return $flops
  }
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![dict exists $early_stages [lindex $flops $i]]} {
      set flop [lindex $flops $i]
      return [concat [lreplace $flops $i $i] [list $flop]]
    }
  }
  return $flops
}

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc add_lockup {name data_net domain near {location {}}} {
  global block lockup_master lockups
  set latch [odb::dbInst_create $block $lockup_master $name]
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$block findBTerm $domain] getNet]
  [$latch findITerm Q] connect $net
  if {$location eq ""} {
    set location [$near getLocation]
  }
  lassign $location x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend lockups [list $name $domain [$near getName]]
  return $net
}

# repeaters on a straight line from a net's driver towards a point, at most repeater_span apart
set repeater_span 50.0
proc repeat_toward {net x1 y1 name} {
  global block dbu repeater_master repeater_span
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($repeater_span * $dbu))) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set repeater [odb::dbInst_create $block $repeater_master ${name}_$k]
    set output [odb::dbNet_create $block ${name}_net_$k]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {round($x0 + ($x1 - $x0) * $k / ($count + 1.0))}] \
      [expr {round($y0 + ($y1 - $y0) * $k / ($count + 1.0))}]
    $repeater setPlacementStatus PLACED
    set net $output
  }
  return $net
}

# A port held low by a tie of its own keeps its net and loses the tie. Any other port gets a new net.
proc free_port {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "scan_port_[$bterm getId]"]
    $bterm connect $net
    return $net
  }
  # an input keeps the buffer that placement set beside its pin, and the chain starts on its output
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match input_buffer_* [$inst getName]]} {
        return [[$inst findITerm Y] getNet]
      }
    }
    return $net
  }
  set drivers [$net getITerms]
  if {[llength [$net getBTerms]] == 1 && [llength $drivers] == 1
        && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
    return $net
  }
  $bterm disconnect
  set net [odb::dbNet_create $block "scan_port_[$bterm getId]"]
  $bterm connect $net
  return $net
}

# scan flops and their domains
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    lappend failures "no clock port found behind [$inst getName]"
    continue
  }
  lappend flops $inst
  dict set domains $inst $domain
}

# synchronizer stages other than the last
set stage_count [dict create]
foreach flop $flops {
  if {[regexp {^(.*sync)\.stage\\?\[(\d+)\\?\]} [$flop getName] -> prefix index]} {
    if {![dict exists $stage_count $prefix] || [dict get $stage_count $prefix] <= $index} {
      dict set stage_count $prefix [expr {$index + 1}]
    }
  }
}
set early_stages [dict create]
foreach flop $flops {
  if {[regexp {^(.*sync)\.stage\\?\[(\d+)\\?\]} [$flop getName] -> prefix index]
        && $index < [dict get $stage_count $prefix] - 1} {
    dict set early_stages $flop 1
  }
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "smb_partition"} {
    lappend partitions $inst
  }
}
set partitions [lsort -decreasing -command {apply {{a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $partitions]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set lockups {}

if {[llength $partitions] == 0} {

  # partition: bands of equal count from the north, each a serpentine that returns to the west edge
  set by_height [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  set inputs {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    lappend inputs [list $chain [[$pin getBBox] yMin]]
  }
  set inputs [lsort -integer -decreasing -index 1 $inputs]
  set band_target [expr {5 * $dbu}]
  set start 0
  set segments [dict create]
  for {set group 0} {$group < $chain_count} {incr group} {
    set size [expr {([llength $flops] + $chain_count - 1 - $group) / $chain_count}]
    set members [lrange $by_height $start [expr {$start + $size - 1}]]
    incr start $size
    set north [lindex [[lindex $members 0] getLocation] 1]
    set south [lindex [[lindex $members end] getLocation] 1]
    set bands [expr {max(2, 2 * round(double($north - $south) / (2 * $band_target)))}]
    set band [expr {($north - $south) / $bands + 1}]
    dict set segments [lindex $inputs $group 0] [serpentine $members $band]
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [settle_end [dict get $segments $chain]]
    set previous [free_port [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net [$flop findITerm QN] "scan_net_[$flop getId]"]
    }

    # port buffer beside the last flop, so the top's wire to scan_out loads no functional net
    set port_net [free_port [$block findBTerm "scan_out\[$chain\]"]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set chain_domains {}
    foreach flop $order {
      if {[dict get $domains $flop] ne [lindex $chain_domains end]} {
        lappend chain_domains [dict get $domains $flop]
      }
    }
    if {[llength $chain_domains] > 1} {
      lappend failures "chain $chain mixes domains $chain_domains without lockup latches"
    }
    dict set chains $chain [dict create order $order partition 0 domains $chain_domains]
  }

} else {

  # partition segments as stitched in the partition's own chain report
  set partition_lengths [dict create]
  set partition_report [open $::env(PARTITION_DIR)/reports/scan_chains.rpt]
  foreach line [split [read $partition_report] "\n"] {
    if {[regexp {^\s*(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s} $line -> chain length]} {
      dict set partition_lengths $chain $length
    }
  }
  close $partition_report
  set segments_per_partition [dict size $partition_lengths]
  if {$segments_per_partition * [llength $partitions] != $chain_count} {
    error "$segments_per_partition partition segments for [llength $partitions] partitions and $chain_count chains"
  }

  # Top segments of equal count along the strip, each sized so that it and its partition segment make
  # chains of equal length.
  set partition_total 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    incr partition_total [dict get $partition_lengths [expr {$chain % $segments_per_partition}]]
  }
  set target [expr {double([llength $flops] + $partition_total) / $chain_count}]
  set sizes {}
  set fractions {}
  set assigned 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ideal [expr {$target - [dict get $partition_lengths [expr {$chain % $segments_per_partition}]]}]
    lappend sizes [expr {int(floor($ideal))}]
    lappend fractions [list $chain [expr {$ideal - floor($ideal)}]]
    incr assigned [expr {int(floor($ideal))}]
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $fractions] 0 [expr {[llength $flops] - $assigned - 1}]] {
    lset sizes [lindex $item 0] [expr {[lindex $sizes [lindex $item 0]] + 1}]
  }

  set strip [serpentine $flops [expr {round(2.16 * $dbu)}]]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [lindex $sizes $chain]
    set segment [lrange $strip $start [expr {$start + $size - 1}]]
    incr start $size

    # clk flops first, then ring_clk flops, so a segment changes domain at most once
    # The scan_in ports are timed on clk. A ring_clk flop at the head of a chain put the port's input delay
    # under the 1.0 ns bound between clk and ring_clk in functional timing, which it missed by 393 ps.
    set groups [dict create]
    foreach flop $segment {
      dict lappend groups [dict get $domains $flop] $flop
    }
    set order {}
    set group_domains {}
    foreach domain [lsort -command {apply {{a b} {
      expr {$a eq "clk" ? -1 : $b eq "clk" ? 1 : [string compare $a $b]}
    }}} [dict keys $groups]] {
      lappend order {*}[settle_end [dict get $groups $domain]]
      lappend group_domains $domain
    }
    set partition [lindex $partitions [expr {$chain / $segments_per_partition}]]
    set segment_index [expr {$chain % $segments_per_partition}]
    dict set chains $chain [dict create order $order \
      partition [dict get $partition_lengths $segment_index] \
      domains [concat $group_domains [list "[$partition getName]/clk"]]]

    set previous [free_port [$block findBTerm "scan_in\[$chain\]"]]
    set previous_domain ""
    set latch_index 0
    set last_flop ""
    foreach flop $order {
      set domain [dict get $domains $flop]
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set previous [add_lockup "scan_lockup_${chain}_$latch_index" $previous $previous_domain $last_flop]
        incr latch_index
      }
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net [$flop findITerm QN] "scan_net_[$flop getId]"]
      set previous_domain $domain
      set last_flop $flop
    }

    # into the partition through a latch on the last flop's tree, then out to the port
    # The latch stands beside the partition's pin, since its output has only half a core cycle in
    # functional timing. The wire from the segment's last flop, which may lie a partition's height away,
    # gets repeaters and the whole transparent phase. The clock tree stage gives a clk latch a branch of
    # its own beside the partition, and a ring_clk latch stays on the ring tree.
    set partition_input [$partition findITerm "scan_in\[$segment_index\]"]
    lassign [$partition_input getAvgXY] found pin_x pin_y
    set beside [list [expr {round($pin_x - 2 * $dbu - [$lockup_master getWidth])}] [expr {round($pin_y)}]]
    set previous [repeat_toward $previous {*}$beside "scan_repeater_$chain"]
    set previous [add_lockup "scan_lockup_${chain}_$latch_index" $previous $previous_domain $last_flop $beside]
    $partition_input disconnect
    $partition_input connect $previous

    # the partition's scan output reaches its port through a buffer beside the pin, as every switching
    # port of the top does
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [free_port $port]
    set partition_output [$partition findITerm "scan_out\[$segment_index\]"]
    $partition_output disconnect
    set output_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $partition_output connect $output_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $output_net
    [$buffer findITerm Y] connect $port_net
    set pin [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {[$pin xMax] + round(1.0 * $dbu)}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
}

# SI ties left without a load
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match scan_tie_* [$inst getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties_removed
  }
}

# every flop on a chain, and no chain ending on an early synchronizer stage
foreach flop $flops {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL" || $net eq ""} {
    lappend failures "[$flop getName] has no scan input"
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend failures "[$flop getName] scan input still tied"
    }
  }
}
dict for {chain data} $chains {
  set order [dict get $data order]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set flop [lindex $order $i]
    if {![dict exists $early_stages $flop]} continue
    set next [lindex $order [expr {$i + 1}]]
    if {$next eq "" || [[[$next findITerm SI] getNet] getId] != [[[$flop findITerm QN] getNet] getId]} {
      lappend failures "chain $chain leaves synchronizer stage [$flop getName] for a latch or a port"
    }
  }
}

# legalization
detailed_placement
check_placement -verbose
global_connect

# chain report
set lengths {}
set report [open $reports/scan_chains.rpt w]
puts $report "[$block getName]: $chain_count chains, [llength $flops] scan flops in this level,\
[llength $lockups] lockup latches (DLLx1_ASAP7_75t_R), $ties_removed SI ties removed"
puts $report ""
puts $report [format "%5s  %-12s  %-12s  %6s  %6s  %9s  %7s  %-9s  %7s  %s" chain input output flops level \
                partition latches polarity wire_um domains]
dict for {chain data} $chains {
  set level_flops [llength [dict get $data order]]
  set length [expr {$level_flops + [dict get $data partition]}]
  lappend lengths $length
  set latch_count 0
  foreach latch $lockups {
    if {[string match "scan_lockup_${chain}_*" [lindex $latch 0]]} {
      incr latch_count
    }
  }
  set wire 0
  set previous ""
  foreach flop [dict get $data order] {
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  puts $report [format "%5d  %-12s  %-12s  %6d  %6d  %9d  %7d  %-9s  %7.0f  %s" $chain "scan_in\[$chain\]" \
                  "scan_out\[$chain\]" $length $level_flops [dict get $data partition] $latch_count \
                  [expr {$length % 2 ? "inverted" : "true"}] [expr {double($wire) / $dbu}] \
                  [string map {\\ {}} [join [dict get $data domains] " > "]]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts $report ""
puts $report [format "length: longest %d, shortest %d, spread %.2f %% of the shortest" $longest $shortest $spread]
if {$longest > 1200} {
  lappend failures "longest chain $longest flops, over 1,200"
}
if {$spread > 5.0} {
  lappend failures [format "chain lengths spread %.2f %%, over 5 %%" $spread]
}
if {[llength $lockups] > 0} {
  puts $report ""
  puts $report [format "%-20s  %-9s  %-52s  %s" latch clock from to]
  foreach latch $lockups {
    lassign $latch name clock from
    set output [[$block findInst $name] findITerm Q]
    set to {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend to "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    puts $report [format "%-20s  %-9s  %-52s  %s" $name $clock [string map {\\ {}} $from] \
                    [string map {\\ {}} [join $to " "]]]
  }
}
close $report
puts "chains $chain_count, longest $longest, shortest $shortest, lockup latches [llength $lockups]"

write_db $build/3_scan.odb
write_verilog $build/3_scan.v
write_def $build/3_scan.def

if {[llength $failures] > 0} {
  puts [join $failures "\n"]
  error "scan stitching of $top failed [llength $failures] checks"
}
