Closure pass
============

This pass rebuilt both levels with the fixes of the closure work: the
outline re-derived for the specification's die area, the load bus pair stage
with a registered ready (run record Load bus pair stage), the TAP state
encoding (run record TAP comparison with the RTL), the corrected wire RC
(run record Wire RC of the global route estimate), the top's scan enable
tree, split ring leaves, spread delay stages and denser M8 and M9 grid, and
the ECO stage after routing at both levels (run record ECO stage on the
routed layout). It was run stage by stage with make in the working
checkout, not as one ``make signoff`` from a clean checkout, and the commits
below name what each stage ran. Figures on paths through the SRAM macros
rest on their typical-only view and are estimates.

Partition
---------

The partition was built with ``make partition-abstract partition-final
ROUTE_THREADS=8`` (84 minutes on a loaded machine) from the flow of 40c799e,
with the ECO stage and the view script as later committed in b6bfbd8 and
24bf0a4, which stood in the working tree then. It used the fitted RC at every
stage. A first build at 214.3 um wide (from a clock and hold allowance of 0.156 um2 a flop,
taken from the 2bd0aa1 partition) read 53.78% in the floorplan check, over
the 53.5% bound::

    violation: utilization 53.78 % of the final layout does not round to 53 %

Its routed content was 9,956 um2 against 9,828 um2 in the 219.5 um wide
partition of 2bd0aa1, so the allowance was taken again (0.199 um2 a flop).
At 53% that asks for 217.7 um, whose die (18,881 um2) is over the
specification's 18,750 um2, so the floorplan now stops the width at the
last placement step under that area, 216.0 um. The second build passed the
floorplan check on its final database::

    smb_partition: 0 violations
      utilization 53.41 % at stage final (target 53.0 %)
      16 plain channels, widest 11.792 um (limit 12.0 um)

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - clock tree
     - +3.1
     - +12.4
     - leaf spread 25.9 ps after balancing
   * - global route
     - +20.0
     - +6.6
     - no overflow
   * - route
     - +29.1
     - +2.5
     - 0 router violations after the detailed route, extracted
   * - ECO
     - +29.1
     - +10.3
     - 13 hold cells, 26 nets rerouted, 0 router violations
       (runs/closure/smb_partition_eco.txt)

``signoff run signoff/smb_partition.toml --record`` on the final layout
ended in SIGNOFF FAIL with 27 checks passed and one failed
(runs/closure/smb_partition_signoff.txt)::

    fail drop/VSS: 0.47386 % (at most 0.4), 3.32 mV at clkbuf_3_1_0_clk_regs (77.706, 60.75)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode, SS
     - +29.1 ps
   * - hold slack, every mode
     - +10.1 ps (SS), +10.3 ps (FF)
   * - clock skew, latency at SS
     - 59.2 ps, 377 ps
   * - clock pin slew at TT
     - 48.7 ps
   * - static IR drop, MBIST workload
     - 0.474% on VSS (limit 0.4%)
   * - power, MBIST workload, with the specification's macro powers
     - 44.5 mW (macros 38.0 mW)
   * - placed cells, die
     - 21,531, 216.0 by 86.72 um (18,732 um2)
   * - DRC, LVS, routing
     - 0 violations, pass, 0 router violations
   * - mutants
     - 29 of 30, 20 of 20 in control
   * - coverage
     - lines 100%, branches 100%

The drop lies at a clock branch buffer in data channel 0, among the channel's
row registers and window logic, 26 um east of the descriptor column. The same
configuration on the partition of 2bd0aa1 read 0.298%, with and without the
specification's macro powers, so the macro powers are not its cause. The
narrower outline packs the channel logic closer, and the channel is fed only
by the M5 straps every 2.7 um and the M6 straps over it. A denser M5 grid in
the channels was not tried, because it needs the partition and the top built
again.

Top
---

The top was built on the views of that partition, copied to
build/partition_views, with ``make top-final top-abstract
PARTITION_VIEWS=build/partition_views ROUTE_THREADS=8``. Its RTL holds the
load bus pair stage with a head register and skid entry (dc5bd9d) and the TAP
fix (6a15e6c). The die is 250.56 by 693.76 um (173,829 um2).

The first clock tree run used the fitted RC for the clock too, and its
balance on global route parasitics diverged (run record Wire RC of the
global route estimate). The
clock stages were run again from the scan stage's database with the kit's
clock RC (commit 307b365's flow), which the figures below come from.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - placement
     - +7.3
     - before the tree
     - scan enable tree of 299 buffers and 266 leaves, 1 pin over the slew
       limit by 0.9 ps (none on the scan enable tree)
   * - scan
     - n/a
     - n/a
     - 32 chains of 888 or 889 flip-flops, 53 lockup latches
   * - clock tree
     - +4.3
     - +14.8
     - 25 ring_clk leaves split, 399 hold cells. Skew over both levels on
       the placement estimate 102.2 ps at SS, 87.2 ps at FF
   * - balance on global route parasitics
     - n/a
     - n/a
     - skew over both levels 131.7 to 123.7 ps at SS and 94.4 to 99.9 ps
       at FF. The top's registers spread from 631.4 to 740.2 ps at SS
   * - global route
     - +2.2
     - +11.8
     - no overflow. 3 pins over the slew limit, worst 323.9 ps, on ring_clk
       balance buffers

The top's own registers lie 109 ps apart at SS on the global route
estimate, while its leaf buffers lie within 28.1 ps after balancing, so the
spread comes from behind the leaves and the gated branches, not from the
leaf level that the balancing sees. The partitions' clk pins lie 31 ps apart
(324.7 to 356.0 ps). Both add to the skew over the two levels.

The detailed route started with 8 threads on a machine that also ran CI
and other jobs, and ended with 0 violations after eleven passes in 126
minutes (9,912 markers after the first pass and 75 minutes for the top of
2bd0aa1). Its passes read 13,819, 2,281, 1,645, 82, 7, 7, 1, 1, 1, 1 and 0
markers, the early ones mostly spacing and end-of-line markers on M2 and
M3::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     V6
    Metal Spacing       21     18    478      0     10      0      4      0      0
    eolKeepOut           0    348    112      0     40      0     19      0      0

The first pass found 39% more markers than on the top of 2bd0aa1, whose
strip of the same width held 1,224 fewer flip-flops and no scan enable tree.

The routed top, extracted in the ECO stage's own session (5_route.spef) and
timed with the flow's constraints at both corners before any repair::

    ROUTED ss setup WNS 8.9 ps TNS 0.0 ps, hold WNS -4.9 ps TNS -4.9 ps
    ROUTED ff setup WNS 255.6 ps TNS 0.0 ps, hold WNS -6.8 ps TNS -11.3 ps

    scan_lockup_27_0/D (DLLx1_ASAP7_75t_R)  464.20  457.37   -6.83 (VIOLATED)
    control_clear[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  418.19  416.13   -2.07 (VIOLATED)
    u_load_bus.gen_pair[3].head_block[120]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  403.80  402.18   -1.62 (VIOLATED)

One pin was over the slew limit (327.96 ps against 320 ps). The routed top of
2bd0aa1 read -59.4 ps of setup at SS on the load bus path that the pair
stage's registered ready removes, and 163 pins over the slew limit behind one
scan enable buffer. These figures come from scripts/routed_timing.tcl, run
separately on 5_route.odb, and not from sign-off, which times four modes with
its own extraction.

The ECO stage then found 130 hold endpoints and 20 slew nets on the
extracted routed top and inserted 128 hold cells and 5 buffers. No setup
repair ran. Its detailed route of the changed nets stopped twice on pins
without an access point, both scan enable pins of flip-flops next to new
hold cells, which the stage's own check before the route had not flagged::

    [ERROR DRT-1231] Pin shadow_read_count\[97\]$_SDFFE_PP0P_/SE does not have access point
    no access to shadow_read_count\[97\]$_SDFFE_PP0P_/SE, routing scan_enable_net_85 again
    [ERROR DRT-1231] Pin u_packer.spare_bytes\[179\]$_DFF_P_/SE does not have access point

Each retry repeats the pin access of the whole top (about ten minutes), and
the stage was still in its third route when this record was written. The
top's final layout, its sign-off and the project's own checks on final
layouts therefore did not run in this pass. Destroying the wires of every net with a pin on a cell
that abuts a new cell, before the first route, is the next step for the
stage.

What was not run
----------------

A later run finished this top without its ECO, signed it off with the
signed-off partition and ran the project's own checks on those layouts (run
record Sign-off of the closure pass's top). The paragraph below describes
this pass as it ended.

Each level's sign-off was run directly, not through ``make signoff``, and no
clean checkout was built. The top has no routed layout from this pass, so
its sign-off, flat timing, the IR check at 1.25 times each workload, scan
shift, four-state and netlist bench runs on final netlists, the SLVT share
and the timing model correlation did not run on it. The project's own
checks of the partition, other than the floorplan check, need the top's final
netlist and did not run either.
