Wire RC of the global route estimate
====================================

Both levels repair setup, hold and slew at global route on
``estimate_parasitics -global_routing``, with the wire RC that
``set_flow_rc`` sets, which are the kit's correlation values (``setRC.tcl``)
and the clock wire of M5. On the routed top of 7f8cfaa that estimate was
60 ps too optimistic on setup and 19 ps on hold (run record Build from a
clean checkout to sign-off, Later fixes). Here the estimate is compared with
the extracted layout of the clean build of 2bd0aa1 at both levels, and
``set_flow_rc`` is corrected from the comparison.

Method
------

``scripts/rc_correlation.py`` runs ``scripts/rc_correlation.tcl`` twice on
each level, one openroad session per database with one thread each, and
prints the tables below. Each session reads the views with the flow's own
procedures, ``constraints/<level>/flow.sdc`` with ``::clock_tree_built`` set,
and then the parasitics:

.. code-block:: tcl

   # routed and extracted, 6_final.odb
   read_spef -corner ss 6_final.spef
   read_spef -corner ff 6_final.spef
   report_wire_length -net [get_nets *] -detailed_route -verbose -file wire_length.txt

   # global route, 5_1_grt.odb
   set_flow_rc
   estimate_parasitics -global_routing -spef_file estimate.spef
   report_wire_length -net [get_nets *] -global_route -verbose -file wire_length.txt
   estimate_parasitics -placement -spef_file placement.spef

The extracted session picks the 300 worst setup endpoints at SS, the 300
worst hold endpoints at FF and 308 register clock pins spread over the
design, and the estimate times the same ones
(``report_checks -to ... -endpoint_path_count 1 -format json``). For every
endpoint the slack, the data path delay, the wire delay (driver pin to load
pin) and the launch and capture clock latency are compared. For a path from
an input port the launch figure is the port's arrival, which carries the
clock latency of the register that ``at_mean_arrival`` takes as reference
pin. Net R is the sum of the net's resistors and net C its total
capacitance, coupling included, both read from the two SPEF files.

The commands were:

.. code-block:: sh

   scripts/rc_correlation.py --build <2bd0aa1 build> --work <work> --rc-file <kit values and M5 clock> --jobs 2
   scripts/rc_correlation.py --build <2bd0aa1 build> --work <work> --reuse-final --tag corrected --jobs 2

With a build folder that lacks the databases the driver stopped with
``smb_partition final: openroad stopped (status 1)`` and exit status 1. It
also stops when an endpoint of the extracted run is missing from the
estimate or when the SPEF leaves a driver unannotated.

Estimate against extraction
---------------------------

Ratios of extracted to estimated R and C over the nets with at least 5 um of
global route, with the flow's values before the change. A layer's row holds
the nets that have 80% of their global route on that layer.

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - count
     - C ratio
     - R ratio
     - routed over global length
   * - partition
     - signal M2
     - 596
     - 0.836
     - 0.851
     - 0.864
   * - partition
     - signal M3
     - 1,076
     - 0.959
     - 0.872
     - 0.902
   * - partition
     - signal M4
     - 292
     - 0.842
     - 0.875
     - 0.909
   * - partition
     - signal M5
     - 128
     - 0.982
     - 0.938
     - 0.960
   * - partition
     - signal M6
     - 718
     - 1.061
     - 0.938
     - 0.970
   * - partition
     - every signal net
     - 8,759
     - 0.933
     - 0.883
     - 0.874
   * - partition
     - every clock net
     - 299
     - 0.751
     - 0.809
     - 0.762
   * - top
     - signal M2
     - 94
     - 0.903
     - 0.887
     - 0.741
   * - top
     - signal M3
     - 1,417
     - 0.971
     - 0.866
     - 0.955
   * - top
     - signal M4
     - 17
     - 0.883
     - 0.859
     - 0.909
   * - top
     - signal M5
     - 446
     - 1.132
     - 0.982
     - 0.974
   * - top
     - signal M6
     - 25
     - 0.862
     - 1.031
     - 0.957
   * - top
     - signal M7
     - 164
     - 1.416
     - 0.991
     - 0.980
   * - top
     - every signal net
     - 13,390
     - 1.112
     - 0.920
     - 0.921
   * - top
     - every clock net
     - 454
     - 0.955
     - 0.840
     - 0.815

The routed signal wire is 0.87 (partition) and 0.92 (top) of the global
route's length, so on most layers the estimate carries more C and R than
extraction. The top's M5 and M7 nets read 13% and 42% more C than the
estimate, although their routed length is within 3% of the global route.
The clock nets are overestimated most (partition C 0.75, routed length 0.76
of the global route).

The placement estimate, which ``set_wire_rc`` sets, gives the clock wire RC
only to the tree's trunk nets, because OpenROAD treats a net that reaches a
clocked pin as a signal net there (``isNonLeafClock``). Its ratios before
the change:

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - count
     - C ratio
     - R ratio
   * - partition
     - signal and clock leaves
     - 8,759 and 243
     - 1.054 and 0.933
     - 1.050 and 1.563
   * - partition
     - clock trunk
     - 56
     - 0.848
     - 0.992
   * - top
     - signal and clock leaves
     - 13,390 and 338
     - 1.269 and 1.131
     - 1.006 and 1.504
   * - top
     - clock trunk
     - 116
     - 1.269
     - 1.202

Correction
----------

The C and R of each layer were fitted by least squares over the signal nets,
the extracted value of a net being the sum of its estimated share on each
layer times that layer's factor. Fitted that way alone (the ratio fit
below), the partition's estimate lost wire delay on its critical paths. The
extracted wire delay on the 300 worst setup paths rose from 1.16 to 1.31
times the estimate, because the net's summed R hides the long branch to a
far sink. The R of every layer was therefore raised by that ratio, 1.31 on
the partition and 1.06 on the top.

.. list-table::
   :header-rows: 1

   * - layer
     - partition C
     - partition R
     - top C
     - top R
   * - M2
     - 0.746
     - 0.858 x 1.31
     - 0.903
     - 0.890 x 1.06
   * - M3
     - 0.939
     - 0.915 x 1.31
     - 0.984
     - 0.866 x 1.06
   * - M4
     - 0.912
     - 0.927 x 1.31
     - 1.088
     - 1.144 x 1.06
   * - M5
     - 0.948
     - 0.953 x 1.31
     - 1.185
     - 0.986 x 1.06
   * - M6
     - 1.067
     - 0.945 x 1.31
     - 0.907
     - 1.107 x 1.06
   * - M7
     - not routed
     -
     - 1.498
     - 0.977 x 1.06
   * - signal wire
     - 1.054
     - 1.050
     - 1.269
     - 1.006
   * - clock wire
     - 0.848 of M5
     - 1.29 of M5
     - 1.269 of M5
     - 1.48 of M5

The factors multiply the kit's values, and the clock wire is given in
values of its own in place of ``-layer M5``. Without the layer, the
placement estimate puts the average cut resistance at each pin in place of
the via stack to M5, so the clock R was raised until the trunk nets read
1.02 in the check run. ``set_flow_rc`` now sources the kit's file and then
sets these values for the level it runs on.

Slack error
-----------

Estimate minus extracted, in ps, so a positive figure is an optimistic
estimate.
The WNS rows compare each run's own worst endpoint, the other rows the 300
worst endpoints of the extracted layout.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - before
     - ratio fit
     - corrected
   * - partition
     - setup WNS at SS
     - -16.3 (2.2 against 18.5)
     - -0.7
     - -10.1 (8.4)
   * - partition
     - hold WNS at FF
     - +9.2 (15.0 against 5.8)
     - +8.6
     - +2.3 (8.1)
   * - partition
     - setup, mean and median
     - -9.6, -7.6
     - +10.2, +12.5
     - -3.4, +0.5
   * - partition
     - setup, range
     - -41.1 to +41.1
     - -23.6 to +63.4
     - -35.6 to +36.3
   * - partition
     - hold, mean and range
     - +2.1, -2.2 to +13.3
     - +1.2, -2.2 to +12.9
     - +1.2, -4.7 to +13.2
   * - top
     - setup WNS at SS
     - +24.8 (-34.6 against -59.4)
     - +6.0
     - +5.0 (-54.4)
   * - top
     - hold WNS at FF
     - -1.4 (-7.8 against -6.4)
     - -0.7
     - -5.7 (-12.1)
   * - top
     - setup, mean and median
     - -7.1, -4.3
     - -10.0, -5.5
     - -11.1, -6.1
   * - top
     - setup, range
     - -63.7 to +70.7
     - -81.9 to +86.6
     - -82.1 to +79.8
   * - top
     - hold, mean and range
     - +4.1, -4.4 to +30.5
     - +2.3, -8.6 to +37.8
     - +1.1, -12.9 to +37.8

The top's worst setup endpoint (load bus pair 3's clock gate, -59.4 ps
extracted) reads +11.2 ps in the estimate before and -25.6 ps corrected.
Its data path is still 25.8 ps short in the estimate, and its launch and capture latency
moved by +19.8 and +34.3 ps. The top's worst hold endpoint
(``gen_partition[4]`` ``read_index[7]``, -6.4 ps) reads +17.9 ps in the
estimate corrected against +15.8 ps before, because its port arrival follows
the reference register's clock latency, which the corrected estimate puts
27 ps late.

What is left is mostly clock latency. The estimate puts the clock sinks
later than extraction, and the correction made this worse at the top:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - before
     - corrected
   * - partition
     - SS
     - +48.3 (37.6 to 61.2)
     - +53.9 (39.5 to 72.7)
   * - partition
     - FF
     - +21.8
     - +28.1
   * - top
     - SS
     - +21.0 (-8.6 to 42.5)
     - +51.2 (16.5 to 92.1)
   * - top
     - FF
     - +9.0
     - +28.0

The clock nets share the layer values with the signal nets in the global
route estimate (in a trial, ``set_wire_rc -clock`` left a clock net's
estimated wire C unchanged there), and their C ratio (0.66 on the top's M5
clock nets after the change) pulls the other way from the signal nets of the same
layer. The latency mostly cancels between launch and capture, but not on
paths from the top's ports, whose arrival follows one register's latency,
nor between the partition's clk pin and the top's own tree.

The IR drop script (``scripts/ir_drop.tcl``) called ``set_flow_rc`` too,
and the power grid solver takes each layer's resistance from the same
values, so it now sources the kit's values directly.

Use in the flow
---------------

The partition of the closure pass (run record Closure pass) was built with
the fitted values at every stage. On the top, the tree balance on global
route parasitics with the fitted layers diverged. The clk leaves stayed 162
to 145 ps apart over four rounds of leaf balancing, which added 2,080 stages,
and the registers then lay 138 ps later than the partitions' with no delay
stage left to take out::

    clk leaf balancing round 0: leaf spread 162.1 ps, stage delay 20.0 ps, 796 stages
    clk leaf balancing round 3: leaf spread 144.7 ps, stage delay 23.2 ps, 84 stages
    clk balance round 0: gap -138.1 ps
    Error: top_balance.tcl, 38 no delay stage left on ...

The top's clock stages (flow/top_cts.tcl and flow/top_balance.tcl) therefore
keep the kit's values with the clock wire of M5 (``set_flow_rc clock``),
with which the same balance left the clk leaves 28.1 ps apart after four
rounds. The top's placement, global route repairs, ECO and final timing use
the fitted values.

Not measured
------------

- The fit and the check use the same build and the same 300 paths at each
  level, so the residual is the fit's own. The values take effect on the next
  build, whose routed layout is the real check.
- Only SS setup and FF hold in the flow's own constraints were timed, not
  the four sign-off modes, and the TT corner not at all.
- The placement estimate was compared on the global-routed database only,
  not in the placement and clock tree stages where it is used.
- The via resistances of the kit were kept, and coupling was read grounded
  (``read_spef`` without ``-keep_capacitive_coupling``).
- Nets shorter than 5 um of global route were left out of the ratios and
  the fit.
