source $::env(FLOW_DIR)/setup.tcl
read_db $build/6_final.odb
set corner $::env(CORNER)
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
}

# The top's timing model is written by flow/top_model.tcl from the netlists and parasitics of both levels,
# because the scalar setup and hold arcs of the partition's view miss the slew the top delivers to its pins.
if {$top eq "smb_top"} {
  exit
}
read_timing_views [list $corner]
set_flow_rc

read_spef $build/6_final.spef
source $::env(FLOW_DIR)/timing_model.tcl
