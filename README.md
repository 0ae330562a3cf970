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

Both levels of the present RTL give **SIGNOFF PASS** in one `make signoff`
from a fresh clone of 9fed1ae with an empty build folder, which exited with
status 0: the partition with 27 checks (setup +37.9 ps, hold +9.8 ps,
static drop 0.222%) and `smb_top` with 28 checks (setup +2.0 ps, hold
+4.9 ps, DRC, LVS and routing clean, static drop 1.40%); the lock check is
not applicable in such a clone and passes in the checkout. Flat timing over
both levels, the four-state check in five reset orders, the scan shift
check, the netlist bench, the SLVT share and IR at 1.25 times both workloads
pass in the same run (runs/ring_reset_power_up.rst). No `--release` run has
been made.

The RTL last changed at f15eebb. `test_mode` holds the TAP's power-up value
until `rst_n` is first low, and it chose whether the ring reset passed its
synchronizer, so a ring reset released before the first core reset could
skip the synchronizer. The reset synchronizers now have no test-mode
bypass, and both resets are released through them in every mode. Before
that, at ba104e1, every TAP register that acts on the core was given `rst_n`,
core access was made to return only with a TMS reset made while `rst_n` is
high, no TMS reset starts an MBIST run, and the MBIST result changes only as
done rises (runs/tap_power_up.rst).

![routed top of 9fed1ae with the partitions' cells](runs/ring_reset_power_up/smb_top_final_9fed1ae.png)

## Targets and results

Figures come from the run and commit that each row names, most of them from
the clean `make signoff` of 9fed1ae (runs/ring_reset_power_up.rst). Figures that involve the SRAM
macros rest on their typical-only timing view and are estimates.

| target | limit | result | run | commit |
|---|---|---|---|---|
| read latency, every partition | at most 8 cycles, identical | 8, identical on all 8 | bench `workload`, RTL | 4c5abc4 |
| read bandwidth | 32 bytes per cycle per partition | 32.0 | bench `workload`, RTL | 4c5abc4 |
| MBIST March C-, all 48 macros | at most 3,000 cycles | 2,658, from the falling `tck` edge that starts the run (2,648 from Update-DR on 4c5abc4) | bench `mbist`, RTL | a1d039f |
| mutants, partition's draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equivalent by SBY | partition sign-off | 7307bd7 |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `--only mutants` | a1d039f |
| TAP power-up state: no power-up state reaches the core or chooses how a reset is released, no TMS reset starts a run, MBIST_STATUS never mixes two results | pass | bench `powerup` pass (550 errors on 5729efc; 3 errors on the RTL of f501954 with the ring reset applied first); four-state check pass in five reset orders on the RTL and the routed netlists | bench, scripts/four_state_sim.py (runs/tap_power_up.rst, runs/ring_reset_power_up.rst) | ba104e1, f15eebb, 9fed1ae |
| coverage (lines, branches) | 90% | 100%, 100% at both levels, two exclusions | partition and top sign-off | 9fed1ae |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks, lock not applicable in the clean clone (the same results as the layouts of f501954 and 7307bd7) | partition sign-off, `--record` | 9fed1ae |
| partition die area | at most 18,750 um2 | 18,732 um2 (216.0 x 86.72 um) | partition sign-off, goals | 9fed1ae |
| partition utilization, final | 52.5% to 53.5% | 53.31% | floorplan check, stage final | 9fed1ae |
| plain channels | at most 12 um | 11.79 um | floorplan check, stage final | 9fed1ae |
| partition setup, every mode, SS | 0 | +37.9 ps | partition sign-off | 9fed1ae |
| partition hold, every mode and corner | 0 | +9.8 ps (FF) | partition sign-off | 9fed1ae |
| partition clock skew, clock pin slew at TT | 100 ps, 60 ps | 61.3 ps, 54.2 ps | partition sign-off | 9fed1ae |
| partition static IR drop, MBIST workload | 0.4% | 0.222% | partition sign-off | 9fed1ae |
| partition power, MBIST workload | estimate | 44.5 mW, macros 38.0 mW | partition sign-off | 9fed1ae |
| partition DRC, LVS, routing | clean | 0 violations, pass, 0 router violations | partition sign-off | 9fed1ae |
| top die area | at most 175,000 um2 | 173,829 um2 (250.56 x 693.76 um) | top sign-off | 9fed1ae |
| scan chains | 32, at most 1,200, within 5% | 888 to 889 (0.11%) | top scan stage, scan shift check | 9fed1ae |
| top setup and hold at global route, flow constraints | 0 | setup +3.0 ps at SS, hold +11.2 ps at FF, no overflow | top global route | 9fed1ae |
| top routing | clean | 0 violations, 2,678 s with 12 threads | top detailed route | 9fed1ae |
| top ECO | no misses left | first pass: setup +0.6 ps to +2.2 ps at SS, hold at FF -1.2 ps to -4.2 ps, 13 clock repeaters, 16 cells, 33 nets rerouted, 0 router violations, no DRT-1231 restart; second pass: hold at FF to +5.4 ps, 2 cells, 4 nets | top ECO stage | 9fed1ae |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, lock not applicable in the clean clone | top sign-off, `--record` | 9fed1ae |
| top setup and hold, every mode | 0 | setup +2.0 ps at SS, hold +18.4 ps at SS and +4.9 ps at FF | top sign-off | 9fed1ae |
| top static IR drop, MBIST workload | 2.0% | 1.40%, 364.5 mW | top sign-off | 9fed1ae |
| top clock pin slew at TT, clock skew | 60 ps, 100 ps | 57.8 ps, 90.5 ps | top sign-off | 9fed1ae |
| top electrical | clean | every slew, capacitance and fanout item passes, worst slew 296 ps | top sign-off | 9fed1ae |
| partition input pins against the kit's 320 ps limit | 320 ps | 0 of 2,712 over, worst 245.1 ps (partition 7, `load_bitmap[20]`); 222 over and 660.2 ps worst on eb175bd | OpenSTA at SS, func (runs/tap_power_up.rst) | f501954 |
| top DRC, LVS, routing, crossings, mutants | clean, pass, pass, pass, 26 of 30 | 0, pass, pass, 20 of 20, 30 of 30 (19 of 20 in control) | top sign-off | 9fed1ae |
| flat timing over both levels | 0, skew 100 ps | **PASS**, setup +2.0 ps at SS, hold +17.4 ps at SS and +4.9 ps at FF, core skew 90.5 ps at SS and 85.3 ps at FF | scripts/flat_timing.py | 9fed1ae |
| SRAM clock advance at SS | 50 to 95 ps | 55.9 to 83.8 ps | scripts/flat_timing.py | 9fed1ae |
| own IR at 1.25 times each workload | 2.5% top, 3.0% sum | pass: MBIST 1.56% top and 1.85% summed (VSS), mixed workload 1.20% and 1.49% | scripts/ir_drop.py | 9fed1ae |
| four-state, netlist bench, SLVT share | pass | pass in five reset orders, ring-first included (which fails on the netlists of f501954); pass (MBIST 2,658 cycles, latency 8, 32 bytes per cycle); pass (0.10% and 0.05%) | own checks | 9fed1ae |
| scan shift through every chain | pass | pass, 32 chains of 888 to 889 flops | scripts/scan_shift_sim.py | 9fed1ae |
| hand-off views with manifest | built | 40 files, checks pass | `make handoff` in `make signoff` | 9fed1ae |
| top timing model against flat timing | within a few ps | eb175bd layout: 0.9 ps largest at any port, insertion within 0.4 ps | `make correlate-model` (runs/handoff.rst) | eb175bd (checkout a383316) |
| CI (`make ci`, clean clone, empty HOME) | passes, under 180 min | pass in 652 s | `.ci/run` | 9fed1ae |
| `make signoff` from a clean clone | both levels, every own check | both levels SIGNOFF PASS and every own check pass, exit status 0, 4 h 26 min, nothing changed during the run | `make signoff` (runs/ring_reset_power_up.rst) | 9fed1ae |

## What is closed and what is open

Closed: the specification (doc/) with the outline re-derived for the
specification's die area, the reference model, the RTL of both levels
(frozen at b10392b, with the changes since listed in runs/verification.rst,
the removal of the reset synchronizers' test-mode bypass in f15eebb last),
the self-checking testbench with its twelve runs, coverage and both mutant
draws answered, constraints for the four modes at both levels, scan
stitching, both levels from synthesis through the ECO stage to GDS, one
clean `make signoff` of 9fed1ae with SIGNOFF PASS at both levels and every
own check, `make handoff`
with its manifest and checks, the partition's views with setup and hold
tabled by the edge at each input and a 320 ps limit on each input pin, and
the integration notes (doc/integration.rst).

Open (no item stands in signoff/pending, which is removed with its last row):

- No `signoff run --release` has been made on the layout of 9fed1ae.
- The top's timing model of 9fed1ae has not been compared with flat timing
  of that layout. On eb175bd the two agreed within 0.9 ps (runs/handoff.rst).
- The partition input pins' edges against the 320 ps limit were measured
  on the top of f501954 and not again on 9fed1ae; sign-off's electrical
  check of the top passes with a worst slew of 296 ps.
- In the top's ECO stage of 9fed1ae the first pass took FF hold from
  -1.2 ps to -4.2 ps before the second pass closed it at +5.4 ps; the cause
  was not traced.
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
