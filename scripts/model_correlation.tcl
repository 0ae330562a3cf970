set role    $::env(CORRELATION_ROLE)
set corner  $::env(CORRELATION_CORNER)
set reports $::env(CORRELATION_REPORTS)
file mkdir $reports

# cell views for the corner
source [file join [file dirname [info script]] .. flow cell_views.tcl]
read_cell_views $corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {$role eq "flat"} {

  # both levels flat, as scripts/flat_timing.tcl reads them
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $::env(CORRELATION_TOP_NETLIST)
  read_verilog $::env(CORRELATION_PARTITION_NETLIST)
  link_design smb_top
  read_spef $::env(CORRELATION_TOP_SPEF)
  set partitions {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "smb_partition"} {
      lappend partitions [get_full_name $inst]
      read_spef -path [get_full_name $inst] $::env(CORRELATION_PARTITION_SPEF)
    }
  }
  if {[llength $partitions] == 0} {
    error "no smb_partition instance in smb_top"
  }

  set ::clock_tree_built 1
  read_sdc $::env(CORRELATION_SDC)
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *]
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams

  # the port delays as read, for the wrapper
  write_sdc -digits 4 $reports/flat.sdc

} else {

  # the block's timing model in a wrapper of its own ports
  read_liberty $::env(CORRELATION_MODEL)
  read_verilog $::env(CORRELATION_WRAPPER)
  link_design smb_top_wrapper

  # the model's delay arcs take the chip's derate, as any cell's
  set clk_period      $::env(CORRELATION_CLK_PERIOD)
  set ring_clk_period $::env(CORRELATION_RING_CLK_PERIOD)
  source $::env(CORRELATION_CLOCKS)
  set_propagated_clock [all_clocks]
  source $::env(CORRELATION_PORTS)
}

# slack at every signal port
set slacks [open $reports/slack.tsv w]
puts $slacks "port\tdirection\tsetup_ps\thold_ps"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend values [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.2f $slack]}]
  }
  puts $slacks [join [list [get_full_name $port] $direction {*}$values] "\t"]
}
close $slacks

# clk arrival, midway between early and late
# the flat figure is the mean over all flip-flops and latches of both levels and the mean over the loads of
# the clk port, whose arrival carries the driving cell. the wrapper gives the arrival at the model's clk pin.
source /opt/signoff/sdc.tcl
proc arrival_at {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [lindex [dict values [dict get $arrival clk]] 0]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set clock [open $reports/clock.txt w]
if {$role eq "flat"} {
  lassign [::clock_arrival::measure clk] clock_name register_pins means
  set times {}
  dict for {pin corners} $register_pins {
    if {[string match fakeram_* [get_property [$pin instance] ref_name]]} continue
    lappend times [lindex [dict values $corners] 0]
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend loads [arrival_at $pin]
    }
  }
  if {[llength $times] == 0 || [llength $loads] == 0} {
    error "clk reaches no propagated register"
  }
  puts $clock [format "registers %d mean_ps %.2f min_ps %.2f max_ps %.2f pin_ps %.2f" [llength $times] \
                 [expr {[mean $times] * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
                 [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {[mean $loads] * 1e12}]]
} else {
  puts $clock [format "pin_ps %.2f" [expr {[arrival_at [get_pins u_block/clk]] * 1e12}]]
}
close $clock
puts "end"
