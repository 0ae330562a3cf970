Hand-off views and timing model correlation
===========================================

``make handoff`` (flow/handoff.mk, flow/handoff.py) was run against the
clean build of 2bd0aa1, from a scratch clone of the repository whose build
folder linked to that build's files, with the flow scripts of 2bd0aa1. The
top's timing model was then compared with flat timing of the same layout
(``make correlate-model``, scripts/model_correlation.py), and the abstract
step (flow/abstract.tcl) was changed for what the comparison found.

Hand-off build check
--------------------

The target ran only its own script (14 to 21 s), and make rebuilt nothing
upstream, with openroad, yosys and klayout replaced by commands that fail.
A second run did nothing. It wrote 40 files (423 MB) with the manifest, and
its checks passed::

    build/smb_partition/smb_partition.lef: 657 pins checked against flow/smb_partition.pins
    build/smb_top/smb_top.lef: 2587 pins checked against flow/smb_top.pins
    build/smb_top/6_final.gds: smb_partition 212344 shapes, bounding box (0,0;219.456,86.72)
    build/smb_top/6_final.gds: 8 smb_partition instances, each with 2 fakeram_256x64, 4 fakeram_256x128

Each check was seen to fail once on a bad input, with flow/handoff.py run
on copies of the views:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - one ``dense_data`` pin of the top's LEF moved to the west edge
     - fail, the pin lies on the west edge where the pin order names east
   * - lanes of the east edge reversed in the pin order file
     - fail, 2,040 pins break the east order
   * - the partition cell of the top's GDS emptied of its shapes
     - fail, the cell differs from the partition's own layout
   * - the partition cell emptied and one macro cell deleted
     - fail, no macro cell, no layout in the partition cell, and stray top
       cells
   * - one clock insertion report missing
     - fail, the view is missing

The fakeram cells are empty in both GDS files, since the kit has no layout
for them, and the check accepts them empty only by name. The SDC of every
mode sources the sign-off tool's ``sdc.tcl`` by an absolute path, which the
hand-off does not carry and the check reports.

Correlation of the top's timing model
-------------------------------------

The model was placed in a wrapper of its own ports with the port delays,
drivers and loads that flat timing read from constraints/smb_top/func.sdc,
and with the clocks, uncertainty and derate of that mode. The wrapper's
delays count from the model's ``clk`` pin plus the published insertion,
late for ``-max`` and early for ``-min``, as flat timing counts them from a
register near the mean arrival. Flat timing read both netlists with each
partition copy's SPEF, as scripts/flat_timing.tcl does. Each port was
compared at SS for setup and at FF for hold. A positive difference means
that the model is more optimistic than flat timing. A flat session took 230 s at each
corner with 4 threads, a model session under 20 s.

The views that the 2bd0aa1 build wrote were optimistic by up to 104 ps on the
setup of the read ports and up to 42 ps on the hold of the outputs, and
their ``clk`` insertion was 20 to 37 ps short. Four causes were found:

- The model writer sets the derate aside, so every setup and hold arc was
  nominal while flat timing and sign-off derate the paths inside the block
  by 5%. A model written with and without the derate was identical, byte
  for byte.
- The insertion counted the top's own 4,347 registers, not the 22,128
  inside the partitions, which sit later.
- With ``set_driving_cell`` dropped, every pin saw a zero slew. A 40 ps
  slew moved the partition's arcs by 8 ps.
- The clock-to-output arcs hold only the latest arrival, so the FF view's
  hold check at the outputs took the late arrival.

The abstract step now reads the constraints without the port delays and
loads, which the writer sets aside anyway, keeps the driving cells for their
slew, and writes the nominal model. It then times every setup and hold arc
again with the derate, as the writer counts it (data arrival less clock
latency plus the check, the largest over the endpoints), from the arrival at
the nearest load of each port, so that the driving cell's delay stays out.
Clock-to-output and clock tree arcs lose the driving cell's delay and stay
nominal for the level above to derate. In the FF view they move to the
earliest arrival. The clock report counts every register of both levels,
the partitions' at their pin arrival plus the partition's own report, gives
the early and late means, and has a line for each clock. The views were
written again with it from the 2bd0aa1 layout, partition first. A session
now takes 98 to 116 s for the partition and 256 to 278 s for the top,
against 37 to 67 s before, most of it in the arcs timed again. The LEF files
came out identical, and the hand-off script passed on the new views.

.. list-table:: Model against flat timing, worst slack of each group (ps)
   :header-rows: 1

   * - port group
     - check
     - flat
     - model before
     - model after
     - largest difference at one port, before
     - largest difference at one port, after
   * - load inputs (271)
     - setup, SS
     - -14.8
     - 59.3
     - -12.7
     - 75.7
     - 2.5
   * - read inputs (80)
     - setup, SS
     - -18.4
     - 69.9
     - 9.6
     - 104.0
     - 30.8
   * - load outputs (9)
     - setup, SS
     - 64.1
     - 44.1
     - 63.4
     - -19.9
     - -0.6
   * - dense outputs (2,056)
     - setup, SS
     - 246.6
     - 246.4
     - 258.3
     - -0.2
     - 11.7
   * - load inputs
     - hold, FF
     - 44.9
     - 39.0
     - 36.4
     - -1.7
     - -7.9
   * - read inputs
     - hold, FF
     - 11.9
     - 11.1
     - 7.3
     - -0.7
     - -1.7
   * - load outputs
     - hold, FF
     - 34.8
     - 73.5
     - 43.7
     - 42.2
     - 8.9
   * - dense outputs
     - hold, FF
     - 38.2
     - 73.4
     - 38.2
     - 38.8
     - 0.6

.. list-table:: Mean ``clk`` insertion from the pin (ps)
   :header-rows: 1

   * - corner
     - flat timing
     - model before
     - model after
   * - SS
     - 573.4
     - 553.5
     - 569.9
   * - FF
     - 375.3
     - 338.2
     - 369.1

The before run had no early and late means in the clock report, so its
wrapper took the mean 5% early and late. ``make correlate-model`` in the
scratch clone, on the views of the 2bd0aa1 build, gave the before column
again and failed, in 8 minutes.

Three differences stay above 5 ps, so ``make correlate-model`` still fails:

- The read ports' setup, up to 30.8 ps at ``read_index[53]``. In flat
  timing the top's hold cell ahead of the pin (HB4xp67) hands partition 5 a
  124 ps slew, and the partition's first hold buffer then takes 63.7 ps
  against about 30 ps. The partition's setup arcs are scalars taken at the
  driving cell's slew, so neither the top's model nor the top's sign-off,
  which times the partitions by their Liberty view, sees it. Flat timing has
  these paths at -18.4 ps.
- The outputs' setup, 3.1 to 11.7 ps (4.9 ps at the median port), not
  traced further.
- The hold of ``load_ready`` and ``load_pending`` at FF, 8.9 ps, and the
  insertion, 3.5 ps short at SS and 6.2 ps at FF. Flat timing counts the
  port delays from one register near the mean, whose early arrival at FF
  lies 7.8 ps after the model's early mean. The partition's insertion counts
  from the first cells behind its pin, so the top's model leaves out the
  partition's wire from the pin to them, which is the likely rest of the
  insertion's shortfall (not measured).

The setup arcs of ``scan_enable`` grew by 0.27 ns for ``clk`` and by
4.16 ns for ``ring_clk`` at SS (6.14 ns against the writer's 1.98 ns). The
scan enable reaches the ``SE`` pins of the ring registers 6.67 ns after the
port in the new timing, so the writer's own search from an unclocked input
missed the slowest branches of that tree. Why was not traced, and the
``scan_enable`` arcs were not compared with flat timing.

What was not run
----------------

``make signoff`` was not run, so ``handoff`` as part of ``signoff-all`` ran
only alone. The views of the new abstract step were written directly, one
session a corner, and not through make, because the changed script would
rebuild the top from its floorplan on (its floorplan reads the partition's
LEF). The top was not built again on the new partition views, whose setup
and hold arcs are 10 to 30 ps more pessimistic. The correlation covered the
functional mode, setup at SS and hold at FF. TT, the other modes and the
ring and TAP ports were not compared.

On the closure top with the signed-off partition
------------------------------------------------

``make handoff`` and ``make correlate-model`` ran on the layouts of the run
record Sign-off of the closure pass's top (top routed in the closure pass,
partition of 7307bd7),
with the top's views written by ``make top-abstract``, one session a corner
(14 minutes). The hand-off wrote 40 files with its manifest and its checks
passed. The correlation (runs/top_signoff/model_correlation.txt) still
fails::

    read inputs    ss     setup      12.9    -13.2    26.1     35.9  read_index[44]
    dense outputs  ss     setup     302.1    290.2    11.9     11.9  dense_valid[5]
    load outputs   ff     hold       61.6     54.6     7.0      7.0  load_ready
    insertion ff: model 397.3 ps, flat 403.0 ps, difference -5.7 ps
    largest port difference 35.9 ps (read inputs setup at ss, read_index[44])

The read ports keep the cause found above. In flat timing the top's HB4xp67
hold cell hands the partition a slow edge that the partition's scalar setup
arcs do not see. Here the path misses setup by 13.2 ps in flat timing, while
the model and sign-off, which time the partition by its Liberty view, read
it as met. The view script is unchanged. The fix at the cause is to stop
repairing hold on these inputs at both levels (the input class of the run
record Hold cells of the clean build).

Top model timed from both netlists (clean build of 547abeb)
-----------------------------------------------------------

The script of ``make correlate-model`` was run on the final layouts of the
clean build of 547abeb (run record Clean builds) with the views written by
that build (runs/clean_build/model_correlation_abstract.txt)::

    read inputs    ss     setup      54.1     50.7     3.4     27.4  read_valid[3]
    dense outputs  ss     setup     310.0    300.2     9.8      9.8  dense_valid[4]
    load outputs   ff     hold       68.5     61.3     7.2      7.2  load_ready
    insertion ff: model 357.7 ps, flat 363.1 ps, difference -5.4 ps
    model correlation: FAIL (tolerance 5 ps)

The path of the read port, reported by both sessions at SS, shows the cause
found before. The top gates ``read_valid[3]`` with an AND4x1 that drives the
partition's pin with 125.6 ps of slew. The partition's view gives that pin a
scalar setup arc of -63.5 ps, taken at a sharp edge. The top's model,
written from that view, therefore reads 81.8 ps of slack, while flat timing
reads 52.5 ps because the partition's cells see the slow edge. The setup of the
outputs rests on the same scalar arcs, and so does the insertion, which the
model took from the partition's clock report.

The top's model is therefore no longer written from the partition's view.
flow/top_model.tcl reads the final netlists of both levels into OpenSTA with
the SPEF of each partition instance, as flat timing does. It then runs the
model steps that the partition's abstract step also runs, which are now in
flow/timing_model.tcl:

- the nominal model
- every setup and hold arc timed again with the derate
- the clock report over the registers of both levels
- the early output arcs of the FF view

The partition's views written with the common model steps were identical
byte for byte to those of the build. A top session took 32 minutes for each corner,
with two sessions side by side, against 8 minutes for the abstract step.
Most of that time is spent in the arcs timed again through the partitions.
The table compares the three views, written this way from the same layout,
with flat timing (runs/clean_build/model_correlation_flat_model.txt).

.. list-table:: Model against flat timing, clean build of 547abeb (ps)
   :header-rows: 1

   * - port group
     - check
     - flat
     - model from the partition's view
     - model from both netlists
     - largest difference at one port, before
     - largest difference at one port, after
   * - load inputs (271)
     - setup, SS
     - 31.3
     - 29.8
     - 31.5
     - -1.4
     - 0.3
   * - read inputs (80)
     - setup, SS
     - 50.7
     - 54.1
     - 50.9
     - 27.4
     - 0.3
   * - load outputs (9)
     - setup, SS
     - 65.8
     - 68.3
     - 66.7
     - 2.7
     - 1.0
   * - dense outputs (2,056)
     - setup, SS
     - 300.2
     - 310.0
     - 301.1
     - 9.8
     - 1.1
   * - load inputs
     - hold, FF
     - 42.1
     - 35.3
     - 41.9
     - -6.8
     - -0.2
   * - read inputs
     - hold, FF
     - 30.3
     - 26.8
     - 29.9
     - -1.6
     - -0.2
   * - load outputs
     - hold, FF
     - 61.3
     - 68.5
     - 61.9
     - 7.2
     - 0.6
   * - dense outputs
     - hold, FF
     - 36.3
     - 36.7
     - 36.9
     - 0.8
     - 0.7
   * - ``clk`` insertion, SS
     - mean
     - 589.0
     - 588.2
     - 589.5
     - -0.8
     - 0.5
   * - ``clk`` insertion, FF
     - mean
     - 363.1
     - 357.7
     - 363.5
     - -5.4
     - 0.4

The correlation passes its 5 ps tolerance, with a largest difference of
1.1 ps at one port (``dense_data[496]``). The remaining differences come
from the wrapper's clock, which the correlation builds from the model's
clock report. The views were written from the build's final layout by
running the committed scripts directly, one session a corner, and not
through make. The next ``make signoff`` will write them through the changed
rules. As before, the correlation covered the functional mode with setup at
SS and hold at FF.

The slow edge at the partition's read pins remains in the design. The top's
sign-off times the partitions by their views, which still hold scalar arcs,
and reads these paths 27 ps more optimistically than flat timing.
scripts/flat_timing.py therefore remains the check of these paths.


Correlation on the layout of eb175bd
------------------------------------

The top's SS and FF views were written again by flow/top_model.tcl (804 s
and 925 s with 4 threads) from the layout that signed off with the tabled
partition views (run record Edges at the partition inputs), and compared
with flat timing by the commands of ``make correlate-model``, which were run
directly (runs/clean_build/model_correlation_eb175bd.txt)::

    group          corner check     model     flat    diff port max  port
    load inputs    ss     setup      31.4     31.0     0.4      0.4  load_data[74]
    read inputs    ss     setup      51.5     51.1     0.4      0.4  read_index[13]
    load outputs   ss     setup      64.4     63.6     0.8      0.9  load_pending[3]
    dense outputs  ss     setup     300.7    300.0     0.7      0.9  dense_data[496]
    load inputs    ff     hold       42.8     42.0     0.7      0.7  load_data[222]
    read inputs    ff     hold       30.0     29.5     0.5      0.7  read_index[29]
    load outputs   ff     hold       63.1     63.4    -0.3     -0.3  load_ready
    dense outputs  ff     hold       37.0     37.3    -0.3     -0.2  dense_data[13]
    insertion ss: model 588.9 ps, flat 588.5 ps, difference 0.4 ps
    insertion ff: model 363.4 ps, flat 363.0 ps, difference 0.4 ps
    model correlation: PASS (tolerance 5 ps)

The largest difference at one port is 0.9 ps. The partition's views now
table their margins by the edge at each pin (eb175bd), so the top's
sign-off no longer reads the read paths more optimistically than flat
timing. Its worst setup, +7.6 ps on the reset path into partition 7, lies
within 1.0 ps of flat timing's +8.6 ps.
