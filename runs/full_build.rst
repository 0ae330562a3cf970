Build from a clean checkout to sign-off
=======================================

``make -j2 signoff ROUTE_THREADS=10`` ran in a fresh clone of commit 2bd0aa1
with an empty build folder. It rebuilt both levels from the RTL to GDS, wrote
the hand-off views, ran ``signoff run --record`` on the partition and then on
the top, and ran the project's checks of the final layouts
(flow/signoff.mk). It is the first run in which the top is routed clean and
taken through sign-off as a whole. Figures on paths through the SRAM macros
rest on their typical-only view and are estimates.

Fixes that went into it
-----------------------

Three findings of the second pass (run record Top back end, second pass)
were fixed first.

Pins beside supply straps. The detailed route of the second pass stalled at
50 spacing markers, 40 of them where the top's wires reached partition pins
on M6 next to the partition's own M6 straps::

    violation type: Metal Spacing
        srcs: net:partition_parity_count\[114\] net:VSS
        bbox = (29.3760, 81.5680) - (29.6320, 81.6390) on Layer M6

The pin placer kept the layer's minimum spacing (0.032 um) to a strap, but
the M6 spacing table asks 0.072 um next to a wire wider than 0.033 um, and
the straps are 0.288 um wide. flow/floorplan.tcl now takes the table's value
for the strap's width, so the closest partition pin lies 0.087 um from a
strap (0.033 um before). The same rule placed the top's own die pins. The
detailed route went from 9,912 violations after its first pass to 0 after
its eleventh, in 75 minutes with 10 threads.

Scan ports on ring_clk flops. In functional timing the scan_in ports, timed
on clk, met ring_clk flops at the head of 28 chains, under the 1.0 ns bound
between the two clocks (-393.3 ps). The top's segments now start with their
clk flops and end with their ring_clk flops, and a segment that ends on
ring_clk enters its partition through a lockup latch on the ring tree
(flow/scan.tcl, flow/top_cts.tcl). Chains are 850 and 851 flops long (0.12%).

MBIST fail flags. Flat timing put the OR of the 48 fail flags into
``mbist_pass`` 98.3 ps short. The sequencer now registers the flags before
the compare (the run record Verification lists the change after the
freeze).

Partition
---------

``signoff run`` on the partition gave SIGNOFF PASS with every check (27
passed, the rest not applicable):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode, SS
     - +18.5 ps
   * - hold slack, every mode, FF
     - +5.8 ps
   * - clock skew, latency
     - 39.2 ps, 324 ps
   * - static IR drop, MBIST workload
     - 0.298% (limit 0.4%)
   * - placed cells, utilization
     - 20,210, 51.83%
   * - DRC, LVS
     - 0 violations, pass
   * - power, MBIST workload
     - 22.8 mW

The floorplan check on the final partition passed: widest plain channel
11.79 um, 657 pins in their order, four segments of at least 692 flops.

Top
---

Stage figures of the top (flow constraints, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - clock tree
     - -26.4 ps
     - +14.1 ps
     - read_valid ports into the partitions
   * - global route
     - -34.6 ps
     - -7.8 ps
     - 90 scan enable pins up to 119 ps over the 320 ps slew limit.
       Skew over both levels 83.8 ps SS, 84.6 ps FF
   * - final, extracted
     - -59.4 ps
     - -6.4 ps
     - 163 pins over the slew limit, 0 router violations

``signoff run`` on the top's final layout, run separately on the same build
while make ran the netlist checks, ended in SIGNOFF FAIL after 3 hours (its
DRC, over 364 windows, ended 118 minutes after the run began). Size,
structure, design, bench, coverage, mutants, placement, grid, power, parasitics, corners,
macros, LVS, DRC, routing, exceptions, constraints, SDC, levels and goals
passed. It failed on these checks, and on ``record``, since it ran without
``--record``. Its check lines, without notes and without the repeats of each
miss in the other modes and corners, are in
runs/full_build/smb_top_signoff.txt:

.. list-table::
   :header-rows: 1

   * - check
     - finding
   * - slack
     - setup -59.4 ps in func, capture and mbist at SS (a partition's
       ``load_ready`` into a load bus pair's clock gate enable, 4
       endpoints). Hold -6.9 ps at FF (``read_index`` ports into the
       partitions, 12 endpoints) and -4.5 ps in shift mode at SS
   * - electrical
     - 163 pins over the 320 ps slew limit at SS, worst 519.5 ps at the
       scan enable pins of load bus pair 3, whose buffer drives 105 of them
   * - ir
     - 2.54% on VDD and 2.07% on VSS at the MBIST workload, against 2.0%
   * - crossings
     - 24 crossings from the ring_clk entry latches into the partitions'
       scan inputs had no entry
   * - equiv
     - the 32 partition scan inputs differ from the synthesized netlist,
       which ties them to the scan_in ports
   * - gatesim
     - every test of the synthesized top fails from its third random start
       state: ``dense_valid[0] without a request 8 cycles earlier``
   * - rtl
     - 66 of 5,294 registers' next states differ from the RTL, all in the
       TAP and its TCK-domain outputs, and the 32 partition scan inputs
   * - clocks
     - clock pin slew at TT up to 165.2 ps against 60 ps on 51 of 5,214
       clock pins of the ring tree

The crossing entry and the equivalence setting were added after the run
(signoff/smb_top.toml). The latches' path reaches only SI pins, so the
crossing is listed as a scan path, and equivalence holds the partitions'
scan inputs at 0 with ``scan_enable``. Both checks pass alone on this run's
netlists with them (``--only equiv``, ``--only crossings``). The gatesim
failure came from the bench, which matched ``dense_valid`` against
requests in the cycle that the reset acts, where its own reset check still
allows a block to leave. With that fixed (0f22917) every run
passes (``--only gatesim``, 22 of 22). The rtl failure was not traced.

The setup miss runs from partition 7's registered ``load_ready`` down the
strip to the clock gate of load bus pair 3. The slew misses sit behind one
BUFx12f that drives the scan enable pins of 105 flops of that pair from
y = 188 um to flops spread over the two partitions' rows. The global route
stage repaired slew before its setup and hold repairs and not after them,
and its report already listed 90 of these pins::

    u_load_bus.gen_pair[3].stored_bytes[153]$_DFF_P_/SE  320.00  438.90 -118.90 (VIOLATED)

At the clock tree stage the worst path ran from the ``read_valid[0]`` port
through its request gate, which the placer had put up to 100 um away, so
the port's wire and the gate took 185 ps of the strip's 100 ps::

    1   22.16  177.75  105.63 1136.97 ^ read_valid[0] (in)
    1    1.25   26.10   49.74 1186.70 ^ _16150_/Y (AND5x2_ASAP7_75t_SL)

The project's own checks on the final layouts gave these results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state (scripts/four_state_sim.py)
     - pass, every control output known over 2,000 cycles
   * - scan shift (scripts/scan_shift_sim.py)
     - pass, 32 chains of 850 and 851 flops
   * - testbench on the final netlists (scripts/netlist_bench.py)
     - pass, MBIST in 2,648 cycles, read latency 8, 32 bytes per cycle
   * - SLVT share (scripts/check_vt_share.py)
     - pass, 0.20% of 20,210 partition cells and 0.46% of 25,898 top
       cells
   * - IR drop at 1.25 times each workload (scripts/ir_drop.py)
     - fail: MBIST, the peak at 234.4 mW, gives 0.35% and 0.38% in a
       partition (pass), 3.25% on VDD and 3.13% on VSS at the top against
       2.5%, 3.59% and 3.51% summed against 3.0%. The mixed workload gives
       4.96% on VDD at the top, worst at a clock balance buffer at the west
       die edge (1.6, 356.9 um), 12.5 um from the first M8 and M9 straps
   * - flat timing (scripts/flat_timing.py), every mode
     - fail: setup -73.3 ps at SS (the ``load_ready`` path above, now with
       the partition's own part), hold -4.9 ps at FF (a scan path in the
       status snapshot), skew 96.4 ps at SS and 100.2 ps at FF, clock
       advance of the channel 0 data macros 47.5 ps and of the first
       descriptor macro 103.4 ps against the 50 to 95 ps window. The
       scan_in paths of the second pass are gone.

Later fixes
-----------

Commit 7f8cfaa holds each ``read_valid`` port's request gate beside its pin
through global placement, as the output port buffers are, and repairs slew
once more after the hold repair at global route. Run from placement on the
clean build's partition, its clock tree stage met setup (+1.1 ps) and its
global route met setup (+1.7 ps) and hold (+8.4 ps at FF) with the flow's
constraints and left 5 pins over the slew limit, worst 332.8 ps. Two of
them are clock pins of ring_clk entry latches, which the ring tree's
clustering left on a leaf 72 um away, and the balance stage put the
partitions' clk pins 43 ps apart (320.9 to 363.5 ps at SS), against 32 ps
in the clean build. Its skew estimate over both levels at global route was
150.8 ps at SS. Routed (0 violations after eleven passes) and extracted, it
missed setup by 58.8 ps at SS, now from partition 5's ``load_ready`` into
the packer's spare-entry clock gate, and hold by 10.7 ps at FF on the
``read_valid[5]`` path, probably shortened by the gate now beside its pin
(not traced), with 79 pins over the slew limit (worst 396.5 ps) against 163
in the clean build. The global route estimate was 60 ps too optimistic on
setup and 19 ps on hold, so the repairs there did not reach these paths. Its sign-off was
not run.

An ECO stage was tried on the clean build's routed partition. It timed the
extracted layout, repaired hold with a 10 ps margin (6 hold buffers),
removed the wires of the 15 changed nets and ran the detailed router
again. With a new global route of the routed layout the resizer stopped
(RSZ-0074, routes missing to pins), and with the stored guides and an
incremental global route the detailed router printed 6,458 lines of
broken connectivity (``checkConnectivity break``, ``pin not visited``),
naming nets beyond the 15 changed ones, and stopped. It was not adopted, so
the flow has no ECO stage.

What did not finish or was disturbed
------------------------------------

Make ran its checks two at a time (``-j2``). Its own top sign-off (with
``--record``) lost its bench check. A command that stopped a scratch build
of the bench also stopped that check's compile (``make exited with -15``),
so the check reads ERROR, while the separate run on the same layout passed
the bench. Its mutants passed (the top's draw, with the known survivor in
the descriptor write buffer). It was stopped 4 hours 29 minutes after the
make began, in DRC at window 63 of 364, so that the separate run could
finish its DRC in time for this record. ``make signoff`` therefore has no
exit status for this build, while its partition sign-off and every one of
the project's own checks ran to the end.
