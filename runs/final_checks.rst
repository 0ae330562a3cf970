Final layout checks
===================

Two of the specification's targets are not judged by sign-off and are held
by the project's own scripts on the final databases of both levels:

- scripts/check_vt_share.py counts the placed standard cells of each level
  by threshold flavour and fails when SLVT exceeds 32% of them.
- scripts/check_floorplan.tcl, which CI runs on the placed partition, also
  runs on the final partition database (``STAGE=final``). There it holds
  the utilization to 53% and every plain channel to at most 12 um, next to
  its keep-out, pin, orientation, scan and routing-layer checks.

Both fail when they cannot run: a missing or unreadable database, an
unknown ``STAGE``, or a cell that cannot be classified ends with a non-zero
exit status.

Threshold flavour
-----------------

A cell's flavour is read from the suffix of its ASAP7 master (``_R``, ``_L``,
``_SL``). Physical-only cells are left out: fill and decap cells (both of
LEF class CORE SPACER in the ASAP7 library), well taps, end caps and antenna
cells. Macros and hardened partitions are left out as well, so the top counts
only its own cells. Tie cells are counted. The count then equals sign-off's
``placed_cells`` figure (19,231 on the partition database below). A cell of
any other class or suffix, or an unplaced standard cell, fails the level.

The script runs in OpenROAD's Python and must be started with ``-exit``,
because without it the interpreter returns 0 even when the script exits
with 1::

    openroad -python -no_splash -exit scripts/check_vt_share.py \
      --report REPORT PARTITION.odb TOP.odb

.. list-table::
   :header-rows: 1

   * - database
     - cells counted
     - left out
     - RVT
     - LVT
     - SLVT
     - result
   * - build/backend/smb_partition_rerun/6_final.odb (third partition back-end
       run, placement of b75178b)
     - 19,231
     - 227,919 fill, decap and tap, 6 macros
     - 24.59%
     - 75.38%
     - 0.04% (7)
     - pass
   * - build/smb_partition/6_final.odb (stitched scan chains, back end as
       committed in ee66f47)
     - 20,835
     - 223,126 fill, decap and tap, 6 macros
     - 29.48%
     - 70.35%
     - 0.16% (34)
     - pass
   * - build/smb_top/3_place.odb (top placement of b75178b, no clock tree)
     - 19,404
     - 11,557 taps, 8 partitions
     - 29.42%
     - 70.57%
     - 0.01% (2)
     - pass

Utilization of the final partition
----------------------------------

Utilization is counted as sign-off's ``utilisation_pct`` counts it:
standard cells, taps and macros over the core area, with fill and decap left
out. On the third back-end run's final database
(build/backend/smb_partition_rerun/6_final.odb) the script gives 54.84%,
the same as sign-off's figure for that database.

The specification gives 53% without a tolerance, and the locked limits in
signoff/smb_partition.limits.toml add none. The floorplan sizes the core so
that the finished layout comes to 53%. It adds the scan flip-flop growth and a
repair allowance (``REPAIR_GROWTH``, 5% of the synthesized cell area) to the
synthesized area before it divides by the utilization:

.. list-table::
   :header-rows: 1

   * - item (build/smb_partition/reports/floorplan.rpt)
     - area (um2)
   * - synthesized cells
     - 1,977.3
   * - scan growth (2,766 flip-flops)
     - 201.6
   * - repair allowance
     - 98.9
   * - macros
     - 7,022.4
   * - taps, as placed
     - 107.3
   * - total, over a core of 17,766.6 um2
     - 9,407.5 (52.95%)

Growth after synthesis is therefore already inside the 53%, and no further
growth from placement to the final layout is allowed. The final figure is
held to 53% at the precision in which it is stated. It must round to 53%,
so it fails at 53.5% and above. At placement the check keeps its band of one
point either side of 53%, since there it tests the sizing of the core. Note
that a placement above 53.5% cannot lead to a final layout that passes. One
point of this core is 178 um2, about 7% of the placed standard-cell area.

The third back-end run grew by 1.65 points after placement, and the first
back end on the stitched scan database (build/smb_partition, back end as
committed in ee66f47) by 2.48 points:

.. list-table::
   :header-rows: 1

   * - content (um2)
     - third run, 3_place.odb
     - third run, 6_final.odb
     - stitched, 3_scan.odb
     - stitched, 6_final.odb
   * - logic cells and tie cells
     - 2,319.7 (16,869 cells)
     - 2,423.4 (17,324 cells)
     - 2,315.6 (16,770 cells)
     - 2,455.6 (17,416 cells)
   * - clock tree buffers (``clk*``)
     - 0
     - 73.1 (299 cells)
     - 0
     - 73.4 (300 cells)
   * - hold buffers (``hold*``)
     - 0
     - 117.2 (1,608 cells)
     - 0
     - 227.4 (3,119 cells)
   * - taps
     - 107.3
     - 107.3
     - 107.3
     - 107.3
   * - macros
     - 7,022.4
     - 7,022.4
     - 7,022.4
     - 7,022.4
   * - utilization
     - 53.19%
     - 54.84%
     - 53.16%
     - 55.64%

The clock tree and the hold buffers were not in the repair allowance, which
the placement had already used, and the stitched database doubled the hold
buffers. For 53% on the stitched final content (9,886 um2) the core would
have to grow by about 890 um2 (10.3 um of width at 320 rows), and by about
710 um2 to come under 53.5%, or the hold buffering must shrink. Neither has
been done.

Plain channels
--------------

A plain channel is a gap of nonzero width that holds only standard cells,
between two macros that face each other or between a macro and the core
edge it faces. The gaps between the macros and the west and east core edges
face the partition's pins. They are the west and east zones, which hold the
port logic, and are reported but not judged. Channels are measured between
macro outlines, without halos.

On the partition (the same macro positions at placement and in the final
database) the check finds 16 plain channels:

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
   * - between data macros 0 and 1, 1 and 2, 2 and 3
     - 12.224
   * - between the descriptor macros
     - 2.352
   * - north of each data macro, to the core edge
     - 2.382
   * - between the descriptor column and data macro 0
     - 0.128
   * - south of the macros and north of the north descriptor macro
     - 0.018 and 0.030
   * - west zone and east zone (not judged)
     - 30.672 and 54.560

The three data channels are 0.224 um over the limit. flow/floorplan.tcl
places each data macro at the previous one's right edge plus
``CHANNEL_WIDTH`` (12.0 um) and then rounds the position up to the 0.432 um
grid of sites and M5 tracks, which adds up to 0.432 um to each channel. A
``CHANNEL_WIDTH`` of 11.78 um gives channels of 11.792 um with the same
rounding, and moves 0.432 um to the west zone and 0.864 um to the east
zone. A floorplan run in a scratch folder with ``CHANNEL_WIDTH=11.78`` placed
the data macros at x = 47.952, 76.464, 104.976 and 133.488 um, and the check
measured 11.792 um channels on that database. The change needs the partition
flow to be run again from the floorplan, and has not been made.

The top has no plain channel. Its partitions abut, and its west and east
strips (29.376 and 5.184 um) face its pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - database
     - stage
     - utilization
     - widest channel
     - result
   * - build/backend/smb_partition_rerun/6_final.odb
     - final
     - 54.84%
     - 12.224 um
     - fail: utilization, 3 channels
   * - build/smb_partition/6_final.odb (stitched)
     - final
     - 55.64%
     - 12.224 um
     - fail: utilization, 3 channels
   * - build/backend/smb_partition_rerun/3_place.odb
     - place
     - 53.19%
     - 12.224 um
     - fail: 3 channels
   * - build/smb_partition/3_place.odb (the CI input)
     - place
     - 53.19%
     - 12.224 um
     - fail: 3 channels
   * - build/smb_top/3_place.odb
     - place
     - not judged
     - none
     - pass

The final partition run took 18 s, the Vt count 4 s for both databases.

Failing inputs
--------------

The Vt check was run on a copy of the partition placement in which half of
the LVT cells had been swapped to their SLVT masters. ``$SCRATCH`` stands for
the scratch folder outside the repository that held the bad inputs::

    $ openroad -python -no_splash -exit scripts/check_vt_share.py $SCRATCH/slvt_heavy.odb
    smb_partition ($SCRATCH/slvt_heavy.odb)
      16869 standard cells counted, without 3681 physical-only cells (fill, decap, tap) and 6 macros or partitions
      RVT      3119  18.49 %
      LVT      6875  40.76 %
      SLVT     6875  40.76 %
      FAIL (SLVT over 32 %)
    exit status 1

and on a database that does not exist, next to a good one::

    $ openroad -python -no_splash -exit scripts/check_vt_share.py $SCRATCH/missing.odb build/smb_top/3_place.odb
    $SCRATCH/missing.odb: cannot be read: no such file
    smb_top (build/smb_top/3_place.odb)
    ...
      PASS (SLVT at most 32 %)
    exit status 1

The floorplan check fails on the final partition database itself::

    $ DATABASE=build/backend/smb_partition_rerun/6_final.odb STAGE=final \
      PIN_ORDER_FILE=flow/smb_partition.pins MAX_ROUTING_LAYER=M6 REPORT=... \
      openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl
    smb_partition: 4 violations
    violation: utilization 54.84 % of the final layout does not round to 53 %
    violation: channel between gen_channel\[0\].u_channel.u_sram.u_macro and gen_channel\[1\].u_channel.u_sram.u_macro is 12.224 um, over 12.0 um
    ...
    exit status 1

With ``STAGE=bogus`` it stops with ``STAGE is bogus, expected place or
final``, and with a missing database with ``[ERROR ORD-0007]
$SCRATCH/missing.odb does not exist.``, both with exit status 1. Before
fill and decap were left out of the count, the same final database read
91.01%.

Coverage
--------

``signoff run signoff/smb_top.toml --only coverage -j 4`` on the tree of
commit 668076a (with the uncommitted testbench change in tb/smb_tb.sv) passed
with 99.50% of lines (800 of 804) and 99.38% of branches (322 of 324) in
80 s of check time and 83 s of wall time. Two branches were not reached:

.. list-table::
   :header-rows: 1

   * - place
     - why no bench run reaches it
   * - rtl/top/smb_mbist_sequencer.sv:148, ``default:`` of the state
       machine
     - ``state_t`` has five codes in three bits, and no input leads to the
       other three
   * - rtl/top/smb_packer.sv:168, the ``dropped_count`` increment
     - ``load_partition`` has three bits, so with ``NUM_PARTITIONS`` at 8
       every block is in range and ``dropped`` never rises. Only a build of
       6 or 7 partitions reaches it

Both are proposed as exclusions for signoff/smb_top.toml::

    [[coverage.exclude]]
    module = "smb_mbist_sequencer"
    text = ["default: begin"]
    reason = "state_t has five codes in three bits, no input leads to the other three, and the default arm only returns such a code to Idle"

    [[coverage.exclude]]
    module = "smb_packer"
    text = ["dropped && dropped_count"]
    reason = "with NUM_PARTITIONS = 8 every value of the 3-bit load_partition is in range, so dropped never rises. The counter serves builds of 6 or 7 partitions"

A copy of the configuration with these entries, in a scratch folder, gave
100% of lines (800 of 800) and branches (321 of 321), each exclusion
matching its points (1 and 2), in 86 s.

Not checked
-----------

Neither check has been run on the top's final database
(build/smb_top/6_final.odb), which did not exist yet. The floorplan check reads
global-route guides for the routing layers, and leaves the routed wires to
sign-off's routing check.
