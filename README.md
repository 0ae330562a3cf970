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

The block is **not signed off**. The RTL changed at ba104e1. The TAP, which
has neither TRST nor a power-on reset, let its power-up state act on the
core (a TMS reset could start an MBIST run that erased every stored block,
and `test_mode` could power up set and bypass the reset synchronizers in
normal use), and MBIST_STATUS could read done without pass around a core
reset. Every TAP register that acts on the core now takes `rst_n`, core
access returns only with a TMS reset made while `rst_n` is high, no TMS
reset starts a run, and the MBIST result changes only as done rises
(runs/tap_power_up.rst). The bench, the four-state check in four reset
orders, the reference model and a gate-level stand-in pass on that RTL. Its
layout was started from an empty build folder at f501954 on 2026-12-28 and
has not finished, so no level of the present RTL has been signed off. The
partition's RTL did not change, and its layout rebuilt from that run has
the same timing, DRC, LVS and routing results as before.

The last layout that passed at both levels was built from the RTL before
that change: the partition of 7307bd7 (SIGNOFF PASS, 28 checks; setup +37.9
ps, hold +9.8 ps, static drop 0.222%), and on the routed top of 547abeb the
first ECO pass of 52813a2 and the second of eb175bd (SIGNOFF PASS on
smb_top, 29 checks; setup +7.6 ps, hold +3.3 ps, static drop 1.40%), with
every own check passing (runs/partition_input_edges.rst). The layout
figures of the table below come from those runs and describe that RTL,
whose TAP had the faults above. The release run of a383316 was lost with
the machine's build folder before its top had routed, and was withdrawn
(runs/release_1_0.rst).

![routed top with the partitions' cells, first ECO pass of 52813a2 and second of eb175bd on the routed top of 547abeb](runs/clean_build/smb_top_final_eb175bd.png)

## Targets and results

Figures come from the run and commit that each row names: the partition's
from runs/partition_grid.rst, the top's from the layout of eb175bd
(runs/partition_input_edges.rst), the clean build of 547abeb and its
sign-off (runs/clean_build.rst), older ones from the rebuilt top
(runs/top_rebuild.rst) and the closure pass (runs/closure.rst). Figures that
involve the SRAM macros rest on their typical-only timing view and are
estimates.

| target | limit | result | run | commit |
|---|---|---|---|---|
| read latency, every partition | at most 8 cycles, identical | 8, identical on all 8 | bench `workload`, RTL | 4c5abc4 |
| read bandwidth | 32 bytes per cycle per partition | 32.0 | bench `workload`, RTL | 4c5abc4 |
| MBIST March C-, all 48 macros | at most 3,000 cycles | 2,658, from the falling `tck` edge that starts the run (2,648 from Update-DR on 4c5abc4) | bench `mbist`, RTL | a1d039f |
| mutants, partition's draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equivalent by SBY | partition sign-off | 7307bd7 |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `--only mutants` | a1d039f |
| TAP power-up state: no power-up state reaches the core, no TMS reset starts a run, MBIST_STATUS never mixes two results | pass | bench `powerup` pass (550 errors on 5729efc); four-state check pass in four reset orders on the RTL and on a gate-level stand-in | bench, scripts/four_state_sim.py (runs/tap_power_up.rst) | ba104e1, a1d039f |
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
| core skew over both levels | 100 ps | eb175bd: 88.8 ps at SS, 79.1 ps at FF. 547abeb: 87.2 ps at SS, 80.0 ps at FF. 1f3f11f: 131.2 ps at SS (a repeated sink at 702.6 ps), 89.4 ps at FF | scripts/flat_timing.py | eb175bd; 547abeb; 1f3f11f |
| top routing | clean | 0 router violations, 8,357 s with 8 threads on a shared machine | top detailed route, clean build | 547abeb |
| top setup and hold, routed and extracted, flow constraints | 0 | -2.1 ps at SS, hold +3.2 ps at FF before the ECO; +7.5 ps and +3.3 ps after (the ECO stage read its constraints before the extraction, see top sign-off) | top ECO stage, clean build | 547abeb |
| top ECO | no misses left | 1 resize, no hold cell, one DRT-1231 restart; 67 router markers (Metal Spacing of clock nets against the rails on M1 and M2), sign-off routing and DRC pass; 9 clock pins over 60 ps left | top ECO stage, clean build | 547abeb |
| top sign-off | SIGNOFF PASS | eb175bd views and second ECO pass on the first pass of 52813a2 (routed top of 547abeb): **SIGNOFF PASS**, 29 passed, `--record`. 52813a2, first ECO pass alone: SIGNOFF PASS, 29 passed, `--record` (scalar views). 547abeb: SIGNOFF FAIL, 26 passed, slack and clocks open | top sign-off, `--record` | eb175bd (checkout a383316); 52813a2; 547abeb |
| top setup and hold, every mode | 0 | eb175bd: setup +7.6 ps at SS (reset path into partition 7, tabled views), hold +3.3 ps at FF. 52813a2, first ECO pass alone: setup +20.8 ps, hold +2.3 ps (scalar views). 547abeb: setup +7.5 ps, hold -12.8 ps at FF on scan_in[3] and scan_in[27] | top sign-off | eb175bd; 52813a2; 547abeb |
| top static IR drop, MBIST workload | 2.0% | 1.40% VSS, 0.72% VDD, 364.7 mW | top sign-off | eb175bd; 547abeb |
| top clock pin slew at TT | 60 ps | eb175bd: 54.0 ps, 0 of 6,422 pins over. 547abeb: 114.7 ps on 8 of 6,422 pins | top sign-off | eb175bd; 547abeb |
| top electrical | clean | every slew, capacitance and fanout item passes; all 64 scan ports buffered | top sign-off, clean build | 547abeb |
| top DRC, LVS, routing, macros, levels, mutants | clean, pass, pass, pass, pass, 26 of 30 | pass (3 of 3 items), pass, pass, pass, pass, pass | top sign-off, clean build | 547abeb |
| flat timing over both levels | 0, skew 100 ps | eb175bd: **PASS**, setup +8.6 ps at SS, hold +16.2 ps at SS and +4.4 ps at FF, every mode. 52813a2 and 420bcf8: FAIL, not judged (wire12510/Y without parasitics), setup -4.8 ps into partition 7's rst_n. 547abeb FAIL: setup -1.4 ps, hold -14.2 ps at SS | scripts/flat_timing.py | eb175bd (checkout a383316); 52813a2; 547abeb |
| SRAM clock advance at SS | 50 to 95 ps | 55.9 to 83.8 ps | scripts/flat_timing.py, clean build | 547abeb |
| own IR at 1.25 times each workload | 2.5% top, 3.0% sum | pass: MBIST 1.56% top and 1.85% summed (VSS), mixed workload 1.20% and 1.49% | scripts/ir_drop.py | eb175bd; 547abeb |
| scan shift, four-state, netlist bench, SLVT share | pass | pass (32 chains of 888 to 889), pass, pass (MBIST 2,628 cycles, latency 8, 32 bytes per cycle), pass (0.05%) | own checks | eb175bd; 547abeb |
| hand-off views with manifest | built | 40 files, checks pass | `make handoff` in `make signoff`, clean build | 547abeb |
| top timing model against flat timing | within a few ps | eb175bd layout: 0.9 ps largest at any port, insertion within 0.4 ps. 547abeb layout: 1.1 ps, with the model timed from both netlists (27.4 ps on read_valid[3] with the build's own views) | correlation commands of `make correlate-model` on views written by flow/top_model.tcl from the final layout (runs/handoff.rst) | eb175bd (checkout a383316); 1f3f11f (layout of 547abeb) |
| CI (`make ci`, clean clone, empty HOME) | passes, under 180 min | pass in 18 min 22 s | `.ci/run` | b92a75a |
| `make signoff` from a clean clone | both levels, every own check | 547abeb: partition SIGNOFF PASS; top SIGNOFF FAIL (slack, clocks open); own checks pass but flat timing; resumed once at a session boundary. a383316 with `RELEASE=1`, resumed at 81c0752: partition rebuilt to the signed-off database and SIGNOFF PASS under the release bars (29 checks); top in detailed route, not finished | runs/clean_build.rst, runs/release_1_0.rst | 547abeb; a383316, 81c0752 |

## What is closed and what is open

Closed: the specification (doc/) with the outline re-derived for the
specification's die area, the reference model, the RTL of both levels
(frozen at b10392b, with the changes since listed in runs/verification.rst),
the self-checking testbench with its twelve runs, coverage and both mutant
draws answered, constraints for the four modes at both levels, scan
stitching, the partition from synthesis through an ECO stage to its GDS,
hand-off views and SIGNOFF PASS, the ECO stage itself at both levels, `make handoff` with its
manifest and checks, the top's timing model (within 0.9 ps of flat timing),
the top's electrical, grid, power and ir checks and the own IR check at
1.25 times both workloads, the partition's views with setup and hold tabled
by the edge at each input, sign-off and every own check of both levels on
one layout of the RTL before ba104e1 (eb175bd, flat timing included), and the integration notes
(doc/integration.rst).

Open (the first two with their rows in signoff/pending):

- Layout and sign-off of the present RTL (ba104e1 and later). `make
  signoff` from an empty build folder at f501954 rebuilt the partition and
  is laying out the top (runs/tap_power_up.rst). No single `make signoff`
  from a clean checkout has yet finished on the present flow: the clean
  build of 547abeb took longer than a session and was resumed once, and the
  release run of a383316 was lost with the machine's build folder.
- Edges over the kit's 320 ps limit at partition input pins, 222 of them on
  the layout of eb175bd (worst 660.2 ps, `load_bytes` of partitions 0 and
  1; runs/partition_input_edges.rst). Since 6454992 the partition's views
  give every input pin a 320 ps limit, so the top's repairs and sign-off's
  electrical check hold these edges, which takes effect with the layout
  above.
- The top's timing model keeps one setup and hold figure per input, timed
  at the driving cell's edge, because a table of edges would take most of a
  session at 15 to 22 minutes a corner. The partition's views carry the
  tables.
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
RELEASE=1` runs both sign-offs with the release bars in place of
`--record`, so their figures must lie within 2% of runs/signoff.csv. Every check runs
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
