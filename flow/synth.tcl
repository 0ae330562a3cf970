yosys -import

set top      $::env(LEVEL)
set build    $::env(BUILD_DIR)
set lib_dir  $::env(LIB_COPY_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner views, RVT first so that flops and ties are RVT
set logic_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_*.lib]

foreach lib [concat $logic_libs $seq_lib] {
  read_liberty -lib $lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# the hardened partition is read first and kept as a box with its ports only
if {$top eq "smb_top"} {
  read_slang --top smb_partition --ignore-assertions {*}$::env(PARTITION_RTL_FILES)
  blackbox smb_partition
}

# rtl
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -run :fine
opt -purge
synth -top $top -flatten -run fine:check -noabc
opt_clean -purge

# flop names survive mapping
splitnets
yosys rename -wire t:\$_*DFF*

# DFFHQx4 has no scan twin, so flops must map to DFFHQNx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic for delay, SLVT is left to the resizer
set abc_libs {}
foreach lib $logic_libs {
  if {![string match *SLVT* $lib]} {
    lappend abc_libs -liberty $lib
  }
}

# no -constr, because its buffering pass doubles the cell count and placement buffers better
abc -D $::env(CLOCK_PERIOD_PS) {*}$abc_libs {*}$dont_use_args

# ties and buffers
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert

set stat_args {}
foreach lib [concat $logic_libs $seq_lib [glob $platform/lib/NLDM/fakeram_256x*.lib]] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
