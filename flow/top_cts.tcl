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
balance_leaves clk
balance_leaves ring_clk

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

# delay stages
# A stage takes over every load of a clock net, so repeated calls on one net build a chain from its
# driver. The stages are small buffers placed beside the port, where they draw little current.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delay_index 0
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
  $stage setLocation [expr {round($x)}] [expr {round($y)}]
  $stage setPlacementStatus PLACED
}
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register tree hangs on its own net behind one delay stage, and the spine on the port net ahead of it.
lassign [port_location clk] port_x port_y
delay_stage $clock_port_net [expr {4.0 * $dbu}] $port_y
set register_root_net [[[$block findInst clock_delay_0] findITerm Y] getNet]
spine $clock_port_net $port_y $partitions
detailed_placement
estimate_parasitics -placement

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
proc balance {name gap_command early_command late_command} {
  set stage_delay 12e-12
  for {set round 0} {$round < 8} {incr round} {
    set gap [{*}$gap_command]
    puts [format "%s balance round %d: gap %.1f ps" $name $round [expr {$gap * 1e12}]]
    if {abs($gap) <= 6e-12} return
    # three quarters of the estimate, so that the gap closes from one side
    set stages [expr {max(1, int(round(0.75 * abs($gap) / $stage_delay)))}]
    for {set i 0} {$i < $stages} {incr i} {
      if {$gap > 0} {
        {*}$early_command
      } else {
        {*}$late_command
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set moved [expr {abs([{*}$gap_command] - $gap)}]
    if {$moved > 1e-12} {
      set stage_delay [expr {$moved / $stages}]
    }
  }
  error "$name did not balance in eight rounds"
}

proc spine_delay {} {
  global block delay_master delay_index
  insert_stage [$block findInst partition_clock_spine_0] $delay_master clock_delay_$delay_index
  incr delay_index
}

# top registers against the registers inside the partitions, which are late by their own insertion delay
proc register_gap {} {
  global partition_insertion_ss
  return [expr {[partition_registers_mean ss $partition_insertion_ss] - [top_mean clk ss]}]
}
balance clk register_gap [list delay_stage $register_root_net [expr {6.0 * $dbu}] $port_y] spine_delay

# ring_clk against clk
# The tester drives both clocks from one source in shift mode, where the paths between the two domains
# are timed for hold, so the ring tree gets the same insertion delay as the core registers.
proc ring_gap {} {
  return [expr {[top_mean clk ss] - [top_mean ring_clk ss]}]
}
set ring_port_net [[$block findBTerm ring_clk] getNet]
lassign [port_location ring_clk] ring_x ring_y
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
balance ring_clk ring_gap [list delay_stage $ring_port_net $ring_x [expr {$ring_y - 6.0 * $dbu}]] \
  [list remove_delay_stage $ring_port_net]

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# timing repair, SS setup and FF hold
# The partitions fill 86% of the top's core, so the utilization limit of the repairs is set above that and
# the west strip's own density is left to the placer's legalization. Every west input register is held
# against a reference register clocked 550 ps after the port, and 5% OCV on both clock paths costs up to
# 95 ps of hold at SS there. The first try stopped at the default buffer budget after 6,440 hold buffers
# for 2,836 endpoints, so the budget is raised.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_last_gasp -max_utilization 97
repair_timing -hold -hold_margin 15 -max_utilization 97 -max_buffer_percent 80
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
