# Dillenburg-SMB sparse weight memory block

A hard block for the FPGA fabric's hard-memory columns that stores sparse INT8
or FP8 weights as a 32-bit nonzero bitmap plus packed nonzero bytes, and plays
them back as dense 32-byte blocks. One 256-bit load port feeds a write packer
that steers each block to one of eight identical hardened partitions; each
partition holds 512 descriptors and 16 KB of packed bytes in six SRAM macros
and returns one dense block per cycle, eight cycles after the request. A
register ring, a JTAG TAP, an MBIST sequencer and 32 scan chains serve
integration and test. ASAP7, 1.0 GHz at SS 0.63 V 100 C.

![routed partition](runs/partition_grid/smb_partition_final.png)

The block is **not signed off**. The partition is: `make signoff` from
clean clones of 808d3be and of 547abeb rebuilt it to the same netlist as
the signed-off build of 7307bd7 and gave SIGNOFF PASS in `signoff run
--record` (28 checks; setup +37.9 ps, hold +9.8 ps, static drop 0.222%;
runs/clean_build.rst). The clean build of 547abeb also took the top through
its ECO stage and sign-off (resumed once at a session boundary): SIGNOFF
FAIL with 26 checks passed, DRC, LVS, routing, grid, power, ir, macros,
rtl, levels and mutants among them, setup met in every mode (+7.5 ps), and
two misses open. Hold misses by 12.8 ps at FF on two scan_in ports, because
the ECO stage read its constraints before the extraction, so its port
budgets referred to a register 21 ps late. Clock pin slew at TT reaches
114.7 ps on 8 of 6,422 pins (limit 60 ps), on single far sinks of long
leaves. The electrical check failed only on its pending row, which no
longer applied and is removed. Every own check of that build passed except
flat timing (setup -1.4 ps and hold -14.2 ps at SS; skew 87.2 ps at SS and
80.0 ps at FF), and the own IR check passes at 1.25 times both workloads
(1.85% summed at MBIST). The ECO stage now reads the top's constraints after
the extraction (3400656) and places repeaters on the slow clock leaves
(ddbcffa), and the top's timing model is timed from both levels' netlists
(1f3f11f), which brings it within 1.1 ps of flat timing at every port
(runs/handoff.rst). The ECO stage now chooses each clock repeater by the arrival change it
causes and runs a second pass on its own extraction (52813a2 to 290d91e).
Its first pass on the routed top of 547abeb gave the slow leaves 13 copies
of their leaf buffers in place of series repeaters and needed 11 hold
cells. That layout, taken alone to the final stage, gave **SIGNOFF PASS on
smb_top** with `--record` (29 checks; setup +20.8 ps, hold +2.3 ps, DRC,
LVS and routing clean, static drop 1.40%; runs/clean_build.rst). It is not
the flow's own output, whose second pass added one clock repeater and one
delay cell (0 router violations). The sign-off of that output (420bcf8)
passed 28 checks and all 60 slack items (setup +20.9 ps, hold +2.5 ps) and
failed only on the top's slack row that its checkout still held in
signoff/pending, which 9a35750 removed. The block is still not signed off, because flat timing fails
on both layouts. One leaf buffer left without loads stops it from judging
(the ECO stage removes such buffers since 290d91e, not yet run on a
layout). Its figures show skew within the limit (88.8 ps at SS, 79.1 ps at
FF) and setup 4.8 ps short into partition 7's `rst_n`, where the
partition's scalar input arcs do not see the slow edge at its pin. Every
other own check passes on the second pass's layout.
Each miss stands in
signoff/pending with its figure.

![routed top with the partitions' cells, both ECO passes of 420bcf8 on the routed top of 547abeb](runs/clean_build/smb_top_final_420bcf8.png)

## Targets and results

Figures come from the run and commit that each row names: the partition's
from runs/partition_grid.rst, the top's from the clean build of 547abeb and
its sign-off (runs/clean_build.rst), older ones from the rebuilt top
(runs/top_rebuild.rst) and the closure pass (runs/closure.rst). Figures that
involve the SRAM macros rest on their typical-only timing view and are
estimates.

| target | limit | result | run | commit |
|---|---|---|---|---|
| read latency, every partition | at most 8 cycles, identical | 8, identical on all 8 | bench `workload`, RTL | 4c5abc4 |
| read bandwidth | 32 bytes per cycle per partition | 32.0 | bench `workload`, RTL | 4c5abc4 |
| MBIST March C-, all 48 macros | at most 3,000 cycles | 2,648 | bench `mbist`, RTL | 4c5abc4 |
| mutants, partition's draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equivalent by SBY | partition sign-off | 7307bd7 |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; the survivor proved equivalent by SBY | `--only mutants`, CI run | 4c5abc4 |
| coverage (lines, branches) | 90% | 100%, 100% with two exclusions | partition sign-off | 7307bd7 |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (runs/partition_grid.rst), again from clean clones (runs/clean_build.rst) | partition sign-off, `--record` | 7307bd7, 808d3be, 547abeb |
| partition die area | at most 18,750 um2 | 18,732 um2 (216.0 x 86.72 um) | partition sign-off, goals | 7307bd7 |
| partition utilization, final | 52.5% to 53.5% | 53.31% | floorplan check, stage final | 7307bd7 |
| plain channels | at most 12 um | 11.79 um | floorplan check, stage final | 7307bd7 |
| partition setup, every mode, SS | 0 | +37.9 ps | partition sign-off | 7307bd7 |
| partition hold, every mode and corner | 0 | +9.8 ps (FF) | partition sign-off | 7307bd7 |
| partition clock skew, clock pin slew at TT | 100 ps, 60 ps | 61.3 ps, 54.2 ps | partition sign-off | 7307bd7 |
| partition static IR drop, MBIST workload | 0.4% | 0.222% (0.474% before the grid change) | partition sign-off | 7307bd7 |
| partition power, MBIST workload | estimate | 44.5 mW, macros 38.0 mW | partition sign-off | 7307bd7 |
| partition DRC, LVS, routing | clean | 0 violations, pass, 0 router violations | partition sign-off | 7307bd7 |
| partition ECO | no misses left | hold at FF +4.6 to +9.8 ps (SS -3.0 to +11.9 ps) with 6 cells, 0 router violations | partition ECO stage | 7307bd7 |
| top die area | at most 175,000 um2 | 173,829 um2 (250.56 x 693.76 um) | top floorplan | 4c5abc4 |
| scan chains | 32, at most 1,200, within 5% | 888 to 889 (0.11%), 53 lockup latches at the top | top scan stage report | 4c5abc4 |
| top setup and hold at global route, flow constraints | 0 | +6.1 ps at SS, +15.0 ps at FF, no overflow | top global route, clean build | 547abeb |
| top slew at global route | 320 ps | no pin over | top global route, clean build | 547abeb |
| core skew over both levels | 100 ps | 547abeb: 87.2 ps at SS, 80.0 ps at FF on the final layouts. 1f3f11f: 131.2 ps at SS (a repeated sink at 702.6 ps), 89.4 ps at FF. 52813a2, first ECO pass alone: 88.9 ps at SS, 79.3 ps at FF (figures of a run that could not judge, see flat timing) | scripts/flat_timing.py | 547abeb; 1f3f11f; 52813a2 |
| top routing | clean | 0 router violations, 8,357 s with 8 threads on a shared machine | top detailed route, clean build | 547abeb |
| top setup and hold, routed and extracted, flow constraints | 0 | -2.1 ps at SS, hold +3.2 ps at FF before the ECO; +7.5 ps and +3.3 ps after (the ECO stage read its constraints before the extraction, see top sign-off) | top ECO stage, clean build | 547abeb |
| top ECO | no misses left | 1 resize, no hold cell, one DRT-1231 restart; 67 router markers (Metal Spacing of clock nets against the rails on M1 and M2), sign-off routing and DRC pass; 9 clock pins over 60 ps left | top ECO stage, clean build | 547abeb |
| top sign-off | SIGNOFF PASS | 52813a2, first ECO pass alone on the routed top of 547abeb: **SIGNOFF PASS**, 29 passed, `--record`. 420bcf8, both ECO passes: 28 passed, slack failing only on a pending row that 9a35750 removed (60 of 60 items met). 547abeb: SIGNOFF FAIL, 26 passed, slack and clocks open. 1f3f11f (ECO onward, by hand): slack open on one endpoint (hold -4.9 ps at FF), clocks and electrical failing only on pending rows that no longer apply | top sign-off, `--record` on 52813a2 and 547abeb; by hand on 1f3f11f | 52813a2; 547abeb; 1f3f11f |
| top setup and hold, every mode | 0 | 547abeb: setup +7.5 ps, hold -12.8 ps at FF on scan_in[3] and scan_in[27]. 1f3f11f: hold -4.9 ps at FF on clear_started[2] into holding[405]/SI. 52813a2, first ECO pass alone: setup +20.8 ps, hold +2.3 ps | top sign-off | 547abeb; 1f3f11f; 52813a2 |
| top static IR drop, MBIST workload | 2.0% | 1.40% VSS, 0.72% VDD, 364.7 mW | top sign-off, clean build | 547abeb |
| top clock pin slew at TT | 60 ps | 547abeb: 114.7 ps on 8 of 6,422 pins. 1f3f11f: every pin within 60 ps, with 15 repeaters. 52813a2, first ECO pass alone: clocks pass with 13 leaf buffer copies | top sign-off | 547abeb; 1f3f11f; 52813a2 |
| top electrical | clean | every slew, capacitance and fanout item passes; all 64 scan ports buffered | top sign-off, clean build | 547abeb |
| top DRC, LVS, routing, macros, levels, mutants | clean, pass, pass, pass, pass, 26 of 30 | pass (3 of 3 items), pass, pass, pass, pass, pass | top sign-off, clean build | 547abeb |
| flat timing over both levels | 0, skew 100 ps | 547abeb FAIL: setup -1.4 ps, hold -14.2 ps at SS. 1f3f11f FAIL: setup +2.5 ps, hold -4.9 ps at FF, skew 131.2 ps at SS. 52813a2, first ECO pass alone: FAIL, not judged (wire12510/Y without parasitics); its figures setup -4.9 ps at SS into partition 7's rst_n, hold +2.3 ps at FF | scripts/flat_timing.py | 547abeb; 1f3f11f; 52813a2 |
| SRAM clock advance at SS | 50 to 95 ps | 55.9 to 83.8 ps | scripts/flat_timing.py, clean build | 547abeb |
| own IR at 1.25 times each workload | 2.5% top, 3.0% sum | pass: MBIST 1.56% top and 1.85% summed (VSS), mixed workload 1.20% and 1.49% | scripts/ir_drop.py, clean build | 547abeb |
| scan shift, four-state, netlist bench, SLVT share | pass | pass (32 chains of 888 to 889), pass, pass (MBIST 2,628 cycles, latency 8, 32 bytes per cycle), pass | own checks, clean build | 547abeb |
| hand-off views with manifest | built | 40 files, checks pass | `make handoff` in `make signoff`, clean build | 547abeb |
| top timing model against flat timing | within a few ps | 1.1 ps largest at any port, insertion within 0.5 ps, with the model timed from both netlists (27.4 ps on read_valid[3] with the build's own views) | correlation script on views written by flow/top_model.tcl from the final layout of the clean build | 1f3f11f (layout of 547abeb) |
| CI (`make ci`, clean clone, empty HOME) | passes, under 180 min | pass in 18 min 22 s | `.ci/run` | b92a75a |
| `make signoff` from a clean clone | both levels, every own check | partition SIGNOFF PASS; top SIGNOFF FAIL (slack, clocks open); own checks pass but flat timing; resumed once at a session boundary | runs/clean_build.rst | 547abeb |

## What is closed and what is open

Closed: the specification (doc/) with the outline re-derived for the
specification's die area, the reference model, the RTL of both levels
(frozen at b10392b, with the changes since listed in runs/verification.rst),
the self-checking testbench with its eleven runs, coverage and both mutant
draws answered, constraints for the four modes at both levels, scan
stitching, the partition from synthesis through an ECO stage to its GDS,
hand-off views and SIGNOFF PASS, the ECO stage itself at both levels, `make handoff` with its
manifest and checks, the top's timing model (within 1.1 ps of flat timing),
the top's electrical, grid, power and ir checks and the own IR check at
1.25 times both workloads, and the integration notes (doc/integration.rst).

Open, each with its row in signoff/pending:

- The top's sign-off on the flow's own output (both ECO passes of
  420bcf8) failed only on a pending row that its checkout still held. A
  sign-off run on the present pending list has not run on that layout. The
  first pass alone gave SIGNOFF PASS.
- Flat timing could not be judged on either layout (a leaf buffer without
  loads, removed by the ECO stage since 290d91e, which has not yet run on
  a layout). Its skew (88.8 ps at SS, 79.1 ps at FF) and hold are within
  the limits.
- Flat setup into partition inputs: the partition's scalar input arcs miss
  the slow edges that the top delivers to its pins, so the top's repairs
  and sign-off read those paths more optimistically than flat timing
  (-1.4 ps into partition 7's `rst_n` on 547abeb, -4.9 ps on the first ECO
  pass of 52813a2, where a 171.9 ps edge reaches the pin, and 27 ps on the
  read ports in the model comparison). A transition limit on the
  partitions' input pins in the top's constraints, and views characterized
  at that edge, would remove it; both change every top stage.
- The ECO stage's incremental route on the top stops short of zero markers
  (67 Metal Spacing markers of clock nets against the rails on 547abeb, 81
  with 5 shorts on 1f3f11f, where sign-off's routing and LVS checks pass),
  and it can stop on a pin without access point (DRT-1231) and start
  again, which made the stage take 7,847 s and 7,933 s, and the first pass
  of 52813a2 10,401 s with two restarts.
- The clock distribution redesign of the plan (balance cells that track
  across corners, spread balance buffers) is not done. The top's clock
  stages keep the kit's wire RC: with the fitted values the tree balance on
  global route parasitics diverged (runs/rc_correlation.rst).
- Hold cells: the table of runs/hold_cells.rst places 34% of the top's hold
  cells on paths that met hold without them. Its fixes (scan chains ordered
  by clock leaf, partition input hold margins) are not in the flow.
- A whole `make signoff` inside one session: the clean build of 547abeb
  took longer than a session (top route 8,357 s, ECO 7,847 s) and was
  resumed once. The release run (`make signoff RELEASE=1`) has not run.

## Building and testing

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's unit tests, `signoff run --only
lock,design,bench,coverage` and the mutants on the top, the partition flow
through placement with its floorplan check, and `signoff run --early` on the
placed partition and on the top's synthesized netlist.

`make signoff` rebuilds both levels from the RTL to GDS, writes the hand-off
views, runs `signoff run --record` on the partition and then on the top, and
runs the project's own checks of the final layouts (flow/signoff.mk), two
jobs at a time. It took longer than one 8-hour session on the clean build of
547abeb and runs outside CI. `make signoff
RELEASE=1` adds the release bars to both sign-off runs. Every check runs
even when an earlier one fails, and the target fails when any of them does.

Flow stages, one script each in flow/, with databases in build/:

    make partition-synth partition-floorplan partition-place partition-scan
    make partition-cts partition-global-route partition-route partition-eco partition-final partition-abstract
    make top-synth top-floorplan top-place top-scan
    make top-cts top-global-route top-route top-eco top-final top-abstract
    make partition-check top-check

The top's global route target first runs `flow/top_balance.tcl`
(build/smb_top/4_1_balance.odb), which balances the tree again on global
route parasitics. The ECO stage (`flow/eco.tcl`) runs twice. Its first pass
(5_3_eco.odb) times the extracted routed layout at both corners, gives each
slow clock leaf of the top a repeater (a copy of the leaf buffer on the
leaf's input net, or stages in series, whichever meets the slew with the
least change of arrival), repairs what misses and reroutes the changed
nets. The second pass (5_4_eco.odb) extracts that result and repairs what
still misses, in the same way. A pass with nothing to repair copies its
input database.
The final stage (`flow/finish.tcl`) places the fillers, fills the gaps
between the top's M8 and M9 straps, and writes the GDS, netlist and SPEF.

`make handoff` (part of `make signoff`) collects the hand-off views into
build/handoff with a manifest (MANIFEST.tsv): both levels' GDS (the top's
with the partitions' layout), LEF, Liberty at SS, TT and FF with each
corner's clock insertion report, final netlists, SPEF, DEF, the SDC of each
mode, the pin orders and the east lane order. The top's Liberty views are
timed in OpenSTA from both levels' final netlists and parasitics
(flow/top_model.tcl), one session a corner, and its LEF and the partition's
views come from flow/abstract.tcl. `make correlate-model` compares the top's
timing model with flat timing of the final layout. `make formal`
runs the SBY proofs of tests/formal.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file: common wrappers, partition, top |
| tb/ | testbench and SRAM models with fault injection |
| tests/ | generated cases, the four-state bench, formal proofs of equivalent mutants |
| model/ | Python reference model and the generator of tests/cases/ |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, pin orders, make rules |
| scripts/ | floorplan, scan, threshold-flavour, flat timing, IR drop, final-netlist, hold class, RC and model correlation checks |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | run table, run records, layout pictures |
