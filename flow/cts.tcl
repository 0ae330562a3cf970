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

# input port buffers
# Sign-off wants a buffer between an input and its gates where the input fans out (rst_n and load_valid
# went straight into logic). An input that feeds registers, or a single gate, stays as placed.
set input_master BUFx4_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
  set loads [[$bterm getNet] getITerms]
  set gates 0
  set registers 0
  foreach load $loads {
    set master [[[$load getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master]} {
      incr registers
    } elseif {![regexp {^(BUF|INV)} $master]} {
      incr gates
    }
  }
  if {[llength $loads] < 2 || $gates == 0 || $registers > 0} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu + 1.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set name [regsub -all {\W} [$bterm getName] _]
  insert_buffer -buffer_cell $input_master -net [string map {[ \\[ ] \\]} [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name input_buffer_$name -net_name input_buffer_net_$name
  puts "input buffer on [$bterm getName]"
}

# macro clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own that runs far from the registers. Their pins
# are hung on the register tree afterwards, at a point that clocks them a set time ahead of the flops.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend sram_pins $inst
  [$inst findITerm clk] disconnect
}

# register tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# branch buffers apart, ahead of the leaf balancing that makes up for the moves
spread_clock_buffers {clkbuf_[0-9]*}
estimate_parasitics -placement

# leaf balancing
balance_leaves clk

# tree taps for the macros
# Every macro gets its own BUFx12 beside its clock pin, fed from the tree net that puts the pin sram_advance
# ahead of the mean flop arrival at SS. Buffer delay at FF is about 0.6 of that at SS, so the advance there
# is about 45 ps, which covers most of the macros' 50 ps hold against flops clocked at the mean arrival.
# The advance also comes off the setup of the paths into the macros at SS, which is checked there.
set sram_advance 70e-12
set sram_window  {50e-12 95e-12}
lassign [::clock_arrival::measure clk] clock_name flop_pins flop_mean
set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUFx12* [[$inst getMaster] getName]] || [string match sram_clock_tap* [$inst getName]]} continue
  if {![free_running $inst]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0] rise 1]
  if {![dict exists $arrival clk ss]} continue
  lassign [$output getAvgXY] found x y
  lappend candidates [list $net [dict get $arrival clk ss] $x $y]
}
if {[llength $candidates] == 0} {
  error "no clock buffer output found to tap for the macros"
}

proc pick_tap {candidates target pin_x pin_y} {
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    # 1 ps of arrival error weighs as much as 4 um of wire
    set cost [expr {abs($arrival - $target) * 4e12 + (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

proc sram_arrival {inst corner} {
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0] rise 1]
  return [dict get $arrival clk $corner]
}

set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_index 0
set taps {}
foreach inst $sram_pins {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set target [expr {[dict get $flop_mean ss] - $sram_advance - 20e-12}]
  set buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$tap_index]
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_$tap_index]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect [pick_tap $candidates $target $pin_x $pin_y]
  [$buffer findITerm Y] connect $tap_net
  $iterm connect $tap_net
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$macro_box xMax] + 2 * $dbu}]
  } else {
    set x [expr {[$macro_box xMin] - 2 * $dbu - [$tap_master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend taps [list $inst $buffer $target $pin_x $pin_y]
  incr tap_index
}

# each round moves every tap by its measured error on legal placement, and every tap ends on the tree
# net that gave its smallest error, since the last move is not measured
set best [dict create]
for {set round 0} {$round < 5} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name flop_pins flop_mean
  set moved {}
  foreach tap $taps {
    lassign $tap inst buffer target pin_x pin_y
    set advance [expr {[dict get $flop_mean ss] - [sram_arrival $inst ss]}]
    set error [expr {$advance - $sram_advance}]
    set input [$buffer findITerm A]
    if {![dict exists $best $buffer] || abs($error) < [lindex [dict get $best $buffer] 1]} {
      dict set best $buffer [list [$input getNet] [expr {abs($error)}]]
    }
    if {abs($error) > 5e-12 && $round < 4} {
      set target [expr {$target + $error}]
      $input disconnect
      $input connect [pick_tap $candidates $target $pin_x $pin_y]
    }
    lappend moved [list $inst $buffer $target $pin_x $pin_y]
  }
  set taps $moved
}
dict for {buffer choice} $best {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $choice 0]
}
detailed_placement
estimate_parasitics -placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# timing repair, SS setup and FF hold
# Hold inside the partition reads 4 to 6 ps worse in flat timing across the hierarchy, and the routed trial
# kept only 5.7 of a 10 ps repair margin, so the block repairs to 15 ps.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_last_gasp -max_utilization 70
repair_timing -hold -hold_margin 15 -max_utilization 70
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# clock report
set clock_report [open $reports/cts_clock.rpt w]
lassign [::clock_arrival::measure clk] clock_name flop_pins flop_mean
foreach corner {ss ff} {
  set times {}
  dict for {pin corners} $flop_pins {
    lappend times [dict get $corners $corner]
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [dict get $flop_mean $corner]
  puts $clock_report [format "%s insertion delay over %d registers: min %.1f max %.1f mean %.1f ps, spread %.1f ps" \
                        $corner [llength $times] [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}] \
                        [expr {($high - $low) * 1e12}]]
}
foreach inst $sram_pins {
  set line [format "%-50s" [$inst getName]]
  foreach corner {ss ff} {
    set advance [expr {[dict get $flop_mean $corner] - [sram_arrival $inst $corner]}]
    append line [format "  %s advance %5.1f ps" $corner [expr {$advance * 1e12}]]
    if {$corner eq "ss"} {
      set ss_advance $advance
    }
  }
  lassign $sram_window window_low window_high
  if {$ss_advance < $window_low || $ss_advance > $window_high} {
    append line "  outside the window"
  }
  puts $clock_report $line
}
close $clock_report
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner >> $reports/cts_clock.rpt
  report_clock_skew -hold -scenes $corner >> $reports/cts_clock.rpt
}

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
