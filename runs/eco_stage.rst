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

The diagnosis below used copies of the routed databases and partition views
of the clean build of 2bd0aa1, with 6 threads.

Cause of the earlier failure
----------------------------

The earlier attempt extracted the routed partition in the session that
later ran the detailed router. Extraction rewrites every net's wire in the
database: it orders the shapes again into long paths and drops the router's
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

Traps met on the way
--------------------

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
pin, so the retry is what serves.

Editing a running script. OpenROAD reads its script as it executes it.
The retry loop was edited while the first top run was routing, and after
the route the run stopped on ``invalid command name "}"`` with no database
written. The run reported below used a frozen copy of the same file.

Runs
----

The stage ran in the closure pass on the partition at 216.0 um
(runs/closure.rst), from its routed and extracted layout, with 8 threads:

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

Not run
-------

The stage did not run on a top of the closure pass, whose detailed route
had not finished. Runs on copies of the 2bd0aa1 top were under way and are
not recorded here.
