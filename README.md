# Dillenburg-SMB sparse weight memory block

A hard block for the FPGA fabric's hard-memory columns that stores sparse INT8
or FP8 weights as a 32-bit nonzero bitmap plus packed nonzero bytes, and plays
them back as dense 32-byte blocks. One 256-bit load port feeds a write packer
that steers each block to one of eight identical hardened partitions; each
partition holds 512 descriptors and 16 KB of packed bytes in six SRAM macros
and returns one dense block per cycle, eight cycles after the request. A
register ring, a JTAG TAP, an MBIST sequencer and 32 scan chains serve
integration and test. ASAP7, 1.0 GHz at SS 0.63 V 100 C.

![placed partition](runs/trial_placement/smb_partition_place.png)

The block is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement of both levels are in place; the clock tree,
routing, GDS and the full sign-off run are open.

## Targets and results

| target | limit | result | run | commit |
|---|---|---|---|---|
| read latency, every partition | at most 8 cycles, identical | 8, identical on all 8 | bench `workload` | 8fb1109 |
| read bandwidth | 32 bytes per cycle per partition | 32.0 | bench `workload` | 8fb1109 |
| MBIST March C-, all 48 macros | at most 3,000 cycles | 2,648 | bench `mbist` | 8fb1109 |
| testbench, mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `--only mutants` | 8fb1109 |
| coverage (lines, branches) | 90% | 99.5%, 99.4% | `--only coverage` | ab48e0c |
| partition setup at SS after placement | WNS no worse than -50 ps | +96.5 ps, TNS 0 | trial placement | b75178b |
| top's own setup at SS after placement | WNS no worse than -50 ps | +13.1 ps, TNS 0 | trial placement | b75178b |
| partition utilization | 53% | 53.19% | trial placement | b75178b |
| SLVT share | at most 32% of cells | 0% (partition and top) | trial placement | b75178b |
| scan flip-flops per chain | at most 1,200, within 5% | 848 to 849 (0.12%), 54 lockup latches | scan stage trial | b75178b |
| placed cells, whole block | about 190,000 | 154,356 (8 x 16,869 + 19,404) | trial placement | b75178b |
| hold at FF, skew, IR drop, DRC, LVS | see the specification | not run yet | | |

Figures that involve the SRAM macros rest on their typical-only timing view and
are estimates. The run records are in runs/.

## What is closed and what is open

Closed: the specification (doc/), the reference model, the RTL of both
levels, the self-checking testbench with its eleven runs, constraints for the
four modes at both levels, and the flow through placement of both levels with
a floorplan check.

Open:

- Clock trees, routing, GDS, the partition's hand-off views and the full
  sign-off run at both levels. A first partition back-end trial
  (runs/partition_backend_trial.rst) routed with no violations and passed
  sign-off's timing in every mode (setup +45.0 ps, hold +5.7 ps), DRC, LVS,
  power and layout checks, but failed IR drop (1.13% and 0.96% against 0.4%)
  and max slew on 4 pins. Its scripts are not yet in the root Makefile, and
  the top's back end has not been run.
- Scan stitching (flow/scan.tcl) and its shift simulation passed on a trial
  copy of both levels, but the clock tree stage does not read the stitched
  database yet. The flat timing and IR-at-peak scripts are not written.
- The whole block places about 154,400 cells against the planned 190,000,
  with the partition count at its maximum of 8 (see doc/spec.rst, Sizes).
- One control mutant survives in the partition's descriptor write buffer
  (runs/verification.rst), with no port sequence found that shows it.
- The netlist four-state check passed on the synthesized netlists only; the
  stitched and final netlists are not run yet (runs/four_state.rst).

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
runs the project's own checks of the final layouts (flow/signoff.mk). It
takes hours and runs outside CI. Every check runs even when an earlier one
fails, and the target fails when any of them does.

Flow stages, one script each in flow/, with databases in build/:

    make partition-synth partition-floorplan partition-place partition-scan
    make partition-cts partition-global-route partition-route partition-final partition-abstract
    make top-synth top-floorplan top-place top-scan
    make top-cts top-global-route top-route top-final top-abstract
    make partition-check top-check

The hand-off views are build/smb_top/6_final.gds (with the partitions'
layout), build/smb_top/smb_top.lef and smb_top_{ss,tt,ff}.lib, the
partition's build/smb_partition/smb_partition.lef and
smb_partition_{ss,tt,ff}.lib, each level's 6_final.v, 6_final.spef and
6_final.def, the constraints in constraints/ and the pin orders in
flow/*.pins.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file: common wrappers, partition, top |
| tb/ | testbench and SRAM models with fault injection |
| model/ | Python reference model and the generator of tests/cases/ |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, pin orders, make rules |
| scripts/ | floorplan, scan, threshold-flavour, flat timing, IR drop and final-netlist checks |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | run table, run records, layout pictures |
