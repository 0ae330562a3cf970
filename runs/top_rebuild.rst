Top rebuilt on the signed-off partition
=======================================

The top was built again from its synthesized netlist with the committed
flow of b18317a (input buffers beside every data input, the M8 and M9 grid
with three straps of each net per 50 um) on the views of the signed-off
partition (7307bd7), in a build folder of its own. Trials of the clock tree
ran beside it from the same scan database, each to global route with 4
threads a stage.

Project IR check with sign-off's macro power
--------------------------------------------

``scripts/ir_drop.py`` gave each macro the specification's figure alone
(4 mW for a 256x128, 2.5 mW for a 256x64 at 1 GHz), while sign-off's power
check adds it to the clock pin energy of the fakeram Liberty views, so the
project's check counted 21.0 mW of macro power in a partition under MBIST
against sign-off's 38.0 mW. ``scripts/ir_drop.tcl`` now adds the
specification's figure to the macro's Liberty power, as the specification
states. Run again on the layouts of the run record Sign-off of the closure pass's top (closure
top and signed-off partition) with the same activity dumps (runs/top_rebuild/ir_drop_macro_power.txt):

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times the workload's power
     - before
     - after
   * - MBIST, partition power and its macros
     - 28.44 mW, 21.00 mW
     - 45.42 mW, 37.98 mW (sign-off: 44.47 mW)
   * - MBIST, top power
     - 239.15 mW
     - 375.01 mW (sign-off: 367.18 mW)
   * - MBIST, drop at the top (VDD, VSS)
     - 0.90%, 1.49%
     - 1.40%, 2.38% (limit 2.5%)
   * - MBIST, drop summed over both levels
     - 1.19%, 1.78%
     - 1.69%, 2.67% (limit 3.0%)
   * - mixed workload, drop summed (VDD, VSS)
     - 1.49%, 1.43%
     - 1.51%, 2.13%

The check passes on that layout with sign-off's power. Its model of the
bumps differs from sign-off's, which read 2.77% on VSS at the top at 1.0
times the same power, so the project's figures do not stand in for
sign-off's ``ir`` check.

Clock pin slew on the top
-------------------------

Sign-off holds every clock pin to 60 ps of slew at TT, and the top's tree
left 67 pins over (181.7 ps worst). On global route parasitics of the
committed flow, 116 register clock pins read over 55 ps at SS, on 33 nets.
Sparse sinks along the strip (read steering's clear flags, the MBIST fail
registers, status snapshot and TAP data registers, load bus skid flags)
share leaves whose sinks lie up to 140 um apart, and the far sinks read up
to 182 ps at SS. The tree builder's clustering makes these leaves. The
earlier trials with fixed cluster limits (222 ps between leaves) and with
every core leaf split at 40 um (balance diverged to 157.5 ps, run record
Sign-off of the closure pass's top) are the first two attempts. Three more were run here,
each from the same clock tree database, judged at the balance on global
route parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - sibling split
     - every net of a clock buffer with a clock pin over 50 ps at SS has
       the far half of its sinks moved to a new buffer of the same kind on
       the parent net, six rounds
     - nets over the limit 35, 28, 32, 48, 58, 58. The new buffers load the
       parent nets, whose leaves then slow down. Leaf balancing spread 174,
       122, 193, 139 ps by round. Stopped
   * - child repeater, BUFx12
     - the far half moves behind a BUFx12 driven by the leaf net itself,
       so the parent carries no more load
     - nets over the limit 38, 27, 36. The repeaters became the latest
       leaves and leaf balancing padded every other leaf to them (spread
       185, 252, 310, 316 ps), then the register balance found no stage to
       take out (``no delay stage left``)
   * - child repeater, BUFx10
     - as before, with a cell that leaf balancing does not count as a
       leaf
     - nets over the limit 38, 12, 9, 8 (converging), leaf spread 43 ps,
       but the repeated sinks fell outside the balanced leaves: top
       registers 548 to 769 ps at SS, skew over both levels 220.2 ps
       against 121 to 129 ps without it

None was kept. Each split moves sinks between leaves that the balancing has
matched on a global route, and on this top every incremental global route
moves the clock wires again (next section), so both the sinks and the
wires change under the balancing. The slew miss stays in signoff/pending with its figure. A tree whose
clustering keeps leaves short from the start, and clock nets that keep
their layers between global routes, are the remaining approaches.

Partition pins on the spine
---------------------------

On the committed flow's global route the eight partition clk pins arrive
335 to 381 ps at SS, and at 99 to 145 ps of slew. The pair buffers of the
spine each drive two partition pins 87 um apart, and the global router
takes the spine's leaf nets (those reaching a clocked pin) in the signal
layer range, so two of them ran 80 and 86 um on M3. Two changes were
tried from the clock tree stage:

.. list-table::
   :header-rows: 1

   * - trial
     - partition pins at SS
     - skew over both levels, SS and FF
   * - committed flow (global route)
     - 335 to 381 ps
     - 128.6 and 117.1 ps after balancing, 111 ps at global route
   * - a buffer beside each partition pin
     - 311 to 371 ps after balancing, 352 to 414 ps at global route
     - 121.1 and 126.4 ps after balancing, 134.8 and 147.1 ps at global
       route. Hold -10.0 ps at FF on read_valid[5] into partition 5
   * - pin buffers and stages ahead of the early pins' buffers
     - 429 to 449 ps after six rounds (each round moved the latest pin
       later, to 371, 387, 394, 409, 425, 433 ps), 427 to 490 ps at global
       route
     - 122.6 and 96.9 ps after balancing, 143.8 and 106.3 ps at global
       route. Setup -13.1 ps at SS

With the pin buffers the spine's upper nets reach M4 to M7 as trunk nets,
but the arrival at each pin still moves by 20 to 60 ps between one global
route and the next, because every incremental global route redraws the
clock wires that the repairs pass through. The spine of the committed flow
is kept. Equal pins need clock wires fixed before the repairs (a
non-default rule or pre-routed spine), which this flow does not have.

Lockup latches ahead of the partitions
--------------------------------------

The sign-off hold miss of the closure top (-6.4 ps at FF, skid_block[62]
into scan_lockup_27_0) is a skew case. The entry latch closes on the
rising edge of a branch of the partition's spine, brought to the mean
arrival of the partition's registers, 109 ps after the top flop that
launches into it. The hold repair buffered it to +15 ps on global route
parasitics, and routing took 21 ps of that. The branches were set instead
to 10 ps before the earliest launching flop of each branch, in the clock
tree stage and again after the register balance on global route
parasitics (stages added or taken out, a window of 12 ps):

.. list-table::
   :header-rows: 1

   * - build
     - worst hold into an entry latch at global route (FF)
     - capture clock later than launch, worst
   * - committed flow
     - +15.1 ps (scan_lockup_17_0)
     - 87.5 ps
   * - branch target in the clock tree stage only
     - +18.2 ps (scan_lockup_15_0)
     - 114.4 ps (the register balance delayed the spine afterwards)
   * - target set again on global route parasitics
     - +18.5 ps (scan_lockup_17_0)
     - 86.8 ps. At SS the latch closes 96 ps after its launching flop

The target held in the balancing session (worst gap 11.5 ps) and was lost
in the global route stage's own route. The spine's pair nets, which reach
the partitions' clocked pins, are leaf nets to the global router and take
the signal layers. There its segments read 44 to 60 ps each at SS and the
branch's first stage 93 ps, against about 20 ps in the clock tree
stage. A third variant, branches tapped from the nearest trunk net of the
top's own tree, reached the southern partitions only through six stages
(787 ps at SS against a target near 620 ps), since the strip's southern
140 um holds no trunk buffer. None was kept, and the lockup paths are left
to the hold repairs and the ECO stage.

The rebuilt top
---------------

The top of b18317a (synthesis 13:47, placement to global route with 4
threads a stage, 40 minutes) was routed with 8 threads in 87 minutes to 0
router violations, on the signed-off partition's abstract. Timed on its
extraction with the flow's constraints, it missed setup by 36.0 ps at SS on
the output port load_pending[7] and hold by 16.2 ps at SS (the ring
domain's clear toggle into its synchronizer, timed with clk in shift mode)
and by 7.7 ps at FF.

ECO stage with free rows around the new cells
---------------------------------------------

The legalizer placed the closure pass's ECO cells against routed cells. The
stage now places each new or resized cell in the nearest stretch of row
that leaves three sites free on both sides, and no other cell moves
(flow/eco.tcl). On this top the repair resized one cell (a threshold swap
on the load_pending[7] path) and inserted 15 hold cells, and 34 nets were
routed again::

    stage   corner setup WNS  setup TNS  hold WNS   hold TNS  slew pins  cap pins
    before  ss         -36.0      -36.0     -16.2      -31.2          0         0
    before  ff         189.4        0.0      -7.7      -15.5          0         0
    after   ss           5.3        0.0      22.2        0.0          0         0
    after   ff         224.5        0.0      -3.5       -3.5          0         0

The worst hold left at FF is read_valid[5] into partition 5, where a hold
cell would break setup (RSZ-0064). The router stopped twice on a scan
enable pin without access point (DRT-1231, head_block[191]/SE and
merge_data[1066]/SE), neither beside a new cell, and ran again each time.
The third route went from 264 markers to 111 after four passes and stayed
there for the remaining 26 (246 in the closure pass's ECO). The markers are
no longer at the new cells, and 96 of the 111 are M2 spacing between the wires
of clock nets near the clk port (the gated trees' roots, delay stages and
repeaters at x = 2 to 12 um) and the VDD and VSS rails, and those nets
carry the clock tree builder's non-default rules (CTS_NDR_*), whose wider
spacing the router applies in this session. Sign-off's routing check holds
such nets to the LEF's spacing.

Sign-off of the rebuilt top
---------------------------

``make build/smb_top/6_final.odb`` merged the signed-off partition's GDS
into the ECO's database (3 minutes), and ``signoff run
signoff/smb_top.toml -j 6 --record`` ran on it in a copy of the checkout
at 463e88f with its own build folder (70 minutes, DRC 69 of them), which is
why lock and record read N/A there. Its figures are copied into
runs/signoff.csv.
The pending row of the macros was removed before the run
(runs/top_rebuild/smb_top_signoff.txt)::

    SIGNOFF OPEN smb_top (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - closure top (run record Sign-off of the closure pass's top)
     - rebuilt top with its ECO
   * - slack
     - setup +2.0 ps, hold -6.4 ps at FF, -4.9 ps in shift at SS
     - setup +5.3 ps, hold -0.7 ps at FF on read_valid[5] into partition 5,
       one endpoint in four modes
   * - macros
     - 12 differences from the LEF the layout was made with
     - pass
   * - ir (MBIST workload)
     - VSS 2.77%, VDD 1.83% (367.2 mW)
     - VSS 2.26% at the centre of partition 7, VDD passes (366.5 mW)
   * - clocks
     - 181.7 ps at TT on 67 pins
     - 164.4 ps at TT on 68 pins
   * - electrical
     - 2 pins over 320 ps, 37 inputs without a buffer
     - no slew, capacitance or fanout miss, 32 scan_out ports without a
       buffer
   * - routing, DRC, LVS
     - pass, pass, pass
     - pass (the ECO's 111 router markers are not LEF violations), pass,
       pass
   * - bench, gatesim, coverage, mutants, equiv, rtl, levels, goals
     - pass
     - pass (mutants 30 of 30, control 19 of 20 with the survivor proved
       equivalent)

The input buffers of 6f12afe removed the slew and input misses, the third
strap of each net brought the VSS drop from 2.77% to 2.26%, and the
rebuild on the signed-off abstract cleared the macros check.

The scan_out ports are driven straight by the partitions' scan outputs,
since the scan stage wires them after the placement's port buffers exist.
Flat timing then showed the scan_in side. The scan stage started each
chain on the port's own net, past the input buffer that placement had set
beside the pin, so the 32 buffers had no load and no parasitics and the
script could not judge any mode (``32 drivers or loads without
parasitics, first input_buffer_scan_in_0_2518/Y``, flat timing FAIL). The
sign-off's port buffer check had counted those buffers on the port's net.
The scan stage now starts each chain on the buffer's output and gives each
scan_out a BUFx2 beside its pin (10d6a46, f5b3616). Run on the rebuilt
top's placement, the stage leaves 0 scan ports unbuffered or with a
buffer without load, against 64 such faults on the database of this
build. The fix has not been through a routed top.

The project's own checks on the rebuilt top gave these results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (scripts/scan_shift_sim.py)
     - PASS, 32 chains of 888 to 889 flops, 1,089 shift cycles
   * - four-state netlist (scripts/four_state_sim.py)
     - PASS, every control output known over 2,000 cycles
   * - netlist bench (scripts/netlist_bench.py)
     - PASS, MBIST 2,628 cycles, latency 8, 32 bytes per cycle
   * - SLVT share (scripts/check_vt_share.py)
     - PASS, 0.11%
   * - IR at 1.25 times each workload (scripts/ir_drop.py)
     - PASS, MBIST top 0.97% VDD and 1.37% VSS, summed 1.66%
       (runs/top_rebuild/ir_drop.txt)
   * - flat timing (scripts/flat_timing.py)
     - FAIL, could not be judged (above)

``make handoff`` on the same layout wrote the top's abstract and its
timing models, one session a corner, and collected 40 files with their
manifest (``handoff: 40 files in build/handoff``). The top's clock report
at SS reads its core registers from 549.2 to 675.4 ps (mean 597.4 ps)::

    clk registers 27699 mean 597.4 min 549.2 max 675.4 ps early 549.7 late 645.0 ps

The model correlation (it times the same flat netlist as the flat timing
script, which cannot annotate this layout), the partition floorplan check
(the partition is the signed-off one) and a ``make signoff`` from a clean
checkout were not run on this top.
