Trial placement
===============

Both levels were taken through synthesis, floorplan, power grid, scan flop
replacement, global and detailed placement with the project's flow (flow/,
``make partition-place top-place``) on the RTL of commit aede6a0 and the flow
of commit d09d27e. Timing is at SS and FF with 5% OCV on cells and nets, 10%
on the SRAM macros and 30 ps of setup uncertainty, with ideal clocks.

.. image:: trial_placement/smb_partition_place.png

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - die (um)
     - 205.632 x 86.72
     - 240.192 x 693.76
   * - zones (um)
     - west 30.7, channels 12.0, east 43.4
     - west strip 29.4, east strip 5.2
   * - placed cells (no taps)
     - 16,869
     - 19,707
   * - utilization
     - 53.19%
     - n/a
   * - Vt mix (RVT, LVT, SLVT)
     - 18.5%, 81.5%, 0%
     - 30.7%, 69.3%, 0%
   * - SS setup WNS, TNS
     - +96.5 ps, 0
     - +129.5 ps, 0
   * - FF setup WNS
     - +249.9 ps
     - +308.2 ps
   * - hold before the tree (SS, FF)
     - -5.4 ps, -6.3 ps
     - see below
   * - global route overflow
     - 0
     - 0
   * - scan flip-flops
     - 2,766 (4 segments of 692)
     - 5,018
   * - runtime of placement
     - 214 s
     - 272 s

The partition's worst setup path runs from ``test_mode`` (a static TAP bit
with a 500 ps input budget) to a channel's read flag. M6 use over the macro
band (DR-11) peaks over the third data macro at 536 of 1,350 tracks, and the
global route estimate has no overflow on any layer (M6 at 32% use).

The placement was repeated on commit b75178b, after the TAP and read
steering changes. The partition's figures did not move. The top placed 19,404
cells with a setup WNS of +13.1 ps at SS (worst path into the read request
counters), within the 5% target but much closer than before, and its
pre-tree hold at FF read -3.9 ns.

The top's hold figure of -36 ns came from the flow SDC. The ten-cycle
multicycle on ``scan_enable`` also caught flip-flops on ``ring_clk``, whose
period is five times longer, and moved their hold check by 36 ns. The
multicycle is now split by clock (commit d09d27e). The -3.9 ns of the repeated
run had the same cause. For the ``ring_clk`` flip-flops the hold multicycle
was counted in launch-clock (1 ns) cycles. Counted at the capture end
(``-end``, commit 8584a47), the worst pre-tree hold at FF on the same placed
top is -5.3 ps. Hold is repaired after the clock tree.

The floorplan check (``make partition-check top-check``) passed on both
databases. It was seen to fail on a copy of the placed partition with one
data macro turned to R0, and on the earlier RTL, whose 1,625 flip-flops a
segment broke the scan bound.

The clock tree and hold repair, routing, the partition's typical timing view
(sign-off's typical corner needs it) and a top picture that draws the
partition outlines were still open after this run.
