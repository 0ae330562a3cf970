# standard cell views of one corner, for the OpenSTA sessions that time both levels
proc read_cell_views {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122 SEQ_220123} {
      lassign [split $group _] name date
      read_liberty [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
}
