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
write_timing_model -library_name smb_partition_$corner -cell_name smb_partition $build/smb_partition_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/smb_partition.lef
}
