Final netlist simulation
========================

Three scripts simulate the gate-level netlists of both levels together, the
top netlist with the partition netlist linked under its eight instances. They
take the two netlists as arguments, so the same commands serve the stitched
placement (3_scan.v) and the routed databases (6_final.v).

.. list-table::
   :header-rows: 1

   * - script
     - simulator
     - passes when
   * - ``scripts/netlist_bench.py``
     - Verilator 5.046, two-state, random start state (seed 1)
     - every run ends on ``BENCH PASS`` with no ``BENCH FAIL``, ``%Error``
       or failed assertion, and the run's figures are printed and within
       their bounds: ``read_latency_cycles`` exactly 8,
       ``read_bytes_per_cycle_per_partition`` at least 32 (workload),
       ``mbist_cycles`` at most 3,000 (mbist)
   * - ``scripts/scan_shift_sim.py``
     - Icarus 13.0
     - ``test_mode`` reads back 1 after SCAN_SETUP, the chain reports of the
       two levels agree, and each chain shows its input at its output after
       exactly the number of flip-flops that the top's chain report gives
   * - ``scripts/four_state_sim.py``
     - Icarus 13.0, four-state, every flip-flop unknown at the start
     - no control output of tests/four_state/smb_top_x_tb.sv is unknown
       after the resets have acted, over 2,000 ``clk`` cycles

A missing netlist, report, model or figure, a build or compile error, a
crash and a time-out all fail. Each script exits with a non-zero code on a
failure and prints one verdict line per run.

Commands
--------

For the final databases, from the repository root:

.. code-block:: sh

   python3 scripts/netlist_bench.py --top build/smb_top/6_final.v \
       --partition build/smb_partition/6_final.v --out build/netlist_sim/bench
   python3 scripts/scan_shift_sim.py --top build/smb_top/6_final.v \
       --partition build/smb_partition/6_final.v \
       --report build/smb_top/reports/scan_chains.rpt \
       --partition-report build/smb_partition/reports/scan_chains.rpt \
       --out build/netlist_sim/scan
   python3 scripts/four_state_sim.py --netlist build/smb_top/6_final.v \
       build/smb_partition/6_final.v --out build/netlist_sim/four_state

``netlist_bench.py`` runs ``+test=mbist`` and ``+test=workload`` unless
``--test NAME`` is given (repeatable). ``--latency``, ``--min-bandwidth``
and ``--max-mbist-cycles`` set the figure bounds, and ``--seed`` the random
start state of flip-flops and bench variables. Verilator skips the build
when the netlists and models are unchanged, so a second call with other runs
or bounds takes only the run time.

Cell models
-----------

Verilator reads no UDPs, and every sequential model of the kit is built on
them. The bench build therefore takes the kit's combinational models with
their UDP definitions removed, and the flip-flops, latches and clock gates
from tests/models/asap7_seq_verilator.v, which gives each cell's function
without timing checks. LVT and SLVT models are the RVT ones renamed. The
SRAMs are the bench's own models (tb/models), whose contents start random.

The Icarus scripts use the kit's models as they are, except that flip-flop
and latch outputs get a 20 ps delay in netlist runs. The clock reaches the
flip-flops of a routed netlist through different numbers of zero-delay
buffers and gates, and without that delay a flip-flop deeper in the tree
would take its neighbour's new value.

Activity for power
------------------

``--activity NAME FROM TO`` (repeatable) adds a run of ``+test=NAME`` that
writes a VCD of every net and cell pin under ``smb_tb.dut`` from bench cycle
FROM to TO, and then ends. It is read with ``read_vcd -scope smb_tb/dut`` on
the linked top and partition netlists. The activity run is not judged.
Verilator 5.046 can write SAIF, but it ignores ``$dumpoff`` and counts SAIF
high time from time zero, so no window inside a run can be cut from it.
Yosys names most cells with a leading underscore, which Verilator leaves out
of a trace unless ``--trace-underscore`` is given. On pair A the build with
tracing took 857 s, against 290 s without, on a busier machine.

The windows below lie inside the measured part of each run and were found
from the bench's port trace (``+trace_from``, ``+trace_to``) on the
development pair A below.

.. list-table::
   :header-rows: 1

   * - workload
     - cycles
     - what runs
     - VCD size
   * - ``workload``
     - 700 to 2,600
     - partitions 0, 2, 4 and 6 read every cycle (665 to 2,681) while 1,
       3, 5 and 7 are loaded
     - 529 MB
   * - ``mbist``
     - 2,300 to 4,800
     - first March C- run on all 48 macros, ``load_ready`` low from 2,250 to
       4,851
     - 92 MB

On pair A, OpenSTA 3.1.0 annotated 615,329 pins from each VCD and left none
unannotated (TT libraries, no parasitics, clocks only).

Runs
----

The top had no routed database at the time of these runs, so the scripts were
run on snapshots of the databases that existed, copied to
build/netlist_sim/inputs.

.. list-table::
   :header-rows: 1

   * - pair
     - top netlist
     - partition netlist
   * - A
     - build/scan/smb_top/3_scan.v (MD5 ec4a8140), stitched placement, 54
       lockup latches
     - build/backend/smb_partition_rerun/6_final.v (MD5 217f6a02), routed,
       not stitched (``scan_out`` tied low)
   * - B
     - as A
     - build/scan/smb_partition/3_scan.v (MD5 d46d2634), stitched
       placement
   * - C
     - build/smb_top/3_scan.v (MD5 3d6d3241), stitched placement, 60
       lockup latches
     - build/smb_partition/6_final.v (MD5 6746d0a1), routed and stitched,
       with its clock tree and hold buffers

.. list-table::
   :header-rows: 1

   * - run
     - pair
     - result
     - figures
     - time
   * - bench build
     - C
     - pass
     -
     - 350 s (4 jobs)
   * - bench ``mbist``
     - C
     - pass
     - ``mbist_cycles`` 2,648
     - 35 s
   * - bench ``workload``
     - C
     - pass
     - ``read_latency_cycles`` 8, ``read_bytes_per_cycle_per_partition``
       32.00
     - 4 s
   * - bench ``mbist``, ``workload``
     - A
     - pass
     - 2,648, 8 and 32.00
     - build 290 s, runs 8 s and 2 s
   * - bench ``mbist``
     - B
     - pass
     - 2,648
     - build 314 s, run 25 s
   * - bench ``tap``
     - A
     - pass
     -
     - 12 s
   * - scan shift
     - C
     - pass, 32 chains of 848 to 849 flip-flops, each measured at its
       reported length
     - 1,049 shift cycles
     - 709 s
   * - scan shift
     - B
     - pass, as for C
     - 1,049 shift cycles
     - 725 s
   * - four-state
     - A
     - pass
     - every control output known over 2,000 cycles
     - 444 s
   * - four-state
     - B
     - fail: ``scan_out`` unknown from cycle 107 to the end
     - every other output known
     - 471 s
   * - four-state
     - C
     - fail, as for B
     - every other output known
     - 414 s
   * - activity ``workload`` and ``mbist``
     - A
     - written, 615,329 pins annotated in OpenSTA
     - cycles 700 to 2,600 and 2,300 to 4,800
     - build 857 s, runs 12 s and 15 s

The figures equal those of the RTL (2,648, 8 and 32.00 in Dillenburg-SMB
sparse weight memory block, Targets and results).

Failing inputs
--------------

Each check was given one bad input. The netlist copies are in
build/netlist_sim/bad.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - output
   * - bench
     - pair C with the top's ``mbist_done$_SDFFE_PP0P_`` data input tied to
       ``1'b0``
     - ``netlist bench mbist: FAIL, mbist_cycles 20008 (at most 3000), 127
       s; last line is 'BENCH FAIL 12 errors', not BENCH PASS; BENCH FAIL
       mbist cycle 22251 (22251370): MBIST done not seen in STATUS after
       20008 cycles; ...``, exit 1
   * - bench
     - pair C with ``--max-mbist-cycles 2600 --latency 7``
     - ``netlist bench mbist: FAIL, mbist_cycles 2648 (at most 2600), 32 s;
       mbist_cycles 2648 is not at most 2600`` and ``netlist bench
       workload: FAIL, read_latency_cycles 8 (exactly 7), ...
       read_latency_cycles 8 is not exactly 7``, exit 1
   * - bench activity
     - pair A with ``--activity tap 300 90000``, a window that ends after
       the run
     - ``netlist bench activity tap: FAIL, no complete dump of cycles 300 to
       90000, see ...``, exit 1, and the partial VCD is deleted
   * - scan shift
     - pair C with the partition's
       ``gen_channel[2].u_channel.row_data[58]$_DFF_P_`` scan input tied to
       ``1'b0``
     - ``chain  3: length 849, measured none, inverted, FAIL`` and the same
       for chains 7, 11, 15, 19, 23, 27 and 31 (segment 3 of every
       partition), then ``scan shift: FAIL, 8 failures, 32 chains of 848 to
       849 flops, 1049 shift cycles, compile 32 s, total 661 s``, exit 1
   * - scan shift
     - pair B with a partition chain report that gives chain 0 two flops
       fewer (690)
     - ``chain 0: partition segment of 692 against 690 in the partition
       report`` for chains 0, 4, ... 28, then ``scan shift: FAIL, 8
       disagreements between ...``, exit 1, before compiling
   * - scan shift
     - a partition chain report that does not exist
     - ``scan shift: FAIL, missing .../reports/none.rpt``, exit 1
   * - four-state
     - pair A with the top's ``mbist_active$_SDFFE_PP0P_`` fed from its own
       output, so that it never leaves the unknown state
     - ``XSIM UNKNOWN load_ready = x at clk cycle 139 (139250)``, then
       ``load_pending``, ``dense_valid`` and ``ring_out_data``, three
       traffic failures, and ``four-state netlist: FAIL, unknown after
       reset: dense_valid load_pending load_ready ring_out_data``, exit 1

Open items
----------

The routed top (build/smb_top/6_final.v) did not exist at the time of these
runs, so none of the three scripts has run on the final pair. Pair C is the nearest:
its partition is routed, but its top has no clock tree, hold buffers or
renamed nets.

The four-state check fails on pairs B and C, whose partitions are stitched,
because each partition chain ends on a flip-flop of the load queue's skid
buffer (``u_load_queue.skid_block[13]``, ``[87]``, ``[157]`` and ``[248]``
in both), which has no reset and is loaded only under back-pressure.
``scan_out`` then stays unknown in functional operation. This is not a
control output, and the shift simulation covers it, but the four-state
bench counts it as one. Either the bench samples ``scan_out`` only in the
RTL, where it is tied low, or the scan stage ends every chain on a flip-flop
with a reset. Neither change has been made.

The bench runs on the netlists are two-state, so they do not show unknown
values, and they leave out timing. Only ``mbist``, ``workload`` and ``tap``
were run on netlists here. The other eight bench runs were not run.

Final partition netlist
-----------------------

The three scripts and the threshold-flavour count also ran on the routed
partition of the run of record (run record Sign-off, first pass) under the top's
stitched placement (3_scan.v, before its clock tree), with build/partial as
the output folder:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - netlist bench, mbist
     - pass, mbist_cycles 2,648
     - 34 s after the build
   * - netlist bench, workload
     - pass, read_latency_cycles 8, 32 bytes per cycle per partition
     - 4 s
   * - scan shift
     - pass, 32 chains of 848 to 849 flip-flops, 1,049 shift cycles
     - 675 s
   * - four-state
     - pass, every control output known over 2,000 cycles
     - 440 s
   * - SLVT share
     - pass, partition 0.18% (37 of 20,310), top 0.28% (55 of 19,712)
     - under a minute

The top's final netlist does not exist yet, so none of them has run on the
final pair.
