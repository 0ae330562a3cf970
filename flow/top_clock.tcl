# shared by the top's clock tree and global route stages

# partition insertion delay
# The partition's own tree lies inside its timing model, so the mean register arrival behind its clk pin
# comes from the file written with its views, one for each corner.
proc partition_insertion {corner} {
  set report [open $::env(PARTITION_VIEWS)/smb_partition_${corner}_clock.rpt]
  set line [gets $report]
  close $report
  if {![regexp {mean ([0-9.]+)} $line -> mean]} {
    error "no mean insertion delay in the partition's $corner clock report"
  }
  return [expr {$mean * 1e-12}]
}
set partition_insertion_ss [partition_insertion ss]
set partition_insertion_ff [partition_insertion ff]

# partitions from north to south
proc top_partitions {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "smb_partition"} {
      lappend partitions $inst
    }
  }
  return [lsort -command {apply {{a b} {
    expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
  }}} $partitions]
}
set partitions [top_partitions]

# delay stages
# A stage takes over every load of a clock net, so repeated calls on one net build a chain from its
# driver. The stages are small buffers placed near the spot that the caller gives, spread over four
# columns and eight rows around it: stacked beside the clk port they drew the top's worst static IR drop
# (2.54% at the MBIST workload, at x = 1.6 um, 36 um from the nearest VDD strap on M9).
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delay_index 0
while {[[ord::get_db_block] findInst clock_delay_$delay_index] ne "NULL"} {
  incr delay_index
}
proc delay_stage {net x y} {
  global block delay_master delay_index
  set stage [odb::dbInst_create $block $delay_master clock_delay_$delay_index]
  set output [odb::dbNet_create $block clock_delay_net_$delay_index]
  incr delay_index
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $output
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set column [expr {($delay_index / 8) % 4}]
  set row [expr {$delay_index % 8 - 4}]
  $stage setLocation [expr {round($x + $column * 2.7 * $dbu)}] [expr {round($y + $row * 2.16 * $dbu)}]
  $stage setPlacementStatus PLACED
}
proc remove_delay_stage {net} {
  foreach iterm [$net getITerms] {
    set stage [$iterm getInst]
    if {![string match clock_delay_* [$stage getName]]} continue
    set output [[$stage findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    return
  }
  error "no delay stage left on [$net getName]"
}
proc spine_delay {} {
  global block delay_master delay_index
  insert_stage [$block findInst partition_clock_spine_0] $delay_master clock_delay_$delay_index
  incr delay_index
}
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The search keeps no clock arrival at a block's clk pin, so it is read from the launch clock path of a
# report through the pin.
proc partition_arrival {inst corner} {
  global reports
  set pin [sta::find_pin "[$inst getName]/clk"]
  set file $reports/partition_clock_arrival.tmp
  report_checks -path_delay max -scenes $corner -through $pin -format full_clock_expanded > $file
  set report [open $file]
  set text [read $report]
  close $report
  file delete $file
  set name [string map {\\ {}} [$inst getName]]
  set edge 0.0
  foreach line [split $text "\n"] {
    regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+\^\s+(\S+)/clk \(smb_partition\)} $line -> time pin_name] && $pin_name eq $name} {
      return [expr {($time - $edge) * 1e-12}]
    }
  }
  error "no clock arrival at [$inst getName]/clk in the $corner report"
}
proc partition_registers_mean {corner insertion} {
  global partitions
  set sum 0.0
  foreach inst $partitions {
    set sum [expr {$sum + [partition_arrival $inst $corner] + $insertion}]
  }
  return [expr {$sum / [llength $partitions]}]
}

# the partitions' clk pins carry timing checks in their model, so they are kept out of the register mean
proc top_registers {clock corner} {
  lassign [::clock_arrival::measure $clock] clock_name register_pins register_mean
  set times {}
  dict for {pin corners} $register_pins {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend times [dict get $corners $corner]
  }
  return $times
}
proc top_mean {clock corner} {
  set times [top_registers $clock $corner]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Each round adds delay stages to the early side until the two means at SS lie within 6 ps. The gap is the
# late side's mean less the early side's, and each side names the command that delays it by one stage.
# Where one stage is worth more than twice that, as on global route parasitics, the gap may change sign
# from round to round, and the loop stops once it has changed sign and lies within one stage.
proc balance {name gap_command early_command late_command} {
  set stage_delay 12e-12
  set last_gap 0.0
  for {set round 0} {$round < 8} {incr round} {
    set gap [{*}$gap_command]
    puts [format "%s balance round %d: gap %.1f ps" $name $round [expr {$gap * 1e12}]]
    if {abs($gap) <= 6e-12} return
    if {$gap * $last_gap < 0 && abs($gap) < $stage_delay} return
    set last_gap $gap
    # three quarters of the estimate, so that the gap closes from one side
    set stages [expr {max(1, int(round(0.75 * abs($gap) / $stage_delay)))}]
    begin_tree_edit
    for {set i 0} {$i < $stages} {incr i} {
      if {$gap > 0} {
        {*}$early_command
      } else {
        {*}$late_command
      }
    }
    settle_tree
    set moved [expr {abs([{*}$gap_command] - $gap)}]
    if {$moved > 1e-12} {
      set stage_delay [expr {$moved / $stages}]
    }
  }
  error "$name did not balance in eight rounds"
}

# top registers against the registers inside the partitions, which are late by their own insertion delay
proc register_gap {} {
  global partition_insertion_ss
  return [expr {[partition_registers_mean ss $partition_insertion_ss] - [top_mean clk ss]}]
}

# ring_clk against clk
# The tester drives both clocks from one source in shift mode, where the paths between the two domains
# are timed for hold, so the ring tree gets the same insertion delay as the core registers.
proc ring_gap {} {
  return [expr {[top_mean clk ss] - [top_mean ring_clk ss]}]
}

# Skew over both levels counts the top's registers at their own arrival and every partition's registers
# at its pin arrival plus the partition's mean insertion and its own spread, from its clock report.
proc write_clock_report {file} {
  global partitions
  set clock_report [open $file w]
  foreach corner {ss ff} {
    set report [open $::env(PARTITION_VIEWS)/smb_partition_${corner}_clock.rpt]
    regexp {min ([0-9.]+) max ([0-9.]+)} [gets $report] -> inside_min inside_max
    close $report
    set times [top_registers clk $corner]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $clock_report [format "%s top registers %d: min %.1f max %.1f mean %.1f ps" $corner [llength $times] \
                          [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {[top_mean clk $corner] * 1e12}]]
    foreach inst $partitions {
      set pin [partition_arrival $inst $corner]
      set inside_low  [expr {$pin + $inside_min * 1e-12}]
      set inside_high [expr {$pin + $inside_max * 1e-12}]
      set low  [expr {min($low, $inside_low)}]
      set high [expr {max($high, $inside_high)}]
      puts $clock_report [format "%s %-32s clk pin %.1f ps, registers %.1f to %.1f ps" $corner [$inst getName] \
                            [expr {$pin * 1e12}] [expr {$inside_low * 1e12}] [expr {$inside_high * 1e12}]]
    }
    puts $clock_report [format "%s skew over both levels %.1f ps" $corner [expr {($high - $low) * 1e12}]]
  }
  close $clock_report
}

# long leaves
# A leaf buffer whose sinks span more than the limit in either direction keeps the sinks nearest to it,
# and the rest move to a new buffer of the same kind, driven from the same parent net and placed at their
# centre. This repeats until every leaf of the clock is within the limit.
proc split_long_leaves {clock limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span_limit [expr {$limit * $dbu}]
  set split_index 0
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_$clock [$inst getName]]} {
      lappend pending $inst
    }
  }
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span_limit} continue
    set axis [expr {$height >= $width ? 1 : 0}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set first  [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]
    lassign [$inst getLocation] driver_x driver_y
    set driver_position [expr {$axis ? $driver_y : $driver_x}]
    if {abs([lindex $first 0 $axis] - $driver_position) < abs([lindex $second end $axis] - $driver_position)} {
      set moved $second
    } else {
      set moved $first
    }
    while {[$block findInst ${clock}_split_$split_index] ne "NULL"} {
      incr split_index
    }
    set buffer [odb::dbInst_create $block [$inst getMaster] ${clock}_split_$split_index]
    set net [odb::dbNet_create $block ${clock}_split_${split_index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    puts [format "%s leaf %s spans %.1f um: %d sinks moved to %s" $clock [$inst getName] \
            [expr {max($width, $height) / $dbu}] [llength $moved] [$buffer getName]]
    lappend pending $inst $buffer
  }
}
