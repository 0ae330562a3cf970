Integration
===========

The sparse weight memory block is a hard macro, ``smb_top``, that holds
eight copies of the hardened partition ``smb_partition`` stacked north to
south between a west strip of control logic and a narrow east strip of
output buffers. The FPGA carries 32 of these blocks in each hard-memory
column, joined by a register ring and a JTAG chain that run down the
column. What the block does at its ports is specified in the Interface
manual. This manual gives what the chip must provide around the block and
what it can rely on from the views.

``make handoff`` collects the views of a build into ``build/handoff``. Its
``MANIFEST.tsv`` lists every file with its level, corner or mode, size and
SHA-256, and the make target and script that wrote it. The target checks
the views before it writes the manifest, and it fails on a missing or empty
view, a pin that is not on the edge or in the order of its pin order file,
a merged layout without the partition's own layout, and a missing macro
cell.

.. list-table::
   :header-rows: 1

   * - view
     - files for each level
   * - layout
     - GDS, with the partition's layout merged into the top's
   * - abstract
     - LEF
   * - timing model
     - Liberty at SS, TT and FF, each with its clock insertion report
   * - netlist and parasitics
     - final Verilog, SPEF and DEF
   * - constraints
     - the SDC of each sign-off mode (func, shift, capture, mbist) and the
       files they source
   * - pin order
     - the pin order files, and the east lane order as placed
       (``pins/east_lanes.tsv``)

Outline and placement
---------------------

The top is a west strip of 17 placement steps of 1.728 um (29.376 um), the
partition column and an east strip of 3 steps (5.184 um). It is eight
partitions tall. The partition's height is fixed at 320 rows of 0.27 um with
one row of margin, rounded up to the 0.064 um M6 track (86.72 um). Its width
is its core area over that height, rounded to the nearest placement step.
The core area is the synthesized cell area, the growth of every flop into a
scan flop, a 5% repair allowance, a clock tree and hold allowance for each
flop and the six macros, over 53% utilization less the 0.5% tap share. The
derivation and its present figures are in the specification (Sparse weight
memory block, Sizes). The width stops at the last placement step under the
specification's 18,750 um2, so the partition is 216.0 um wide. The outline
of the current build is the one in its LEF.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - source
   * - partition
     - 216.0
     - 86.72
     - LEF of the clean build of 547abeb
   * - top
     - 250.56
     - 693.76
     - LEF of the clean build of 547abeb

The views are for R0, with the north edge toward the block before it in the
ring and the JTAG chain, since their inputs are on the north edge and their
outputs on the south edge. The abstract obstructs M1 to M9 over the whole
outline, so nothing can be routed across the block. The ring and JTAG pins
of two neighbouring blocks do not line up (next section), so each hop
between blocks is routed by the chip outside the outlines.

Pins
----

Every signal pin is on M6 on the west and east edges and on M5 on the north
and south edges, and the supply pins are the M9 straps (Power). The budgets
are the delays outside the block from ``constraints/smb_top/ports.sdc``,
counted from the mean clock arrival at the block's registers, which the
chip's tree balances (Clocks). An input budget is the latest time after
that edge at which the input may change, and an output budget the time left
outside after the block's output. The positions are those of the 547abeb
build.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - ports
     - clock
     - budget outside
   * - west, die middle
     - y 311.8 to 382.0
     - ``clk rst_n scan_enable load_valid load_ready load_fp8 load_flush
       load_partition load_index load_data``
     - clk
     - inputs 450 ps, ``load_ready`` 400 ps, ``scan_enable`` 3 ns
   * - west, row of partition p
     - within the row
     - ``read_valid[p] read_index[9p+8:9p] load_pending[p]
       scan_in[4p+3:4p] scan_out[4p+3:4p]``
     - clk
     - ``read_*`` 450 ps, ``load_pending`` 400 ps, scan 30% of the period
   * - east, row of partition p
     - within the row
     - ``dense_valid[p] dense_data[256p+255:256p]``
     - clk
     - 400 ps
   * - north, west strip
     - x 0.6 to 29.1
     - ``ring_clk ring_rst_n tck tms tdi ring_in_valid ring_in_data``
     - ring_clk, tck
     - ring 2.5 ns, ``tms`` and ``tdi`` 8 ns after falling ``tck``
   * - south, west strip
     - x 0.6 to 29.1
     - ``ring_out_valid ring_out_data tdo``
     - ring_clk, tck
     - ring 2.5 ns, ``tdo`` valid 8 ns after falling ``tck`` (12 ns
       outside)

All hold budgets are zero. ``rst_n`` and ``ring_rst_n`` are asynchronous
and reach their synchronizers within 1.0 ns. The scan budget is 3 ns in
shift mode and 300 ps at the core period. On the north edge the order is
``ring_clk``, ``ring_rst_n``, ``tck``, ``tms``, ``tdi``, ``ring_in_valid``
and ``ring_in_data[0]`` to ``[47]`` from west to east, and on the south edge
``ring_out_valid``, ``ring_out_data[0]`` to ``[47]`` and ``tdo``. The
complete order of each edge is the pin order file, and the placed positions
are in the LEF.

East lane order
~~~~~~~~~~~~~~~

Each partition's outputs lie in its own row of the east edge, north to
south in the order ``dense_valid[p]``, then ``dense_data[256p]`` to
``dense_data[256p+255]``, so lane j of partition p (bits 256p+8j to
256p+8j+7) is the (j+1)-th group of eight pins below ``dense_valid[p]``.
Partition 0 is the northernmost. The pins sit on free M6 tracks at 0.256 um
to 1.216 um apart, the wider gaps at the supply straps. The
hand-off's ``pins/east_lanes.tsv`` gives every pin's lane, bit and position,
and the hand-off check fails if a pin leaves its row or its order. The
centres below are those of the 547abeb build's LEF.

.. list-table::
   :header-rows: 1

   * - partition
     - ``dense_valid[p]`` y (um)
     - ``dense_data[256p]`` y (um)
     - ``dense_data[256p+255]`` y (um)
   * - 0
     - 693.584
     - 693.328
     - 607.184
   * - 1
     - 606.864
     - 606.608
     - 520.464
   * - 2
     - 520.144
     - 519.888
     - 433.744
   * - 3
     - 433.424
     - 432.336
     - 347.152
   * - 4
     - 346.000
     - 345.744
     - 260.752
   * - 5
     - 259.600
     - 259.344
     - 174.352
   * - 6
     - 173.200
     - 172.944
     - 86.864
   * - 7
     - 86.544
     - 86.288
     - 0.144

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
     - insertion SS (ps)
     - insertion TT (ps)
     - insertion FF (ps)
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - 27,699, both levels
     - 589.5
     - 444.7
     - 363.5
   * - ``ring_clk``
     - 5.0 ns, 10 ns in scan shift
     - 779
     - 591.2
     - 451.7
     - 373.5
   * - ``tck``
     - 20 ns
     - 72
     - 228.8
     - 176.6
     - 148.2

The three clocks are asynchronous to each other, except in scan shift,
where the tester drives ``clk`` and ``ring_clk`` from one source. The
insertion is the mean arrival over the clock's flip-flops and latches,
midway between early and late, counted from the block's clock pin without
the chip's driver. For ``clk`` it counts the registers of both levels.
The chip's tree must deliver each clock to the block's pin that much ahead
of the chip's own registers that exchange data with the block, because
every port budget counts from that mean. The figures are those of the
timing views written from the 547abeb layout with flow/top_model.tcl (run
record Hand-off views and timing model correlation, Top model timed from
both netlists). Each view's clock report also gives the earliest and latest
register and the early and late means.

The budgets assume 30 ps of setup uncertainty and 8 ps of hold uncertainty
on every clock, and a derate of 5% early and late on cells and wires. The
chip's skew and jitter between its registers and the block's balanced
insertion must stay within that uncertainty. Inside the block the port
registers lie within 30 ps of the mean (Sparse weight memory block,
Budgets).

Timing model
------------

The Liberty views give the block's timing at its pins at the SS, TT and FF
corners of the kit. The top's views are timed with the flow's constraints
from the final netlists and parasitics of both levels, as flat timing times
the block. Setup is timed at SS and hold at FF. The setup and hold arcs of
the inputs carry the block's 5% derate. The clock-to-output arcs are nominal
and take the chip's derate like any cell's. They give each output's latest
arrival in the SS and TT views and its earliest in the FF view, which serves
hold. Every arc is timed at the slew of the constraints' driving cell but
counts from the pin without that cell's delay, and the chip's timing adds
its own driver into the pin capacitance. The partition's views, which time
the top, give each input's setup and hold as a table on the edge at the
pin from 10 to 640 ps instead, because the top's strip wires bring edges of
120 to 660 ps to most partition pins.

The top's model was compared with flat timing of both netlists on the same
layout of the 547abeb build, with the chip's registers at the published
insertion (run record Hand-off views and timing model correlation, Top
model timed from both netlists):

.. list-table::
   :header-rows: 1

   * - port group
     - check, corner
     - model slack (ps)
     - flat slack (ps)
     - largest difference at one port (ps)
   * - ``load_*`` inputs
     - setup, SS
     - 31.5
     - 31.3
     - 0.3
   * - ``read_*`` inputs
     - setup, SS
     - 50.9
     - 50.7
     - 0.3
   * - ``load_ready``, ``load_pending``
     - setup, SS
     - 66.7
     - 65.8
     - 1.0
   * - ``dense_*`` outputs
     - setup, SS
     - 301.1
     - 300.2
     - 1.1
   * - ``load_*`` inputs
     - hold, FF
     - 41.9
     - 42.1
     - -0.2
   * - ``read_*`` inputs
     - hold, FF
     - 29.9
     - 30.3
     - -0.2
   * - ``load_ready``, ``load_pending``
     - hold, FF
     - 61.9
     - 61.3
     - 0.6
   * - ``dense_*`` outputs
     - hold, FF
     - 36.9
     - 36.3
     - 0.7

A positive difference means that the model is more optimistic than flat
timing. The top gates the partitions' read pins with a slow edge (125.6 ps
of slew on ``read_valid[3]``), and because the model is timed from both
levels' netlists it sees that edge as flat timing does. No port differs from flat
timing by more than 1.1 ps, and the model's ``clk`` insertion lies within
0.5 ps of flat timing's at SS and FF, against the correlation's 5 ps
tolerance. The comparison covered the functional mode, setup at SS and
hold at FF, and did not include the ring and TAP ports.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum length
   * - ``rst_n`` low
     - asynchronous, synchronized inside
     - 32 ``clk`` cycles with ``clk`` running
   * - ``ring_rst_n`` low
     - asynchronous, synchronized inside
     - 8 ``ring_clk`` cycles with ``ring_clk`` running
   * - ``tms`` high on 5 rising ``tck`` edges
     - TAP reset, no TRST
     - 5 ``tck`` cycles

After ``rst_n`` rises every partition clears its descriptors, and the
fabric must wait for ``load_pending`` to fall before it reads what it loads.
What each reset clears and leaves, and the reset-to-ready time, are in the
Interface manual, Resets.

Functional operation needs no TAP reset and no order between the resets.
MBIST and scan work only after a TMS reset made with ``rst_n`` high, so a
TMS reset must follow every release of ``rst_n`` before they are used
(Interface manual, TAP).

Power
-----

The block has one supply pair, VDD and VSS, whose pins are the M9 straps
that run the full height of the block. The floorplan script places three
2 um straps of each net in every 50 um on M8 and M9: the bumped one, VSS
centred at 12.5 um and VDD at 37.5 um, and two without bumps, VDD at 2.5 and
21.5 um and VSS at 27.5 and 46.5 um. On M9 the offsets count from the west
edge, on M8 from the core's south edge, 0.27 um above the die's. The
547abeb layout holds all three, 15 M9 straps of each net. The final stage
fills the gaps between these straps with 1.6 um straps of alternating
nets, so that each net has eight straps in every 50 um on both layers. They
carry current between the bumped straps but are not supply pins themselves.

Bumps must land on the bumped M9 straps at a 50 um pitch for each supply,
VDD at (37.5 + 50 i, 37.5 + 50 j) um and VSS at (12.5 + 50 i, 12.5 + 50 j)
um in block coordinates, so that the two supplies alternate as on a
checkerboard. The outline of 250.56 um by 693.76 um takes 5 columns and 14
rows of each, 70 bumps a net (VDD columns at 37.5 to 237.5 um and rows at
37.5 to 687.5 um, VSS columns at 12.5 to 212.5 um and rows at 12.5 to
662.5 um), and the IR figures below assume them, each as a pad 16 um
across. The block is 693.76 um tall, which is no multiple of 50 um, so
blocks abutted in a column would each meet the chip's bump grid at another
offset. The chip must either step the blocks on a multiple of 50 um or run
the drop again at the chip's bump positions.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, MBIST on all 48 macros (the peak)
     - 372.5 mW, 303.9 mW of it in the macros
     - IR drop script on the final netlists, clean build of 547abeb, TT
   * - power, mixed workload
     - 260.9 mW, 168.0 mW of it in the macros
     - IR drop script on the final netlists, clean build of 547abeb, TT
   * - power, MBIST
     - 364.7 mW, 355.8 mW of it in the eight partitions
     - top sign-off, clean build of 547abeb, TT
   * - power of one partition in MBIST
     - 44.5 mW, 38.0 mW of it in the macros
     - partition sign-off, clean build of 547abeb, TT
   * - static drop at the MBIST workload, top
     - 0.72% VDD, 1.40% VSS against 2.0%
     - top sign-off, clean build of 547abeb
   * - static drop at the MBIST workload, partition
     - 0.22% VDD, 0.22% VSS against 0.4%
     - partition sign-off, clean build of 547abeb
   * - static drop at 1.25 times the MBIST workload, top
     - 0.74% VDD, 1.56% VSS against 2.5%
     - IR drop script on the final netlists, clean build of 547abeb
   * - the same, partition
     - 0.29% VDD, 0.29% VSS against 0.5%
     - IR drop script on the final netlists, clean build of 547abeb
   * - the same, top and partition summed
     - 1.03% VDD, 1.85% VSS against 3.0%
     - IR drop script on the final netlists, clean build of 547abeb
   * - static drop at 1.25 times the mixed workload, top and partition summed
     - 1.24% VDD, 1.49% VSS against 3.0%
     - IR drop script on the final netlists, clean build of 547abeb

Every power figure is the workload's own power. The drops of the IR drop
script are taken at 1.25 times that power, and those of sign-off at the
power itself. The IR drop script takes its activity from the netlist bench,
bench cycles 2400 to 3400 for MBIST and 700 to 1060 for the mixed workload,
while sign-off averages its own MBIST run and counts each partition at the
power of the partition's own run.

The block's budget is 3% of the supply on each rail at 1.25 times the peak
power, 2.5% for the top and 0.5% for a partition, since the two drops add,
measured from the bumps (Sparse weight memory block, Budgets). The drop
between the supply and the bumps, in the package and the chip's grid, is
outside that budget and is the chip's to allocate. The macros count at the
specification's 4 mW for each active 256x128 and 2.5 mW for each active
256x64 at 1 GHz, on top of the clock pin energy of their Liberty views.

Test
----

The JTAG chain runs down the column. ``tdi`` enters on the north edge and
``tdo`` leaves on the south edge for the next block's ``tdi``, point to
point, and ``tdo`` is driven high outside Shift-IR and Shift-DR. ``tck`` and
``tms`` reach every block of the column. Each TAP has a 4-bit instruction
register. IDCODE (0001) is the instruction after a TMS reset and captures
0x15B0D001, whose manufacturer identity (bits 11:1) is 0x000 until the chip
assigns one. The register ring runs the same way, ``ring_in`` on the north
edge to ``ring_out`` on the south edge, one ``ring_clk`` cycle for each
block, and addresses a block by its hop count. The instructions, the data
registers and the ring registers are specified in the Interface manual, TAP
and Register ring.

Scan shift needs a TMS reset with ``rst_n`` high, then SCAN_SETUP (1010)
written with bit 0 set, which sets ``test_mode``, then ``scan_enable`` high,
with ``clk`` and ``ring_clk`` from one 100 MHz source and both resets held
high. How each reset acts in test mode is given in the Interface manual, Scan.
The 32 chains run from ``scan_in[4p+j]`` through the top's flip-flops beside
partition p and then partition p's segment j to ``scan_out[4p+j]``.

.. list-table::
   :header-rows: 1

   * - chains
     - length (flip-flops)
     - polarity
     - run
   * - 0 to 9
     - 889
     - inverted
     - scan stage report and scan shift simulation of the final netlists,
       clean build of 547abeb
   * - 10 to 31
     - 888
     - true
     - scan stage report and scan shift simulation of the final netlists,
       clean build of 547abeb

MBIST runs March C- on all 48 macros at once. It is started by shifting 1
into MBIST_CTRL (1000), and the TAP states that start it, the cases in which
a start is ignored and the bound on its length are in the Interface manual,
MBIST. MBIST_STATUS (1001) reads done, pass and the fail bit of every macro
of the last run, and the ring's STATUS register gives active, done and fail
in bits 25 to 27 (Interface manual, TAP and Register ring). A run took 2,628
``clk`` cycles on the final netlists (netlist bench, clean build of
547abeb). A run leaves every macro at zero, which loses the stored weights.

Estimates
---------

The fakeram macros have a typical-only timing view, which serves every
corner with a 10% derate. Every slack on a path through a macro, and so
the partition's internal setup and hold slack, rests on it and is an
estimate. The timing model's port arcs do not pass through a macro, since
every port is registered. The macro power
in every power and IR figure is the specification's figure, not a measured
one. The kit has no layout for the fakeram macros, so both GDS files carry
them as empty cells of their LEF names, and the chip's SRAM layout must
be merged in their place.

Open items
----------

The block is not signed off (Dillenburg-SMB sparse weight memory block, What
is closed and what is open). The items below stand against the clean build
of 547abeb.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - top sign-off
     - SIGNOFF FAIL with ``--record``. Hold misses by 10.6 to 12.8 ps in
       every mode from ``scan_in[3]`` and ``scan_in[27]`` to their first
       scan flops, and the clock pin slew below. Electrical passes every
       check and is reported as failed only because sign-off still lists
       it as pending
   * - flat timing
     - FAIL. Setup -1.4 ps at SS on 5 endpoints from ``pair_reset[0]``
       through partition 7's ``rst_n`` input, and hold -14.2 ps at SS on
       the same ``scan_in`` ports. Skew 87.2 ps at SS and 80.0 ps at FF
       against 100 ps
   * - clock pin slew
     - 9 register clock pins over 60 ps at TT after the top's ECO stage
       (114.8 ps worst), 8 in sign-off
   * - timing views
     - the hand-off of the 547abeb build holds the views that the build
       wrote from the partition's view. The views behind the figures in
       Clocks and Timing model were written from the same layout with
       flow/top_model.tcl, outside make
   * - SRAM layout
     - the macros are empty cells in the GDS
   * - bump grid
     - the IR figures assume bumps at the block's own 50 um grid, which
       abutted blocks cannot all meet
   * - port constraints
     - the port budgets reach the mean arrival through the sign-off tool's
       ``sdc.tcl``, which the SDC sources by an absolute path outside the
       hand-off. The chip must express them from its clock at the published
       insertion
   * - IDCODE
     - manufacturer identity 0x000 until the chip assigns one
   * - TAP in the views
     - the netlists and views of the 547abeb build come from RTL whose TAP
       has no core access flag and starts MBIST at Update-DR, so they do
       not behave as the Interface manual gives under TAP, MBIST and Scan.
       The views must be rebuilt from the present RTL
