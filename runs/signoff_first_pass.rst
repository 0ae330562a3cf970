Sign-off, first pass
====================

The run of record was made in a clean clone of the repository with
``make -j3 -k signoff SIGNOFF_JOBS=6``, after ``make top-final top-abstract
partition-abstract`` had started the build there. The clone followed the
repository by ``git pull`` while it ran, so stages were rebuilt where their
inputs' content changed. The partition was built from commit 33bcc80 and
signed off from a3fee78, whose changes touch neither the partition's flow
nor its RTL.

Partition
---------

``signoff run signoff/smb_partition.toml -j 6 --record`` gave::

    SIGNOFF PASS smb_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. image:: first_full_pass/smb_partition_final.png

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - setup slack, every mode, SS
     - 0
     - +35.0 ps
   * - hold slack, every mode, FF
     - 0
     - +6.7 ps (+26.3 ps at SS)
   * - clock skew over the registers
     - 100 ps
     - 53.0 ps, insertion 327 ps mean at SS
   * - port register offset from the mean arrival
     - 50 ps
     - 17.5 ps at SS
   * - static IR drop at the MBIST workload
     - 0.4%
     - VDD 0.283% (1.98 mV), VSS 0.361% (2.53 mV)
   * - power, MBIST workload, TT
     - none
     - 22.7 mW, 17.0 mW of it in the macros (Liberty)
   * - router violations, DRC
     - 0
     - 0 and 0 (21,329 markers in rules that stock blocks break too)
   * - LVS (metal and vias traced to the cells' pins)
     - pass
     - pass
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 90% and 95%
   * - placed cells, utilization
     - about 22,000, 53%
     - 20,310 cells, 51.8%

The drop is now spread over the grid. The worst points are a leaf balancing
stage (VDD) and a branch buffer (VSS), both single buffers, where the stacked
pairs of earlier runs read 4.2 to 7.9 mV.

On the same database, the floorplan check at stage ``final`` passed with
51.81% utilization and plain channels of 11.792 um at most. The macro clock advance from the clock tree stage was 56
to 79 ps for the data macros and 46 to 47 ps for the two descriptor macros,
3 to 4 ps short of the 50 ps end of the window, at SS.

Top
---

The top's clock tree stage stopped in hold repair on the first try against
the routed partition's views::

    [INFO RSZ-0046] Found 2836 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6440 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The balancing itself had closed (register gap -0.8 ps, ring tree -3.8 ps at
SS). The same script on the trial partition views had left 4.4 ps of hold
at FF after 160 buffers, so the new partition views move something that the
balancing does not see.

With the buffer budget raised (880d8cb) the stage completed:

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - FF hold WNS
     - other
     - runtime
   * - clock tree
     - -39.6 ps (TNS -50.2)
     - +14.4 ps
     - 6,444 hold buffers. Top registers 527.5 to 589.3 ps at SS (mean
       544.6), skew over both levels estimated at 77.0 ps (SS) and 67.5 ps
       (FF)
     - 348 s
   * - global route
     - -45.6 ps (TNS -60.4)
     - +1.8 ps
     - no overflow, M5 47% and M7 39% used
     - 938 s

The setup misses are the half-cycle paths from the top's lockup latches,
which open on the falling edge, into the first scan flip-flop of a
partition, for example::

    Startpoint: scan_lockup_28_1 (negative level-sensitive latch clocked by clk)
    Endpoint: gen_partition[7].u_partition
                                    -45.58   slack (VIOLATED)

They are timed at 1 ns because the flow's constraints leave
``scan_enable`` free, and the partition's timing model checks ``scan_in``
without regard to it. In shift mode the same paths have 5 ns. Whether they
need a fix, or a functional-mode exception with the case analysis as its
proof, is open.

Detailed routing of the top started at 16:08 with 14 threads and had not
finished when this record was written, so the top's GDS, its sign-off run and
the project's checks of the final top did not run. ``make signoff`` has
therefore not completed.

.. image:: first_full_pass/smb_top_place.png

The placed top (before its clock tree) shows where the routing time goes.
The packer and the load input sit in the middle of the 29.4 um west strip
beside the load pins, and fill its whole width over about 200 um of height,
next to the partitions' west pins on M6. The trial route on older views
reached 12,068 violations after its first pass. The west input hold buffers
of this run land in the same place.
