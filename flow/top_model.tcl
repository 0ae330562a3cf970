set top    $::env(LEVEL)
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)

# cell views for the corner
source $::env(FLOW_DIR)/cell_views.tcl
read_cell_views $corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# both levels from their final netlists and parasitics
read_verilog $build/6_final.v
read_verilog $::env(PARTITION_DIR)/6_final.v
link_design $top
read_spef $build/6_final.spef
set partitions [get_cells -filter "ref_name == smb_partition" *]
if {[llength $partitions] == 0} {
  error "no smb_partition instance in $top"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_DIR)/6_final.spef
}

# typical-only macro views, derated as in the partition's constraints
set fakeram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $fakeram_cells
set_timing_derate -late -cell_delay 1.10 $fakeram_cells

source $::env(FLOW_DIR)/timing_model.tcl
