Edges at the partition inputs
=============================

Flat timing of both ECO passes of 420bcf8 on the routed top of 547abeb
(run record Clean builds) found setup 4.8 ps short at SS on 14 endpoints in
partition 7, all reached from the strip register ``pair_reset[0]`` through
the partition's ``rst_n`` pin::

    4   80.76  171.89   45.29  960.74 ^ place12108/Y (BUFx6f_ASAP7_75t_L)
    1    1.53   33.82  265.84 1226.58 ^ gen_partition[7].u_partition/hold4558/Y (BUFx2_ASAP7_75t_R)
    ...
                               1495.66   data arrival time
                               1490.88   data required time
                                 -4.78   slack (VIOLATED)

The top's own timing of the same layout, with the partition's Liberty view,
put that path at +71.5 ps. The view's setup arc for ``rst_n`` was a single
figure of 62.2 ps, timed with the partition's constraints, which drive every
input pin through a BUFx2 with an edge of about 15 ps. The top delivers a
487 ps edge at that pin, at the end of the 80.8 fF net that place12108
drives.

Edges at the pins
-----------------

An OpenSTA session on that final top (6_final.odb and SPEF, func mode, SS)
read the slew at every input pin of the eight partition instances with
``report_slews``:

.. list-table::
   :header-rows: 1

   * - edge at the pin (ps)
     - pins
   * - under 30
     - 31
   * - 30 to 60
     - 46
   * - 60 to 120
     - 86
   * - 120 to 200
     - 1,211
   * - 200 to 320
     - 1,100
   * - over 320
     - 222

The slowest are ``load_bytes`` pins of partitions 0 and 1 (up to 660 ps),
``mbist_address`` and ``mbist_write`` of partition 7 and the ``rst_n`` pins of
partitions 0, 5, 6 and 7 (323 to 487 ps). The partition's Liberty pins carry
no transition limit, so neither the top's repairs nor sign-off's electrical
check judge these edges. Their effect on the paths inside the partition was
measured on the partition alone (6_final.odb and SPEF, func mode, SS), with
an ideal input edge in place of the driving cell. From 20 ps to 172 ps the
worst slack from ``rst_n`` fell from 287.1 ps to 251.4 ps, and from
``read_valid`` from 147.5 ps to 109.5 ps, about 0.24 ps for each picosecond
of edge.

Fix
---

flow/timing_model.tcl now times each setup and hold margin of the
partition's views at input edges of 10, 40, 80, 160, 320 and 640 ps, with
the data inputs' driving cell dropped and the clock pin's kept, and writes
each margin as a table on the constrained pin's transition. For ``rst_n`` at
SS:

.. list-table::
   :header-rows: 1

   * - edge (ps)
     - 10
     - 40
     - 80
     - 160
     - 320
     - 640
   * - setup, rising (ps)
     - 57.6
     - 68.6
     - 79.8
     - 95.5
     - 117.0
     - 160.2
   * - hold, rising (ps)
     - 202.1
     - 192.1
     - 182.0
     - 167.8
     - 148.4
     - 109.4

A partition view took 280 s a corner with 4 threads, against 90 to 120 s
before. The top's timing model keeps the driving cell's edge, since each of
its corners is timed flat in 15 to 22 minutes and six edges would take most
of a session.

On the same final top, func mode, timed with its SPEF:

.. list-table::
   :header-rows: 1

   * - partition views
     - ``rst_n`` of partition 7, setup at SS
     - setup WNS at SS
     - endpoints under 0
     - hold WNS at FF
   * - scalar margins (420bcf8)
     - +71.5 ps
     - +12.2 ps
     - 0
     - +4.4 ps
   * - tabled margins
     - -5.8 ps
     - -5.8 ps
     - 1
     - +4.4 ps
   * - flat timing, both netlists
     - -4.8 ps
     - -4.8 ps
     - 14 inside partition 7
     - +4.4 ps

The top's timing now reads the reset path within 1.0 ps of flat timing, so
the top's repairs see it.

Second ECO pass on the tabled views
-----------------------------------

The views were written again by the abstract step of eb175bd at each
corner in a build folder copied from the one of 420bcf8's ECO passes (run
record Clean builds), and came out identical to the views above, byte for
byte. The second ECO pass of eb175bd then ran on that folder's first pass
(5_3_eco.odb, written by 52813a2 on the routed top of 547abeb), with 8
threads on a shared machine, for 4,914 s. The sweep of buffers without loads
overwrote the stage's output name, so the pass wrote its database and SPEF
under the name of a pin pointer. a383316 fixed the name, and the two files
were renamed to 5_4_eco.odb and 5_4_eco.spef before the final stage. Its
report (runs/clean_build/smb_top_eco_eb175bd.txt), flow constraints, on the
extraction::

    before  ss          -3.4       -3.4       7.4        0.0          0         0
    before  ff         241.0        0.0       1.0        0.0          0         0
    after   ss          10.0        0.0       7.6        0.0          0         0
    after   ff         240.8        0.0       4.1        0.0          0         0
    cells removed     1 without loads wire12510
    clock repeaters   1
    hold delay cells at single pins: 1
    nets rerouted     8
    router violations 0

The setup repair found the one endpoint, partition 7's ``rst_n``, and gave
place12110 on the reset net its SLVT variant, which lifted that endpoint
from -3.4 ps to +7.5 ps on the estimate. The pass also repeated the
second pass of 420bcf8: one copy of a leaf buffer for the clock gate
``u_load_bus.gen_pair[2].u_head_gate``, and one delay cell at
``u_packer.spare_bitmap[2]/SI``.

The final stage, the picture (runs/clean_build/smb_top_final_eb175bd.png),
flat timing and the own checks ran on the result in a checkout of a383316,
with the commands of flow/signoff.mk:

.. list-table::
   :header-rows: 1

   * - check
     - both ECO passes of 420bcf8 (scalar views)
     - second pass of eb175bd (tabled views)
   * - flat timing
     - FAIL, not judged (wire12510/Y without parasitics)
     - **PASS**, every mode at SS and FF
   * - flat setup at SS
     - -4.8 ps, 14 endpoints in partition 7
     - +8.6 ps, same path
   * - flat hold at SS and FF
     - +16.2 ps, +4.4 ps
     - +16.2 ps, +4.4 ps
   * - core skew at SS and FF
     - 88.8 ps, 79.1 ps
     - 88.8 ps, 79.1 ps
   * - SRAM clock advance at SS
     - 55.9 to 83.8 ps
     - 55.9 to 83.8 ps
   * - scan shift, four-state
     - pass, pass
     - pass (32 chains of 888 to 889), pass
   * - netlist bench
     - pass
     - pass (MBIST 2,628 cycles, latency 8, 32 bytes per cycle)
   * - SLVT share
     - 0.05%
     - 0.05% (18 of 33,388 cells)
   * - own IR at 1.25 times MBIST and mixed, summed
     - 1.85%, 1.49%
     - 1.85%, 1.49% (top 1.56% and 1.20%)

The partition's sign-off ran again on the new views in a checkout of
eb175bd and gave SIGNOFF PASS with the figures it had before (28 passed; setup
+37.9 ps, hold +9.8 ps).

The top's sign-off, with ``--record`` in the same checkout of a383316, read
the partition through the tabled views (runs/clean_build/smb_top_signoff_eb175bd.txt)::

    PASS  slack        60 of 60 items passed, 1246 s
    slack setup/func/SS pass 0.007564 ns (at least 0), pair_reset[0]$_DFF_P_/QN to gen_partition[7].u_partition/rst_n
    slack hold/func/FF pass 0.003341 ns (at least 0), scan_in[1] to u_load_bus.gen_pair[0].skid_block[40]$_DFF_P_/SI
    PASS  drc          3 of 3 items passed, 4707 s
    SIGNOFF PASS smb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup, +7.6 ps on the reset path into partition 7, is now within
1.0 ps of flat timing's +8.6 ps on the same path, where the scalar views had
put the top's worst setup at +20.9 ps on other paths and this one at +71.5
ps. Static drop was 1.40% (VSS) and 0.72% (VDD), and the worst clock pin
54.0 ps at TT. runs/signoff.csv holds the figures of this run for the top
and of the partition's run above.

This layout is the flow's own output on the routed top of 547abeb, with
the first ECO pass of 52813a2 and the second of eb175bd, and both levels
pass sign-off and every own check on it. It is not one ``make signoff``
from a clean checkout. That run, with the release bars, started from a clean
clone of a383316 at 05:02 UTC and takes longer than a session (run record
Release 1.0).

Edges over the kit's limit
--------------------------

The tables fix the timing of these paths, not the edges themselves. On the
layout of eb175bd, the same reading as above still gives 222 partition pins
over 320 ps, the kit's transition limit at the cell inputs behind them
(worst 660.2 ps at partition 0's ``load_bytes[205]``). No check judges them.
Sign-off's electrical check sees the partitions only through their views,
whose pins carry no transition limit, and flat timing reads no slew. A
``max_transition`` on the views' input pins would let the top's repairs and
sign-off hold them, and changes every stage of the top. The miss stands in
signoff/pending.
