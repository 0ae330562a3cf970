Clean builds
============

Clean build of 547abeb
----------------------

``make signoff`` was run in a fresh clone of 547abeb with an empty build
folder (a link to a new folder under /var/cache), two jobs at a time as the
target now runs them. The global route and route trials of the run record
Clock layers on the top ran beside it with 4 and 6 threads, and the top's
detailed route shared the machine for most of its run.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis, floorplan, placement, scan
     - 275 s
     - 683 s
   * - clock tree
     - 259 s
     - 745 s
   * - tree balance on global route parasitics
     - n/a
     - 860 s
   * - global route
     - 220 s
     - 832 s
   * - detailed route (8 threads)
     - 2,032 s
     - 8,357 s
   * - ECO stage (8 threads)
     - 1,797 s
     - 7,847 s
   * - final, three timing views, picture
     - 374 s
     - 1,158 s, in the next session
   * - sign-off, ``--record``
     - SIGNOFF PASS
     - SIGNOFF FAIL, slack and clocks open

The partition was rebuilt to the same netlist as 7307bd7 and 808d3be (same
SHA-256). Its ECO stage added the same 6 hold cells, which raised hold at FF
from +4.6 ps to +9.8 ps, and routed them to 0 violations. Sign-off passed
with ``--record``::

    SIGNOFF PASS smb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=18732 ... power_mw=44.473 period_ns=1 setup_slack_ns=0.03788 hold_slack_ns=0.009765 ...

The figures written to runs/signoff.csv are those already committed.

The top's synthesized netlist is the one signed off at 463e88f (same
SHA-256). With resistance-aware global routes, its clock tree was balanced
to a skew over both levels of 86.2 ps at SS and 65.7 ps at FF. After global
route the skew was 77.7 ps and 57.9 ps, and setup read +6.1 ps at SS and
hold +15.0 ps at FF with no overflow. The detailed route ended at 0
violations. On the extracted layout before the ECO's repairs, 9 register
clock pins were over 60 ps at TT (114.9 ps worst), and the skew over both
levels was 84.5 ps at SS and 84.6 ps at FF (run record Clock layers on the
top).

The top's ECO stage (reports/eco.rpt) found one setup miss at SS and
resized one cell. Hold at FF stayed above zero, so no hold cell was
added::

    stage   corner setup WNS  setup TNS  hold WNS   hold TNS  slew pins  cap pins
    before  ss          -2.1       -2.1       8.7        0.0          0         0
    before  ff         240.3        0.0       3.2        0.0          0         0
    after   ss           7.5        0.0       8.7        0.0          0         0
    after   ff         239.6        0.0       3.3        0.0          0         0
    clock pins over 60.0 ps at TT: 9 before, 9 after
    nets rerouted     7
    router violations 67

The incremental route stopped once on a pin without an access point::

    [ERROR DRT-1231] Pin u_load_bus.gen_pair\[1\].skid_block\[101\]$_DFF_P_/D does not have access point

The stage destroyed that net's wires and ran the route again. It ended at
67 markers, all Metal Spacing on M1 and M2 between clock nets and the
supply rails, which thirty passes left unchanged. The routing and DRC
checks of sign-off passed on the final layout.

The build stopped during the top's final stage, when its session ended. In
the next session the same target was started again in the same clone and
build folder. Make kept
every finished stage and ran the top's final stage again (212 s), its three
timing views (272 to 372 s each), the project's own checks and both sign-offs. The
partition's sign-off passed again, and the top's gave::

    FAIL  electrical   25 of 26 items passed
            fail pending/*: nothing fails under the pending row smb_top:electrical: remove the row
    OPEN  slack        48 of 60 items passed
            fail hold/func/FF: -0.012762 ns (at least 0), scan_in[3] to u_mbist_sequencer.registered_fail[5]$_SDFF_PP0_/SI; 1 of 15343 endpoints miss
            fail hold/func/SS: -0.010624 ns (at least 0), scan_in[27] to u_load_bus.gen_pair[2].head_block[46]$_DFFE_PP_/SI; 2 of 15343 endpoints miss
    OPEN  clocks       40 of 44 items passed
            fail slew/func/TT: 114.72 ps (at most 60), u_load_bus.gen_pair[2].skid_partition$_DFF_P_/CLK; 8 of 6422 pins over
    SIGNOFF FAIL smb_top (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The full report is runs/clean_build/smb_top_signoff.txt. Electrical fails
only because its pending row no longer applies. With the scan stage's port
buffers every slew, capacitance and fanout item passes, so the row is
removed. Setup is met in every mode (+7.5 ps), and DRC, LVS, routing, grid,
power, ir, macros, rtl, levels, mutants, bench and gatesim pass. Two misses
are left:

- Hold at two scan_in ports, in every mode and at each corner (-12.8 ps at
  FF). The port budgets count from the register nearest the mean clock
  arrival, which read_sdc picks from the timing at hand, and the ECO stage
  read its constraints before the extraction. Read in that order on the
  ECO's database, the reference register sat 21.4 ps later at FF and the
  hold of ``scan_in[3]`` read +10.1 ps. With the extraction read first it
  read -11.3 ps, as in sign-off. The ECO stage now reads the top's
  constraints after the extraction (3400656).
- Clock pin slew at TT on the far sinks described in the run record Clock
  layers on the top. The ECO stage now places repeaters on their leaves
  (ddbcffa).

The project's own checks gave these results on the final layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, 32 chains of 888 to 889 flops, 1,089 shift cycles
   * - four-state
     - PASS, every control output known over 2,000 cycles
   * - netlist bench
     - PASS, MBIST 2,628 cycles, read latency 8, 32 bytes per cycle
   * - SLVT share, floorplan
     - PASS at both levels
   * - IR at 1.25 times each workload
     - PASS, MBIST 1.56% VSS at the top and 1.85% summed, mixed workload
       1.20% and 1.49%
   * - flat timing
     - FAIL, setup -1.4 ps at SS on 5 endpoints, hold -14.2 ps at SS, skew
       87.2 ps at SS and 80.0 ps at FF, SRAM advance 55.9 to 83.8 ps at SS
   * - hand-off
     - 40 files with their manifest, checks pass

The hold misses of flat timing are at the same two scan_in ports. Its setup
miss runs from the top's ``pair_reset[0]`` into the ``rst_n`` input of
partition 7. There the partition's first cells see a slow edge that its
scalar input arcs do not see, and so neither do the top's repairs and
sign-off, as on the read ports in the run record Hand-off views and timing
model correlation. The figures written to runs/signoff.csv for the top are
those of this run.

Build of 1f3f11f from the routed top of 547abeb
-----------------------------------------------

The three changes (clock repeaters, constraints read after the extraction,
and the top's model timed from both netlists) leave every stage before the
ECO stage as it was. ``make signoff`` was run at c72d56b in a clone holding
a copy of this build's folder. It stopped in the top's ECO stage on an
error in the repeater step, which looked up the repeater's net by a name
that insert_buffer does not keep. The clone was moved to ddbcffa, stopped
again to take the constraint order, and started once more at 1f3f11f. Make
ran the partition's ECO stage again each time, to the same database byte
for byte, and wrote the same views. Because the top reads those views
through content stamps (c72d56b), its stages up to the route were left in
place.

The top's ECO stage took 7,933 s, with one DRT-1231 restart on the same pin
as before. With the constraints read after the extraction it found hold at
-11.4 ps and added 48 hold cells, one setup buffer and 15 clock repeaters
(run record Clock layers on the top)::

    stage   corner setup WNS  setup TNS  hold WNS   hold TNS  slew pins  cap pins
    before  ss          -2.1       -2.1     -11.4      -22.3          0         0
    before  ff         244.2        0.0     -11.1      -11.1          0         0
    after   ss          24.4        0.0       3.8        0.0          0         0
    after   ff         242.6        0.0      -5.3       -5.3          0         0
    cells added       64
    clock repeaters   15
    clock pins over 60.0 ps at TT: 9 before, 0 after
    nets rerouted     126
    router violations 81

The top's sign-off on this layout was run outside make, beside make's own
checks, with a separate output folder and without ``--record``. Make had
scheduled its own checks first, and its sign-off had not finished when this
record was written. The results, on the committed pending rows of 1f3f11f,
were as follows:

.. list-table::
   :header-rows: 1

   * - check
     - 547abeb
     - 1f3f11f
   * - slack
     - OPEN, hold -12.8 ps at FF on scan_in[3] and scan_in[27]
     - OPEN, hold -4.9 ps at FF on one endpoint, clear_started[2] into the
       SI pin of u_status_snapshot.holding[405]
   * - clocks
     - OPEN, 8 pins over 60 ps at TT, 114.7 ps worst
     - FAIL only on its pending row, which no longer applies: every clock
       pin within 60 ps
   * - electrical
     - FAIL only on its pending row
     - FAIL only on its pending row (removed in b8e8635)
   * - record
     - not compared (``--record``)
     - FAIL against the runs/signoff.csv of 1f3f11f, which still held the
       rebuilt top's figures (cell area 5,365 against 5,180.2 um2, excepted
       endpoints 4,714 against 4,726). Against the figures of 547abeb now
       in runs/signoff.csv both lie within their bounds
   * - DRC, routing, LVS, ir, grid, power, macros, mutants, bench, gatesim
     - PASS
     - PASS

The run ended in::

    SIGNOFF FAIL smb_top (not signed off): 26 passed; failed: clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

(runs/clean_build/smb_top_signoff_1f3f11f.txt). The project's IR check
passed again on this layout (1.85% summed at 1.25 times MBIST). The hold
miss left is the one that the ECO stage's report already shows at FF after
the reroute. Its repair worked on the placement estimate of the
nets it changed and left the endpoint at +3.3 ps, and the extraction after
the reroute reads -5.3 ps.

Of make's own checks on the final layouts, scan shift, four-state and the
netlist bench pass (MBIST 2,628 cycles). Flat timing fails, on a skew of
131.2 ps at SS against 100 ps (89.4 ps at FF). The latest register is
``u_status_snapshot.holding[672]`` at 702.6 ps, behind one of the new
repeaters, where the latest on the layout of 547abeb was 658.5 ps. The
repeaters were chosen by slew at TT alone. The likely cause is that a
BUFx4f stage costs more at SS, against the wire delay it removes, than at
TT, but the arrival of each repeated sink at SS was not measured. Flat setup
is met (+2.5 ps), and hold reads +2.9 ps at SS and -4.9 ps at FF on the
sign-off endpoint above. Why the pair_reset path of 547abeb now meets setup
was not traced.

Clean build of 808d3be
----------------------

``make signoff`` ran in a fresh clone of 808d3be with an empty build folder
(a link to a new folder under /var/cache), the stage scripts at their
committed thread counts (4, and 8 for detailed routing and the ECO stage).
The target is serial, so after the partition's views it would have run the
partition's sign-off (22 minutes) before the first stage of the top. When
that sign-off started, the build's process group was stopped and the same
target resumed with ``make -j2 signoff``, which ran the partition's sign-off
beside the top's stages. Make took up every stage that had finished.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis, floorplan, placement, scan
     - 224 s
   * - clock tree, global route
     - 338 s
   * - detailed route (8 threads)
     - 2,231 s
   * - ECO stage
     - 2,045 s
   * - final, three timing views, picture
     - 452 s
   * - sign-off, ``--record``
     - 1,349 s

The ECO stage added 6 hold cells (hold at FF +4.6 ps before, +9.8 ps after,
SS +11.9 ps) and routed them to 0 violations. The final netlist is the
signed-off partition's exactly (same SHA-256 as that of 7307bd7), and the
routed wire differs by 8 um of 180,940. Sign-off::

    SIGNOFF PASS smb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=18732 ... power_mw=44.473 period_ns=1 setup_slack_ns=0.03788 hold_slack_ns=0.009765 ...

Top
~~~

The top's stages to global route took 52, 21, 668, 11, 782, 592 and 972 s
(synthesis to global route). At global route, with the scan stage of
f5b3616 and 10d6a46 (a BUFx2 at every scan_out port, chains starting on the
scan_in input buffers), the flow read setup -7.3 ps at SS, hold +5.2 ps at
FF and core skew over both levels of 152.4 ps at SS and 116.3 ps at FF on
its estimate.

In the database after the tree's balance on global route parasitics
(4_1_balance.odb), each of the 64 scan ports has a single buffer beside it.
39 of them belong to the scan stage (input buffers of scan_in, the BUFx2 of
each scan_out), and 25 are hold cells (HB4xp67) that the tree stage's hold
repair put between a scan_in port and its input buffer. The rebuilt top of
the run record Top rebuilt on the signed-off partition had none (0 of 64),
which sign-off's electrical check failed.

The build was stopped in the top's detailed route (fourth pass, 1,395
markers after the third, started 01:28 and stopped 03:18), to give its cores
to the ECO trial of the run record Top grid between the straps, clock leaf
buffers and single-pin hold cells. The rest (route, ECO stage, final stage,
sign-off and the project's own checks, about three more hours) could not
end in the time that was left. The top's route, ECO, final stage, hand-off
views and sign-off were therefore not run, nor were the project's own checks
of the final layouts (scan shift, four-state, netlist bench, flat timing,
threshold share, IR drop). A whole ``make signoff`` takes about 5.5 hours with two
jobs, and the next clean run needs that much machine time in one piece.

ECO passes of 420bcf8 on the routed top of 547abeb
--------------------------------------------------

The ECO stage now chooses each repeater by its arrival change (run record
Clock layers on the top, Repeaters chosen by arrival) and runs a second
pass on the extraction of the first. Both passes ran on a copy of the build
of 1f3f11f, whose stages up to the top's route are those of 547abeb, with
the commands and environment of flow/backend.mk. The partition's stages
were not run again, since its path through the stage did not change.
Three starts of the first pass stopped on faults of the new code (the setup
repair on the estimator's state after the trials, a proc without the
pass's input, a loop variable that overwrote the list of corners), each
fixed in its own commit before the next start.

The first pass took 10,401 s, with two DRT-1231 restarts (the pin
``skid_block[101]/D`` of the earlier builds and then
``u_packer.s0_data[57]/SI``), each costing one pin access and two full
router passes of about 25 minutes. Its report::

    stage   corner setup WNS  setup TNS  hold WNS   hold TNS  slew pins  cap pins
    before  ss          -2.1       -2.1     -11.4      -22.3          0         0
    before  ff         244.2        0.0     -11.1      -11.1          0         0
    after   ss          22.2        0.0       7.4        0.0          0         0
    after   ff         243.4        0.0       1.0        0.0          0         0
    cells added       25
    clock repeaters   13
    clock pins over 60.0 ps at TT: 9 before, 1 after
      u_load_bus.gen_pair[2].u_head_gate.u_cell/CLK 60.5 ps
    nets rerouted     62
    router violations 156

Against the first pass of 1f3f11f, the repeaters were 13 copies of leaf
buffers in place of 15 series stages, and the hold repair behind them
needed 11 cells in place of 48. Hold after the extraction reads +1.0 ps at
FF, where 1f3f11f read -5.3 ps. One clock gate's pin came out 0.5 ps over
the limit after the reroute, which the second pass takes up.

The second pass first stopped in its repeater step, because the pass named
its repeaters from 0 again and odb refused a name of the first pass
(420bcf8 names them by pass). Its second start was still running when this
was written. To learn where the first pass stands, its database was also
taken alone to the final stage in a copy of the build folder, as if the
second pass had found nothing to do, and timed there:

.. list-table::
   :header-rows: 1

   * - check on the first pass alone
     - result
   * - sign-off, ``--only timing``
     - slack met in every mode at both corners (setup +20.8 ps, hold
       +2.3 ps), clocks (44 items), electrical, constrained, exceptions, sdc
       and corners pass; slack failed only on its pending row, which no
       longer applies and is removed
   * - flat timing
     - FAIL, could not be judged: one driver without parasitics,
       ``wire12510/Y``
   * - flat timing, figures of the same run
     - skew 88.9 ps at SS and 79.3 ps at FF, hold +16.3 ps at SS and
       +2.3 ps at FF, setup -4.9 ps at SS on 14 endpoints

``wire12510`` was the leaf buffer of ``load_pending[4]``, whose only sink
the repeater step moved to a copy on its input net. It was left without
loads, so no wire and no parasitics, and flat timing, which fails on any
driver without them, could not judge the layout. The ECO stage now removes
a leaf buffer that a copy leaves without loads (the copy then stands in its
place). The setup miss of flat timing runs from ``pair_reset[0]`` into
partition 7's ``rst_n``, where the top's BUFx6f drives 80.8 fF and delivers
a 171.9 ps edge, and the partition's first buffer takes 265.8 ps on it.
The partition's views, characterized at a sharp input edge, give the top's
repairs and sign-off a smaller delay, as on 547abeb (-1.4 ps).

The full sign-off of the first pass alone, with ``--record``, ended in::

    SIGNOFF PASS smb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(runs/clean_build/smb_top_signoff_52813a2.txt). DRC passed with 0
violations, routing with 0 router violations, LVS, mutants, gatesim and
ir (1.40% static drop) too. Setup is +20.8 ps and hold +2.3 ps at FF,
clock skew at the port registers 76.4 ps, and the worst clock pin slew at
TT 54.0 ps. The figures it wrote are now in runs/signoff.csv. This layout
is not what the flow makes, because the flow's second pass found the clock
gate pin at 60.5 ps and repaired it.

The second pass, started again at 420bcf8, took 84 minutes without a
restart::

    stage   corner setup WNS  setup TNS  hold WNS   hold TNS  slew pins  cap pins
    before  ss          22.2        0.0       7.4        0.0          0         0
    before  ff         243.4        0.0       1.0        0.0          0         0
    after   ss          22.2        0.0       7.6        0.0          0         0
    after   ff         243.2        0.0       4.1        0.0          0         0
    cells added       2
    clock repeaters   1
    clock pins over 60.0 ps at TT: 1 before, 0 after
    hold delay cells at single pins: 1
    nets rerouted     5
    router violations 0

The project's own checks on its final layouts: scan shift (32 chains of
888 to 889), four-state, the netlist bench (MBIST 2,628 cycles, latency 8,
32 bytes per cycle), the SLVT share (0.05%) and IR at 1.25 times both
workloads (1.85% summed at MBIST, 1.49% at the mixed workload) pass. Flat
timing fails as on the first pass, on the same unloaded ``wire12510``,
with skew 88.8 ps at SS and 79.1 ps at FF, hold +16.2 ps at SS and +4.4 ps
at FF, and setup -4.8 ps at SS into partition 7's ``rst_n``.

The top's sign-off of this layout, with ``--record``, ended in::

    SIGNOFF FAIL smb_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

(runs/clean_build/smb_top_signoff_420bcf8.txt). All 60 slack items passed
(setup +20.9 ps, hold +2.5 ps). The check failed only because the
checkout of 420bcf8 still held the top's slack row in signoff/pending,
which 9a35750 removed, and sign-off fails a pending row under which
nothing fails. DRC, routing, LVS, clocks, electrical, ir, mutants and
gatesim pass. runs/signoff.csv holds the figures of this run.
