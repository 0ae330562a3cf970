source $::env(FLOW_DIR)/setup.tcl
read_db $build/5_route.odb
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
set ::env(DATABASE) $build/5_route.odb
set ::env(SPEF) $build/5_route.spef
exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr

# Nets that the repairs add or change have no extracted parasitics, so placement estimates stand in for
# them. The estimate runs first and the SPEF then replaces it on every routed net.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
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
set clock_slew_target 55.0
set repeater_pins [expr {$top eq "smb_top" ? [slow_clock_pins $clock_slew_target] : {}}]

# what needs repair
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone, so the partition's repair
# keeps 10 ps. The top's own paths are timed by sign-off on the same extraction, and on the routed top of
# the closure pass a 10 ps margin asked for 128 hold cells at 130 endpoints, whose incremental route
# stopped at 988 markers after 30 passes, so the top keeps 3 ps.
set hold_margin [expr {$top eq "smb_top" ? 3 : 10}]
set setup_miss 0
set hold_miss 0
set electrical_miss 0
dict for {corner figures} $before {
  lassign $figures setup_wns setup_tns hold_wns hold_tns slew capacitance
  if {$setup_wns < 0} { set setup_miss 1 }
  if {$hold_wns < $hold_margin} { set hold_miss 1 }
  if {$slew + $capacitance > 0} { set electrical_miss 1 }
}

set report [open $reports/eco.rpt w]
puts $report "stage   corner setup WNS  setup TNS  hold WNS   hold TNS  slew pins  cap pins"
write_timing_table $report before $before

if {!$setup_miss && !$hold_miss && !$electrical_miss && [llength $repeater_pins] == 0} {
  file copy -force $build/5_route.odb $build/5_3_eco.odb
  puts $report "\nnothing to repair: setup and slew met, hold at least $hold_margin ps at both corners"
  puts $report "5_3_eco.odb is a copy of 5_route.odb"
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
  global build corners
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
  }
  estimate_nets [lsort -unique $nets]
}

# repeaters on slow clock leaves
# The slow pins are far sinks of leaves that run 70 to 150 um along the strip, where the wire's RC and not
# the leaf buffer sets the slew. Repeaters are spaced evenly from the leaf buffer to the far sinks, at most
# 60 um apart, to shorten the wire each stage drives while their delay replaces the wire delay removed.
# Buffers beside the far sinks added their whole delay and moved arrival by up to 29 ps
# (runs/top_grid_eco.rst). The target is 55 ps because extraction of the rerouted leaves moves their slew
# by a few picoseconds.
set repeater_master BUFx4f_ASAP7_75t_L
set repeater_radius [ord::microns_to_dbu 40]
set repeater_span [ord::microns_to_dbu 60]
set repeaters 0
set repeater_nets {}
set repeated {}
foreach pin $repeater_pins {
  if {[dict exists $repeated [get_full_name $pin]]} continue
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found seed_x seed_y
  set seed_distance [expr {abs($seed_x - $driver_x) + abs($seed_y - $driver_y)}]

  # the far sinks near the slow one share its repeaters
  set group {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {abs($x - $seed_x) + abs($y - $seed_y) > $repeater_radius || $distance < 0.6 * $seed_distance} continue
    set load_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend group $load_pin
    dict set repeated [get_full_name $load_pin] 1
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $group]}]
  set center_y [expr {$sum_y / [llength $group]}]
  set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
  set stages [expr {max(1, int(ceil(double($distance) / $repeater_span)) - 1)}]

  # from the sinks back toward the leaf buffer
  set loads $group
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set x [expr {$driver_x + ($center_x - $driver_x) * $stage / ($stages + 1)}]
    set y [expr {$driver_y + ($center_y - $driver_y) * $stage / ($stages + 1)}]
    insert_buffer -buffer_cell $repeater_master -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
    incr repeaters
    set repeater_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    set repeater [[$repeater_net getFirstOutput] getInst]
    estimate_nets [list $net $repeater_net]
    lappend repeater_nets $repeater_net
    puts [format "clock repeater %s at %.1f %.1f um for %s" [$repeater getName] [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] [lmap load_pin $loads {get_full_name $load_pin}]]
    set loads [get_pins [$repeater getName]/A]
  }
  lappend repeater_nets $net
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
    -buffer_name hold_pin_$index -net_name hold_pin_net_$index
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
global_route {*}$route_options -end_incremental -congestion_report_file $reports/eco_congestion.rpt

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
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/5_3_eco_maze.log \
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
set drc_report [open $reports/eco_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc_report

# database before extraction, which drops the router's patches
write_db $build/5_3_eco.odb

# timing of the repaired layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco.spef
}
set after [timing_summary]
set slow_clock_after [expr {$top eq "smb_top" ? [slow_clock_pins $clock_slew_limit] : {}}]
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/eco_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/eco_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area

write_timing_table $report after $after
puts $report ""
puts $report "cells added       [llength $added]"
puts $report "cells resized     [llength $resized]"
puts $report "clock repeaters   $repeaters"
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
