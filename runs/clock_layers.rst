Clock layers on the top
=======================

Sign-off holds every register clock pin of the top to 60 ps of slew at TT,
and the rebuilt top's final layout left 68 pins over (164.4 ps worst). Six
earlier attempts changed the tree's clustering and leaf buffers (run records
Top rebuilt on the signed-off partition and Top grid between the straps,
clock leaf buffers and single-pin hold cells). This record follows the
slow pins into the routed wires and finds the cause in the global router's
layer assignment.

Cause
-----

On the final layout of the rebuilt top (final stage of 94a6df2), the
slowest pins hang on leaves whose wires run along the strip on M3. The TCK
net below is driven with 12 ps of slew, and its far sinks read 96 ps:

.. code-block:: text

   clknet_3_6_0_tck    BUFx12f, 5 loads over 76 um, routed M3 76.5 um, M4 29.4 um
   clkbuf_3_6_0_tck/Y  ^ 12.22:12.49
   u_tap.data_shift[0]$_DFFE_PP_/CLK  95.81 ps at TT
   clknet_leaf_28_clk_regs  BUFx12, 13 loads over 119 um, routed M3 112.4 um, M4 64.0 um
   u_mbist_start.u_sender_reset_sync.stage[0]$_DFF_P_/CLK  164.38 ps at TT

M3 has 36 ohm/um in the kit's wire values against 12.5 ohm/um on M7, and a
leaf of 100 um on M3 reaches about 4 kohm. The router keeps the clock layer
range (M4 to M7) on the nets that drive clock buffers (clknet_1_1_0_tck,
above the net shown, runs 5.4 um of its 83 um on M3), while the leaf
nets, which reach the registers, are assigned in the signal range like any
other net. On the clean build's balanced tree of 808d3be the
global route put 12,579 um of the clock nets' guides on M3 and 981 um on M7.

Fix
---

Every global route of the top (the balance stage, the global route stage
and the ECO's incremental route) now runs with resistance-aware layer
assignment (547abeb). The partition, which meets its clock pin slew, routes
as before. On the same balanced tree (808d3be's 4_1_balance database,
``global_route`` alone, slew on global route parasitics at TT):

.. list-table::
   :header-rows: 1

   * - figure
     - default assignment
     - resistance-aware
   * - clock pins over 60 ps at TT
     - 98
     - 7
   * - worst clock pin slew at TT
     - 186.1 ps
     - 95.7 ps
   * - clock net guides on M3 / M7
     - 12,579 / 981 um
     - 2,737 / 16,193 um
   * - total overflow
     - 0
     - 0
   * - wirelength
     - 637,028 um
     - 630,698 um
   * - vias
     - 334,861
     - 353,749
   * - router run time
     - 1 min 50 s
     - 3 min 41 s

Built again from the clock tree database of 808d3be with the changed flow
(balance and global route stages, 4 threads), the tree balances closer, since
the clock wires on M7 change less between placement and global route
estimates:

.. list-table::
   :header-rows: 1

   * - figure (global route parasitics)
     - clean build of 808d3be
     - 547abeb from its tree
   * - clk leaf spread after balancing
     - 54.9 ps
     - 25.7 ps
   * - ring_clk leaf spread after balancing
     - 80.4 ps
     - 46.0 ps
   * - partition clk pins at SS
     - 360.2 to 387.1 ps
     - 289.1 to 290.9 ps
   * - skew over both levels after balancing, SS / FF
     - 170.5 / 119.8 ps
     - 86.2 / 65.7 ps
   * - skew over both levels after global route, SS / FF
     - 152.4 / 116.3 ps
     - 77.7 / 57.9 ps
   * - setup at SS, hold at FF after global route
     - -7.3 ps, +5.2 ps
     - +6.1 ps, +15.0 ps
   * - clock pins over 60 ps at TT
     - 98
     - 7 (97.2 ps worst)
   * - balance stage / global route stage
     - 403 s / 852 s
     - 875 s / 848 s

The seven pins left lie on four leaves that the clustering stretched to 104
to 149 um (``u_read_steer.clear_started[1]`` at 97.2 ps, two load bus skid
flags at 91.7 and 73.5 ps).

Routed and extracted
--------------------

The clean build of 547abeb (run record Clean builds) routed the top with this
change to 0 violations. On its routed database, extracted as the ECO stage
extracts it, before the ECO's repairs:

.. list-table::
   :header-rows: 1

   * - figure (extracted, before the ECO)
     - rebuilt top, final layout (94a6df2)
     - clean build of 547abeb
   * - clock pins over 60 ps at TT
     - 68 (164.4 ps worst)
     - 9 (114.9 ps worst)
   * - lockup latch clock pins over 60 ps
     - 8 (95.4 ps worst)
     - 0
   * - TCK clock pins over 60 ps
     - 31 (101.2 ps worst)
     - 0
   * - skew over both levels, SS / FF
     - not measured
     - 84.5 / 84.6 ps
   * - partition clk pins at SS
     - not measured
     - 304.7 to 322.8 ps

The nine pins left are single far sinks on leaves of 103 to 167 um
(``u_load_bus.gen_pair[2].skid_partition`` at 114.9 ps on a leaf of 152
um, ``u_packer.s2_valid`` at 81.5 ps) and one clock gate behind a delay
buffer of the tree builder (60.7 ps). The extracted skew lies 6.8 ps above
the global route estimate at SS and 26.7 ps above it at FF, so the leaf
split trial below, which added 15.6 ps on the estimate, would leave little
of the 100 ps limit.

Router stops on pins without an access point
--------------------------------------------

The ECO stage's detailed route has stopped six times on DRT-1231 in the
runs of the last builds, each time on a scan flop's pin of a net that kept
its wires, and each stop restarts the route's first pass (10 to 30
minutes). The stops were read against the router's source
(``FlexDRWorker::initNet_term_helper`` in the public OpenROAD source, not
that of the installed build). A worker stops when a pin of a net in its box
has none of its access points inside the box. Every one of the six pins
crosses a worker boundary of the pass in which the route stopped, the
boundaries lying every 7 global route cells (3.99 um) from the die origin,
shifted by 2 and 5 cells in the second and third passes:

.. list-table::
   :header-rows: 1

   * - pin
     - pass
     - pin in x (um)
     - boundary (um)
   * - ``u_load_bus.gen_pair[0].head_block[191]/SE``
     - first
     - 19.921 to 20.960
     - 19.950
   * - ``u_packer.merge_data[1066]/SE``
     - first
     - 10.957 to 11.996
     - 11.970
   * - ``u_packer.spare_bytes[179]/SE``
     - first
     - 19.921 to 20.960
     - 19.950
   * - ``shadow_read_count[97]/SE``
     - first
     - 14.953 to 15.992
     - 15.960
   * - ``shadow_read_count[15]/SI``
     - third
     - 8.993 to 9.122
     - 9.120
   * - ``u_load_bus.gen_pair[0].stored_bytes[65]/D``
     - third
     - 21.074 to 21.226
     - 21.090

The scan enable pin of SDFHx1 is a 1 um bar on M2, so a quarter of them
cross a first-pass boundary. On the rebuilt top's routed database
(5_route.odb of b18317a) the two nets of the last stops touch the pin
astride the boundary (an M3 via from 19.939 to 19.967 um, an M2 stub from
11.961 to 11.979 um). A rule that reroutes every net whose wire or via on
M1 to M3 touches a pin astride a boundary of the first three passes catches
both, but flags 4,760 nets of that database,
far more than the incremental route can take, and only the route itself
tells which of them stop it. The flow keeps its workaround, which destroys
the wires of the named net and routes again.

Trial: long leaves split and lockup stages beside the latches
-------------------------------------------------------------

On the final layout of the rebuilt top, 8 of the slow pins were lockup
latches driven by a BUFx4f branch stage placed at the partition's ``clk``
pin, 60 to 73 um from the latches (up to 95.4 ps), and the seven pins left
above sit on leaves of 104 to 149 um. A trial from the clock tree stage of
808d3be's scan database, on top of the change above, split every core leaf
over 90 um (29 splits, as the ring and TCK leaves are split at 40 um) and
placed the lockup branch stages at the latches' mean position:

.. list-table::
   :header-rows: 1

   * - figure (global route parasitics)
     - 547abeb
     - trial
   * - clock pins over 60 ps at TT
     - 7 (97.2 ps worst)
     - 1 (70.0 ps, a max-length buffer of the global route stage's repair
       driving two clear flags 125 um apart)
   * - skew over both levels after global route, SS / FF
     - 77.7 / 57.9 ps
     - 93.3 / 73.7 ps
   * - setup at SS, hold at FF
     - +6.1 ps, +15.0 ps
     - +0.7 ps, +7.6 ps

The splits widen the spread of the top's registers at SS after balancing
(527.8 to 621.1 ps against 565.5 to 651.7 ps), and after global route the
skew over both levels is 15.6 ps larger. The trial's detailed route was
stopped in its third pass to leave the memory to the clean build's ECO stage,
so there is no extracted figure for it, and the change is not in the flow.

Repeaters on the slow leaves
----------------------------

The slow pins left after the resistance-aware routes are single far sinks,
68 to 140 um from their leaf buffer, on leaves already routed on M7 (the
leaf of ``u_load_bus.gen_pair[2].skid_partition`` carries 149 of its 170 um
on M7). The leaf buffer's own slew is 8 ps, so the wire sets the sink's
slew. The ECO stage (ddbcffa) now takes every register clock pin over 55 ps
at TT, groups it with the leaf's other sinks within 40 um, and inserts
BUFx4f repeaters evenly between the leaf buffer and the group's centre, one
for each 60 um of distance beyond the first. A repeater replaces the wire
delay it cuts, where a buffer beside the sinks (run record Top grid between the straps, clock leaf buffers and single-pin hold cells) adds
its whole delay. The repeaters go in before the hold repair, which sees
them on the placement estimate of the changed nets.

On the routed top of 547abeb, the stage placed 15 repeaters for 13 pins
(two chains of two, for sinks 128 and 140 um away), and on the estimate
every repeated sink read under 55 ps. The build of 1f3f11f ran the stage on
that routed top (run record Clean builds). Extracted after its reroute:

.. list-table::
   :header-rows: 1

   * - figure (extracted, TT)
     - ECO of 547abeb
     - ECO of 1f3f11f
   * - clock pins over 60 ps before the stage
     - 9 (114.8 ps worst)
     - 9 (114.8 ps worst)
   * - clock pins over 60 ps after the stage
     - 9
     - 0
   * - cells added (repeaters, setup, hold)
     - 0
     - 64 (15, 1, 48)
   * - nets rerouted
     - 7
     - 126
   * - router markers left
     - 67
     - 81

The 48 hold cells come from the other change of that build, the
constraints read after the extraction. The router's markers grew by 14,
among them 5 shorts in the strip between x = 18.7 and 22.5 um, four of
them on clock nets (two on the net of one repeater, ``clock_repeater_7``).

Sign-off's clock check passes on that layout, and every register clock pin
is within 60 ps at TT. Flat timing of its final layouts, however, reads a skew
over both levels of 131.2 ps at SS (limit 100 ps), against 87.2 ps on
547abeb, because ``u_status_snapshot.holding[672]``, which had 60.4 ps of
slew and one repeater, now arrives at 702.6 ps against the 658.5 ps of the
latest register before. The stage chooses repeaters by slew at TT only, so
it must also bound each repeated sink's arrival at SS by the latest register
arrival of the tree, and the repeater's cell and position by that bound.
That is not done, and the figure stands in signoff/pending.


Repeaters chosen by arrival
---------------------------

A series repeater adds its own delay to the sinks behind it, and in front of
a clock gate to every register of the gate's tree. The log of the 1f3f11f
ECO shows ``clock_repeater_13`` ahead of ``u_status_snapshot.u_holding_gate``
with 24.8 ps of delay at FF, which made every status snapshot register later
and left the hold miss of 4.9 ps into ``holding[405]``.

The ECO stage (3c3bb8b) now tries four arrangements for each slow group and
keeps one. Besides the series repeaters of before, it tries a copy of the
leaf buffer driven from the leaf's own input net, at the group or halfway to
it, and a BUFx4f there. Each trial is timed on the placement estimate of the
nets it changes, at TT for the slew and at SS for the clock arrival of the
group, of the leaf's other sinks and of the parent net's loads. An
arrangement must bring the group under 55 ps and leave the other sinks no
slower. Among those, the stage takes the one that moves the fewest registers
past the window of the top's register arrivals before repair (582.1 to
656.6 ps at SS on 547abeb's routed top), and then the one with the smallest
shift. The registers behind a clock gate or a buffer count at their own
arrival. On the routed top of 547abeb (log of the ECO's first pass in the
build of 52813a2):

.. list-table::
   :header-rows: 1

   * - slow pin
     - series: slew, shift, past window (ps)
     - chosen
     - chosen: slew, shift, past window (ps)
   * - ``load_pending[4]``
     - 27.2, 24.4, 0
     - copy of BUFx6f, halfway
     - 24.7, 22.7, 0
   * - ``mbist_command_write[0]``
     - 25.7, 27.1, 0 (another sink slower)
     - copy of BUFx12, halfway
     - 18.7, 8.0, 0
   * - ``gen_pair[1].u_skid_gate``
     - 35.7, 30.1, 12.2
     - copy of BUFx12f, halfway
     - 26.4, 12.9, 0
   * - ``gen_pair[2].head_partition``
     - 33.2, 32.0, 0
     - copy of BUFx12, halfway
     - 25.0, 5.4, 0
   * - ``gen_pair[2].skid_partition``
     - 32.2, 54.6, 32.4 (two stages)
     - copy of BUFx12, halfway
     - 44.8, 6.9, 0
   * - ``gen_pair[3].skid_partition``
     - 45.7, 37.7, 8.6
     - copy of BUFx12, halfway
     - 36.3, 6.3, 0
   * - ``skid_valid[2]``
     - 25.0, 42.2, 0 (another sink slower)
     - BUFx4f at the group
     - 6.9, 22.7, 0 (another sink slower in every trial)
   * - ``u_packer.s2_valid``
     - 43.1, 22.5, 0
     - BUFx4f at the group
     - 9.2, 15.5, 0
   * - ``u_packer.spare_bitmap[25]``
     - 37.8, 34.2, 2.2
     - copy of BUFx12, halfway
     - 29.2, 5.8, 0
   * - ``clear_started[1]``
     - 35.6, 80.8, 30.0 (two stages)
     - copy of BUFx12, halfway
     - 51.5, 23.9, 0
   * - ``holding[672]``
     - 31.3, 29.2, 13.9
     - copy of BUFx12, halfway
     - 23.4, 5.3, 0
   * - ``u_holding_gate``
     - 36.8, 30.4, 17.8
     - copy of BUFx12, halfway
     - 27.7, 17.5, 0
   * - ``scan_lockup_25_0``
     - 29.1, 31.2, 18.3 (another sink slower)
     - copy of BUFx12, halfway
     - 21.5, 6.2, 0

Every series arrangement moved arrival by 22 to 81 ps, and six of them took
registers up to 32 ps past the window, which is how the 1f3f11f build came to
131.2 ps of skew. The copies move arrival by 5 to 24 ps and keep every
register inside the window. Behind them the pass found 10 hold endpoints
(worst -16.1 ps, scan paths in the load bus) and added 11 hold cells,
against 52 endpoints and 48 cells behind the series repeaters.

Extracted after the reroute, the first pass left one clock pin over 60 ps
at TT (``u_load_bus.gen_pair[2].u_head_gate`` at 60.5 ps, not among the
slow pins before), which the second pass gave a BUFx4f copy. Sign-off's
clock check passed on the first pass alone, with 54.0 ps the worst clock
pin. Flat timing reads skew of 88.8 ps at SS and 79.1 ps at FF over both
levels on the second pass's layout, against 131.2 ps and 89.4 ps behind
the series repeaters of 1f3f11f (run record Clean builds).
