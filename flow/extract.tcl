source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DATABASE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
