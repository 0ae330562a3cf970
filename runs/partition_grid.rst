Partition grid
==============

The partition of the closure pass (run record Closure pass) failed sign-off
on its static drop alone::

    fail drop/VSS: 0.47386 % (at most 0.4), 3.32 mV at clkbuf_3_1_0_clk_regs (77.706, 60.75)

Cause
-----

Sign-off's ir check feeds each net over its M6 straps, so the drop lies
below M6. Its voltage file (``ir/VSS.voltage.csv``) puts the six worst
points on one rail segment at y = 60.75 um, at the east end of a row in
data channel 0: the clock buffer clkbuf_3_1_0_clk_regs (BUFx12f, 77.22 to
78.19 um), a neighbour and the row's end cap at 78.25 um. The next worst,
clk_balance_127 and clk_balance_128 (2.73 mV), stand at the west end of the
same channel's rows. A read of the final database (VSS shapes between x =
68 and 82 um) showed the cause. The channel's rows run from 70.58 to
78.30 um, the M5 straps repeated every 2.7 um, and two of the five VSS straps over the
channel (70.5 and 78.6 um) fell in the macro halos beyond the row ends,
where no M2 rail meets them. They had no via down to the rails::

    M5 78.54-78.66      no via to M2
    M5 75.84-75.96      VIA45, VIA34, VIA23 at every rail
    M5 73.14-73.26      VIA45, VIA34, VIA23 at every rail
    M5 70.44-70.56      no via to M2

So a cell at either end of a channel row drew its current along up to
2.5 um of M1 and M2 rail, 0.018 um wide, to the nearest via stack.

Fix
---

``flow/floorplan.tcl`` now derives the partition's M5 pattern from the
floorplan (commit 7307bd7). The pitch is a tenth of the data macro pitch,
so that every channel sees the same pattern, and among the pitches of a
ninth to a twelfth of it and every offset on a 2 nm step it takes the one
whose farthest row end (channel edges, zone edges, die edges) lies nearest
to a strap pair that the row meets. For the 28.512 um macro pitch that is
2.851 um at an offset of 0.582 um, with every row end within 1.59 um of a
pair (``reports/floorplan.rpt``). The worst pitch of the four tried left
2.47 um. The pitch is larger than the 2.7 um before, so M5 keeps slightly
more of its tracks for signals.

Run
---

The partition was built again with ``make partition-final
partition-abstract`` (4 threads a stage, 8 for routing) in a copy of the
working tree at 7307bd7 with the ECO stage change later committed, in 72
minutes on a machine that also ran the top's ECO. Its stages:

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
     - +24.1
     - +14.4
     - no overflow
   * - route
     - +37.7
     - +4.6 (-3.0 at SS)
     - 0 router violations after six passes, extracted
   * - ECO
     - +37.9
     - +9.8 (+11.9 at SS)
     - 6 hold cells, 28 nets rerouted, 0 router violations
       (runs/partition_grid/smb_partition_eco.txt)

The floorplan check on the final database::

    smb_partition: 0 violations
      utilization 53.31 % at stage final (target 53.0 %)
      16 plain channels, widest 11.792 um (limit 12.0 um)

The first ``signoff run signoff/smb_partition.toml --record`` on it read
0.222% on each net and failed only because the pending row of the drop no
longer covered a failure::

    fail pending/*: nothing fails under the pending row smb_partition:ir: remove the row

With the row removed, the second run (``-j 6``, 21 minutes) gave
(runs/partition_grid/smb_partition_signoff.txt)::

    SIGNOFF PASS smb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closure pass
     - this run
   * - static IR drop, MBIST workload
     - 0.474% (VSS, limit 0.4%)
     - 0.222% (1.56 mV)
   * - setup slack, every mode, SS
     - +29.1 ps
     - +37.9 ps
   * - hold slack, every mode
     - +10.1 ps
     - +9.8 ps (FF)
   * - clock skew, latency at SS
     - 59.2 ps, 377 ps
     - 61.3 ps, 371 ps
   * - clock pin slew at TT
     - 48.7 ps
     - 54.2 ps
   * - power, MBIST workload
     - 44.5 mW
     - 44.5 mW (macros 38.0 mW)
   * - placed cells, utilization
     - 21,531, 53.41%
     - 21,290, 53.31%
   * - DRC, LVS, router
     - 0, pass, 0
     - 0, pass, 0
   * - mutants
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20

The abstract of this partition differs from the closure pass's only in its
obstructions, whose south edge moved from y = 0.053 to 0.047 um, because a
wire of the pin at x = 2.3 um on M5 now reaches 6 nm lower. Its pins are unchanged,
so the closure pass's routed top is finished with this partition without a
new route, and the top's sign-off judges the merged layout.

Figures on paths through the SRAM macros, and power and drop with the
macros' power, rest on their typical-only views and are estimates.
