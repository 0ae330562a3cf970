set top      $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# physical views
proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
  }
  if {$::env(LEVEL) eq "smb_top"} {
    read_lef $::env(PARTITION_VIEWS)/smb_partition.lef
  }
}

# timing views, one scene per corner
proc read_timing_views {corners} {
  global platform
  set lib_dir $platform/lib/NLDM
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122 SEQ_220123} {
        lassign [split $group _] name date
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${name}_${vt}_${tag}_nldm_${date}.lib*]
      }
    }
    # the fakeram views are typical only and serve every corner
    foreach macro {fakeram_256x64 fakeram_256x128} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {$::env(LEVEL) eq "smb_top"} {
      read_liberty -corner $corner $::env(PARTITION_VIEWS)/smb_partition_$corner.lib
    }
  }
}

proc set_flow_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
