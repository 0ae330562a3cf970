# Dillenburg-SMB sparse weight memory block

A hard block for the FPGA fabric's hard-memory columns that stores sparse INT8
or FP8 weights as a 32-bit nonzero bitmap plus packed nonzero bytes, and plays
them back as dense 32-byte blocks. One 256-bit load port feeds a write packer
that steers each block to one of eight identical hardened partitions; each
partition holds 512 descriptors and 16 KB of packed bytes in six SRAM macros
and returns one dense block per cycle, eight cycles after the request. A
register ring, a JTAG TAP, an MBIST sequencer and 32 scan chains serve
integration and test. ASAP7, 1.0 GHz at SS 0.63 V 100 C.

![routed partition](runs/first_full_pass/smb_partition_final.png)

The block is **not signed off**. The partition is routed and passes the
whole of `signoff run` (SIGNOFF PASS, runs/signoff_first_pass.rst). The top
has passed its clock tree and global route in the run of record, but its
detailed routing, its sign-off run and the project's own checks of the final
top are open.

## Targets and results

Figures of the run of record come from a clean clone of commit a3fee78
(partition built from 33bcc80, whose later changes leave its flow and RTL
alone). Figures that involve the SRAM macros rest on their typical-only
timing view and are estimates.

| target | limit | result | run | commit |
|---|---|---|---|---|
| read latency, every partition | at most 8 cycles, identical | 8, identical on all 8 | bench `workload`, RTL and partition gatesim | a3fee78 |
| read bandwidth | 32 bytes per cycle per partition | 32.0 | bench `workload` | a3fee78 |
| MBIST March C-, all 48 macros | at most 3,000 cycles | 2,648 | bench `mbist` | a3fee78 |
| mutants | 26 of 30, 14 of 20 in control | 90%, 95% (partition's draw) | partition sign-off | a3fee78 |
| coverage (lines, branches) | 90% | 100%, 100% with two exclusions | `--only coverage` in CI | 33bcc80 |
| partition setup, every mode, SS | 0 | +35.0 ps | partition sign-off | a3fee78 |
| partition hold, every mode, FF | 0 | +6.7 ps | partition sign-off | a3fee78 |
| partition clock skew | 100 ps | 53.0 ps | partition sign-off | a3fee78 |
| partition static IR drop, MBIST workload | 0.4% | 0.361% (VSS), 0.283% (VDD) | partition sign-off | a3fee78 |
| partition DRC, LVS, antennas | clean | 0 violations, pass, no antenna rules in the kit | partition sign-off | a3fee78 |
| partition utilization, final | 53% | 51.8% | floorplan check, stage final | a3fee78 |
| plain channels | at most 12 um | 11.79 um | floorplan check, stage final | a3fee78 |
| SLVT share | at most 32% of cells | partition 0.18% (final), top 0.71% (global route) | scripts/check_vt_share.py | 880d8cb |
| scan chains | 32, at most 1,200, within 5% | 848 to 849 (0.12%), 61 lockup latches | scan stage report | a3fee78 |
| placed cells, whole block | about 190,000 | 191,402 (8 x 20,310 + 28,922 at the top after global route) | partition sign-off, top global route | 880d8cb |
| core skew across both levels | 100 ps | open: not measured on a routed top | | |
| top timing, IR drop, DRC, LVS | see the specification | open: top not routed | | |

## What is closed and what is open

Closed: the specification (doc/), the reference model, the RTL of both
levels (frozen at b10392b, runs/verification.rst), the self-checking
testbench with its eleven runs and coverage in CI, constraints for the four
modes at both levels, scan stitching, and the partition from synthesis to
its GDS and hand-off views, signed off.

Open:

- The top's back end. In the run of record its clock tree balanced the top's
  registers to the partitions (gap under 1 ps at SS, estimated skew over
  both levels 77 ps at SS and 68 ps at FF). The first try stopped in hold
  repair at the default buffer budget (RSZ-0060 after 6,440 buffers),
  because every west input register is held against a reference register
  that arrives about 550 ps after the port. With the budget raised
  (880d8cb) the tree stage completed with 6,444 hold buffers, and global
  route gave no overflow, hold +1.8 ps at FF and setup -45.6 ps at SS on
  scan paths from top lockup latches into the partitions, which are timed
  at the functional clock. Detailed routing of the top was still running
  when this commit was made; a trial on older views had not converged after
  an hour.
- The project's own checks of the final layouts (flow/signoff.mk: flat
  timing, IR drop at 1.25 times both workloads, testbench, scan shift and
  four-state runs on the final netlists) need the routed top. Their trial
  figures are in runs/ and the misses stand in signoff/pending.
- On the top's trial clock tree the flat timing script read 127 ps of skew
  at SS, about 48 ps more than the tree's own estimate, and -231 ps of setup
  on scan paths from top lockup latches into the partitions
  (runs/flat_timing.rst, runs/first_full_pass.rst).
- The top's supply grid was widened after the IR script read 3.2% to 3.6%
  on the placed top against its 2.5% share. It has not been measured since.
- The two descriptor macros' clock advance is 46 to 47 ps, just outside the
  50 to 95 ps window, at SS.
- Two data-path mutants and one control mutant of the partition's draw
  survive (runs/signoff_first_pass.rst), and the top's draw keeps one
  survivor in the descriptor write buffer (runs/verification.rst).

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
