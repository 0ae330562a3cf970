source $::env(FLOW_DIR)/setup.tcl

# The second pass repairs what the extraction of the first pass's routing still shows.
set pass $::env(ECO_PASS)
set input [expr {$pass == 1 ? "5_route" : "5_3_eco"}]
set output [expr {$pass == 1 ? "5_3_eco" : "5_4_eco"}]
set suffix [expr {$pass == 1 ? "" : "_$pass"}]
read_db $build/$input.odb
# the typical corner serves the clock pin slew of the top, the one level that misses it
set corners [expr {$top eq "smb_top" ? {ss ff tt} : {ss ff}}]
read_timing_views $corners
set_flow_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
if {$top ne "smb_top"} {
  read_sdc $::env(SDC_FILE)
}

set block [ord::get_db_block]
set reports $build/reports
set_thread_count $::env(ROUTE_THREADS)

proc timing_summary {} {
  set summary {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set slew [regexp -all {VIOLATED} [sta::redirect_string_end]]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -scenes $corner
    set capacitance [regexp -all {VIOLATED} [sta::redirect_string_end]]
    dict set summary $corner [list [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                                [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                                [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
                                [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}] $slew $capacitance]
  }
  return $summary
}

proc write_timing_table {channel label summary} {
  dict for {corner figures} $summary {
    puts $channel [format "%-7s %-6s %9.1f %10.1f %9.1f %10.1f %10d %9d" $label $corner {*}$figures]
  }
}

# parasitics of the routed layout
# Extraction orders every wire again in place and drops the router's patches, after which the detailed
# router reports broken connectivity on nets it never touched. The routed database is therefore extracted
# in a session of its own, and this session keeps the router's wires.
set ::env(DATABASE) $build/$input.odb
set ::env(SPEF) $build/$input.spef
exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr

# Nets that the repairs add or change have no extracted parasitics, so placement estimates stand in for
# them. The estimate runs first and the SPEF then replaces it on every routed net.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/$input.spef
}

# The top reads its constraints after the extraction, because the port budgets count from the register
# nearest the mean clock arrival, which read_sdc picks from the timing at hand. Read before the extraction,
# the reference sat 21 ps late at FF and the hold of scan_in[3] read +10.1 ps where sign-off read -11.3 ps.
# The partition keeps the earlier read, on which its views and sign-off rest.
if {$top eq "smb_top"} {
  read_sdc $::env(SDC_FILE)
}
set before [timing_summary]

# clock pins over the slew limit
# Sign-off holds every register clock pin to 60 ps at the typical corner. The stage reports the pins over
# it before and after the repair.
set clock_slew_limit 60.0
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes tt $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {match low high} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
    set worst [expr {max($worst, $high)}]
  }
  return $worst
}
proc slow_clock_pins {target} {
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[typical_slew $pin] > $target} {
      lappend slow $pin
    }
  }
  return $slow
}
set slow_clock_before [expr {$top eq "smb_top" ? [slow_clock_pins $clock_slew_limit] : {}}]
# The first pass aims below the limit, because extraction of the rerouted leaves moves their slew by a few
# picoseconds. The second pass mends only pins over the limit.
set clock_slew_target [expr {$pass == 1 ? 55.0 : $clock_slew_limit}]
set repeater_pins [expr {$top eq "smb_top" ? [slow_clock_pins $clock_slew_target] : {}}]

# what needs repair
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone, so the partition's repair
# keeps 10 ps. The top's own paths are timed by sign-off on the same extraction, and on the routed top of
# the closure pass a 10 ps margin asked for 128 hold cells at 130 endpoints, whose incremental route
# stopped at 988 markers after 30 passes, so the top keeps 3 ps.
set hold_margin [expr {$top eq "smb_top" ? 3 : 10}]
set hold_floor [expr {$pass == 1 ? $hold_margin : 0}]
set setup_miss 0
set hold_miss 0
set electrical_miss 0
dict for {corner figures} $before {
  lassign $figures setup_wns setup_tns hold_wns hold_tns slew capacitance
  if {$setup_wns < 0} { set setup_miss 1 }
  if {$hold_wns < $hold_floor} { set hold_miss 1 }
  if {$slew + $capacitance > 0} { set electrical_miss 1 }
}

# buffers without loads
# A leaf buffer whose copy took every sink was left driving nothing by the first pass of 52813a2
# (wire12510). Its output net has no parasitics, so flat timing could not judge the layout. Such buffers
# are removed with their nets, and the nets that fed them are routed again.
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match {BUF*} [$master getName]] && ![string match {HB*} [$master getName]] &&
      ![string match {INV*} [$master getName]]} continue
  set driver_pin [$inst getFirstOutput]
  if {$driver_pin eq "NULL"} continue
  set net [$driver_pin getNet]
  if {$net eq "NULL" || [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    lappend unloaded $inst
  }
}

set report [open $reports/eco$suffix.rpt w]
puts $report "stage   corner setup WNS  setup TNS  hold WNS   hold TNS  slew pins  cap pins"
write_timing_table $report before $before

if {!$setup_miss && !$hold_miss && !$electrical_miss && [llength $repeater_pins] == 0 && [llength $unloaded] == 0} {
  file copy -force $build/$input.odb $build/$output.odb
  puts $report "\nnothing to repair: setup and slew met, hold at least $hold_floor ps at both corners"
  puts $report "$output.odb is a copy of $input.odb"
  close $report
  exit
}

# placement and connections before repair
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}
set original_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set original_pins [$net getName] [lsort $pins]
}

# The incremental route must be open before the first edit, since it learns of the changed nets only
# through the database callbacks. Layers and adjustments are those of the global route stage.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top_layer 0.20
global_route {*}$route_options -start_incremental

# Edits made through odb bypass the repair's own bookkeeping of parasitics. A swapped master drops the
# estimate of its nets, which then time as ideal wires, and the next repair stops on the edited nets
# (EST-0104). The nets are therefore estimated on their own after each swap, and after the last edit
# every net is estimated again, the extraction read again and the changed nets estimated once more.
proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
proc estimate_again {nets} {
  global build corners input
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/$input.spef
  }
  estimate_nets [lsort -unique $nets]
}

set removed {}
set feeding {}
foreach inst $unloaded {
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend feeding [$iterm getNet]
    }
  }
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
if {[llength $feeding] > 0} {
  estimate_again $feeding
}

# repeaters on slow clock leaves
# The slow pins are far sinks of leaves that run 70 to 150 um along the strip, where the wire's RC and not
# the leaf buffer sets the slew. A repeater in series with the leaf adds its delay to the far sinks, and in
# front of a clock gate to the gate's whole tree. On the build of 1f3f11f one such repeater made every status
# snapshot register 25 ps later and left a hold miss of 4.9 ps. Each far group therefore gets whichever
# arrangement meets the slew target with the least change of clock arrival at the slow corner: a copy of the
# leaf buffer on the leaf's own input net, at the group or halfway to it, or repeaters in series at most
# 60 um apart. The arrivals are read on the placement estimate of the nets that the arrangement changes.
set repeater_master BUFx4f_ASAP7_75t_L
set repeater_radius [ord::microns_to_dbu 40]
set repeater_span [ord::microns_to_dbu 60]
set repeaters 0
set repeater_names 0
set repeater_nets {}
set repeater_choices {}
set repeated {}

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set latest 0.0
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners ss]} {
      set latest [expr {max($latest, [dict get $corners ss] * 1e12)}]
    }
  }
  return $latest
}
# The flat skew is the spread of all register arrivals, so a shift matters where it takes registers past
# the window of the top's register arrivals before repair, and it is measured at the registers that each
# watched pin clocks.
set register_arrivals {}
if {[llength $repeater_pins] > 0} {
  lassign [::clock_arrival::measure clk] clock_name register_pins register_means
  dict for {register register_corners} $register_pins {
    if {![dict exists $register_corners ss]} continue
    set iterm [sta::sta_to_db_pin $register]
    dict set register_arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [expr {[dict get $register_corners ss] * 1e12}]
  }
  set window_low [tcl::mathfunc::min {*}[dict values $register_arrivals]]
  set window_high [tcl::mathfunc::max {*}[dict values $register_arrivals]]
  puts [format "top register arrivals at SS before repair: %.1f to %.1f ps" $window_low $window_high]
}
proc register_range {iterm} {
  global register_arrivals
  set low ""
  set high ""
  set queue [list $iterm]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue term]
    set inst [$term getInst]
    set name [$inst getName]/[[$term getMTerm] getName]
    if {[dict exists $register_arrivals $name]} {
      set arrival [dict get $register_arrivals $name]
      set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
      set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
      continue
    }
    if {[dict exists $seen [$inst getName]] || ![regexp {^(BUF|ICG|INV|CKINV)} [[$inst getMaster] getName]]} continue
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend queue $load
        }
      }
    }
  }
  return [list $low $high]
}
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    dict set found [get_full_name $pin] [slow_arrival $pin]
  }
  return $found
}
proc build_stages {source_net loads master points} {
  global block repeater_names pass
  set net $source_net
  set stages {}
  foreach point $points {
    lassign $point x y
    set name clock_repeater_${pass}_$repeater_names
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block clock_repeater_net_${pass}_$repeater_names]
    incr repeater_names
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend stages $inst
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $stages
}
proc remove_stages {stages loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach inst [lreverse $stages] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
proc stage_nets {stages} {
  return [lmap inst $stages {[$inst findITerm Y] getNet}]
}

foreach pin $repeater_pins {
  if {[dict exists $repeated [get_full_name $pin]]} continue
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found seed_x seed_y
  set seed_distance [expr {abs($seed_x - $driver_x) + abs($seed_y - $driver_y)}]

  # the far sinks near the slow one share its repeaters
  set group {}
  set others {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set load_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {abs($x - $seed_x) + abs($y - $seed_y) > $repeater_radius || $distance < 0.6 * $seed_distance} {
      lappend others $load_pin
      continue
    }
    lappend group $load_pin
    dict set repeated [get_full_name $load_pin] 1
    incr sum_x $x
    incr sum_y $y
  }
  set group_iterms [lmap load_pin $group {sta::sta_to_db_pin $load_pin}]
  set center_x [expr {$sum_x / [llength $group]}]
  set center_y [expr {$sum_y / [llength $group]}]
  set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
  set stages [expr {max(1, int(ceil(double($distance) / $repeater_span)) - 1)}]

  # arrangements
  set series {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lappend series [list [expr {$driver_x + ($center_x - $driver_x) * $stage / ($stages + 1)}] \
                      [expr {$driver_y + ($center_y - $driver_y) * $stage / ($stages + 1)}]]
  }
  set options [list [list series $net $repeater_master $series]]
  set driver_input [$driver findITerm A]
  set watched [concat $group $others]
  set touched [list $net]
  if {[string match BUF* [[$driver getMaster] getName]] && $driver_input ne "NULL"} {
    set parent [$driver_input getNet]
    set halfway [list [expr {($driver_x + $center_x) / 2}] [expr {($driver_y + $center_y) / 2}]]
    set leaf_master [[$driver getMaster] getName]
    lappend options [list copy $parent $leaf_master [list [list $center_x $center_y]]]
    lappend options [list copy $parent $leaf_master [list $halfway]]
    lappend options [list copy $parent $repeater_master [list [list $center_x $center_y]]]
    lappend touched $parent
    foreach iterm [$parent getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend watched [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  estimate_nets $touched
  set arrivals_before [arrivals $watched]
  set ranges {}
  foreach watched_pin $watched {
    dict set ranges [get_full_name $watched_pin] [register_range [sta::sta_to_db_pin $watched_pin]]
  }
  set other_slews {}
  foreach load_pin $others {
    dict set other_slews [get_full_name $load_pin] [typical_slew $load_pin]
  }

  # each arrangement on trial
  set results {}
  foreach option $options {
    lassign $option kind source master points
    set built [build_stages $source $group_iterms $master $points]
    estimate_nets [concat $touched [stage_nets $built]]
    set slew 0.0
    foreach load_pin $group {
      set slew [expr {max($slew, [typical_slew $load_pin])}]
    }
    # the leaf's other sinks must not get slower than they were or than the target
    set others_met 1
    dict for {name other_slew} $other_slews {
      if {[typical_slew [get_pins $name]] > max($clock_slew_target, $other_slew + 1.0)} {
        set others_met 0
      }
    }
    set shift 0.0
    set excursion 0.0
    dict for {name arrival} [arrivals $watched] {
      set change [expr {$arrival - [dict get $arrivals_before $name]}]
      set shift [expr {max($shift, abs($change))}]
      lassign [dict get $ranges $name] low high
      if {$low ne ""} {
        set excursion [expr {max($excursion, $high + $change - $window_high, $window_low - $low - $change)}]
      }
    }
    lappend results [list $slew $shift $others_met $excursion]
    puts [format "  trial %s %s x%d: slew %.1f ps, arrival shift %.1f ps, %.1f ps past the window, other sinks met %d" \
            $kind $master [llength $points] $slew $shift $excursion $others_met]
    remove_stages $built $group_iterms $net
    estimate_nets $touched
  }

  # the least shift among those that meet the target, else the lowest slew
  set best ""
  foreach option $options result $results {
    lassign $result slew shift others_met excursion
    if {$slew <= $clock_slew_target && $others_met} {
      set score [list 0 $excursion $shift]
    } else {
      set score [list 1 $slew $shift]
    }
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1]) ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] == [lindex $best 1] && [lindex $score 2] < [lindex $best 2])} {
      set best [list {*}$score $option $result]
    }
  }
  lassign $best rank figure tie option result
  lassign $option kind source master points
  set built [build_stages $source $group_iterms $master $points]
  # a copy that takes every sink of the leaf replaces the leaf buffer, which would be left without loads
  if {$kind eq "copy" && [llength $others] == 0} {
    puts "clock repeaters: [$driver getName] has no loads left and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set touched [lrange $touched 1 end]
  }
  estimate_nets [concat $touched [stage_nets $built]]
  incr repeaters [llength $built]
  lappend repeater_nets {*}$touched {*}[stage_nets $built]
  lappend repeater_choices [list [get_full_name $pin] [llength $group] $kind $master [llength $points] \
                              {*}[lrange $result 0 1] [lindex $result 3]]
  puts [format "clock repeaters for %s (%d sinks): %s %s x%d, slew %.1f ps, arrival shift %.1f ps, %.1f ps past the window" \
          {*}[lindex $repeater_choices end]]
}

# The trials create and destroy nets through odb, after which the repairs stop on the estimator's state
# (EST-0104), so every net is estimated again and the extraction read again.
if {[llength $repeater_choices] > 0} {
  estimate_again $repeater_nets
}

# repair
set max_utilization [expr {$top eq "smb_top" ? 97 : 72}]
if {$electrical_miss} {
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization $max_utilization
}
# Removing a buffer merges two nets, and the incremental global route, which holds no route of the
# routed layout, stops on the merged net (GRT-0703). The setup repair therefore keeps every buffer.
if {$setup_miss} {
  repair_timing -setup -skip_buffer_removal -max_utilization $max_utilization
}
if {$top eq "smb_top"} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
if {$hold_miss} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
}

# hold endpoints that the repair leaves
# repair_timing -hold gives up (RSZ-0064) where its buffer at the driver would also delay a setup-critical
# load of the same net, as on read_valid[5] into partition 5 of the rebuilt top. A delay cell in front of
# the failing pin alone mends those: the smallest that lifts its hold to the margin and keeps setup met.
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set pin_delays {}
set delay_nets $repeater_nets
# the endpoints are read before any edit, which frees the path objects
set left_pins {}
if {$top eq "smb_top"} {
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    lappend left_pins [$path pin]
  }
}
foreach pin $left_pins {
  # output ports are left to the port budget
  if {[$pin is_top_level_port]} continue
  set load [sta::sta_to_db_pin $pin]
  set source_net [$load getNet]
  lassign [$load getAvgXY] found x y
  if {!$found} {
    set box [[$load getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set index [llength $pin_delays]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list [get_full_name $pin]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_pin_${pass}_$index -net_name hold_pin_net_${pass}_$index
  set delay_net [$load getNet]
  set delay_inst [[$delay_net getFirstOutput] getInst]
  set chosen ""
  foreach cell $delay_cells {
    $delay_inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_nets [list $source_net $delay_net]
    if {[get_property $pin slack_max] < 0} break
    set chosen $cell
    if {[get_property $pin slack_min] >= $hold_margin} break
  }
  if {$chosen eq ""} {
    $load disconnect
    odb::dbInst_destroy $delay_inst
    $load connect $source_net
    odb::dbNet_destroy $delay_net
    lappend delay_nets $source_net
    puts "hold at [get_full_name $pin]: no delay cell keeps setup met"
    continue
  }
  $delay_inst swapMaster [[ord::get_db] findMaster $chosen]
  estimate_nets [list $source_net $delay_net]
  lappend pin_delays [list [get_full_name $pin] $chosen [get_property $pin slack_min] [get_property $pin slack_max]]
  lappend delay_nets $source_net $delay_net
}
# the repairs above changed nets too, whose estimates a new read of the extraction would overwrite
if {[llength $delay_nets] > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    if {![dict exists $original_pins [$net getName]] || [dict get $original_pins [$net getName]] ne $pins} {
      lappend delay_nets $net
    }
  }
  estimate_again $delay_nets
}
# the hold repair can push the scan enable tree over the slew limit again
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization $max_utilization
}

# new and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    lappend added $name
  } elseif {[lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}

# free rows around the new cells
# Placed by the legalizer, the closure pass's new cells abutted routed cells, took the access points of
# their scan pins (DRT-1231) and left 246 markers that thirty router passes never reduced. Each new or
# resized cell is instead placed in the nearest free stretch of row that leaves clear_sites empty on both
# sides, and every other cell stays where it was routed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clear_sites 3
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set box [$row getBBox]
  lappend rows [list $row_y [$box xMin] [$box xMax] [$row getOrient]]
}
set moving [concat $added $resized]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lsort -integer [lmap row $rows {lindex $row 0}]] 0]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $moving [$inst getName]] >= 0} continue
  set box [$inst getBBox]
  set row_y [expr {$row_base + (([$box yMin] - $row_base) / $row_height) * $row_height}]
  for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
    dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
  }
}
proc free_spot {row_y row_min row_max width want_x} {
  global occupied site_width clear_sites
  set margin [expr {$clear_sites * $site_width}]
  set spans [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
  set best ""
  set start $row_min
  foreach span [concat $spans [list [list $row_max $row_max]]] {
    lassign $span low high
    # a block that reaches past the row's end, such as a partition, ends the row there
    set low [expr {min($low, $row_max)}]
    set first [expr {$start == $row_min ? $row_min : $start + $margin}]
    set last  [expr {($low == $row_max ? $row_max : $low - $margin) - $width}]
    if {$last >= $first} {
      set x [expr {max($first, min($last, $want_x))}]
      set x [expr {$row_min + (($x - $row_min + $site_width - 1) / $site_width) * $site_width}]
      if {$x <= $last && ($best eq "" || abs($x - $want_x) < abs($best - $want_x))} {
        set best $x
      }
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}
foreach name $moving {
  set inst [$block findInst $name]
  lassign [$inst getLocation] want_x want_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach row $rows {
    lassign $row row_y row_min row_max orient
    if {abs($row_y - $want_y) > 20 * $height} continue
    set x [free_spot $row_y $row_min $row_max $width $want_x]
    if {$x eq ""} continue
    set distance [expr {abs($x - $want_x) + abs($row_y - $want_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $row_y $orient]
    }
  }
  if {$best eq ""} {
    error "no free row near $name"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend occupied $y [list $x [expr {$x + $width}]]
}
check_placement -verbose
global_connect

# nets whose pins changed, moved or were added
set touched {}
foreach name $resized {
  dict set touched $name 1
}
dict for {name record} $original {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $record 2]} {
    dict set touched $name 1
  }
}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    lappend pins $name/[[$iterm getMTerm] getName]
    if {[dict exists $touched $name]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $original_pins [$net getName]] || [dict get $original_pins [$net getName]] ne [lsort $pins]} {
    lappend changed $net
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route {*}$route_options -end_incremental -congestion_report_file $reports/eco_congestion$suffix.rpt

# nets whose pins lose access
# A new cell can take the last access point of a neighbour's pin. The router then stops on that pin
# (DRT-1231) even though its net was never changed, so such nets are routed again as well.
pin_access
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      puts "no access to [$inst getName]/[[$iterm getMTerm] getName], routing [$net getName] again"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr rerouted
  }
}

# detailed route of the changed nets
# The router can still stop on a pin without access point (DRT-1231) on a net that kept its wires. That
# net's wires are destroyed and the route runs again, which helps only while such a net is left.
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc$suffix.rpt -output_maze $build/logs/${output}_maze.log \
                       -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set destroyed 0
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      puts "no access to $pin, routing [$net getName] again"
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      incr destroyed
    }
  }
  if {$destroyed == 0} {
    error $message
  }
}

set violations 0
set drc_report [open $reports/eco_drc$suffix.rpt]
foreach line [split [read $drc_report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc_report

# database before extraction, which drops the router's patches
write_db $build/$output.odb

# timing of the repaired layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner $corners {
  read_spef -corner $corner $build/$output.spef
}
set after [timing_summary]
set slow_clock_after [expr {$top eq "smb_top" ? [slow_clock_pins $clock_slew_limit] : {}}]
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/eco_setup_ss$suffix.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/eco_hold_ff$suffix.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical$suffix.rpt
report_design_area

write_timing_table $report after $after
puts $report ""
puts $report "cells added       [llength $added]"
puts $report "cells resized     [llength $resized]"
puts $report "cells removed     [llength $removed] without loads [join $removed]"
puts $report "clock repeaters   $repeaters"
foreach choice $repeater_choices {
  puts $report [format "  %s, %d sinks: %s %s x%d, slew %.1f ps, arrival shift %.1f ps, %.1f ps past the window at SS on the estimate" {*}$choice]
}
puts $report "clock pins over $clock_slew_limit ps at TT: [llength $slow_clock_before] before, [llength $slow_clock_after] after"
foreach pin $slow_clock_after {
  puts $report [format "  %s %.1f ps" [get_full_name $pin] [typical_slew $pin]]
}
puts $report "hold delay cells at single pins: [llength $pin_delays]"
foreach delay $pin_delays {
  puts $report [format "  %s %s, hold %.1f ps, setup %.1f ps before extraction" {*}$delay]
}
puts $report "nets rerouted     $rerouted"
puts $report "router violations $violations"
close $report
