Hold cells of the clean build
=============================

The hold repairs of the clean build of 2bd0aa1 left 4,087 cells at the top
and 2,539 in the partition, all named ``hold<N>`` by the resizer. At the top
4,062 of them are HB4xp67 (about 47 ps at FF and 84 ps at SS each) and the
rest BUFx2 and BUFx4, and the partition's are all BUFx2 (about 14 ps at FF
and 29 ps at SS), since the partition keeps the kit's hold cells barred. The
top's clock tree stage inserted 2,988 of them and its global route stage
1,149, and 50 of the first went again in the global route stage's repairs.
The partition's stages inserted 2,366 and 173. With eight partitions the
block holds 24,399 hold cells and 1,897 um2 of them.

``scripts/hold_cells.py --build build`` found them on the final layouts. It
runs ``scripts/hold_cells.tcl`` for each level and corner in an openroad
session of its own, two sessions at once with one thread each (20 minutes).
Each session reads ``6_final.odb`` and the views with the flow's procedures,
the corner's parasitics from ``6_final.spef``, and then
``constraints/<level>/flow.sdc``, the constraints that the repairs used.
From every hold cell it follows the net through the hold cells behind it to
the pins it delays (its loads), takes the worst hold path through each load
from ``report_checks -format json`` and reads the start point, both clocks,
the CRPR and the delay of the hold chain on that path. The slack without the
chain is the path's slack less that delay, an estimate, because a database
from before the clock tree stage's repair does not exist (``3_scan.odb`` has
no tree). A load's class comes from the corner where that estimate is
lowest. A cell that delays loads of several classes counts once, in the
first of lockup latches, scan, crossings, input ports and other paths.
The tables of ``hold_cells.txt`` add the loads of each input port, the scan
hops by clock leaf and the registers behind the ports by distance. With
a missing database the script stops with ``hold cells: FAIL``, and also when
the database holds no hold cell, as it did on a placed partition put in the
place of the final one.

Where the hold cells sit
------------------------

The chain column gives the median number of hold cells on the worst path to
a load. Slack without the chain is given as the median and, in brackets,
the worst over the loads of the class.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - cells
     - area (um2)
     - loads
     - chain
     - slack without the chain at FF (ps)
     - at SS (ps)
   * - partition
     - scan
     - 607
     - 44.3
     - 436
     - 1
     - +6.1 (-30.6)
     - +37.6 (-21.2)
   * - partition
     - from its input ports
     - 1,751
     - 127.6
     - 654
     - 5
     - -26.9 (-42.6)
     - -41.5 (-65.2)
   * - partition
     - other functional
     - 181
     - 13.2
     - 182
     - 1
     - +16.3 (+2.3)
     - +52.4 (+13.0)
   * - top
     - scan
     - 1,605
     - 163.9
     - 1,499
     - 1
     - +3.4 (-72.2)
     - +47.7 (-45.5)
   * - top
     - lockup latches
     - 26
     - 2.7
     - 22
     - 1
     - -10.7 (-44.5)
     - +30.1 (+1.3)
   * - top
     - input ports to registers
     - 662
     - 67.1
     - 981
     - 2
     - -31.7 (-81.0)
     - -50.3 (-110.4)
   * - top
     - input ports to partition pins
     - 40
     - 4.1
     - 40
     - 1
     - -11.2 (-19.5)
     - +87.7 (+71.0)
   * - top
     - registers to partition pins
     - 0
     -
     -
     -
     -
     -
   * - top
     - crossings
     - 991
     - 101.0
     - 933
     - 2
     - -39.0 (-99.1)
     - +40.3 (-53.9)
   * - top
     - other functional
     - 763
     - 77.9
     - 756
     - 1
     - +9.4 (-41.6)
     - +35.6 (-34.8)

The input port loads of the top come from ``load_data`` (835),
``scan_enable`` (91), ``read_index`` (40), ``scan_in`` (28),
``load_index`` (18), ``load_partition`` (17) and a few other ports. Of the
933 crossing loads, 900 run from the status snapshot's holding register on
``clk`` to the ``shadow_*`` registers on ``ring_clk``, 30 from
``scan_enable`` into ``ring_clk`` flops and a synchronizer stage, and three
are synchronizer inputs (the CLEAR toggle and
acknowledge and the snapshot's acknowledge). Scan, lockup and crossing loads
ask the most at FF, input port loads at SS.

The 15 ps repair margin accounts for a large share. Without their chains,
1,381 of the top's cells (34%) and 539 of the partition's (21%) delay only
loads whose slack at both corners would stay at or above zero. A need of a
few picoseconds at the top takes a whole HB4xp67.

Causes and proposed fixes
-------------------------

Scan. No hold cell sits on a hop between two flops of the same clock leaf
(2,786 such hops at the top, 1,515 in the partition). Every scan cell sits
on a hop between leaves. At the top 875 of the 969 hops between different
trees (the ungated register tree and the gated trees of the snapshot, the
load bus pairs and the packer stages) carry cells, against 624 of the 1,287
hops between leaves of one tree. The mean clock arrivals of the two flops of
a buffered hop differ by a median of 1 to 4 ps, so the cells pay for the
OCV on the clock path below the branch point, where CRPR gives nothing
back. At FF the derated arrivals of a buffered top hop differ by a median
of 50.0 ps and CRPR returns 28.4 ps of it. The rest, with the 8 ps
uncertainty and the flop's hold, nearly uses up the 39.7 ps of clock to
output, and the 15 ps margin then asks for a cell. Two changes would
remove most of them. flow/scan.tcl groups a segment's flops by clock domain
only, and grouping them by clock net (the gated tree) as well would leave
one hop between trees per group. Stitching
the chains again after ``clock_tree_synthesis`` in flow/top_cts.tcl and
flow/cts.tcl, in leaf order, would also remove the hops between leaves of
one tree. Both lengthen the scan wiring, which was not measured.

Lockup latches. The cells sit only on the paths into the ``clk`` latches,
never on the paths out of a latch or on the ``ring_clk`` entry latches, so
the skew between the two trees does not reach them. The mid-chain latches
hang on the ungated register tree while most flops that launch into them
sit on gated trees, and the five whose flop shares their leaf need no cell.
The entry latches of chains 15 and 17 to 23 hang on the lockup branches,
which flow/top_cts.tcl delays to the partitions' register mean. Into the
four of those that needed cells the capture clock trails the launch by 71
to 106 ps at FF on derated arrivals, against 23 to 75 ps into the
mid-chain latches. ``add_lockup`` in flow/scan.tcl could connect a latch to
the clock net of the flop it follows in place of the port net, so that the
tree builder puts it on that flop's tree. The lockup branch round could aim
at the top flops that launch into the latches, since the partitions'
``scan_in`` pins keep at least 560.5 ps of hold at FF.

Input ports. The registers behind the top's data ports are not far from
their pins. The 269 registers within 20 um of a pin all have cells (1.98
each), the 57 at 20 to 50 um have 0.65 each, and the 10 beyond 200 um none,
since the wire adds delay. The requirement comes from the constraint. The
input delay is 0 against the register nearest the mean arrival, with 5% OCV
on both that register's clock path and the capture register's and no CRPR
between them. At SS the capture clock arrives a median 86.6 ps after the
data leaves the port, of which about 60 ps is the OCV on 596 ps of
insertion delay. The locked minimum input delay is 0.0 ns, so the cells can
only shrink with the tree's insertion delay or with an earlier clock for
these registers, a tap like the SRAM taps of flow/cts.tcl. The latter was
not tried, and it would move hold onto their fanout, where
``u_packer.s0_data`` to ``u_packer.local_data`` already carries 217 loads
of cells.

Partition inputs against the top. Inside the partition the same constraint
costs 1,751 cells, 69% of its hold cells and 14,008 in the block. All but 3
of the 323 registers fed straight from a port lie within 20 um of it and
take 5.23 cells each. In the top, the strip registers' paths into the
partitions' load and MBIST pins keep at least +29.8 ps of hold at FF and
+186.5 ps at SS on top of those chains (``load_bytes``, 2,048 pins), and
no top register needed a cell to reach a partition pin. The delay is added
twice. A minimum input delay for the strip inputs in
constraints/smb_partition/ports.sdc, up to the FF figure less a margin,
would let the partition drop part of its chains. The saving was not
measured.

The ``read_index`` ports run from the top's pins to the partitions' pins
with no register, and the partition's model asks the data to stay about
94 ps at FF (102 ps at SS) after its ``clk`` pin. The top's balance stage
matches the partitions' register mean to the top's at SS only (``balance``
in flow/top_clock.tcl). The spine to the partitions is mostly wire and
scales by 0.69 from SS to FF, against 0.60 for the top's tree, so at FF the
partitions' registers trail the top's by 24 to 54 ps (flat timing of the
clean build, func at FF), against -11 to +26 ps at SS. Partitions 4 to 7
sit at the late end. Balancing on the mean of the SS and FF gaps would take
about 15 ps off the FF lag and move the SS gap by as much the other way.

Crossings. The holding register and the shadow registers hang on two trees
that share no clock path. flow.sdc times the pair together, as shift mode
does, while func, capture and mbist cut its hold through
ring_crossings.sdc. The sign-off configuration lists the copy as a qualified
crossing. At FF the capture clock trails the launch by a median 72.9 ps on
derated arrivals with no CRPR. In shift mode the shadow registers take their
SI input, so the copy's D paths matter only if a capture pulse at the shift
clock clocks both trees. If the test plan never does that, the 991 cells
serve no test, and the hold of the functional paths between ``clk`` and
``ring_clk`` could be cut in flow.sdc and shift.sdc, with a bound as for
the other crossings, while the scan paths through the lockup latches stay
timed. That decision belongs to the test plan and was not taken here.

The three sign-off misses
-------------------------

Each miss was timed on the final layout in a session of one corner with
the flow's procedures and ``6_final.spef``. They read as in sign-off.

``read_index`` at FF, -6.88 ps with flow.sdc and with func.sdc (sign-off
-6.875 ps). The 12 endpoints are ten ``read_index`` pins of partitions 4
and 7 and the SI pins of ``u_status_snapshot.holding[363]`` and ``[496]``::

                 12.91    1.63  330.51 ^ u_load_bus.gen_pair[2].stored_bytes[107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          0.00  330.51 v input external delay
     1   11.60   35.35   16.71  347.22 v read_index[43] (in)
                 37.73    0.00  347.22 v gen_partition[4].u_partition/read_index[7] (smb_partition)
                104.26   33.87  249.60 ^ gen_partition[4].u_partition/clk (smb_partition)
                          8.00  257.60   clock uncertainty
                         96.50  354.10   library hold time
                                 -6.88   slack (VIOLATED)

The net has no hold cell. At the global route stage none of the
``read_index`` paths was among the ten worst of ``clk`` at FF, the tenth at
+15.02 ps, so the 15 ps margin left them alone. Extracted, they lost at
least 22 ps. A fresh global route of ``5_1_grt.odb`` with the build's wire
RC puts partition 4's ``clk`` pin at 236.5 ps against 249.6 ps extracted,
so the spine's wires account for about 13 ps of it. The partitions' lag at
FF described above is the standing cause. Balancing on both corners would
remove the miss, and so would a wire RC that matches extraction (Wire RC of
the global route estimate) or a hold margin at global route above the
22 ps that the estimate missed.

Shift mode at SS, -4.48 ps (sign-off -4.479 ps), the only endpoint::

                 38.35    6.41  529.09 ^ u_status_snapshot.request$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     4    3.15   63.46   99.54  628.63 ^ u_status_snapshot.request$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                 19.17    0.05  641.03 v u_status_snapshot.u_request_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 34.27    1.85  630.01 ^ u_status_snapshot.u_request_sync.stage[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          0.00  638.01   clock reconvergence pessimism
                          7.50  645.51   library hold time
                                 -4.48   slack (VIOLATED)

The request leaves a ``ring_clk`` flop and enters the first stage of its
synchronizer on ``clk``. The two trees share no path, so the 5% OCV on
529 and 630 ps of insertion delay stands in full. The global route stage
read +15.0 ps for the worst hold at SS with flow.sdc, which times this path
too, so extraction took at least 19.5 ps. The path is a synchronizer input,
which the sign-off configuration lists as a crossing. Cutting the hold of
the functional crossings in shift.sdc, as proposed above, removes this miss
by constraint. Otherwise one hold cell on the net is needed, which only an
ECO stage on the extracted layout could add.

Flat timing at FF, -4.86 ps. The path lies at the top alone and reads the
same in the top's own timing, with flow.sdc and func.sdc, so it is not an
effect of the flat view::

                 77.04   22.93  359.50 ^ read_count[194]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     2    4.88   37.19   58.15  417.65 v read_count[194]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                 37.20    0.18  417.83 v u_status_snapshot.holding[363]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                 93.58   30.95  411.18 ^ u_status_snapshot.holding[363]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -10.40  408.79   clock reconvergence pessimism
                         13.91  422.70   library hold time
                                 -4.86   slack (VIOLATED)

It is a scan hop from a flop on the ungated register tree (leaf 27) into
the snapshot's gated tree (leaf 26). The two part just after the clock
port's delay chain, so CRPR returns only 10.4 ps. The global route stage
already read -7.78 ps here and the resizer gave up on it (RSZ-0064). The
driver's QN also starts the read counter's carry chain, whose setup slack
at SS is +36.8 ps, less than one HB4xp67 adds there. Whether that stopped
the resizer was not traced. Grouping the segment's flops by clock tree in
flow/scan.tcl would make such hops rare, and one hold cell on the SI net
alone would close this one.

What was not measured
---------------------

No fix was tried and no flow script was changed, so every saving above is
an estimate. The slack without a chain takes off the chain's delay but not
the change in load and wire that removing it brings. Each load is judged by
its worst path only. The resizer's log at the top counts 29 and 2 inserted
hold buffers where the database gained 2,988 and 1,149 cells, which was not
explained. The 13 ps on partition 4's clock pin comes from a fresh global
route, whose hold at FF (-30.6 ps) differs from the stage's own (-7.8 ps),
so it is indicative only. Flat timing was not run again, and its hold
report from the clean build was read. The partition figures are those of the
partition alone, not of each instance in the top.
