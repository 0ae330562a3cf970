Static IR drop at 1.25 times peak power
=======================================

The specification allows a static drop of 3% per rail at 1.25 times peak
power, shared as 2.5% for the top and 0.5% for the partition because the two
drops add. ``scripts/ir_drop.py`` measures both workloads at both levels
against these shares and against their sum. It runs each workload on the
final netlists in the netlist bench (``scripts/netlist_bench.py``), which
dumps the activity of a window of bench cycles, and then solves each level's
grid in OpenROAD with ``scripts/ir_drop.tcl``. Sign-off's own ``ir`` check
is separate and uses 2.0% and 0.4% at the workload power without the factor.

Power
-----

Standard cells take their power from the Liberty of the TT corner (0.70 V,
25 C), the corner of sign-off's power check, with the dumped activity and
the extracted parasitics. Only the window counts, so the power is that of
the busy part of each workload and not the average of a whole bench run.

The fakeram Liberty power is replaced by the specification's figures for IR
analysis: 4.0 mW for a 256x128 and 2.5 mW for a 256x64 that is enabled in
every cycle at 1 GHz. Each macro draws its figure times the share of the
window in which its ``ce_in`` is high.

Every instance is then given 1.25 times its power. The solver adds a power
set with ``psm::set_inst_power`` to the Liberty power of the same instance,
so the script sets the difference between the target and the Liberty power.
On the partition trial database (``build/backend/smb_partition_rerun``, TT,
default activity) the worst VDD drop went from 8.26 mV at the Liberty power
to 10.3 mV with the difference set for 1.25, a ratio of 1.25. Note that
the solver's own "Total power" line shows only the sum of the differences.
The script's powers are in its metrics and in the table.

.. list-table:: Activity windows
   :header-rows: 1

   * - workload
     - bench cycles
     - activity in the window
   * - ``workload``
     - 700 to 1060
     - partitions 0, 2, 4 and 6 read every cycle, partition 1 takes one
       block per cycle
   * - ``mbist``
     - 2400 to 3400
     - March C- on all 48 macros, one operation per cycle

The windows were read from a trace of the RTL bench (reads and loads from
cycle 665 to 1065, ``load_ready`` low for MBIST from 2250 to 4851). The
script fails if a dump does not show its workload. In ``mbist`` every
partition must use its macros in at least 98% of the cycles, and in
``workload`` the reading and loading partitions must show macro activity.
It also fails when fewer than 90% of the pins of a level take their
activity from the dump.

Grid models
-----------

**Partition.** The sources are the partition's M6 power pins, held at the
supply. The power of each of the eight copies is measured with that copy's
scope in the dump, and the grid is solved with the activity of the copy of
highest power.

**Top.** Each partition is a current sink that carries its own copy's
power, tied to its M6 pin shapes, so the top's solution takes the
partition's own grid as ideal and the partition's drop is added to it. The
top's cells carry their own activity. The supply enters at the bumps:

.. list-table:: Bumps
   :header-rows: 1

   * - net
     - M9 straps, x (um)
     - M8 straps, y (um)
     - bumps
   * - VDD
     - 37.5 + 50 i
     - 37.77 + 50 j
     - 70
   * - VSS
     - 12.5 + 50 i
     - 12.77 + 50 j
     - 70

Each bump is a square pad 16 um across over a crossing of its own net's M8
and M9 straps, which the script finds in the database. The two arrays are
offset by 25 um in x and y, so VDD and VSS alternate as on a checkerboard,
each on a 50 um pitch. Every M9 node of the net under a pad is a source.
The kit gives M8 and M9 no resistance, so both take 0.01 kohm/um, about the
sheet resistance of M6 and M7. The other layers and vias use the platform's
values.

The table's sum row adds the worst partition drop to the worst top drop of
the same rail, wherever the two occur.

Running it
----------

::

    python3 scripts/ir_drop.py

By default it reads ``build/smb_partition/6_final.{odb,spef,v}``, the
partition views in ``build/smb_partition`` and
``build/smb_top/6_final.{odb,spef,v}``, builds the netlist bench once for
both windows, and writes under ``build/ir_drop``. It exits with 1 when a
level or the sum is over its limit, when an input or a report is missing or
cannot be read, or when a tool run fails or times out. ``--vcd
WORKLOAD=FILE`` reuses a dump already written by the netlist bench.
``--development`` allows a default toggle rate and placement parasitics, and
such a run always ends in ``IR DROP FAIL``.

Development results
-------------------

The top's routed database does not exist yet, so the final mode has not
run. Two development runs used the databases below as the main flow had
written them (the checkout stood at dc8f116 when they were read), with
activity from the netlist bench on the netlists of the same stages. Every
pin of both levels took its activity from the dump in the second run, and
97.8% of the top's pins in the first.

.. list-table:: Inputs
   :header-rows: 1

   * - run
     - partition
     - top
   * - placed
     - ``build/smb_partition/3_scan.odb``, no clock tree, parasitics from
       placement
     - ``build/smb_top/3_scan.odb``, no clock tree, parasitics from
       placement
   * - routed partition
     - ``build/smb_partition/6_final.odb`` and ``6_final.spef``, with the
       views written from them
     - as in the placed run

.. list-table:: Routed partition run, 1.25 times each workload's power, drops in mV and % of 0.70 V
   :header-rows: 1

   * - workload
     - level
     - power (mW)
     - macros (mW)
     - VDD
     - VSS
     - limit
   * - mbist
     - partition
     - 27.89
     - 21.00
     - 5.23 (0.75%)
     - 3.39 (0.48%)
     - 0.5%
   * - mbist
     - top
     - 226.03
     - 168.00
     - 22.52 (3.22%)
     - 25.51 (3.64%)
     - 2.5%
   * - mbist
     - sum
     -
     -
     - 3.96%
     - 4.13%
     - 3.0%
   * - workload
     - partition
     - 17.19
     - 6.50
     - 5.33 (0.76%)
     - 3.49 (0.50%)
     - 0.5%
   * - workload
     - top
     - 112.88
     - 32.50
     - 19.94 (2.85%)
     - 15.50 (2.21%)
     - 2.5%
   * - workload
     - sum
     -
     -
     - 3.61%
     - 2.71%
     - 3.0%

Both levels are over their shares in both workloads. The partition's worst
point in either workload is the clock buffer ``clkbuf_3_4_0_clk_regs`` at
(131.7, 43.2) um, in the middle of the die, as in the first partition
trial. In the placed run, which has no clock tree, the partition read only
0.20% (VDD) and 0.21% (VSS) in MBIST, so its drop comes mostly from the
clock tree.

MBIST is the peak workload (226.0 mW against 112.9 mW), and sign-off's power
workload stays ``test=mbist``. The top's worst VDD drop in the placed run
was nevertheless in the mixed workload (3.17% against 2.84% in MBIST), at
the packer's clock gate (``u_packer.u_skid_gate.u_cell`` at 7.8, 335.3 um),
and in the routed partition run its worst VDD point in that workload is
again in the west strip (22.4, 355.3 um). The packer takes a 256-bit block
every cycle, and the top's own cells draw 10.3 mW against 3.0 mW in MBIST.
The west strip (x from 0 to 29.4 um) holds a VSS M9 strap at x = 12.5 um
but no VDD strap, so its VDD arrives over M8 and M7 from the bumps at
x = 37.5 um. In MBIST the top's worst points are the sinks of partitions 7
(VDD) and 1 (VSS).

The mixed workload carries 32.5 mW of macro power, not the 85 mW that the
specification estimates. A read enables only the descriptor macro of its
index and the data macros that its block spans, and a 16-byte block of
alternating bitmaps lies in one 128-bit macro. Each reading partition
therefore draws 2.5 + 4.0 mW, and the loading partition (one descriptor
every cycle, a row into two data macros every other cycle) the same.

Each level took about 3 to 4 minutes for one workload, and the netlist
bench build for both windows about 15 minutes.

Failing inputs
--------------

Each case below exits with 1:

::

    $ python3 scripts/ir_drop.py --out /tmp/ir_drop/demo1
    IR DROP FAIL: top database /work/main/build/smb_top/6_final.odb is missing or empty

    $ python3 scripts/ir_drop.py --partition-odb build/backend/smb_partition_rerun/6_final.odb \
        --partition-spef build/backend/smb_partition_rerun/6_final.spef \
        --top-odb build/smb_top/3_place.odb --top-spef build/smb_top/3_place.spef --out /tmp/ir_drop/demo2
    IR DROP FAIL: top parasitics build/smb_top/3_place.spef are missing

    $ python3 scripts/ir_drop.py --development ... --vcd mbist=/tmp/ir_drop/bad.vcd --workload mbist
    IR DROP FAIL: /tmp/ir_drop/bad.vcd: scope of dut or of partitions 0 to 7 not found (dut None, partitions [])

Both development runs end in ``IR DROP FAIL: development run``, and their
tables mark the levels and sums over their limits.

Estimates and open points
-------------------------

- The macro figures are the specification's estimates, and the fakeram
  views are typical only, so every figure here is an estimate.
- The top in both runs has no clock tree and no extracted parasitics, so
  its clock power is missing.
- The top's model takes each partition's internal grid as ideal, and the
  sum of the two worst drops overstates the drop at any one cell where the
  two worst points lie apart.
- Only the TT corner has been run. Peak power and leakage are higher at FF.
- The final mode (routed top, final netlists in the bench) has not run.
