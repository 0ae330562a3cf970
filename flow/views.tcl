source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_place.odb
set corner $::env(CORNER)
read_timing_views [list $corner]
set_flow_rc

# write_timing_model would count the port driver into every arc, so set_driving_cell is skipped
# while the SDC is read
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

estimate_parasitics -placement
write_timing_model -library_name smb_partition_$corner -cell_name smb_partition \
  $::env(VIEWS_DIR)/smb_partition_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/smb_partition.lef
}
