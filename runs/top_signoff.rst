Sign-off of the closure pass's top
==================================

The routed top of the closure pass (run record Closure pass, 0 router
violations, flow of 307b365) was finished and signed off together with the
signed-off partition of the run record Partition grid. Its ECO stage had not converged (see
below), so 5_3_eco.odb was a copy of 5_route.odb, and
``make top-final PARTITION_VIEWS=build/partition_views`` (3 minutes) merged
the partition's GDS of 7307bd7 into it. It ran in a copy of the checkout at
6724617 with its own build folder, which is why sign-off's lock check reads
N/A there (the copy has no lock folder beside it). The run is a diagnosis
of this top. The top was routed on the abstract of the first partition of
the closure pass, and several of its misses have flow fixes that only a new
top build can show.

``signoff run signoff/smb_top.toml -j 6 --record`` (87 minutes, DRC 76 of
them, runs/top_signoff/smb_top_signoff.txt)::

    SIGNOFF FAIL smb_top (not signed off): 21 passed; failed: rtl, macros, power, record; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Passed: size, structure, design, crossings, equiv, placement, coverage,
bench, grid, gatesim, parasitics, corners, LVS, routing, exceptions,
constrained, SDC, mutants (30 of 30, control 19 of 20), DRC, levels (the
partition's run PASS on the same GDS) and goals (die 173,829 um2).

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause and what the flow does now
   * - rtl
     - passes its comparison, and fails only because the pending row of
       the TAP mismatch no longer covers a failure
     - the TAP state encoding fix (6a15e6c) holds on the final netlist. The
       row is removed
   * - record
     - the same for the pending row of the missing record
     - this run wrote the top's rows of runs/signoff.csv. The row is removed
   * - power
     - ERROR: ``power.macro_mw: fakeram_256x128 must be a macro of the
       layout``
     - the macros lie inside the partitions, whose run carries their power.
       The top's configuration now names none (6f12afe). Run again alone
       with that configuration (``--only power,ir``), power passes with
       367.2 mW, each partition at the 44.47 mW of its own run
       (runs/top_signoff/smb_top_power_ir.txt)
   * - ir (from that second run)
     - 2.77% on VSS (19.4 mV) against 2.0% at every partition
       (x = 137.4 um), 2.2% in the east strip. VDD 1.83%
     - the partitions' centres lie on a VDD bump column, 25 um from the
       nearest VSS bumps, and the east strip 21 um east of the last VSS
       strap. The floorplan was found to hold only the bumped M8 and M9
       strap of each net and one unbumped one per 50 um, because pdngen
       never built the second strap of each pair that it asked for (no
       message). The grid now adds VDD at 21.5 um and VSS at 46.5 um on
       both layers (7b9ef10, 3e6845c). Not measured on a routed top
   * - macros
     - ``lef/smb_partition: 12 differences from the LEF that the layout
       was made with``
     - the signed-off partition's obstructions start 6 nm lower at its
       south edge. Its pins are the same. The top must be built again on
       the signed-off partition's abstract
   * - slack
     - setup +2.0 ps at SS, hold -6.4 ps at FF in every mode
       (skid_block[62] of load bus pair 3 into lockup latch
       scan_lockup_27_0, 3 endpoints, 4 in shift mode) and -4.9 ps in shift
       mode at SS (clear_mask[4] to control_clear[4])
     - the ECO stage repairs these. Its runs on this top are below
   * - electrical
     - 2 pins over 320 ps at SS (328.0 and 322.9 ps), and 37 inputs whose
       first cell is a hold cell (HB4xp67) or the read request gate
       (``port_buffers``)
     - the place stage now puts a BUFx2 beside every data input pin, 436
       of them, held through global placement, and the read request gates
       behind them (6f12afe). A placement of this top with it left only
       the three clock ports without a buffer as first load. Not timed
       further
   * - clocks
     - clock pin slew at TT 181.7 ps against 60 ps on 67 of 6,423 pins,
       for example skid_partition of load bus pair 2, whose leaf buffer
       drives 12 sinks with 19 ps of slew at its own output and 60 ps of
       wire delay to the far sink
     - the core clock's gated trees have leaves that span much of the
       strip. Splitting them like the ring leaves was tried (below) and
       not kept

Figures of the run: clock latency 651.8 ps and skew 122.5 ps at SS over the
top's own registers, port skew 73.9 ps, 34,610 placed cells, 6,370
registers, 144,333 cells over both levels, utilization 89.6%, wire 561,891
um.

Project checks on the same layouts
----------------------------------

The project's own checks were run separately with the commands of
flow/signoff.mk on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (scripts/scan_shift_sim.py)
     - PASS, 32 chains of 888 to 889 flops measured on the final
       netlists, 1,089 shift cycles
   * - four-state (scripts/four_state_sim.py)
     - PASS, every control output known over 2,000 clk cycles
   * - netlist bench (scripts/netlist_bench.py)
     - PASS, MBIST 2,628 cycles, read latency 8 cycles, 32 bytes per cycle
       per partition
   * - threshold flavours (scripts/check_vt_share.py)
     - PASS, LVT 59.8%, RVT 40.1%, SLVT 0.10% of 34,610 top cells
   * - partition floorplan (scripts/check_floorplan.tcl)
     - PASS, 53.31%, channels 11.79 um
   * - IR at 1.25 times each workload (scripts/ir_drop.py)
     - PASS, MBIST 1.49% VSS at the top and 1.78% summed, mixed workload
       1.17% and 1.49% (runs/top_signoff/ir_drop.txt)
   * - flat timing (scripts/flat_timing.py)
     - FAIL, setup -13.2 ps at SS across the boundary (7 endpoints), hold
       -5.7 ps at FF, skew over both levels 132.7 ps at SS and 108.5 ps at
       FF against 100 ps. SRAM clock advance 55.9 to 83.8 ps at SS, inside
       its 50 to 95 ps window (runs/top_signoff/flat_timing.txt)

The project's IR check passes where sign-off fails because it counts less
power. Its macros draw the specification's 4 and 2.5 mW each (21 mW a
partition, 239 mW for the block in MBIST), while sign-off adds the Liberty's
clock pin energy to those figures (38.0 mW a partition, 367 mW for the
block), as the specification requires. The project's check therefore reads
low and is not evidence for the grid. This remains open.

The flat setup miss runs from the read_index[35] port through a 177 ps
HB4xp67 hold cell at the top and two of the partition's own BUFx2 hold
cells to request_index[8] in partition 3. The top repaired that hold
against the views of the closure pass's first partition, not those of the
signed-off one, and the path was not timed with both sets of views. Hold is
repaired at the partition pins at both levels, which is a class of the hold
table (run record Hold cells of the clean build) still to be fixed at its
cause.

The skew over both levels comes from the top. Its lockup latches and gated
registers span 619 to 742 ps at SS against the partitions' 609 to 703 ps.
The latest, scan_lockup_21_0 at the die's west edge, sits behind a
BUFx16f that the electrical repair of the clock tree stage put on its leaf
net.

ECO stage on this top
---------------------

The stage ran three times on this routed top (8 threads):

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - route
   * - 1 (closure pass, views of the first partition)
     - 128 hold cells and 5 buffers at a 10 ps margin
     - stopped twice on DRT-1231 (shadow_read_count[97]/SE,
       u_packer.spare_bytes[179]/SE), still routing when the closure pass's
       record was written
   * - 2 (same, with the signal nets of every cell that abuts a new cell
       routed again, 399 nets)
     - the same
     - three DRT-1231 stops (the same two pins and, in the second pass,
       shadow_read_count[15]/SI). 3,372 markers after the first pass
       against 713 in run 1, then 988 left and unchanged from the fourth
       to the thirtieth pass (53 minutes). 5_3_eco.odb not usable
   * - 3 (signed-off partition's views, 3 ps margin, c63fa09)
     - 22 hold cells and 5 plus 11 buffers
     - the same two DRT-1231 stops. 535 markers after the first pass, 250
       after the second, 617 after the third, then 246 left and unchanged
       to the thirtieth pass (5_3_eco.odb not usable)

The markers left by the third run lie on the repair's new nets (net18146
to net18150 carry 91 of them) and against VDD and VSS (92), mostly shorts
and spacing on M2, M3, M5 and M7. The router's later passes did not touch
them. The stage's incremental route therefore does not converge on this top
with 22 cells or with 128, and the top has no ECO result. The alternatives are a
detailed route of the whole top from its guides after the edits (about two
hours here) or a hold margin before routing that leaves the ECO nothing to
insert.

The abutting-net variant was dropped, because it did not prevent the stops,
which fall on the same pins whatever the repair inserts, and it tripled the
first pass's markers. The stops are the main cost, because each repeats the
pin access and the first pass over the whole die (10 to 25 minutes).

Trial of core leaf splitting
----------------------------

In a separate build from this top's scan database, with the signed-off
partition's views, the core clock's leaves were split at 40 um like the
ring leaves (98 splits) and the global route stage's hold margin on the top
raised from 15 to 25 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - closure pass
     - trial
   * - clock tree, skew over both levels (estimate)
     - 102.2 ps SS, 87.2 ps FF
     - 90.8 ps SS, 68.9 ps FF
   * - balance on global route parasitics
     - 123.7 ps SS, 99.9 ps FF
     - 157.5 ps SS, 98.1 ps FF (1,501 leaf stages, spread 95.4, 64.9,
       58.1, 81.6 ps by round)
   * - global route, setup at SS and hold at FF
     - +2.2 ps, +11.8 ps
     - -27.1 ps, -12.6 ps (read_valid[7]). Skew 210.6 ps at SS

The leaf balance on global route parasitics diverged on the smaller leaves,
so neither change was kept. The slew misses on the gated trees remain.

The committed flow to global route
----------------------------------

The top was built once more from its synthesized netlist to global route
with the flow of f1aa640 (input buffers, the new M8 and M9 straps) on the
signed-off partition's views, in a build of its own with 4 threads a stage
(40 minutes), to judge the changes before a full build:

.. list-table::
   :header-rows: 1

   * - stage
     - closure pass
     - this build
   * - placement, setup at SS and hold at FF (before the tree)
     - +7.3 ps, -10.2 ps
     - +20.3 ps, -12.3 ps (436 input buffers beside their pins)
   * - clock tree, setup at SS and hold at FF
     - +4.3 ps, +14.8 ps
     - 0.0 ps, +14.3 ps. 4,561 hold cells inserted for 4,550 endpoints
       (399 for 4,857 in the closure pass)
   * - skew over both levels, clock tree estimate
     - 102.2 ps SS, 87.2 ps FF
     - 104.7 ps SS, 66.8 ps FF
   * - balance on global route parasitics
     - 123.7 ps SS, 99.9 ps FF
     - 128.6 ps SS, 117.1 ps FF
   * - global route, setup at SS and hold at FF
     - +2.2 ps, +11.8 ps, no overflow
     - 0.0 ps, +3.1 ps (read_valid[5] into partition 5), no overflow.
       Skew 111.3 ps SS and 111.9 ps FF, 3 pins over the slew limit

Its hold at FF is 8.7 ps lower than the closure pass's on the estimate, so
with the 18.6 ps that routing took off the closure top's worst hold this
build would miss hold after routing too. The tenfold hold cell count at the
clock tree stage was not traced. This build was not routed.
