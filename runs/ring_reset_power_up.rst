Ring reset before the first core reset
======================================

The repair of the TAP's power-up state (run record TAP power-up state)
cleared ``test_mode`` with a low ``rst_n``. One order of the resets was left:
with ``tck`` idle and ``rst_n`` not yet low since power-up, ``test_mode``
holds the TAP's power-up value, and the ring reset's synchronizer was
bypassed whenever ``test_mode`` was 1. In about half of the power-up states
the asynchronous release of ``ring_rst_n`` then reached the reset register
of ``u_ring_reset`` without a synchronizer, and the node took the ring words
at the second and third rising ``ring_clk`` edges after the release instead
of the first at the fourth (Interface manual, Resets). A core reset after
that ended it, since ``rst_n`` clears ``test_mode``.

Cause and fix
-------------

In test mode a ring reset meets the same stimulus as in that power-up
order: ``ring_rst_n`` low and then high, the clocks running, ``tck`` idle
and ``rst_n`` high. Any state that a SCAN_SETUP write leaves in the TAP is
also a state that power-up can leave, so no register can tell a written
``test_mode`` from a powered-up one, and a bypass chosen by any TAP register
can be chosen by power-up. The bypass is therefore removed (f15eebb):
``smb_reset_sync`` has no ``test_mode`` input, both resets are released
through their synchronizers in every mode, and ``test_mode`` acts in the
core only on the macro enables, together with ``scan_enable``. Test mode is
entered and left as before. The one change at the ports is that the ring
reset no longer acts two ``ring_clk`` cycles sooner in test mode (Interface
manual, Scan). The core reset's bypass could not act, because a low
``rst_n`` clears ``test_mode``, and went with it. The flow's bound on
``tck`` to ``ring_clk`` paths, which covered the bypass, went too, since
``test_mode`` no longer reaches a ``ring_clk`` flip-flop.

Checks
------

The bench runs are quick Verilator builds of the bench of 9fed1ae outside
sign-off. The RTL before the fix is that of eb1b4e6 (the layout of
f501954).

.. list-table::
   :header-rows: 1

   * - check
     - before the fix
     - after the fix
   * - bench run ``powerup``: ``test_mode`` set through SCAN_SETUP, ``tck``
       stopped, the ring reset applied and released under IDENT reads before
       any low ``rst_n``, then the core reset and the ring reset again
     - fails, 3 errors: ring words taken at edges 2 and 3 after the release,
       the first word carries data 19 where 21 is expected
     - pass
   * - four-state, RTL, orders tap-first, beside, resets-first, tck-idle,
       ring-first
     - pass in all five: the RTL's four-state semantics do not carry the
       unknown select of the bypass to ``ring_out_valid``
     - pass in all five
   * - four-state, routed netlists of f501954, the same five orders, with a
       SCRATCH read at every ring edge from the third before the ring
       release to the ninth after it in ring-first
     - pass, pass, pass, pass, FAIL: ``ring_out_valid`` unknown in 8
       samples after the ring release; ``load_ready`` and ``load_pending``
       stay known
     - see Layout
   * - four-state, same netlists, ring-first without the reads (f15eebb's
       bench)
     - pass: with ``ring_in_valid`` low an unknown reset leaves
       ``ring_out_valid`` at 0 either way, so the reads were added
     - n/a

Sign-off configuration
----------------------

The static crossing entry for ``u_test_mode_buf.Y`` said that ``test_mode``
is 0 from the first ``rst_n`` on in functional use, which left out the
window before ``rst_n`` is first low. Its reason now rests on the loads that
``test_mode`` has outside the TAP: the partitions' macro enables, where it
acts together with ``scan_enable``, which is 0 in functional use. That holds
in every order of the resets. The reset crossings of ``rst_n`` and
``ring_rst_n`` now hold in every mode, and the entry of scheme other for the
raw ring reset in shift and capture is gone with the bypass. The four-state
check runs a fifth order, ring-first: ``tck`` idle, ``ring_rst_n`` applied
and released before ``rst_n`` has been low, then ``rst_n``. ``test_mode``
itself is sampled at the ``rst_n`` release only, since before the first low
``rst_n`` it holds the TAP's power-up value, on which no release depends
now.

CI (``.ci/run`` in a clean clone of 9fed1ae with an empty HOME) passed in
652 s, the four-state check of the RTL in its five orders included.

Layout
------

``make signoff SIGNOFF_JOBS=4`` ran once in a fresh clone of 9fed1ae
whose build folder was empty at the start, with nothing changed in the
clone during the run. It started at 14:58 UTC and ended at 19:25 UTC with
exit status 0 (4 h 26 min). A first run from f15eebb was stopped during
the partition's ECO stage when the ring-first order was given its reads,
and its build folder was deleted.

The partition's RTL and flow are those of f501954, and it rebuilt with the
same results: SIGNOFF PASS, 27 checks (the lock check is not applicable in
a clone that has no lock beside it), setup +37.9 ps, hold +9.8 ps at FF,
static drop 0.222%, utilization 53.31%, widest plain channel 11.79 um.

.. list-table::
   :header-rows: 1

   * - top stage
     - wall time
     - result
   * - synthesis, floorplan, placement, scan
     - 290 s
     - 20,072 cells after synthesis (sign-off's count)
   * - clock tree, tree balance
     - 711 s
     -
   * - global route
     - 507 s
     - no overflow; flow constraints: setup +3.0 ps at SS, hold +11.2 ps at
       FF
   * - detailed route, 12 threads
     - 2,678 s
     - 0 violations
   * - ECO, first pass
     - 1,638 s
     - setup +0.6 to +2.2 ps at SS; hold -17.1 to +17.8 ps at SS and -1.2 to
       -4.2 ps at FF; 13 clock repeaters, 16 cells, 33 nets rerouted, 0
       router violations, no DRT-1231 restart
   * - ECO, second pass
     - 1,585 s
     - hold at FF -4.2 to +5.4 ps, setup +2.2 ps; 2 cells, 4 nets
       rerouted, 0 router violations
   * - final
     - 96 s
     - 33,545 placed cells

The first ECO pass left hold at FF worse than it found it (-1.2 ps before,
-4.2 ps after), and the second pass closed it. Why the first pass moved FF
hold the wrong way was not traced.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top sign-off, ``--record``
     - SIGNOFF PASS, 28 checks (lock not applicable, as above): setup +2.0 ps
       at SS, hold +18.4 ps at SS and +4.9 ps at FF, static drop 1.40%,
       364.5 mW, clock pin slew 57.8 ps at TT, skew 90.5 ps, DRC 0, LVS and
       routing pass, crossings 20 of 20 items, mutants 30 of 30 (19 of 20 in
       control), worst slew 296 ps
   * - partition sign-off, ``--record``
     - SIGNOFF PASS, 27 checks
   * - flat timing over both levels
     - PASS: setup +2.0 ps at SS, hold +17.4 ps at SS and +4.9 ps at FF,
       core skew 90.5 ps at SS and 85.3 ps at FF, SRAM advance 55.9 to
       83.8 ps at SS
   * - four-state, routed netlists, five orders
     - PASS in all five, ring-first included (the netlists of f501954 fail
       ring-first, see Checks)
   * - scan shift
     - PASS, 32 chains of 888 to 889 flops
   * - netlist bench
     - PASS: MBIST 2,658 cycles, read latency 8, 32 bytes per cycle
   * - SLVT share
     - PASS: 0.10% partition, 0.05% top
   * - own IR at 1.25 times each workload
     - PASS: MBIST 1.56% top and 1.85% summed (VSS), mixed workload 1.20%
       and 1.49%
   * - hand-off views
     - 40 files

The crossings check has one item fewer than on f501954 (20 of 20 against
21 of 21), the shift and capture entry for the raw ring reset. Both
sign-off runs wrote their figures to runs/signoff.csv. The verdict lines,
flat timing and the own checks' lines are in runs/ring_reset_power_up/, with
the layout picture of the top.
