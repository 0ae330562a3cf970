# shared by the clock tree stages of both levels

# A net must not share its instance's name, or the SPEF reader takes its nodes for pins (STA-1652).
proc insert_stage {inst master name} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set parent [$input getNet]
  set stage [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  [$stage findITerm A] connect $parent
  [$stage findITerm Y] connect $net
  $input connect $net
  lassign [$inst getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
}

# A tap must sit on the free-running tree. Only buffers lie between a candidate and the clk port, since a
# tap behind a clock gate would stop the macro whenever that gate is off.
proc free_running {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# clock buffers apart
# In the first trial two BUFx12f branch buffers stood on one rail segment and read 7.9 mV of static drop
# against 2.8 allowed, while the rest of the grid stayed under 1.3 mV. Every branch buffer of the tree
# keeps buffer_gap of free rail to the next one in its own and the two adjacent rows. Leaf buffers are
# left alone, since moving them lengthens the wires that the leaf balancing has matched.
proc large_clock_buffers {pattern} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {![regexp {^BUFx(12|16|24)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend buffers $inst
  }
  return $buffers
}

proc spread_clock_buffers {pattern} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set buffer_gap [expr {round(3.0 * $dbu)}]
  for {set round 0} {$round < 3} {incr round} {
    set rows [dict create]
    foreach inst [large_clock_buffers $pattern] {
      lassign [$inst getLocation] x y
      dict lappend rows [expr {$y / $row_height}] [list $x [$inst getMaster] $inst]
    }
    # only the later of two crowded buffers moves, and each at most once a round
    set moved 0
    set moved_names [dict create]
    dict for {row buffers} $rows {
      foreach buffer [lsort -integer -index 0 $buffers] {
        lassign $buffer x master inst
        if {[dict exists $moved_names [$inst getName]]} continue
        foreach neighbour_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
          if {![dict exists $rows $neighbour_row]} continue
          foreach other [dict get $rows $neighbour_row] {
            lassign $other other_x other_master other_inst
            if {$other_inst eq $inst || $other_x < $x || ($other_x == $x && $neighbour_row < $row)} continue
            if {[dict exists $moved_names [$other_inst getName]]} continue
            if {$other_x - ($x + [$master getWidth]) < $buffer_gap} {
              set moved_x [expr {$x + [$master getWidth] + $buffer_gap}]
              $other_inst setLocation $moved_x [lindex [$other_inst getLocation] 1]
              $other_inst setPlacementStatus PLACED
              dict set moved_names [$other_inst getName] 1
              incr moved
            }
          }
        }
      }
    }
    detailed_placement
    puts "clock buffer spacing round $round: $moved buffers moved"
    if {$moved == 0} break
  }
}

# leaf balancing
# The tree builder leaves the leaves near the trunk up to 60 ps early against those at the ends of the
# level. Each early leaf buffer gets BUFx12 stages ahead of it until every leaf lies within 6 ps of the
# latest one. Block clock pins are not leaves of this tree.
proc leaf_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {![string match BUFx12* [[$inst getMaster] getName]]} continue
    dict lappend leaves $inst [dict get $corners ss]
  }
  set means {}
  dict for {inst times} $leaves {
    dict set means $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc balance_leaves {clock} {
  set stage_master   [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set stage_delay    20e-12
  set leaf_tolerance 6e-12
  set stage_index 0
  set touched {}
  set latest ""
  for {set round 0} {$round < 4} {incr round} {
    set leaves [leaf_arrivals $clock]

    # stage delay as measured on the leaves of the last round
    set measured {}
    foreach {inst before stages} $touched {
      lappend measured [expr {([dict get $leaves $inst] - $before) / $stages}]
    }
    if {[llength $measured] > 0} {
      set stage_delay [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
    }

    # the latest leaf of the built tree stays the reference, since a stage can overshoot by a few ps
    if {$latest eq ""} {
      set latest [tcl::mathfunc::max {*}[dict values $leaves]]
    }
    set touched {}
    set inserted 0
    dict for {inst mean} $leaves {
      set gap [expr {$latest - $mean}]
      if {$gap <= $leaf_tolerance} continue
      set stages [expr {min(2, max(1, int(round($gap / $stage_delay - 0.25))))}]
      for {set i 0} {$i < $stages} {incr i} {
        insert_stage $inst $stage_master ${clock}_balance_$stage_index
        incr stage_index
        incr inserted
      }
      lappend touched $inst $mean $stages
    }
    detailed_placement
    estimate_parasitics -placement
    set spread [expr {[tcl::mathfunc::max {*}[dict values $leaves]] - [tcl::mathfunc::min {*}[dict values $leaves]]}]
    puts [format "%s leaf balancing round %d: leaf spread %.1f ps, stage delay %.1f ps, %d stages" $clock $round \
            [expr {$spread * 1e12}] [expr {$stage_delay * 1e12}] $inserted]
    if {$inserted == 0} break
  }
}
