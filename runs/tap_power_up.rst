TAP power-up state
==================

The TAP has no TRST and no power-on reset, and until 5729efc whatever its
registers held at power-up acted on the core. Three faults were seen at the
block's ports.

- A TMS reset from a power-up Pause-DR with MBIST_CTRL in the instruction
  register and 1 in the data register passed Update-DR and started an MBIST
  run, which erased every stored block. The same path exists from Shift-DR,
  Exit1-DR and Exit2-DR, so the rules "An MBIST run starts at the Update-DR
  of MBIST_CTRL with bit 0 set" and "A reset of the ring or of the TAP never
  starts a clear or an MBIST run" disagreed.
- With ``tck`` idle since power-up, ``test_mode`` could power up at 1, and
  both resets then bypassed their synchronizers in normal use.
- MBIST_STATUS read 0x1 (done, no pass, no fail bit) for up to two ``tck``
  periods after ``rst_n`` fell, because the sequencer cleared done, pass and
  the fail bits in one cycle while the TAP's synchronized done was still
  high.

Fix
---

The repair is in ``smb_tap`` and ``smb_mbist_sequencer`` (ba104e1, after a
first version in 38fde04 and ca78ce6).

- Every TAP register that acts on the core takes ``rst_n`` as an
  asynchronous reset, so it is cleared with ``tck`` idle too: a core access
  flag, the count of ``tms``-high edges that sets it, ``test_mode``, a
  marked MBIST start and the start toggle. The TAP reset flag that crosses
  to the core is set by it.
- Core access comes back only at the fifth consecutive rising ``tck`` edge
  with ``tms`` high after ``rst_n`` has risen. ``test_mode`` and a start are
  written only with core access.
- An Update-DR of MBIST_CTRL with bit 0 set marks a start, and the toggle
  moves at the falling edge in the Run-Test/Idle, Capture-DR or Capture-IR
  state that follows. The TMS reset path from Update-DR through
  Select-DR-Scan and Select-IR-Scan ends in Test-Logic-Reset, which drops
  the mark, so no TMS reset starts a run.
- The sequencer keeps pass and the fail bits through a reset and a start.
  They change only as done rises, after done has been low for a whole run,
  so they are stable whenever the TAP's synchronized done is high.

The first version, ca78ce6, set the access flag at any rising ``tck`` edge
in Test-Logic-Reset and gated ``test_mode`` with it. Two faults of it were
found before its layout was used. A TAP that powered up in Test-Logic-Reset
with ``test_mode`` and a start already set got access at its first rising
edge, before a falling edge in Test-Logic-Reset had cleared them (seen in a
simulation of the TAP alone). And the flag was set from the decoded TAP
state, which a four-state simulation of a netlist keeps unknown until the
TMS reset ends, so ``test_mode`` went unknown in the reset orders that
release the resets before the TAP is reset (seen in the gate-level four-state
run below). The top's placement of ca78ce6 was stopped, and the top was laid
out again from ba104e1.

Checks
------

Each check below was run on the RTL before the repair (5729efc), on the
first version (ca78ce6) and on the repair (ba104e1), with the bench of
a1d039f unless the row says otherwise. The bench runs are quick Verilator
builds of the bench outside sign-off, and the last rows are sign-off runs.

.. list-table::
   :header-rows: 1

   * - check
     - 5729efc
     - ca78ce6
     - ba104e1
   * - bench run ``powerup`` (TAP states left by power-up with ``tck``
       idle, ``test_mode`` set at power-up, MBIST_STATUS captured from 10 ns
       before to 60 ns after a core reset, the start and core access rules)
     - fails, 550 errors: a TMS reset from Pause-DR, Shift-DR, Exit1-DR and
       Exit2-DR starts a run and erases all 128 stored blocks, ``load_ready``
       falls 2 cycles sooner and the ring node takes the word at the second
       ``ring_clk`` edge with ``test_mode`` from power-up, MBIST_STATUS reads
       0x1 at 10 to 40 ns after the fall
     - fails, 3 errors: SCAN_SETUP reads back 1 and a start runs after a
       TMS reset made while ``rst_n`` was low
     - pass
   * - bench run ``resets``
     - not run
     - fails, 1 error: SCAN_SETUP reads back 1 after four ``tms``-high edges
       after the release
     - pass
   * - bench run ``crossings`` (bench of 4bcef0d)
     - fails: a TMS reset straight from Update-DR starts a run, and four
       starts come before the edge that should start them
     - pass
     - pass
   * - four-state, RTL, reset orders tap-first, beside, resets-first,
       tck-idle
     - pass, pass, FAIL, FAIL (``test_mode`` unknown at the ``rst_n``
       release)
     - pass in all four
     - pass in all four
   * - four-state, gate-level stand-in of the top (Yosys, kit cells, flops as
       primitives, partition RTL)
     - pass, FAIL, FAIL, FAIL
     - pass, FAIL, FAIL, pass (``test_mode`` unknown at the ``ring_rst_n``
       release, then ``load_ready``)
     - pass in all four
   * - reference model unit tests, two new
     - both fail
     - n/a
     - pass
   * - TAP netlist check (the TAP synthesized by flow/synth.tcl, register
       proof and outputs after ``rst_n`` and a TMS reset)
     - n/a
     - 74 flip-flops, 75 points proved, 0 differ; outputs equal
     - 77 flip-flops, 77 points proved, 0 differ; outputs equal
   * - sign-off ``--only lock,design,bench,coverage`` on the top
     - n/a
     - 4 passed, lines 100%, branches 100%
     - 4 passed, 12 runs, lines 100% (838), branches 100% (345), MBIST
       2,658 cycles from the start edge
   * - sign-off ``--only mutants`` on the top
     - n/a
     - 30 of 30, 19 of 20 in control
     - 30 of 30, 20 of 20 in control

MBIST now counts from the falling ``tck`` edge that starts the run, one
``tck`` period after Update-DR, so the bench's figure moved from 2,648 to
2,658 cycles with no change in the sequencer's run.

The first version of the TAP netlist check's output comparison began after
a TMS reset from any start. On ba104e1 it failed on ``logic_reset``: from a
start with the edge count at 7, a value that ``rst_n`` clears and no use
reaches, the RTL's count wrapped to 0 at the first ``tms``-high edge, while
the netlist's ``logic_reset`` fell at the first falling edge, as if its
access had been given at once. The netlist's count was not traced further.
The comparison now begins after ``rst_n`` has been low and a TMS reset has
followed it, as every use of the TAP needs (e17f8e9). Sign-off's ``rtl``
and ``equiv`` checks, run in the same scratch clone as the crossings run
below on the top's tree-balanced database of f501954, passed (``PASS equiv
6 of 6 items``, ``PASS rtl 6 of 6 items``). They judge the final netlist
again in the top's sign-off.

Sign-off configuration
----------------------

Three crossing reasons of signoff/smb_top.toml rested on the faults. The
static entry for ``u_test_mode_buf.Y`` said that ``test_mode`` is set before
a test and held, the qualified entry for ``mbist_fail*`` and
``mbist_pass*`` said that they are stable while done is high, and the
test-mode reset entry said that the tester drives both resets past their
synchronizers. Each now states what the repaired RTL does (b6a0078). The
four-state check resets the TAP first no longer and runs four reset orders
(4d2e8a1). The TAP now holds the block's only flops with an asynchronous reset. A
crossings run (``signoff run --only crossings``) on the top's tree-balanced
database of f501954, copied into a scratch clone outside the build as its
final database, failed the reset scheme for them::

    FAIL  crossings    19 of 20 items passed, 50 s
          fail reset/rst_n: rst_n to mbist_start_toggle: stage 1 of 2 (mbist_start_toggle) must feed one
          flip-flop of its own clock and nothing else, ...

The scheme takes every flop that the raw reset reaches for a synchronizer's
first stage. These flops take ``rst_n`` at their asynchronous pins because
``tck`` may be idle, and each release meets a D input at its reset value,
the first bit of the edge count aside, where either value is safe. An entry
of scheme other for exactly these registers, ahead of the reset entry
(a64964d), gave ``PASS crossings 21 of 21 items`` in the same run. The
check on the final netlist is part of the top's sign-off, which has not
run.

CI (``.ci/run`` in a clean clone of cc52a80 with an empty HOME) passed in
10 min 35 s, the four-state check of the RTL in its four orders included.

Layout
------

The build folder was empty at the start of this work. The partition was
laid out from 5729efc (its RTL and flow are the same in every commit of
this record), and ``make signoff`` was then started at 9af771e. Its top
placement was stopped for the change to ba104e1, and the top was laid out
again from f501954, which also sets 12 route threads. The partition rebuilt
with the same results as the signed-off partition of 7307bd7. Its sign-off
in that run passed every layout, timing and netlist check (setup +37.9 ps,
hold +9.8 ps, DRC, LVS, routing, equivalence, crossings) and failed bench,
coverage, mutants, gate simulation, power and IR, because the bench's
``mbist`` run failed on ba104e1, which reached the checkout during that
sign-off. a1d039f fixed the bench. The run wrote the partition's figures to
runs/signoff.csv, and that change was not kept.

.. list-table::
   :header-rows: 1

   * - top stage
     - wall time
     - result
   * - synthesis, floorplan, placement, scan
     - 284 s
     -
   * - clock tree, tree balance
     - 640 s
     -
   * - global route
     - 416 s
     - no overflow, setup -0.7 ps at SS (TNS -0.9 ps), hold +12.9 ps at FF
       and +21.0 ps at SS, 17 slew violations repaired with 31 buffers
   * - detailed route (12 threads)
     - 2,063 s
     - 0 violations after 14,076 in the first pass and 2,535 in the second,
       0 antenna violations
   * - ECO stage, first pass (12 threads)
     - 1,628 s
     - setup at SS -6.8 ps before, +2.1 ps after; hold -29.0 ps at SS and
       -12.8 ps at FF before, +3.7 ps at both after; 9 clock repeaters,
       18 cells added, 41 nets rerouted, 0 router violations, no DRT-1231
       restart; clock pins over 60 ps at TT 4 before, 0 after
   * - ECO stage, second pass
     - 89 s
     - nothing to repair (setup +2.1 ps at SS, hold +1.8 ps at SS and +3.7
       ps at FF on the extraction of the first pass)
   * - final
     - 98 s
     - GDS, netlist, SPEF

The ECO report of the first pass::

    stage   corner setup WNS  setup TNS  hold WNS   hold TNS  slew pins  cap pins
    before  ss          -6.8      -11.2     -29.0      -45.9          0         0
    before  ff         231.7        0.0     -12.8      -22.0          0         0
    after   ss           2.1        0.0       3.7        0.0          0         0
    after   ff         233.5        0.0       3.7        0.0          0         0

The top reached its final database 70 minutes after its detailed route
started, against 8,357 s of route and 7,847 to 10,401 s of ECO on the clean
build of 547abeb with 8 threads. The first pass of this ECO stage had no
DRT-1231 restart.

Sign-off
--------

``make signoff`` then ran both sign-offs with ``--record``, the own checks
and ``make handoff`` on this layout (verdict lines in
tap_power_up/signoff_f501954.txt, flat timing in
tap_power_up/flat_timing_f501954.txt). The top's sign-off used the
configuration of a64964d.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off
     - SIGNOFF PASS, 28 checks; setup +37.9 ps, hold +9.8 ps
   * - top sign-off
     - SIGNOFF PASS, 29 checks; setup +2.0 ps and hold +2.0 ps at SS in
       every mode, hold +3.9 ps at FF, crossings 21 of 21, DRC 0, LVS and
       routing pass, static drop 1.40%, clock pin slew 55.0 ps at TT, worst
       slew 278.6 ps against 320 ps, MBIST 2,658 cycles in the bench
   * - flat timing over both levels
     - PASS; setup 0.0 ps at SS (2.7 ps across the boundary), hold +1.6 ps
       at SS and +3.9 ps at FF, core skew 94.7 ps at SS and 73.6 ps at FF,
       SRAM advance 55.9 to 83.8 ps at SS
   * - four-state, final netlists, four reset orders
     - PASS in all four
   * - netlist bench
     - PASS; MBIST 2,658 cycles, latency 8, 32 bytes per cycle
   * - SLVT share
     - PASS; 0.10% of the partition's cells, 0.04% of the top's
   * - IR at 1.25 times each workload
     - PASS; MBIST 1.56% top and 1.85% summed (VSS), mixed workload 1.20%
       and 1.49%
   * - scan shift
     - FAIL in the run: "SCAN_SETUP reads back x, not 1", with all 32
       chains shifting correctly. Its bench held ``rst_n`` high from the
       start, so the TAP registers that only ``rst_n`` clears stayed unknown.
       With ``rst_n`` low once before the TMS reset (32cb0e0), the same
       command on the same netlists, run by hand: PASS, 32 chains of 888 to
       889 flops, SCAN_SETUP reads back 1
   * - hand-off views
     - 40 files with their manifest
   * - partition input pins, OpenSTA at SS in func mode on the final top
     - 0 of 2,712 over 320 ps, worst 245.1 ps at partition 7's
       ``load_bitmap[20]`` (222 over and 660.2 ps worst on eb175bd, before
       the views carried a limit)

The make ended with exit status 2 because of the scan shift check, so this
is not yet the single clean ``make signoff`` that the release needs: the
partition was laid out before ``make signoff`` started, the checkout moved
from 5729efc to 3028880 during the run (RTL of the top only, records and
sign-off configuration), and the scan check passed only in its rerun.

.. image:: tap_power_up/smb_top_final_f501954.png
   :alt: routed top of f501954 with the partitions' cells
   :width: 30%
