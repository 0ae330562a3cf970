Top back end, second pass
=========================

The first pass took the top through its clock tree and global route (run
record Sign-off, first pass). Its detailed route was run again to the end of
its seventh pass in the same clean clone, with 8 threads, and stopped
there:

.. list-table::
   :header-rows: 1

   * - router pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 11,644
     - 3,010
     - 2,502
     - 866
     - 737
     - 736
     - 731
     - 728

Pin access at the partitions
----------------------------

The router's report after its fifth pass held 747 markers, and 716 of them
lay within 1 um of the partitions' west edge (x = 29.4 um), spread evenly
over the stack's height. 408 name a partition instance and 339 a supply
net::

    violation type: Metal Spacing
        srcs: net:partition_parity_count\[69\] net:VDD
        bbox = (29.2210, 341.1520) - (29.3280, 341.2230) on Layer M6

The top's M6 straps ran up to the partitions' edge, 48 nm short of it. They
keep the core's 5.4 um pitch, and the partition is 86.72 um tall, so they
do not line up with the partition's own straps and land on some of its west
pins (about one pin row in eleven). The router then reached those pins from
M4 and M5 beside the partition's obstruction, where the spacing rules broke.
The top's grid now gives the partitions a west halo of 2.16 um
(flow/floorplan.tcl), which stops the strip's M5 and M6 straps 4.5 um short
of each partition. The cells in that gap are fed by the M1 and M2 rails.

Lockup latches into the partitions
----------------------------------

The half-cycle paths from the top's lockup latches into the partitions'
scan inputs missed setup at global route (-45.6 ps). The top segment of a
chain ends where its share of the strip's flops ends, and the strip's
southern 140 um holds almost none, so the latch of chain 28 stood at
y = 219.5 um while its partition pin lies at y = 0::

     1   39.23  119.23   76.26 1276.62 ^ scan_lockup_28_1/Q (DLLx3_ASAP7_75t_SL)
                400.67  128.37 1404.99 ^ gen_partition[7].u_partition/scan_in[0] (smb_partition)

The 220 um net had no repeater and 400 ps of slew at the pin, which repair
does not see at a block's pin. Three trials on the placed first-pass
database, each through its clock tree stage:

.. list-table::
   :header-rows: 1

   * - latch
     - clock
     - result at the clock tree stage
   * - beside the partition's pin
     - register tree
     - leaf spread 202 ps before balancing, 546 balancing stages in one
       round, abandoned
   * - beside the last flop, repeaters to the pin
     - register tree
     - -15.5 ps, setup repair removed two of the three repeaters
   * - beside the partition's pin, repeaters from the last flop
     - a branch of the partition's spine net with delay stages
     - +11.7 ps on the flop-to-latch paths, all paths met (+3.5 ps)

The third is in the flow (flow/scan.tcl, flow/top_cts.tcl). Each
partition's four entry latches hang on a branch of the spine net that
drives its clk pin, through BUFx4f stages beside that pin that bring them
to the mean arrival of the partition's registers (96 stages in all, worst
gap 7.5 ps). The long wire is now ahead of the latch, where it has the
whole transparent phase.

Hold cells
----------

Hold repair at the top's clock tree stage took 6,446 BUFx2 cells for the
west input registers, which sit in the middle of the strip. The kit's hold
cells are barred by the platform with its other small cells. Freed for the
hold repairs of the top alone, they met the same endpoints (2,851, worst
-94.6 ps before repair) with 2,934 HB4xp67, and the middle of the strip
fell from 64% to 58% at its densest 20 um band. After global route the
second pass held 3,843 HB4xp67 and 19 buffers as hold cells, where the
first pass had 8,149 BUFx2.

A placement density of 0.50 in place of 0.62 spread the strip's logic over
200 um at 35 to 38%, but its clock tree stage missed setup by 58 ps on
west input ports and by 88 ps on the lockup paths. It is not used.

The tree on global route parasitics
-----------------------------------

On the first pass's global route the top's registers arrived 40 ps later
than the placement estimate that built the tree had given (mean 583.6 ps
against 544.3 ps at SS) and spread over 83 ps against 33 ps, for 111 ps of
skew over both levels with the partitions' registers at 524 to 578 ps. A
new stage (flow/top_balance.tcl) routes the top globally, balances the
leaves, the registers against the partitions and the ring tree again on
those parasitics, and hands its database to the global route stage in a
new session, since the repairs refuse the estimate that the edits leave
(EST-0104). On the trial database it took the estimated skew from 119.8 ps
to 110.2 ps at SS. The spine itself is not balanced again there, and global
route puts the partitions' clk pins 40 ps apart (330.1 ps for partition 0
against 370.7 ps for partition 7), which is most of what is left. A trial
that put delay stages ahead of the spine buffer of each early pair of
partitions did not converge. Every round moved all eight pins 15 to 20 ps
later, and their spread went from 20.9 ps to 16.6, 18.7 and 22.2 ps over
four rounds. It is not in the flow.

SRAM clock taps
---------------

Four variants of the partition's tap search were tried on its scan
database. None put all six macros inside the 50 to 95 ps window at SS:

.. list-table::
   :header-rows: 1

   * - tap search
     - data macros
     - descriptor macros
   * - as in the flow (1 ps weighs as 4 um)
     - 56.3 to 78.8 ps
     - 46.0, 47.1 ps
   * - 1 ps weighs as 10 um
     - 49.0 to 78.4 ps
     - 84.8, 87.9 ps
   * - 1 ps weighs as 25 um
     - 43.8 to 48.4 ps
     - 71.8, 74.7 ps
   * - candidates measured again each round, best round kept
     - worst error 31 to 59 ps over six rounds
     -

The taps land on discrete tree levels about 25 ps apart, and each tap moves
the arrivals at the others. The flow keeps its search, and the window stays
open.

Second pass
-----------

The top was built again from a clean clone of commit d15094d with ``make
top-route`` and then ``make top-final top-abstract``. The partition's
databases, views and sign-off run were copied from the first pass's clean
clone (built at 33bcc80) and held with ``make -o``. Since then the
partition's scripts changed only in the top's branches. Its clock tree
stage, run again at d15094d on the same scan database, gave a database
identical to the byte. A first try stopped in the clock tree stage, where a spread clock
buffer of the tck tree had landed on a tap cell (DPL-0033), and a trial of
the global route stage stopped in repair_design at a do-not-touch scan
repeater (RSZ-3006). Both are fixed in d15094d.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - hold WNS (SS, FF)
     - other
     - runtime
   * - clock tree
     - +2.9 ps
     - -68.3 ps, -49.1 ps
     - hold repair left the scan_enable port's direct SE loads (RSZ-0064).
       Skew over both levels estimated at 54.7 ps (SS) and 63.1 ps (FF)
     - 461 s
   * - tree balanced on global route parasitics
     - n/a
     - n/a
     - skew over both levels 93.5 to 90.2 ps (SS), 105.6 to 83.1 ps (FF)
     - 341 s
   * - global route
     - +0.7 ps
     - +15.3 ps, +8.3 ps
     - no overflow. 25,548 cells (3,843 of them hold cells) against 28,922
       in the first pass. Skew over both levels estimated at 88.3 ps (SS)
       and 101.2 ps (FF), the partitions' clk pins 334.5 to 365.1 ps at SS
     - 633 s

.. image:: top_back_end/smb_top_grt.png

The picture shows the second pass after global route (cells only, drawn
from its DEF with flow/layout_image.py). The logic still gathers in the
middle of the west strip beside the load pins, and the strip's northern and
southern ends hold little beyond the scan repeaters and the entry latches
beside the partitions.

Global route leaves two slew misses on INVx1 drivers of load bytes that
feed two partitions each (370.5 and 341.4 ps against 320 ps). Repair does
not take them up. With the block at 8 x 20,310 + 25,548 cells, the placed
size is 188,028 cells.

Detailed routing of the second pass started at 19:55 with 14 threads. It
fell much faster than the first pass, and its tail stalled on a few dozen
markers:

.. list-table::
   :header-rows: 1

   * - router pass
     - 0
     - 1
     - 2
     - 3
     - 5
     - 7
     - 11 to 15
   * - violations
     - 9,618
     - 1,657
     - 1,365
     - 86
     - 70
     - 54
     - 50

Of the 70 markers after the fifth pass, 40 lie on the partitions' west pins
(M6 spacing from a top wire on the pin to the partition's own M6 supply
strap, inside the partition's outline), 10 between the partitions' east
output pins and the top's M6 straps in the east strip, which keep no halo,
and 20 at ports on the die edge beside the straps. The report after the
fifteenth pass held 50, every one a spacing break against a supply net (48
on M6): 40 at the partitions' west pins, 8 in the east strip and 2 at the
die edge. The count had not moved for five passes, so the route was
stopped, and the second pass has no routed database either. The west pins
that remain lie too close to the partition's own M6 supply straps for a
top wire on them, which is a matter of the partition's pin placement, and
the east strip needs the same halo as the west.

Flat timing on the second pass's global route
---------------------------------------------

To see the skew over both levels before routing, ``scripts/flat_timing.py
--modes func`` ran on the second pass's global route database, with the
top's netlist and a SPEF written by ``estimate_parasitics -global_routing``
after a fresh global route, and the partition's final netlist and SPEF.
The figures are estimates, and the run does not stand for the check on the
final layouts::

    func ss: setup -414.2 ps (TNS -8596.6, across the boundary -98.3), hold 5.0 ps (TNS 0.0, across the boundary 8.6), skew 94.1 ps, mean insertion top 586.3 ps and partitions 587.5 to 615.3 ps, SRAM advance 36.3 to 82.3 ps
    func ff: hold 0.5 ps (TNS 0.0, across the boundary 2.7), skew 102.0 ps, mean insertion top 344.6 ps and partitions 381.8 to 405.8 ps, SRAM advance 23.8 to 54.9 ps

Three things stand out:

- The latest register at both corners is a partition's entry lockup latch
  (scan_lockup_22_0 at 651.4 ps at SS, 65 ps after the top's mean). The
  latches' branches are balanced only in the clock tree stage, and global
  route makes their BUFx4f stages slower. The balancing stage should take
  the branches up too.
- The worst setup paths run from the scan_in ports, whose input delay
  counts from a register of the partitions here, to the top's first scan
  flops, some of them ring_clk flops reached through two HB4xp67 hold
  cells with 134 and 237 ps of slew, against the 1.0 ns bound between clk
  and ring_clk. They are scan paths timed in functional mode, as the
  partitions' scan inputs were. The top's own timing shows them too once it
  reads the functional mode's constraints, and ``report_checks -from
  scan_in[0]`` on the global route database with constraints/smb_top/func.sdc
  gave -393.3 ps. The global route stage's report, timed with the flow's
  own constraints, did not list them, and the reason was not investigated.
- Across the boundary, a partition's MBIST fail flag into the top's
  ``mbist_pass`` register misses by 98 ps, and a partition's ``load_ready``
  into the packer's clock gates by 53 ps. The top's own global route,
  which sees the partition through its timing model, gave +6.1 ps on the
  second.

Neither the SRAM windows nor the descriptor macros moved. Their advance is
36.4 and 49.6 ps at SS in every partition.
