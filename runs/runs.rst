Runs
====

One line for each run of the flow that decided something. WNS and TNS are
setup at SS, hold is the worst hold slack at FF, overflow is the global
route estimate's total overflow, and area is the standard-cell area without
macros. Figures on paths through the SRAM macros rest on their typical-only
view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - first synthesis (first_synthesis.rst)
     - partition
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 31,744
     - 4,451
   * - first synthesis (first_synthesis.rst)
     - top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,017
     - n/a
   * - trial placement (trial_placement.rst)
     - partition
     - detailed placement
     - +96.5
     - 0
     - -6.3, before the tree
     - 0
     - not routed
     - 16,869
     - 9,449 with macros
   * - trial placement (trial_placement.rst)
     - top
     - detailed placement
     - +129.5
     - 0
     - not valid (flow SDC fault, fixed in d09d27e)
     - 0
     - not routed
     - 19,707
     - n/a
   * - placement at b75178b (trial_placement.rst)
     - partition
     - detailed placement
     - +96.5
     - 0
     - -6.3, before the tree
     - 0
     - not routed
     - 16,869
     - 9,449 with macros
   * - placement at b75178b (trial_placement.rst)
     - top
     - detailed placement
     - +13.1
     - 0
     - -5.3, before the tree, with the SDC of 8584a47
     - 0
     - not routed
     - 19,404
     - n/a
   * - partition back end trial (partition_backend_trial.rst)
     - partition
     - GDS, sign-off timing, layout and decks
     - +45.2
     - 0
     - +12.8
     - 0
     - 0
     - 17,915 endpoints
     - 2,660 cells
   * - partition back end, third run (partition_backend_trial.rst)
     - partition
     - GDS, sign-off timing, layout and decks
     - +45.0
     - 0
     - +5.7
     - 0
     - 0
     - 19,231
     - n/a
   * - stitched partition, 205.6 um floorplan (first_full_pass.rst)
     - partition
     - GDS, full sign-off (FAIL: ir 0.60% VDD)
     - +15.5
     - 0
     - +7.2
     - 0
     - 0
     - 19,231
     - n/a
   * - run of record, clean clone (signoff_first_pass.rst)
     - partition
     - GDS, hand-off views, full sign-off: PASS
     - +35.0
     - 0
     - +6.7
     - 0
     - 0
     - 20,310
     - 2,694 cells
   * - run of record, clean clone (signoff_first_pass.rst)
     - top
     - clock tree, stopped in hold repair (RSZ-0060)
     - -39.6 before repair
     - -50.2
     - -82.4 before repair
     - n/a
     - not routed
     - about 19,700 before the tree
     - n/a
   * - run of record, second try with a larger buffer budget (signoff_first_pass.rst)
     - top
     - global route (detailed routing running)
     - -45.6
     - -60.4
     - +1.8
     - 0
     - not routed
     - 28,922
     - n/a
   * - run of record, detailed route resumed (top_back_end.rst)
     - top
     - detailed route, stopped after its seventh pass
     - n/a
     - n/a
     - n/a
     - 0
     - 728 router violations, 716 of 747 at the partitions' west pins
     - 28,922
     - n/a
   * - second pass, clean clone of d15094d (top_back_end.rst)
     - top
     - clock tree
     - +2.9
     - 0
     - -49.1 (scan_enable to SE, left by repair)
     - n/a
     - not routed
     - n/a
     - n/a
   * - second pass, clean clone of d15094d (top_back_end.rst)
     - top
     - global route
     - +0.7
     - 0
     - +8.3
     - 0
     - not routed
     - 25,548
     - n/a
   * - second pass, clean clone of d15094d (top_back_end.rst)
     - top
     - detailed route, stopped after fifteen passes
     - n/a
     - n/a
     - n/a
     - 0
     - 50 router violations, all spacing to supply straps
     - 25,548
     - n/a
   * - clean build of 2bd0aa1 (full_build.rst)
     - partition
     - sign-off
     - +18.5
     - 0
     - +5.8
     - 0
     - 0
     - 20,210
     - 2,698
   * - clean build of 2bd0aa1 (full_build.rst)
     - top
     - clock tree
     - -26.4
     - -93.7
     - +14.1
     - n/a
     - not routed
     - n/a
     - n/a
   * - clean build of 2bd0aa1 (full_build.rst)
     - top
     - global route
     - -34.6
     - -101.7
     - -7.8
     - 0
     - not routed
     - n/a
     - n/a
   * - clean build of 2bd0aa1 (full_build.rst)
     - top
     - final, sign-off
     - -59.4
     - -161.8 (flow SDC)
     - -6.9
     - 0
     - 0 router violations
     - 25,898
     - n/a
   * - global route of 7f8cfaa on the clean build's partition (full_build.rst)
     - top
     - global route
     - +1.7
     - 0
     - +8.4
     - 0
     - not routed
     - n/a
     - n/a
   * - 7f8cfaa on the clean build's partition (full_build.rst)
     - top
     - final, extracted (flow SDC)
     - -58.8
     - -129.6
     - -10.7
     - 0
     - 0 router violations
     - n/a
     - n/a
   * - first 214.3 um partition of the closure pass (closure.rst)
     - partition
     - final, floorplan check
     - +12.4
     - 0
     - +9.8
     - 0
     - 0
     - n/a (53.78% utilization, over the bound)
     - n/a
   * - closure pass (closure.rst)
     - partition
     - global route
     - +20.0
     - 0
     - +6.6
     - 0
     - not routed
     - n/a
     - n/a
   * - closure pass (closure.rst)
     - partition
     - ECO, sign-off
     - +29.1
     - 0
     - +10.1
     - 0
     - 0
     - 21,531
     - 2,837
   * - trial top on the 214.3 um partition (closure.rst, load_bus.rst)
     - top
     - clock tree
     - -74.0
     - -366.8
     - +15.7
     - n/a
     - not routed
     - n/a
     - n/a
   * - closure pass, fitted clock RC, balance diverged (rc_correlation.rst)
     - top
     - clock tree
     - -8.7
     - -19.5
     - +14.6
     - n/a
     - not routed
     - n/a
     - n/a
   * - closure pass (closure.rst)
     - top
     - clock tree
     - +4.3
     - 0
     - +14.8
     - n/a
     - not routed
     - n/a
     - n/a
   * - closure pass (closure.rst)
     - top
     - global route
     - +2.2
     - 0
     - +11.8
     - 0
     - not routed
     - 34,528 with taps (global route log)
     - n/a
   * - closure pass (closure.rst)
     - top
     - routed, extracted before the ECO (flow SDC)
     - +8.9
     - 0
     - -6.8
     - 0
     - 0 router violations
     - n/a
     - n/a
   * - partition grid, M5 pitch from the macro pitch (partition_grid.rst)
     - partition
     - ECO, sign-off (SIGNOFF PASS)
     - +37.9
     - 0
     - +9.8
     - 0
     - 0
     - 21,290
     - 2,819
   * - closure top, ECO with abutting nets rerouted (top_signoff.rst)
     - top
     - ECO, detailed route stopped at 988 markers
     - n/a
     - n/a
     - n/a
     - n/a
     - 988 router markers
     - n/a
     - n/a
   * - closure top without ECO, signed-off partition (top_signoff.rst)
     - top
     - final, sign-off (SIGNOFF FAIL, 21 passed)
     - +2.0
     - 0
     - -6.4
     - 0
     - 0
     - 34,610
     - 5,448
   * - trial top, core leaves split at 40 um (top_signoff.rst)
     - top
     - global route
     - -27.1
     - -162.6
     - -12.6
     - n/a
     - not routed
     - n/a
     - n/a
   * - rebuilt top, committed flow on the signed-off partition (top_rebuild.rst)
     - top
     - detailed route
     - -36.0 (extracted, before the ECO)
     - -36.0
     - -7.7 (SS: -16.2)
     - 0
     - 0
     - n/a
     - n/a
   * - rebuilt top, ECO with free rows around new cells (top_rebuild.rst)
     - top
     - ECO, detailed route stopped at 111 markers
     - +5.3
     - 0
     - -3.5
     - n/a
     - 111 router markers
     - n/a
     - n/a
   * - trial top, a buffer beside each partition clk pin (top_rebuild.rst)
     - top
     - global route
     - 0.0
     - 0
     - -10.0
     - n/a
     - not routed
     - n/a
     - n/a
   * - trial top, partition pins balanced on global route parasitics (top_rebuild.rst)
     - top
     - global route
     - -13.1
     - -31.0
     - +7.2
     - n/a
     - not routed
     - n/a
     - n/a
   * - trial top, lockup branches set against their launching flops (top_rebuild.rst)
     - top
     - global route
     - -4.3
     - -5.8
     - -21.1
     - n/a
     - not routed
     - n/a
     - n/a
   * - clean build of 808d3be, partition (clean_build.rst)
     - partition
     - sign-off, SIGNOFF PASS
     - +37.9
     - 0
     - +9.8
     - n/a
     - 0 router violations
     - n/a
     - 2,819
   * - clean build of 808d3be, top (clean_build.rst)
     - top
     - global route
     - -7.3
     - -8.4
     - +5.2
     - n/a
     - not routed at this row
     - n/a
     - n/a
   * - rebuilt top, ECO with leaf buffers kept at their arrival (top_grid_eco.rst)
     - top
     - ECO, stopped in the first detailed route pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 456 markers in the first 30% of the first pass (114 without the leaf buffers)
     - n/a
     - n/a
   * - global route alone on 808d3be's balanced tree, resistance-aware (clock_layers.rst)
     - top
     - global route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - clean build of 547abeb, partition (clean_build.rst)
     - partition
     - sign-off, SIGNOFF PASS
     - +37.9
     - 0
     - +9.8
     - n/a
     - 0 router violations
     - n/a
     - 2,819
   * - clean build of 547abeb, top (clean_build.rst)
     - top
     - sign-off, SIGNOFF FAIL (slack and clocks open)
     - +7.5
     - 0
     - -12.8 (scan_in[3])
     - 0
     - 67 router markers, sign-off DRC and routing pass
     - n/a
     - 5,173
   * - build of 1f3f11f from the routed top of 547abeb, top (clean_build.rst)
     - top
     - ECO stage to sign-off (by hand), slack open on one endpoint
     - +24.4
     - 0
     - -4.9
     - n/a
     - 81 router markers (5 shorts), sign-off routing and LVS pass
     - n/a
     - n/a
   * - trial, core leaves split at 90 um and lockup stages beside the latches (clock_layers.rst)
     - top
     - global route (detailed route stopped in its third pass)
     - +0.7
     - 0
     - +7.6
     - 0
     - n/a
     - n/a
     - n/a
   * - first ECO pass of 52813a2 on the routed top of 547abeb, top (clean_build.rst)
     - top
     - ECO first pass to final (second pass left out), SIGNOFF PASS
     - +20.8
     - 0
     - +2.3
     - n/a
     - 156 router markers in the ECO's report, sign-off DRC and routing 0
     - n/a
     - 5,177
   * - both ECO passes of 420bcf8 on the routed top of 547abeb, top (clean_build.rst)
     - top
     - second ECO pass to final, own checks pass but flat timing
     - +22.2
     - 0
     - +4.1
     - n/a
     - 0 router violations in the second pass
     - n/a
     - n/a
   * - tabled partition views and second ECO pass of eb175bd on the first pass of 52813a2, routed top of 547abeb, top (partition_input_edges.rst)
     - top
     - final, SIGNOFF PASS on both levels, flat timing and every own check pass
     - +7.6
     - 0
     - +3.3
     - n/a
     - 0 router violations, sign-off DRC 0
     - n/a
     - 5,177
   * - build of the repaired TAP, partition (tap_power_up.rst)
     - partition
     - sign-off, SIGNOFF PASS (a first sign-off during the RTL change failed bench and the checks that use it)
     - +37.9
     - 0
     - +9.8
     - n/a
     - sign-off DRC, LVS and routing pass
     - n/a
     - 2,819
   * - build of the repaired TAP (f501954), top (tap_power_up.rst)
     - top
     - final, SIGNOFF PASS on both levels, every own check (scan shift after its bench fix)
     - +2.0
     - 0
     - +3.9
     - 0 at global route
     - 0 router violations, sign-off DRC 0
     - 33,547 placed
     - 5,164
   * - clean make signoff of 9fed1ae, partition (ring_reset_power_up.rst)
     - partition
     - sign-off, SIGNOFF PASS
     - +37.9
     - 0
     - +9.8
     - n/a
     - sign-off DRC, LVS and routing pass
     - 21,290 placed
     - 2,819
   * - clean make signoff of 9fed1ae, top (ring_reset_power_up.rst)
     - top
     - final, SIGNOFF PASS on both levels, every own check, make exit status 0
     - +2.0
     - 0
     - +4.9
     - 0 at global route
     - 0 router violations, sign-off DRC 0
     - 33,545 placed
     - 5,168
