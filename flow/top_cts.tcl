set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
read_db $build/3_scan.odb
read_timing_views {ss ff}
set_flow_rc clock
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/reports

source $::env(FLOW_DIR)/top_clock.tcl

# partition clock pins off the register tree
# The tree builder would hang the partitions on a macro tree of its own. They get a balanced spine
# instead, and the register tree is delayed to meet the registers inside them.
foreach inst $partitions {
  [$inst findITerm clk] disconnect
}

# The clk lockup latches ahead of the partitions' scan inputs stand beside the partitions' pins, away from
# the register tree in the strip, so they are left off it too. Those on ring_clk stay on the ring tree.
set clock_port_net [[$block findBTerm clk] getNet]
set entry_latches [dict create]
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match DLL* [[[$driver getInst] getMaster] getName]]} continue
    set latch [$driver getInst]
    if {[[$latch findITerm CLK] getNet] ne $clock_port_net} continue
    [$latch findITerm CLK] disconnect
    dict lappend entry_latches [$inst getName] $latch
  }
}

# register tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The ring and TAP registers lie sparse along the strip, and one ring_clk leaf spanned 141 um with 12 sinks,
# whose clock pins reached 165 ps of slew at TT against 60 ps. Fixed cluster limits for the whole tree
# instead left the clk leaves 222 ps apart, which leaf balancing could not close.
split_long_leaves ring_clk 40.0
split_long_leaves tck 40.0
spread_clock_buffers {clkbuf_[0-9]*}
estimate_parasitics -placement
balance_leaves clk
balance_leaves ring_clk

# partition spine
# Three levels of buffers at the midpoints of the column, its halves and its pairs give every partition
# pin the same wire length and the same number of stages from the clk port. Repeaters split each level's
# wire into segments of at most spine_segment, since one BUFx12f took 80 ps to drive 173 um.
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

# The register tree hangs on its own net behind one delay stage, and the spine on the port net ahead of it.
lassign [port_location clk] port_x port_y
delay_stage $clock_port_net [expr {4.0 * $dbu}] $port_y
set register_root_net [[[$block findInst clock_delay_0] findITerm Y] getNet]
spine $clock_port_net $port_y $partitions
detailed_placement
estimate_parasitics -placement

balance clk register_gap [list delay_stage $register_root_net [expr {6.0 * $dbu}] $port_y] spine_delay

# lockup branches
# Each partition's entry latches take their clock from its spine net through delay stages beside its
# clk pin, which bring them to the mean arrival of the registers inside the partitions. They then stay in
# step with the top's flops that launch into them.
set branches {}
dict for {name latches} $entry_latches {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set stage [odb::dbInst_create $block $delay_master clock_delay_$delay_index]
  set branch_net [odb::dbNet_create $block clock_delay_net_$delay_index]
  incr delay_index
  $branch_net setSigType CLOCK
  [$stage findITerm A] connect [$clock_pin getNet]
  [$stage findITerm Y] connect $branch_net
  $stage setLocation $spine_x [expr {round($pin_y)}]
  $stage setPlacementStatus PLACED
  foreach latch $latches {
    [$latch findITerm CLK] connect $branch_net
  }
  lappend branches [list $branch_net $latches $pin_y]
}
detailed_placement
estimate_parasitics -placement
set stage_delay 20e-12
for {set round 0} {$round < 8} {incr round} {
  set target [partition_registers_mean ss $partition_insertion_ss]
  lassign [::clock_arrival::measure clk] clock_name register_pins register_mean
  set arrivals [dict create]
  dict for {pin corners} $register_pins {
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners ss]
  }
  set added 0
  set worst 0.0
  foreach branch $branches {
    lassign $branch branch_net latches pin_y
    set sum 0.0
    foreach latch $latches {
      set sum [expr {$sum + [dict get $arrivals [$latch getName]]}]
    }
    set gap [expr {$target - $sum / [llength $latches]}]
    set worst [expr {max($worst, abs($gap))}]
    if {$gap <= 6e-12} continue
    set stages [expr {max(1, int(round(0.75 * $gap / $stage_delay)))}]
    for {set i 0} {$i < $stages} {incr i} {
      delay_stage $branch_net $spine_x $pin_y
      incr added
    }
  }
  puts [format "lockup branches round %d: worst gap %.1f ps, %d stages" $round [expr {$worst * 1e12}] $added]
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}

set ring_port_net [[$block findBTerm ring_clk] getNet]
lassign [port_location ring_clk] ring_x ring_y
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
# for 2,836 endpoints, so the budget is raised. The kit's hold cells (HB1xp67 to HB4xp67), which the
# platform bars with the other small cells, are freed for this repair alone: with them the same endpoints
# took 2,934 cells in place of 6,446 BUFx2, and the middle of the strip keeps that much more room.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_last_gasp -max_utilization 97
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -max_utilization 97 -max_buffer_percent 80
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# hold buffers load the nets they split, so slew is repaired once more after them
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# clock report
write_clock_report $reports/cts_clock.rpt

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
