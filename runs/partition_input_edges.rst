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
