First full pass
===============

Both levels were taken from the scan-stitched placement through the clock
tree, global and detailed routing, fill, extraction and GDS with the stage
scripts in flow/ and the rules in flow/backend.mk. This record gives the
runs that changed the flow on the way, and the fixes that followed. The run
of record, from a clean checkout, is in the run record Sign-off, first pass.

Partition supply drop at the clock branch buffers
-------------------------------------------------

The third trial of the partition failed sign-off's ``ir`` check at 1.13%
(VDD) and 0.96% (VSS) against 0.4%. The drop was local: 99% of the rail
pins were within 1.26 mV, and the worst points were two BUFx12f branch
buffers of the clock tree stacked in adjacent rows on one rail segment::

    fail drop/VDD: 1.1304 % (at most 0.4), 7.91 mV at clkbuf_3_3_0_clk_regs (66.852, 73.44)
    fail drop/VSS: 0.96014 % (at most 0.4), 6.72 mV at clkbuf_3_0_0_clk_regs (73.818, 46.71)

The M5 straps were 5.4 um apart, twice the pitch of the platform's own grid,
so each rail segment between two straps was long and reached only two via
stacks. The straps now repeat every 2.7 um. With that grid and branch
buffers moved apart by a pass that did not converge, the partition (old
205.6 um floorplan, stitched chains) read:

.. list-table::
   :header-rows: 1

   * - run
     - M5 pitch
     - VDD drop
     - VSS drop
     - worst point
   * - third trial, workload run
     - 5.4 um
     - 1.13%
     - 0.96%
     - two stacked branch buffers
   * - stitched partition, MBIST run
     - 2.7 um
     - 0.60%
     - under 0.4%
     - two stacked branch buffers (clkbuf_3_4_0, clkbuf_3_5_0)

The remaining hot spot is again a stacked pair next to a macro edge, where
the spacing pass pushed one buffer into the macro and the legalizer put it
back. The pass now finds each crowded branch buffer a free spot along its
row, away from the macros, and holds it there as FIRM. On the same
placement this left 20 close pairs of 123 branch buffers, against 38 moved
in every round before.

Partition floorplan
-------------------

The floorplan sized the core for 53% with scan growth and a 5% repair
allowance, but the clock tree and about 3,100 hold buffers of the stitched
partition were not in it. The routed partition came to 55.64%. Its channels
were 12.224 um, because every data macro was snapped up to the site grid.

.. list-table::
   :header-rows: 1

   * - floorplan
     - core width
     - placed utilization
     - final utilization
     - widest channel
   * - before
     - 205.6 um
     - 53.19%
     - 55.64%
     - 12.224 um
   * - with a clock and hold allowance of 0.21 um2 a flip-flop, macros snapped down
     - 219.5 um
     - 49.84%
     - 51.74%
     - 11.792 um

The final figure of the second row comes from a routed partition built with
an earlier clock tree script, so it may move by a few tenths with the run of
record.

Macro clock window
------------------

The macro taps were moved in up to four rounds toward their target, and the
last move was never measured. In one run four of the six macros ended at
30 to 37 ps of advance, outside the 50 to 95 ps window. Each tap now keeps
the tree net that gave its smallest measured error. On the same placement
the advances came to 56 to 79 ps for the data macros and 46 to 47 ps for
the two descriptor macros, which are still 3 to 4 ps short.

Case analysis buffers
---------------------

``u_test_mode_buf`` and ``u_mbist_select_buf`` were in the top's
floorplan but missing after placement, because the repairs removed them as
plain buffers. Every mode's constraints name their output pins, so the case
analysis matched nothing on the placed netlist. The placement stage now sets
both as do-not-touch, which holds to the final netlist.

Top clock tree
--------------

The top's tree serves its own registers and lockup latches, and a spine
of BUFx12f buffers serves the eight partition clock pins (Sparse weight
memory block, Clock trees). On the first try the spine had one buffer on each level, and
a 173 um segment took 80 ps, so repeaters now split every segment at 60 um.
The register tree is then delayed by BUFx4f stages until its mean arrival
meets the partition pins' arrival plus the partition's own insertion, and
the ring tree is delayed to the same mean, since shift mode times the
paths between the two domains for hold. Before that the ring tree ended
170 ps ahead of the core tree and left 58 ps of hold at FF on the CLEAR
mask crossing after 160 hold buffers.

.. list-table:: Top clock tree on the trial partition views (SS)
   :header-rows: 1

   * - step
     - top registers
     - partition registers
     - skew over both levels
   * - tree as built
     - 388 ps mean
     - 568 ps mean
     - not balanced
   * - spine with repeaters, delay stages
     - 535 to 664 ps
     - 573 to 626 ps
     - 128.6 ps
   * - and leaf balancing at the top
     - 578 to 649 ps
     - 573 to 626 ps
     - 76.0 ps (55.4 ps at FF)

These skew figures add the partition's own spread, from its clock report,
to its pin arrival. The flat timing script (run record Flat timing across
the hierarchy) read the same
database at 127.0 ps of skew at SS, with the partitions' registers 48 ps
earlier than this estimate and 4 ps later at FF. The partition's mean
insertion from its own session, which the top balances against, is thus
about 40 ps larger than the flat figure. The cause has not been found.

Top supply grid
---------------

The IR script (run record Static IR drop at 1.25 times peak power) read 3.2%
(VDD) and 3.6% (VSS) on the top at
1.25 times the MBIST power, on the placed top with 1.6 um M8 and M9 straps
and M7 every 10.8 um, against the top's 2.5%. The worst points lay in the
west strip, which has only a VSS strap of M9 above it. The straps are now
5 um wide and M7 repeats every 5.4 um. The bump source points given to
sign-off were also on the wrong nets, because pdngen puts VSS first at the
12.5 um offset, and are now swapped.
