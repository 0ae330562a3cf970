source $::env(FLOW_DIR)/setup.tcl
read_db $build/5_3_eco.odb
read_timing_views {ss ff}
set_flow_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set reports $build/reports

# filler in every row
# Plain fillers only, one set for each threshold flavour, since the placer matches the implant of the
# neighbours. Decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

# net names apart from instance names
# A net named like an instance breaks the SPEF reader (STA-1652) and Yosys, which reads the netlist flat.
# The scan ties and older clock stages have such nets, so each gets a suffix. Only the name changes.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# database and DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# extraction with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# timing at both corners from the SPEF
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set timing [open $reports/final_timing.rpt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts $timing [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
                  [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                  [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                  [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
                  [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $timing
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/final_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner >> $reports/final_clock.rpt
  report_clock_skew -hold -scenes $corner >> $reports/final_clock.rpt
}
report_design_area

# GDS from the DEF, with the platform layer map and the cells kept as instances
set blocks {}
if {$top eq "smb_top"} {
  set blocks [list -rd extra_lef=$::env(PARTITION_VIEWS)/smb_partition.lef -rd extra_gds=$::env(PARTITION_VIEWS)/6_final.gds]
}
exec klayout -zz -r $::env(FLOW_DIR)/stream_gds.py -rd def_file=$build/6_final.def -rd design_name=$top \
  -rd gds_file=$build/6_final.gds {*}$blocks >@ stdout 2>@ stderr
