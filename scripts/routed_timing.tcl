source $::env(FLOW_DIR)/setup.tcl
set_thread_count 4
read_db $build/5_route.odb
read_timing_views {ss ff}
set_flow_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_route.spef
}
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "ROUTED %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
          [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
          [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
          [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
          [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_check_types -max_slew -max_capacitance -violators > $build/reports/routed_electrical.rpt
report_checks -path_delay max -scenes ss -format end -group_path_count 5 > $build/reports/routed_setup_endpoints_ss.rpt
report_checks -path_delay min -scenes ff -format end -group_path_count 5 > $build/reports/routed_hold_endpoints_ff.rpt
