Partition back end trial
========================

The partition placed on the RTL of commit aede6a0 (without stitched scan
chains) was taken through the clock tree, global and detailed routing, fill,
extraction, GDS and its hand-off views with the back-end scripts
(flow/cts.tcl, global_route.tcl, route.tcl, finish.tcl, abstract.tcl, rules
in flow/backend.mk), in a build folder of its own. ``signoff run
signoff/smb_partition.toml --only timing,layout,decks`` then ran on a copy of
the configuration that points at that folder.

.. image:: partition_backend_trial/smb_partition_routed.png

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - FF hold WNS
     - other
     - runtime
   * - clock tree
     - +4.3 ps
     - +10.0 ps
     - insertion at SS 318 to 363 ps (mean 344), 45 ps spread. Macro clock
       pins 67 to 73 ps early at SS, 45 to 50 ps at FF
     - 140 s
   * - global route
     - +7.7 ps
     - +10.0 ps
     - no overflow
     - 105 s
   * - detailed route (8 threads)
     -
     -
     - 0 router violations
     - 1,522 s
   * - final, extracted (sign-off)
     - +45.2 ps
     - +12.8 ps
     - 24.9 mW on the workload
     - 78 s

The first sign-off run passed placement, grid, routing, LVS, DRC (the flow's
deck on 38 of 189 windows, stock-block rules aside), parasitics, corners,
slack in all four modes at both corners, clocks, constraints and exceptions.
It failed two checks:

- electrical: 16 pins over the 320 ps slew limit at SS in every mode, and
  ``load_valid`` and ``rst_n`` reaching logic with no port buffer. The
  scripts were changed and a second run passed electrical (25 of 25).
- ir: 0.74% on VDD and 0.90% on VSS against the partition's 0.4%, worst at
  clock buffers near the middle of the die, fed over the 48 M6 pin shapes of
  each net. The partition grid needs denser straps, which has not been done.

In the second run the power and IR checks could not run, because the
``workload`` bench run failed on the final netlist. Three of the six SRAM clock taps had
landed on clock-gated branches of the tree, so those macros stopped whenever
a gate was off and the reads returned all-zero blocks. The tap is now only
placed on buffers that lead straight back to the ``clk`` port.

A third run repeated the whole back end on the placement of commit b75178b
with the final scripts (the picture above):

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - FF hold WNS
     - other
     - runtime
   * - clock tree
     - +8.1 ps
     - +10.1 ps
     - insertion at SS 338 to 373 ps (mean 351), 34.6 ps spread over 2,766
       flip-flops. SRAM clocks 48.6 to 75.9 ps early at SS, 1,448 hold
       buffers
     - 143 s
   * - global route
     - +14.2 ps
     - +10.0 ps
     - no overflow, M6 over the macro band 23 to 45% of tracks
     - 123 s
   * - detailed route (8 threads)
     -
     -
     - 0 router violations
     - 1,320 s
   * - final, extracted (sign-off)
     - +45.0 ps
     - +5.7 ps
     - 19,231 placed cells, 24.8 mW on the workload
     - 66 s

Sign-off (timing, layout, decks) passed slack in all four modes, clocks (53
ps skew, 31 ps port skew), routing, DRC, LVS, power, placement, grid and
macros. It failed IR drop (VDD 1.13%, VSS 0.96% against 0.4%, worst at the
clustered branch buffers of the clock tree) and max slew on 4 pins (worst
327 ps against 320 ps at SS). The FF hold of 5.7 ps is below the 10 ps kept
for flat timing, and one SRAM clock ended 1.4 ps outside its 50 to 95 ps
window.

This trial did not take the stitched scan database as the clock tree's
input, and the top's back end, flat timing and IR at 1.25 times peak power
were not run.
