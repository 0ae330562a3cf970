# constraints without the port budgets
# Port delays and loads are skipped because write_timing_model puts its own in their place, and the arcs are
# timed again below from zero input delays, which a delay with a reference pin would refuse. The driving cells
# are kept so that every arc sees their slew, and their delay is taken out of the arcs below.
foreach command {set_input_delay set_output_delay set_load} {
  rename $command flow_$command
  proc $command {args} {}
}

# edges at the constrained pins
# The top drives most of the partition's pins through long strip wires, with edges of 120 to 660 ps at SS
# on the routed top of 547abeb, where the driving cell gives 15 ps. Margins timed at the driving cell's
# edge alone put the reset path into partition 7 at +71.5 ps in the top's timing and at -4.8 ps in flat
# timing. The partition's margins are therefore timed at a range of edges and written as tables on the
# constrained pin's transition, and its data inputs drop their driving cell for it. The top's model, timed
# flat at 15 to 22 minutes a corner, keeps the driving cell's edge.
set input_slews [expr {$top eq "smb_partition" ? {10 40 80 160 320 640} : {}}]

# The kit's cells take at most 320 ps at an input (default_max_transition of its libraries). The partition's
# input pins carry the same limit, so that the top's repairs and sign-off hold the edges that the top
# delivers to the cells behind them.
set input_transition_limit 320
set driving_cells {}
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach command {set_input_delay set_output_delay set_load set_driving_cell} {
  rename $command {}
  rename flow_$command $command
}
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach drive $driving_cells {
  set ports [lmap port [lindex $drive end] {get_full_name $port}]
  if {[llength $input_slews] > 0} {
    set ports [lmap port $ports {expr {$port in $clock_ports ? $port : [continue]}}]
  }
  if {[llength $ports] > 0} {
    set_driving_cell {*}[lrange $drive 0 end-1] [get_ports $ports]
  }
}

set model $build/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model.nominal

# arcs of the nominal model
# Setup and hold margins are timed again with the derate, because the model writer ignores it and so misses
# the block's OCV, which flat timing and sign-off count. Delay arcs stay nominal because the level above
# derates them as it does any cell.
set checks {}
set clocked {}
set outputs {}
set channel [open $model.nominal]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {related_pin : "([^"]+)"} $line -> related]} continue
  if {![regexp {timing_type : (\w+)} $line -> type]} continue
  if {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
    dict set checks "$pin $related $type" {}
    dict set clocked $related $pin 1
  } elseif {$type in {rising_edge falling_edge}} {
    dict set outputs $pin {}
  }
}
close $channel

# zero input delay on each input from every clock that checks it
dict for {clock pins} $clocked {
  set_input_delay 0 -clock $clock -add_delay [get_ports [dict keys $pins]]
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# arrival at the nearest load of a port
# Arrival is taken at the loads because the driving cell's delay lands on the port's wire, and the level
# above adds its own driver at the pin.
proc load_arrival {port rf side} {
  set offset 0.0
  if {![catch {sta::find_clock $port} clock] && $clock ne "NULL"} {
    set offset [$clock time $rf]
  }
  set times {}
  foreach pin [get_pins -of_objects [[[sta::find_pin $port] term] net]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $side]
    if {[catch {$path arrival} time]} continue
    lappend times [expr {$time - $offset}]
  }
  if {[llength $times] == 0} {
    error "no arrival at the loads of $port"
  }
  return [tcl::mathfunc::min {*}$times]
}

# Each margin is data arrival less clock latency plus the check, the largest over the endpoints, as the
# model writer counts it, but is counted from the loads of both ports. Data arrival counts from its own
# launch edge because an input timed from two clocks can be launched by the other clock's edge.
proc check_margin {port clock edge type rf} {
  set side [expr {$type eq "setup" ? "max" : "min"}]
  set other [expr {$type eq "setup" ? "min" : "max"}]
  set data_start [load_arrival $port $rf $side]
  set clock_start [load_arrival $clock $edge $other]
  set worst ""
  foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 1e30] {
    set target [$end target_clk]
    if {$target eq "NULL" || [get_name $target] ne $clock} continue
    if {[[$end target_clk_edge] transition] ne [expr {$edge eq "rise" ? "^" : "v"}]} continue
    set launch [[[$end path] start_path] arrival]
    set data [expr {[$end data_arrival_time] - $launch - $data_start}]
    set latency [expr {[$end target_clk_delay] - $clock_start}]
    set margin [expr {$type eq "setup" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

set constrained [get_ports [lsort -unique [lmap key [dict keys $checks] {lindex $key 0}]]]
set margins {}
foreach slew [expr {[llength $input_slews] > 0 ? $input_slews : {driving}}] {
  if {$slew ne "driving"} {
    set_input_transition $slew $constrained
  }
  dict for {key values} $checks {
    lassign $key pin clock type
    regexp {^(setup|hold)_(rising|falling)$} $type -> check edge
    set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
    foreach rf {rise fall} {
      set margin [check_margin $pin $clock $edge $check $rf]
      dict set margins $key $rf [concat [expr {[dict exists $margins $key $rf] ? [dict get $margins $key $rf] : {}}] \
                                   [list $margin]]
    }
  }
}

# clock pin drive at the loads, midway between early and late like the nominal arcs
proc clock_drive {clock rf} {
  return [expr {([load_arrival $clock $rf min] + [load_arrival $clock $rf max]) / 2}]
}

# clock insertion for the level above
# The model folds the block's tree into its arcs, so the level above balances its registers against the
# mean register arrival behind each clock pin, which is written to the clock report with clk on the first
# line. Each register counts midway between early and late, and the early and late means follow. The top's
# figures include the partitions' registers because it is timed with the netlists of both levels.
proc register_arrivals {clock} {
  set drive [clock_drive $clock rise]
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set sides {}
    foreach side {min max} {
      set times [dict values [dict filter [::clock_arrival::edges $vertex $edge $side] key "$clock *"]]
      if {[llength $times] == 0} break
      lappend sides [expr {[tcl::mathfunc::$side {*}$times] - $drive}]
    }
    if {[llength $sides] == 2} {
      set mean [expr {([lindex $sides 0] + [lindex $sides 1]) / 2}]
      lappend arrivals [list 1 {*}$sides $mean $mean $mean]
    }
  }
  return $arrivals
}

set clocks [list clk {*}[lsort [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] clk]]]
set insertion [open $build/${top}_${corner}_clock.rpt w]
foreach clock $clocks {
  set arrivals [register_arrivals $clock]
  set registers 0
  lassign {0.0 0.0 0.0} mean early late
  set low 1.0
  set high -1.0
  foreach entry $arrivals {
    lassign $entry count entry_early entry_late first last entry_mean
    incr registers $count
    set mean [expr {$mean + $count * $entry_mean}]
    set early [expr {$early + $count * $entry_early}]
    set late [expr {$late + $count * $entry_late}]
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
  }
  if {$registers == 0} {
    error "$clock reaches no register"
  }
  puts $insertion [format "%s registers %d mean %.1f min %.1f max %.1f ps early %.1f late %.1f ps" $clock $registers \
                     [expr {$mean / $registers * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
                     [expr {$early / $registers * 1e12}] [expr {$late / $registers * 1e12}]]
}
close $insertion

# clock-to-output arcs of the hold view
# The FF view serves hold, and its arcs are moved to the earliest arrival of each output, with both
# arrivals timed without the derate. The model writer keeps the latest, which the level above would
# otherwise take for the early side of its hold check.
set drives {}
foreach clock $clocks {
  foreach rf {rise fall} {
    dict set drives $clock $rf [clock_drive $clock $rf]
  }
}
if {$corner eq "ff"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  dict for {pin values} $outputs {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    foreach rf {rise fall} {
      set early [[sta::vertex_worst_arrival_path_rf $vertex $rf min] arrival]
      set late [[sta::vertex_worst_arrival_path_rf $vertex $rf max] arrival]
      dict set outputs $pin $rf [expr {$early - $late}]
    }
  }
}

# patched model
set input [open $model.nominal]
set output [open $model.new w]
set table ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^(\s*)(\w+)\((scalar|template_\d+)\)(.*)$} $line -> indent table template tail]} {
    if {[llength $input_slews] > 0 && [dict exists $checks "$pin $related $type"] &&
        $table in {rise_constraint fall_constraint}} {
      puts $output "$indent$table\(input_transition\)$tail"
      puts $output "$indent  index_1(\"[join $input_slews {, }]\");"
      continue
    }
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
    if {[dict exists $checks "$pin $related $type"] && $table in {rise_constraint fall_constraint}} {
      set values [dict get $margins "$pin $related $type" $rf]
      if {"" in $values} {
        error "no endpoint for the $type arc of $pin at $related"
      }
      set numbers [join [lmap value $values {format %.5f [expr {$value * 1e12}]}] ,]
    } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
      set shift [dict get $drives $related [expr {$type eq "rising_edge" ? "rise" : "fall"}]]
      if {$corner eq "ff"} {
        set shift [expr {$shift - [dict get $outputs $pin $rf]}]
      }
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value - $shift * 1e12}]}] ,]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      set numbers [format %.5f [expr {$numbers - [dict get $drives $pin $rf] * 1e12}]]
    }
    set line "$head$numbers$tail"
  }
  puts $output $line
  if {[llength $input_slews] > 0 && [regexp {^(\s*)direction : input;} $line -> indent]} {
    puts $output "${indent}max_transition : $input_transition_limit;"
  }
  if {[llength $input_slews] > 0 && [string match "*nom_voltage*" $line]} {
    puts $output ""
    puts $output "  lu_table_template(input_transition) \{"
    puts $output "    variable_1 : constrained_pin_transition;"
    puts $output "    index_1(\"[join $input_slews {, }]\");"
    puts $output "  \}"
  }
}
close $input
close $output

file rename -force $model.new $model
file delete $model.nominal
