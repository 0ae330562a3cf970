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
     - insertion at SS 318 to 363 ps (mean 344), 45 ps spread; macro clock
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

In the second run the power and IR checks could not run: the ``workload``
bench run failed on the final netlist (partition 0, index 0, a wrong block at
cycle 673). Zero-delay gate-level simulation of flip-flops behind the
partition's clock gates is the first suspect, since the scan trial saw a
gated flip-flop take its neighbour's new value without a clock-to-output
delay. It has not been diagnosed.

Not done in this trial: the stitched scan database as the clock tree's
input, the top's back end, flat timing, and IR at 1.25 times peak power.
