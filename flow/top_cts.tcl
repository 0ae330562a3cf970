set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
read_db $build/3_scan.odb
read_timing_views {ss ff}
set_flow_rc
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/reports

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

# partition clock pins off the register tree
# The tree builder would hang the partitions on a macro tree of its own. They get a balanced spine
# instead, and the register tree is delayed to meet the registers inside them.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "smb_partition"} continue
  lappend partitions $inst
  [$inst findITerm clk] disconnect
}
set partitions [lsort -command {apply {{a b} {
  expr {[lindex [[$b findITerm clk] getAvgXY] 2] - [lindex [[$a findITerm clk] getAvgXY] 2]}
}}} $partitions]

# register tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
spread_clock_buffers {clkbuf_[0-9]*}
estimate_parasitics -placement

# partition spine
# Three levels of buffers at the midpoints of the column, its halves and its pairs give every partition
# pin the same wire length and the same number of stages from the clk port. Repeaters split each level's
# wire into segments of at most spine_segment, since one BUFx12f took 80 ps to drive 173 um.
set clock_port_net [[$block findBTerm clk] getNet]
set spine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set spine_x [expr {round(26.0 * $dbu)}]
set spine_segment [expr {60.0 * $dbu}]
set spine_index 0
proc spine_buffer {parent_net y} {
  global block spine_master spine_x spine_index
  set buffer [odb::dbInst_create $block $spine_master partition_clock_spine_$spine_index]
  set net [odb::dbNet_create $block partition_clock_spine_net_$spine_index]
  incr spine_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $spine_x [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}
proc pin_y {inst} {
  return [lindex [[$inst findITerm clk] getAvgXY] 2]
}
proc mean_y {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [pin_y $inst]}]
  }
  return [expr {$sum / [llength $insts]}]
}
proc spine {parent_net parent_y insts} {
  global spine_segment
  set y [mean_y $insts]
  set segments [expr {max(1, int(ceil(abs($y - $parent_y) / $spine_segment)))}]
  set net $parent_net
  for {set k 1} {$k <= $segments} {incr k} {
    set net [spine_buffer $net [expr {$parent_y + ($y - $parent_y) * $k / $segments}]]
  }
  if {[llength $insts] <= 2} {
    foreach inst $insts {
      [$inst findITerm clk] connect $net
    }
    return
  }
  set half [expr {[llength $insts] / 2}]
  spine $net $y [lrange $insts 0 [expr {$half - 1}]]
  spine $net $y [lrange $insts $half end]
}

# the spine hangs on the port net ahead of the register tree's root, which gets the delay stages
set register_root_net [odb::dbNet_create $block register_clock_root_net]
$register_root_net setSigType CLOCK
foreach iterm [$clock_port_net getITerms] {
  $iterm disconnect
  $iterm connect $register_root_net
}
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set delay_stage [odb::dbInst_create $block $delay_master register_clock_delay_0]
[$delay_stage findITerm A] connect $clock_port_net
[$delay_stage findITerm Y] connect $register_root_net
$delay_stage setLocation [expr {round(4.0 * $dbu)}] $port_y
$delay_stage setPlacementStatus PLACED
set delay_stages [list $delay_stage]
spine $clock_port_net $port_y $partitions
detailed_placement
estimate_parasitics -placement

# balance
# Each round adds delay stages ahead of the register tree, or ahead of the spine when the registers are
# late, until the mean register arrival at SS meets the partition pins' arrival plus the partition's own
# insertion delay within balance_tolerance.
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
proc top_registers {corner} {
  lassign [::clock_arrival::measure clk] clock_name register_pins register_mean
  set times {}
  dict for {pin corners} $register_pins {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend times [dict get $corners $corner]
  }
  return $times
}
proc top_mean {corner} {
  set times [top_registers $corner]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set balance_tolerance 6e-12
set stage_delay 20e-12
set spine_delay_stages 0
for {set round 0} {$round < 8} {incr round} {
  set top_mean [top_mean ss]
  set partition_mean [partition_registers_mean ss $partition_insertion_ss]
  set gap [expr {$partition_mean - $top_mean}]
  puts [format "balance round %d: top registers %.1f ps, partition registers %.1f ps, gap %.1f ps" $round \
          [expr {$top_mean * 1e12}] [expr {$partition_mean * 1e12}] [expr {$gap * 1e12}]]
  if {abs($gap) <= $balance_tolerance} break
  set stages [expr {max(1, int(round(abs($gap) / $stage_delay)))}]
  if {$gap > 0} {
    # registers early: more stages between the port and the register tree
    set last [lindex $delay_stages end]
    for {set i 0} {$i < $stages} {incr i} {
      set stage [odb::dbInst_create $block $delay_master register_clock_delay_[llength $delay_stages]]
      set net [odb::dbNet_create $block register_clock_delay_net_[llength $delay_stages]]
      $net setSigType CLOCK
      set output [[$last findITerm Y] getNet]
      [$last findITerm Y] disconnect
      [$last findITerm Y] connect $net
      [$stage findITerm A] connect $net
      [$stage findITerm Y] connect $output
      lassign [$last getLocation] x y
      $stage setLocation [expr {$x + round(3.0 * $dbu)}] $y
      $stage setPlacementStatus PLACED
      lappend delay_stages $stage
      set last $stage
    }
  } else {
    # registers late: stages ahead of the spine root
    set root [$block findInst partition_clock_spine_0]
    for {set i 0} {$i < $stages} {incr i} {
      insert_stage $root $delay_master partition_clock_delay_$spine_delay_stages
      incr spine_delay_stages
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # measured stage delay for the next round
  set moved [expr {abs(([partition_registers_mean ss $partition_insertion_ss] - [top_mean ss]) - $gap)}]
  if {$moved > 1e-12} {
    set stage_delay [expr {$moved / $stages}]
  }
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# timing repair, SS setup and FF hold
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_last_gasp -max_utilization 70
repair_timing -hold -hold_margin 15 -max_utilization 70
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# clock report
# Skew over both levels counts the top's registers at their own arrival and every partition's registers
# at its pin arrival plus the partition's mean insertion and its own spread, from its clock report.
set clock_report [open $reports/cts_clock.rpt w]
foreach corner {ss ff} {
  set insertion [set partition_insertion_$corner]
  set report [open $::env(PARTITION_VIEWS)/smb_partition_${corner}_clock.rpt]
  regexp {min ([0-9.]+) max ([0-9.]+)} [gets $report] -> inside_min inside_max
  close $report
  set times [top_registers $corner]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $clock_report [format "%s top registers %d: min %.1f max %.1f mean %.1f ps" $corner [llength $times] \
                        [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {[top_mean $corner] * 1e12}]]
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

# timing at both corners
set timing [open $reports/cts_timing.rpt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts $timing [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
                  [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                  [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                  [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
                  [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $timing
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/cts_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area

write_db $build/4_cts.odb
