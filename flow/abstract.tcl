source $::env(FLOW_DIR)/setup.tcl
read_db $build/6_final.odb
set corner $::env(CORNER)
read_timing_views [list $corner]
set_flow_rc

# write_timing_model would count the port driver into every arc, so set_driving_cell is dropped while
# the SDC is read
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

read_spef $build/6_final.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
}

# clock insertion for the level above
# The timing model folds the block's own tree into its arcs, so the top reads the partition's mean register
# arrival from this file to balance its registers against those inside the partition.
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure clk] clock_name register_pins register_mean
set arrivals {}
dict for {pin corners} $register_pins {
  lappend arrivals [dict get $corners $corner]
}
set insertion [open $build/${top}_${corner}_clock.rpt w]
puts $insertion [format "registers %d mean %.1f min %.1f max %.1f ps" [llength $arrivals] \
                   [expr {[dict get $register_mean $corner] * 1e12}] \
                   [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}]]
close $insertion
