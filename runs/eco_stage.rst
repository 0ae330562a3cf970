ECO stage on the routed layout
==============================

flow/eco.tcl runs between the detailed route and the finishing stage at
both levels and repairs what the extracted layout still misses. It reads
5_route.odb, extracts it with the platform's rules and times it at SS and
FF, one scene a corner, with the flow's constraints. Each repair runs only
when its check fails: repair_design for slew and capacitance, repair_timing
for setup, repair_timing for hold with a 10 ps margin, and repair_design
once more after the hold repair. Only new and resized cells are legalized,
since every other placed cell is LOCKED around detailed_placement. The
incremental global route is opened before the first edit and closed after
the wires of every changed net are destroyed. The detailed router then
routes those nets with the layers and settings of flow/route.tcl. The
stage extracts and times the result, writes build/LEVEL/reports/eco.rpt
and build/LEVEL/5_3_eco.odb, and flow/finish.tcl now starts from that
database. When nothing fails, 5_3_eco.odb is a copy of 5_route.odb and the
report says so. ``make partition-eco`` and ``make top-eco`` build the stage.

The diagnosis below and the runs on the 2bd0aa1 copies used copies of the
routed databases and partition views of the clean build of 2bd0aa1, with 6
threads.

Cause of the earlier failure
----------------------------

The earlier attempt extracted the routed partition in the session that
later ran the detailed router. Extraction rewrites every net's wire in the
database. It reorders the shapes into long paths and drops the router's
patches. Written out as DEF, the routed partition holds 32,011 patch
rectangles and 201,748 vias before extraction, and 0 patches and the same
vias after it. The detailed router reads these reordered paths into
zero-length and broken segments, so it finds open nets that no repair has
touched.

Two runs of the detailed router on the unchanged routed partition, with
the layers of flow/route.tcl and no repair at all, showed it. After an
extraction in the same session, the first pass ended with 579,952 markers,
and the connectivity check printed 1,842 breaks and 2,887 unvisited pins
before the router crashed (signal 11)::

    Error2: bp.y() >= ep.y()( 23877 46215 ) ( 23877 46215 )
    Error: _07037_ 7 pin not visited #guides = 29
    Error: checkConnectivity break, net _00006_

Without the extraction, the same first pass ended with 39 markers and no
connectivity error. These 39 spacing markers appear whenever the router
reads the routed partition again, and its later passes removed them.

The stage therefore extracts 5_route.odb in a session of its own
(flow/extract.tcl) and reads the SPEF back. It writes 5_3_eco.odb before
its own final extraction, as flow/finish.tcl does for 6_final.odb. The
other conditions were in place and were checked on the partition. The
incremental global route was opened before the first edit. After it
closed, every changed net had lost its wires and every net had guides. The
global router uses the layer range and adjustments of
flow/global_route.tcl, and the detailed router those of flow/route.tcl.
The earlier attempt's other failure (RSZ-0074 after a new global route of
the routed layout) was not reproduced, since the stage never routes the
layout globally from scratch.

Other failures and workarounds
------------------------------

Buffer removal. On the top, the setup repair stopped at its first move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Removing a buffer merges two nets, and the incremental global route, which
holds no global route of a detailed-routed layout, found nothing to merge.
The setup repair now runs with ``-skip_buffer_removal``.

Pins without access. The top's first route stopped in its third pass on a
flop pin whose net the repairs had not changed::

    [ERROR DRT-1231] Pin u_load_bus.gen_pair\[0\].stored_bytes\[65\]$_DFF_P_/D does not have access point

The stage destroys the wires of the net named in each such line and routes
again, and it stops when no named net has wires left to destroy. Before
routing it also runs pin access and destroys the wires of any net whose pin
has no preferred access point. On both levels that check found no such
pin, so the retry is what serves. The check did report the four pins of one
cell whose preferred access points had been cleared on purpose, while an
M1, V1 and M2 obstruction over that cell left its access points as they
were.

Editing a running script. OpenROAD reads its script as it executes it.
The retry loop was edited while the first top run was routing, and after
the route the run stopped on ``invalid command name "}"`` with no database
written. Its route is the one reported below. The second top run used a
frozen copy of the final script.

Runs
----

The stage ran in the closure pass on the partition at 216.0 um (run record
Closure pass), from its routed and extracted layout, with 8 threads:

.. code-block:: text

   stage   corner setup WNS  setup TNS  hold WNS   hold TNS  slew pins  cap pins
   before  ss          29.1        0.0      10.8        0.0          0         0
   before  ff         207.0        0.0       2.5        0.0          0         0
   after   ss          29.1        0.0      10.1        0.0          0         0
   after   ff         191.2        0.0      10.3        0.0          0         0

   cells added       13
   cells resized     0
   nets rerouted     26
   router violations 0

The incremental detailed route of the 26 nets took about 15 minutes, most of
it in passes over the whole partition, and sign-off of the result found
setup +29.1 ps and hold +10.1 ps in every mode with 0 router violations and
DRC and LVS clean.

Runs on the 2bd0aa1 copies
--------------------------

Timing is with the flow's constraints (flow.sdc), slack in ps, and slew
and capacitance as the number of pins over the limit. The partition's
figures come from the stage's report. The top's before figures come from
the same extraction and timing, and its after-repair figures are the
resizer's estimate before routing, with placement estimates for the
changed nets. The top has no figures after routing (see below).

.. list-table::
   :header-rows: 1

   * - level, state
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - slew pins
     - cap pins
   * - partition, before
     - SS
     - +18.5
     - 0
     - +34.4
     - 0
     - 0
     - 0
   * - partition, before
     - FF
     - +191.8
     - 0
     - +5.8
     - 0
     - 0
     - 0
   * - partition, after
     - SS
     - +19.2
     - 0
     - +34.5
     - 0
     - 0
     - 0
   * - partition, after
     - FF
     - +191.1
     - 0
     - +11.5
     - 0
     - 0
     - 0
   * - top, before
     - SS
     - -59.4
     - -161.8
     - -4.5
     - -4.5
     - 163
     - 0
   * - top, before
     - FF
     - +215.5
     - 0
     - -6.4
     - -39.1
     - 86
     - 0
   * - top, after repair, estimate
     - SS
     - -6.6
     - -6.6
     - +13.3
     - 0
     - 12
     - 0
   * - top, after repair, estimate
     - FF
     - +215.5
     - 0
     - +10.0
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - repairs run
     - hold
     - slew, setup, hold, slew again
   * - cells added
     - 6 hold buffers
     - 34 buffers, 24 hold buffers
   * - cells resized
     - 0
     - 96
   * - largest legalization move
     - 0.7 um
     - 3.0 um
   * - nets routed again
     - 12
     - 303, and 1 after DRT-1231
   * - router violations
     - 0 after 6 passes
     - 154 after 31 passes
   * - wall time
     - 2,311 s
     - 9,094 s to the end of the route

The partition's six hold buffers moved its worst hold endpoint from
``dense_data[109]$_SDFF_PN0_/SI`` at 5.8 ps to
``dense_data[198]$_SDFF_PN0_/SI`` at 11.5 ps. Its 5_3_eco.odb, fed back
to the stage as 5_route.odb, gave the report's second case::

    nothing to repair: setup and slew met, hold at least 10 ps at both corners
    5_3_eco.odb is a copy of 5_route.odb

and the copy was byte for byte the input. On the top, the setup repair
left one endpoint, the enable of the packer's spare-entry clock gate
(``u_packer.u_spare_gate.u_cell/ENA``), 6.6 ps short by its estimate.

The top's counts of cells and nets come from the stage run again up to the
detailed route, since neither top run wrote its report. The top's route
did not come out clean. The route that finished ended its first pass with
3,426 violations and its fifth with 154, and the next 26 passes changed
nothing:

.. list-table::
   :header-rows: 1

   * - violations left on the top
     - count
   * - on a net the repairs added
     - 30
   * - on clock nets, nearly all spacing on M1 and M2 within 24 um of the
       west die edge (42 of them to VDD or VSS)
     - 56
   * - on other nets that existed before the stage
     - 68

The clock nets were not changed by the stage, so those 56 are probably of
the same kind as the partition's 39, but no run of the router on the
unchanged top was made to show it.

Run time
--------

The detailed router's first two passes cover the whole die even though
only the changed nets lack wires. On the partition the route took 31
minutes for 12 nets: 2 minutes of pin access, 13 and 15 minutes for the
first two passes and 3 minutes for the other four. The stage's own pin
access check took another 3 minutes. On the top each route took about 70
minutes (4 minutes of pin access, 27 to 31 minutes for each of the first
two passes), and the DRT-1231 stop in the first route's third pass cost a
whole route. That is as long as the top's original detailed route (75
minutes with 10 threads), so the stage is incremental in what it changes
but not in what it costs.

Not run
-------

The stage did not run on a top of the closure pass, whose detailed route
had not finished. Of the runs on the 2bd0aa1 copies:

- The top has no 5_3_eco.odb and no timing after routing. The first top
  run stopped after its route as described above, and the second was
  stopped from outside after 101 minutes, in the first pass of its second
  route.
- Neither level went through flow/finish.tcl, sign-off or flat timing
  from 5_3_eco.odb, and the partition's views were not written again from
  it. The top read the views of the clean build.
- The make rules were checked only with ``make -n``.
- The stage ran on the partition before two later changes to the script
  (``-skip_buffer_removal`` and the final form of the retry loop). Neither
  path ran there, since the partition met setup and the router did not
  stop.

On the closure pass's top
-------------------------

Three runs of the stage on the closure pass's routed top are recorded in
the run record Sign-off of the closure pass's top. The detailed router
stopped on DRT-1231 at the same pins (two scan enable pins and one scan
input, none on a changed net) in every run, whether the repair inserted 128
cells or 22, so the stops are not caused by the new cells' neighbours.
Rerouting the 399 signal nets of the cells that abut new cells left the
stops as they were, tripled the markers of the first pass, and ended at 988
markers that the router left unchanged for 27 passes. The stage now keeps a
3 ps hold margin at the top (c63fa09) and reroutes only the changed nets and
those of pins that stop the router. With that margin the repair inserted 22
hold cells, and the route still ended at 246 markers after 30 passes, most
on the new nets and against the supply straps. The incremental route has not converged on a top.
