Top grid between the straps, clock leaf buffers and single-pin hold cells
=========================================================================

The rebuilt top (run record Top rebuilt on the signed-off partition) signed
off OPEN on four items. This record covers the three that can be fixed in
the layout after routing: the static drop on VSS at the partitions' centres,
the clock pin slew of sparse leaves, and the last hold miss on
read_valid[5]. The fourth, the scan_out port buffers, needs the scan stage
of f5b3616 and 10d6a46 and is covered by the clean build (run record Clean
builds).

Drop at the partitions' centres
-------------------------------

Sign-off's ``ir`` check on the rebuilt top (463e88f, ECO of 10d6a46)::

    drop/VDD  pass  1.3904 % (at most 2), 9.73 mV at clk_balance_1554 (4.59, 365.04)
    drop/VSS  fail  2.2581 % (at most 2), 15.8 mV at gen_partition[7].u_partition (137.376, 43.318)

All eight partitions read 15.3 to 15.8 mV on VSS and 7 to 9 mV on VDD at the
same x, although their rows meet the 50 um bump grid at different offsets.
The solver's current file shows why. It takes each partition's current in
at one node per M6 pin strap, at the partition's centre (x = 137.376 um),
for instance 2.56 mA on the strap at y = 27.783 um, which leaves that node
along M6 for the vias to M7 at x = 136.0 and 141.4 um::

    M6,136.0000,27.7830,M6,137.3760,27.7830,1.663e-03
    M6,137.3760,27.7830,M6,141.4000,27.7830,8.977e-04

From there the current climbs to M8 and M9. The VDD bumps sit on the
column x = 137.5 um, but the nearest VSS bumps lie 25 um to each side, so the
VSS current crosses 25 um of M8 before it reaches a bumped M9 strap.

The share of each layer was measured by running sign-off's own VSS script
on the same layout with one layer group's sheet resistance scaled (scripts
in a scratch folder, not committed):

.. list-table::
   :header-rows: 1

   * - layers scaled
     - factor
     - VSS drop
   * - none (sign-off's run)
     - 1
     - 2.26%
   * - M8, V8, M9, V9
     - 0.01
     - 0.88%
   * - M8, V8, M9
     - 0.43
     - 1.59%
   * - M7, V7, V6
     - 0.01
     - 1.75%
   * - M1 to M6 and their vias
     - 0.01
     - 0.51%
   * - M6 alone
     - 0.01
     - 0.76%
   * - V6 alone
     - 0.01
     - 2.16%

M6 is the partition's own pin strap, 0.288 um wide, on which the solver
lumps the current, and the top cannot widen it. M8 and M9 are the top's
and carry no signals. The final stage (``flow/finish.tcl``) therefore fills
every gap between the floorplan's M8 and M9 straps that takes a 1.6 um
strap with 1.2 um of space on both sides, with nets alternating, and adds
the grid's own cut arrays at each crossing with M7, M8 and M9 straps of the
same net. On the rebuilt top that is 137 straps on M8, 49 on M9 and 13,882
via arrays. Sign-off's own scripts, run on the sign-off layout of the
rebuilt top with those straps added:

.. list-table::
   :header-rows: 1

   * - rail
     - before
     - with the straps between
   * - VSS
     - 2.26%
     - 1.40%
   * - VDD
     - 1.39%
     - 0.78%

The project's IR check on the same two layouts, after its bump model was
corrected (below), at 1.25 times each workload:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - with the straps between
     - limit
   * - MBIST, top, VDD and VSS
     - 1.80%, 2.89% (FAIL)
     - 0.83%, 1.56%
     - 2.5%
   * - MBIST, both levels summed
     - 2.09%, 3.19% (FAIL)
     - 1.12%, 1.85%
     - 3.0%
   * - mixed workload, top
     - 2.43%, 2.23%
     - 1.10%, 1.20%
     - 2.5%
   * - mixed workload, summed
     - 2.76%, 2.52%
     - 1.43%, 1.49%
     - 3.0%

Sign-off on the final stage with the straps
-------------------------------------------

The final stage of 94a6df2 ran on the rebuilt top's ECO database (the
layout that signed off OPEN in the run record Top rebuilt on the signed-off partition). It
placed 137 straps on M8, 49 on M9 and 13,882 via arrays, and wrote the GDS
with 129 cells. Sign-off's grid, power
and ir checks on it (``signoff run signoff/smb_top.toml --only
grid,power,ir``)::

    grid   pass  7 of 7 items (both nets fed and in one piece)
    power  pass  366.5 mW on the run test=mbist, mode func, corner TT
    drop/VDD  pass  0.78414 % (at most 2), 5.49 mV at clk_balance_1554 (4.59, 365.04)
    drop/VSS  pass  1.3986 % (at most 2), 9.79 mV at gen_partition[4].u_partition (137.376, 303.478)

Its DRC (``--only drc``, 38 minutes with 14 jobs) passes as well::

    PASS  drc          3 of 3 items passed, 2279 s
            note: the deck ran on 364 of the die's 1820 windows; --seed draws others
            note: 499191 markers lie in 15 rules that stock blocks break too, and are not judged

Of the markers that are not judged, V7.M8.AUX.2 (a V7 cut as wide as its M8
across the strap) rose from 142,617 to 324,142 with the new V7 arrays,
which follow the grid's own via rule. The project's IR check on this layout
gives the figures of the table above
(runs/top_grid_eco/own_ir_final_stage.txt, IR DROP PASS). Timing,
electrical, LVS and the rest of sign-off were not run on it, since the
straps carry no signals and change no cell.

Project IR check and the bumps
------------------------------

``scripts/ir_drop.tcl`` put a bump at every crossing of a net's M8 and M9
straps. Since the unbumped straps of 7b9ef10 that meant nine times the
bumps of the bump map, and it read 1.37% on VSS at the top at 1.25 times
MBIST on the rebuilt top, where sign-off read 2.26% at 1.0 times. It now
takes the bump centres from ``scripts/bump_sources.py``, which also writes
sign-off's source list, and reads 2.89% on that layout (FAIL), the run
that shows the check failing on a bad grid.

Clock pin slew on sparse leaves
-------------------------------

Sign-off read 164.4 ps at TT on 68 register clock pins of the rebuilt top
against 60 ps. Measured in the ECO stage on the extracted route, 80 clock
pins read over 60 ps at TT, on 34 leaves. The worst,
``clknet_leaf_28_clk_regs``, is a BUFx12 at y = 278 um that drives ten MBIST
fail registers 20 to 28 um south of it and three sinks 60 to 90 um north
(read steering's clear flag 4, load bus skid flag 2 and the MBIST start
synchronizer's reset stage), which read 152 to 164 ps. The slew there is
set by the wire, and the same pins read 171 ps at SS.

A fourth repair, after the tree trials of the run record Top rebuilt on the signed-off partition,
was tried in the ECO stage on the routed database (commit 5352028). Each
slow leaf got a buffer that drives its far sinks. Three placements were run to the hold
repair (excerpt in runs/top_grid_eco/leaf_buffer_trial.txt). A copy of the
leaf buffer fed from the parent net, tried first, took the far sinks' wire
delay away and left 127 endpoints under 0 ps of hold (FF TNS -675 ps). Its
sizes had been chosen on timing read before the new nets had estimates, so
its arrival figures are not given. The other two:

.. list-table::
   :header-rows: 1

   * - buffer
     - arrival change of the far sinks (SS)
     - hold endpoints after the change (FF WNS, TNS)
   * - on the leaf, beside the sinks
     - +12 to +58 ps
     - 111 under 3 ps
   * - on the leaf, place and size chosen to keep the arrival
     - -24 to +27 ps (FF -29 to +12 ps)
     - 95 under 0 ps (-17.2 ps, -379 ps)

The far sinks sit on scan paths whose hold was repaired to a few
picoseconds against their old arrival, so any change of that size moves
scan hold. With the last placement, hold repair needed 35 cells at 159
endpoints, and the incremental route read 456 markers in the first 30% of
its first pass, four times the 114 of the same stage without the leaf
buffers (below), against 32 for the ECO of the run record Top rebuilt on the signed-off partition.
It then stopped on a scan enable pin without an access point (DRT-1231)
and started again. The router's count after a restart also holds the
markers of the stopped start, so its 912 and 1,209 are no measure of the
second start alone. The run was stopped there, and the leaf buffers were
taken out of the stage. The clock pin slew stays open. The cause is the
tree builder's clustering, which puts sinks 60 to 140 um apart on one leaf.
A fix belongs in the clock tree stage, where the balance and the scan order
are built around it.

Hold at read_valid[5]
---------------------

On the rebuilt top the ECO stage's ``repair_timing -hold`` stopped at
-3.5 ps on ``gen_partition[5].u_partition/read_valid`` (RSZ-0064), which
sign-off read as -0.7 ps at FF. The port's AND gate also feeds the read
counter, so a buffer at the gate's output would delay both loads. The
stage now inserts a delay cell in front of each endpoint that the repair
leaves under its margin, on that pin alone, and keeps the smallest of
BUFx2, HB1xp67 to HB4xp67 that lifts the pin's hold to the margin with
setup met. In a session on the rebuilt top's final layout with sign-off's
parasitics, an HB1xp67 in front of that pin gave it hold +23.0 ps and
setup +51.4 ps (from -3.5 and +117.1 ps).

Three faults of the stage were found and fixed:

- A new cell beside a partition pin was put off its row, because the free
  stretch search ended a row at the partition's edge plus the clearance,
  past the row's end (DPL-0004 on ``hold_pin_0``).
- The endpoints' path objects were read after the first edit, which frees
  them, and the session crashed in ``sta::Path::vertex``.
- A master swapped through odb drops the estimate of its nets, which then
  time as ideal wires, and a leaf buffer's far sinks read 27 ps earlier
  than with the estimate. The nets are now estimated again after each swap.

The stage of 620c30c, with the delay cells and without the leaf buffers,
ran on the rebuilt top's routed database. It found 17 hold endpoints and
inserted 15 hold cells as before. Its incremental route stopped twice on scan enable pins
without an access point (DRT-1231, on ``u_load_bus.gen_pair[0].head_block[191]``
and ``u_packer.merge_data[1066]``), and each stop restarted the route's
first pass, about 30 minutes on 8 threads. It was stopped in its third
start, so this layout has no extracted timing and no sign-off.
