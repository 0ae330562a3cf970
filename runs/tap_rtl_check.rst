TAP comparison with the RTL
===========================

The TAP state register (``u_tap.state``) has no reset. Test-Logic-Reset is
reached from any state by five rising ``tck`` edges with ``tms`` high, which
the TMS history register states directly. The sign-off run of the top on the
clean build of 2bd0aa1 failed the ``rtl`` check on the TAP and on the
registers it drives:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2321 s
           fail registers: 66 of 5294 registers' next states differ from the RTL: mbist_start_toggle,
           tap_logic_reset, tdo, test_mode_tap, u_tap.data_shift[0] and 61 more
           note: 68 registers of the final netlist have no partner: scan_lockup_0_0, ... and 63 more

The list of points adds ``u_tap.instruction_shift[0..3]`` as unmatched,
``u_packer.s2_zero_count[2..5]`` as undecided, and ``u_tap.state[4..15]``
as registers that only the final netlist has. Equivalence of the final
netlist with the synthesized one passed.

Cause
-----

Synthesis recodes the TAP state machine as one-hot. The state register
becomes 16 flip-flops in place of the RTL's four, and the FSM pass of
``flow/synth.tcl`` takes Test-Logic-Reset as the reset state although the
register has none:

.. code-block:: text

   Extracting FSM `\u_tap.state' from module `\smb_top'.
     found reset state: 4'0000 (guessed from mux tree)
   Recoding FSM `$fsm$\u_tap.state$2571' from module `\smb_top' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

The comparison pairs such a register only with a reading of the RTL that is
recoded in the same way, and in the runs below that pairing was reported
only when nothing else failed. On a one-hot netlist every failing run
instead listed bits 4 to 15 without a partner, compared bits 0 to 3 with the
RTL's binary state, and marked every register that decodes the state as
different. In the sign-off run of 2bd0aa1 the other failure was the 32 scan
inputs of the partitions, which the configuration did not hold at 0 at the
time. The same report marked the four packer bits undecided. The last proof
of every failing run was given a conflict limit of 100 in place of 3000, and
those bits are proved in every passing run. They are an adder and do not
depend on the TAP.

The logic itself is the same. After five rising edges with ``tms`` high and
the next falling edge, the outputs of the RTL and of the one-hot netlist are
proved equal for every later input sequence, from any start state of either.
The falling-edge registers and the set values play no part. The same report
proved the clocks, edges, resets and sets of all 5,181 registers, the IR's
IDCODE default and capture value among them, and
``u_tap.instruction_shift`` is matched by name in every passing run.

Fix
---

``u_tap.state`` carries ``(* fsm_encoding = "none" *)`` in
rtl/top/smb_tap.sv, so synthesis keeps the four-bit encoding and every TAP
register keeps its RTL name and meaning. The TAP has 72 flip-flops in place
of 84, and the top synthesized from 2bd0aa1 has 5,146 in place of 5,158
(15,101 cells and 2,402.0 um2, against 15,092 and 2,403.9 um2). Listing
the state register under ``[[retimed]]`` was not taken, because what it
feeds would then rest on random runs only.

The existing layout of 2bd0aa1 is now older than the RTL, which the load bus
change of acb4530 had already made it, so the top must be rebuilt before the
``rtl`` check can pass on a final netlist.

Runs
----

The ``rtl`` runs use a copy of signoff/smb_top.toml whose ``[files]`` name
the netlist under test. The other runs of the TAP are those of
``scripts/tap_netlist_check.py`` (``registers`` and ``after_reset``), which
synthesizes ``smb_tap`` alone with flow/synth.tcl. Its state machine gets the
same 48 transitions and the same one-hot code as in the top's synthesis.

.. list-table:: ``rtl`` check
   :header-rows: 1

   * - netlist
     - RTL and configuration
     - result
   * - final, clean build of 2bd0aa1
     - 2bd0aa1, both (sign-off run)
     - fail, 66 of 5,294 registers, 32 scan inputs, 2,321 s
   * - final, clean build of 2bd0aa1
     - 2bd0aa1, both (copy)
     - fail, the same points, 157 s
   * - final, clean build of 2bd0aa1
     - 2bd0aa1, configuration with the scan input hold
     - pass, 6 of 6 items, 113 s
   * - scan stage, clean build of 2bd0aa1
     - 2bd0aa1, scan input hold
     - pass, 90 s
   * - synthesized from 2bd0aa1
     - 2bd0aa1, scan input hold
     - pass, 76 s
   * - synthesized from 2bd0aa1 with the fix
     - 2bd0aa1 with the fix, scan input hold
     - pass, 50 s
   * - synthesized from a30a3ae with the fix
     - a30a3ae with the fix, scan input hold
     - pass, 66 s
   * - synthesized from 2bd0aa1
     - a30a3ae, scan input hold
     - fail, 692 of 4,070 registers, the TAP's among them
   * - synthesized from 2bd0aa1 with the fix
     - a30a3ae with the fix, scan input hold
     - fail, 626 of 4,070 registers, none in the TAP
   * - final, clean build of 2bd0aa1
     - a30a3ae with the fix, scan input hold
     - fail, 692 of 4,070 registers (layout older than the RTL)

The two runs against a30a3ae differ only in the TAP encoding. Both fail on
the load bus, which those netlists do not yet contain, and only the one-hot
netlist also shows the 66 TAP registers.

.. list-table:: TAP checks
   :header-rows: 1

   * - run
     - before the fix
     - after the fix
   * - registers matched by name with the RTL
     - 66 differ (``state``, ``data_shift``, ``instruction_shift``,
       ``instruction``, ``tdo`` and the three outputs)
     - none differ, 72 points proved
   * - outputs after the TMS reset, ``abc pdr``
     - proved, 121 s
     - proved, 72 s
   * - outputs after the TMS reset, IDCODE with bit 1 flipped
     - fails on ``tdo`` at step 20
     -
   * - four-state simulation, synthesized top of a30a3ae with the fix
     -
     - pass, 2,000 cycles, ``tdo`` known in all 95 samples, 264 s
   * - ``signoff run signoff/smb_top.toml --only bench``
     -
     - pass, 16 of 16 items, 90 s. Latency 8, 32 bytes per cycle per
       partition, MBIST 2,648 cycles
   * - ``signoff run signoff/smb_top.toml --only design``
     -
     - pass, 14 of 14 items

The register check matches names only, so it flags the one-hot netlist by
construction. It stands for the comparison's view of a recoded register, not
for a logic fault.

Not run
-------

The top was not rebuilt with the fix, so neither the ``rtl`` check of the
sign-off configuration nor the netlist bench (``+test=tap``) ran on a final
netlist that has it. The TAP proofs ran on the TAP synthesized alone, not on
the TAP cut out of the top's netlist. The bench and design runs used the
working tree, which also held other changes under way to the testbench.
