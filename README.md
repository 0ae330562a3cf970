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
is not yet routed clean: the first pass's detailed route stalled at about
730 violations at the partitions' west pins, and the second pass, with the
fixes below, at 50 (runs/top_back_end.rst). The top's sign-off run and the
project's own checks of the final top are open.

## Targets and results

Figures of the run of record come from a clean clone of commit a3fee78
(partition built from 33bcc80, whose later changes leave its flow and RTL
alone). The top's second pass was built in a clean clone of d15094d on
that partition, held with `make -o`. Figures that involve the SRAM macros
rest on their typical-only timing view and are estimates.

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
| placed cells, whole block | about 190,000 | 188,028 (8 x 20,310 + 25,548 at the top after global route) | partition sign-off, top global route, second pass | d15094d |
| top setup and hold at global route | 0 | flow SDC: +0.7 ps at SS, +8.3 ps hold at FF; func SDC: -393.3 ps on scan-port paths | top global route, second pass | d15094d |
| core skew across both levels | 100 ps | open: 94.1 ps at SS and 102.0 ps at FF in flat timing on the global route estimate; not measured on a routed top | flat timing, func mode, second pass global route | d15094d |
| top timing, IR drop, DRC, LVS | see the specification | open: top not routed | | |

## What is closed and what is open

Closed: the specification (doc/), the reference model, the RTL of both
levels (frozen at b10392b, runs/verification.rst), the self-checking
testbench with its eleven runs and coverage in CI, constraints for the four
modes at both levels, scan stitching, and the partition from synthesis to
its GDS and hand-off views, signed off.

Open:

- The top's detailed route. In the run of record (880d8cb) it fell from
  11,644 violations after its first pass to 728 after its seventh, and
  stalled there: 716 of the last 747 markers sat at the partitions' west
  pins, where the top's M6 straps, which do not line up with the
  partitions' own, ran onto pins. The second pass (d15094d) stops the
  strip's M5 and M6 straps 4.5 um short of the partitions, puts the lockup
  latches beside the partitions' scan inputs on clock branches of their own,
  repairs hold with the kit's hold cells (3,862 cells where 8,149 BUFx2 had
  been needed) and balances the tree again on global route parasitics. Its
  global route met setup (+0.7 ps) and hold (+8.3 ps at FF) in the flow's
  constraints with no overflow, and its detailed route went from 9,618
  violations after its first pass to 50, where it stayed for five passes:
  40 on partition west pins too close to the partitions' own M6 supply
  straps and 8 on the east pins, where the top's straps keep no halo
  (runs/top_back_end.rst). It was stopped there.
- Flat timing on the second pass's global route estimate (func mode, not
  a sign-off figure) found setup misses that the top's own timing does not
  show: -414 ps on scan paths from the scan_in ports to the top's first
  scan flops under the 1.0 ns bound between clk and ring_clk, and -98 ps
  across the boundary from a partition's MBIST fail flag into the top's
  `mbist_pass` register (runs/top_back_end.rst).
- The project's own checks of the final layouts (flow/signoff.mk: flat
  timing, IR drop at 1.25 times both workloads, testbench, scan shift and
  four-state runs on the final netlists) need the routed top. Their trial
  figures are in runs/ and the misses stand in signoff/pending.
- Skew over both levels, 94.1 ps at SS and 102.0 ps at FF in the same
  flat run, where the latest register is a partition's entry lockup latch,
  whose branch is not balanced again on global route parasitics. In the
  flat timing script's earlier trial figures the
  partitions' registers sat within 3 ps of their pin arrival plus the
  partition's own insertion (547 ps against 285 + 259 ps at SS), so the
  48 ps gap lay in the top's own tree (595 ps against the tree stage's
  544.6 ps). On the first pass's global route, too, the top's registers
  arrived 40 ps later, and 83 ps apart, against the placement estimate
  that built the tree. The second
  pass balances the tree again on those parasitics, and global route still
  puts the partitions' clk pins 28 ps apart at SS (326.7 to 354.7 ps in the
  flat run), which no balancing in the flow corrects yet.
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

The top's global route target first runs `flow/top_balance.tcl`
(build/smb_top/4_1_balance.odb), which balances the tree again on global
route parasitics.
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
