set corner   $::env(FLAT_CORNER)
set mode_sdc $::env(FLAT_SDC)
set reports  $::env(FLAT_REPORTS)
set top_spef $::env(FLAT_TOP_SPEF)
file mkdir $reports

# cell views for the corner
# the fakeram views are typical only and serve both corners
source [file join [file dirname [info script]] .. flow cell_views.tcl]
read_cell_views $corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# both levels, linked hierarchically
# the top netlist only instantiates smb_partition, which the partition netlist defines. the partition is read
# last so that its definition stands even if the top netlist carries an empty module of that name.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design smb_top

set partitions {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "smb_partition"} {
    lappend partitions [get_full_name $inst]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] == 0} {
  error "no smb_partition instance in smb_top"
}

# parasitics
# each partition instance takes the partition's SPEF under its path. without a top SPEF, which is the case
# before the top is routed, the top's wires have no resistance or capacitance.
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# mode constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# on-chip variation
# the SRAM views are typical only, and their cells get 10% in place of 5%, as the core period budget counts
# the 218 ps clock-to-output as 240 ps
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *]
if {[llength $srams] == 0} {
  error "no SRAM instance found"
}
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

set summary [open $reports/summary.txt w]
puts $summary "corner $corner"
puts $summary "sdc $mode_sdc"
puts $summary "top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $summary "partitions [llength $partitions] [join $partitions { }]"
puts $summary "srams [llength $srams]"

# slack over the whole block
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $summary [format "%s wns_ps %.2f tns_ps %.2f" $check \
                   [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  report_checks -path_delay $side -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded \
    > $reports/$check.rpt
}

# slack of paths that cross a partition boundary
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    lappend boundary $pin
  }
}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max 1e30]
  set worst 1e30
  set negative 0
  set total 0.0
  foreach end $ends {
    set slack [$end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr negative
      set total [expr {$total + $slack}]
    }
  }
  if {[llength $ends] == 0} {
    error "no $check path crosses a partition boundary"
  }
  puts $summary [format "boundary_%s wns_ps %.2f tns_ps %.2f endpoints %d violating %d" $check \
                   [expr {$worst * 1e12}] [expr {$total * 1e12}] [llength $ends] $negative]
  report_checks -through $boundary -path_delay $side -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/boundary_$check.rpt
}

# clock arrivals of the clk registers
# the arrival of each flip-flop and latch is that of its active edge, midway between early and late, as the
# port budgets count it
lassign [::clock_arrival::measure clk] clock_name register_pins means
if {[dict size $register_pins] == 0} {
  error "clk reaches no propagated register"
}
set groups [dict create]
dict for {pin corners} $register_pins {
  set name [get_full_name $pin]
  set time [lindex [dict values $corners] 0]
  if {[string match fakeram_* [get_property [$pin instance] ref_name]]} continue
  set group top
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      set group $partition
      break
    }
  }
  dict lappend groups $group [list $time $name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set all_times {}
set group_means [dict create]
dict for {group entries} $groups {
  set times [lmap entry $entries {lindex $entry 0}]
  lappend all_times {*}$times
  dict set group_means $group [mean $times]
  set sorted [lsort -real -index 0 $entries]
  puts $summary [format "insertion %s registers %d mean_ps %.2f min_ps %.2f max_ps %.2f" $group [llength $times] \
                   [expr {[mean $times] * 1e12}] [expr {[lindex $sorted 0 0] * 1e12}] [expr {[lindex $sorted end 0] * 1e12}]]
}
set sorted {}
dict for {group entries} $groups {
  lappend sorted {*}$entries
}
set sorted [lsort -real -index 0 $sorted]
set block_mean [mean $all_times]
puts $summary [format "skew_ps %.2f registers %d min_ps %.2f %s max_ps %.2f %s mean_ps %.2f" \
                 [expr {([lindex $sorted end 0] - [lindex $sorted 0 0]) * 1e12}] [llength $sorted] \
                 [expr {[lindex $sorted 0 0] * 1e12}] [lindex $sorted 0 1] \
                 [expr {[lindex $sorted end 0] * 1e12}] [lindex $sorted end 1] [expr {$block_mean * 1e12}]]

# partition clock entry
# the arrival at the first cells inside each partition's clk port tells the partition's insertion delay
# apart from the top's
foreach partition $partitions {
  set entries {}
  foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk]} continue
    lappend entries [lindex [dict values [dict get $arrival clk]] 0]
  }
  if {[llength $entries] == 0} {
    error "no clk arrival at the clock entry of $partition"
  }
  puts $summary [format "clock_entry %s pins %d mean_ps %.2f" $partition [llength $entries] [expr {[mean $entries] * 1e12}]]
}

# sram clock advance against the registers of the same partition
foreach inst $srams {
  set pin [get_pins [get_full_name $inst]/clk]
  set name [get_full_name $pin]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk]} {
    error "no clk arrival at $name"
  }
  set time [lindex [dict values [dict get $arrival clk]] 0]
  set owner ""
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      set owner $partition
    }
  }
  if {$owner eq ""} {
    error "SRAM clock pin $name lies outside every partition"
  }
  puts $summary [format "sram %s arrival_ps %.2f advance_ps %.2f block_advance_ps %.2f" $name [expr {$time * 1e12}] \
                   [expr {([dict get $group_means $owner] - $time) * 1e12}] [expr {($block_mean - $time) * 1e12}]]
}

puts $summary "end"
close $summary
