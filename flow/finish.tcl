source $::env(FLOW_DIR)/setup.tcl
read_db $build/5_4_eco.odb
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

# M8 and M9 straps between the floorplan's
# The floorplan puts each net's M8 and M9 straps at its bumps and two more of each net between them. Sign-off's
# drop analysis takes each partition's current in on its M6 pins at the partition's centre, 25 um from the
# nearest VSS bumps, and read 2.26% on VSS there against 2.0%. Every gap between those straps that takes a
# 1.6 um strap with 1.2 um of space on each side gets one, nets alternating with their neighbours, which
# doubles the metal of both layers. M8 and M9 carry no signals, so the straps go in after routing, with
# the cut arrays of the grid's own vias at each crossing with a strap of the same net on M7, M8 or M9.
if {$top eq "smb_top"} {
  set tech [ord::get_db_tech]
  set strap_width [ord::microns_to_dbu 1.6]
  set strap_space [ord::microns_to_dbu 1.2]

  # centre, extent along the strap, width and net of every strap on a layer
  proc straps {layer} {
    global block
    set found {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
          if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX] $name]
          } else {
            lappend found [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] [$box getDY] $name]
          }
        }
      }
    }
    return [lsort -integer -index 0 $found]
  }

  proc gap_straps {layer} {
    global strap_width strap_space
    set existing [straps $layer]
    set added {}
    foreach this [lrange $existing 0 end-1] next [lrange $existing 1 end] {
      lassign $this centre low high width net
      set gap [expr {([lindex $next 0] - [lindex $next 3] / 2) - ($centre + $width / 2)}]
      set count [expr {int(($gap - $strap_space) / ($strap_width + $strap_space))}]
      if {$count <= 0} continue
      set space [expr {($gap - $count * $strap_width) / ($count + 1)}]
      for {set index 1} {$index <= $count} {incr index} {
        set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        set position [expr {$centre + $width / 2 + $index * ($space + $strap_width) - $strap_width / 2}]
        lappend added [list $position $low $high $strap_width $net]
      }
    }
    return $added
  }

  # the grid's own via between two layers, with as many cuts as a crossing of two straps takes
  proc crossing_via {bottom width height} {
    global block
    set template ""
    foreach via [$block getVias] {
      if {[[$via getBottomLayer] getName] eq $bottom && [$via hasParams]} {
        set template $via
        break
      }
    }
    if {$template eq ""} {
      error "no grid via above $bottom to copy"
    }
    set params [$template getViaParams]
    set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
    set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
    set columns [expr {($width - 2 * $enclosure_x + [$params getXCutSpacing]) / $pitch_x}]
    set rows [expr {($height - 2 * $enclosure_y + [$params getYCutSpacing]) / $pitch_y}]
    set name "strap_via_${bottom}_${width}_${height}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      $via setViaGenerateRule [$template getViaGenerateRule]
      $params setNumCutCols $columns
      $params setNumCutRows $rows
      $via setViaParams $params
    }
    return $via
  }

  set new_m8 [gap_straps M8]
  set new_m9 [gap_straps M9]
  set m7 [straps M7]
  set old_m8 [straps M8]
  set old_m9 [straps M9]
  set cuts 0
  foreach name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach strap $new_m8 {
      lassign $strap y low high width net
      if {$net ne $name} continue
      odb::dbSBox_create $swire [$tech findLayer M8] $low [expr {$y - $width / 2}] $high [expr {$y + $width / 2}] STRIPE
    }
    foreach strap $new_m9 {
      lassign $strap x low high width net
      if {$net ne $name} continue
      odb::dbSBox_create $swire [$tech findLayer M9] [expr {$x - $width / 2}] $low [expr {$x + $width / 2}] $high STRIPE
    }
    # crossings that involve a new strap
    foreach row [concat $old_m8 $new_m8] {
      lassign $row y low high height net
      if {$net ne $name} continue
      set new_row [expr {$row in $new_m8}]
      foreach column [concat $old_m9 $new_m9] {
        lassign $column x column_low column_high width column_net
        if {$column_net ne $name || (!$new_row && $column ni $new_m9)} continue
        if {$x < $low || $x > $high || $y < $column_low || $y > $column_high} continue
        odb::dbSBox_create $swire [crossing_via M8 $width $height] $x $y STRIPE
        incr cuts
      }
      if {!$new_row} continue
      foreach column $m7 {
        lassign $column x column_low column_high width column_net
        if {$column_net ne $name || $x < $low || $x > $high || $y < $column_low || $y > $column_high} continue
        odb::dbSBox_create $swire [crossing_via M7 $width $height] $x $y STRIPE
        incr cuts
      }
    }
  }
  puts "straps added between the floorplan's: [llength $new_m8] on M8, [llength $new_m9] on M9, $cuts via arrays"
}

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
