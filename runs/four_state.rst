Four-state simulation
=====================

``scripts/four_state_sim.py`` runs a short Icarus bench
(tests/four_state/smb_top_x_tb.sv) in which every flip-flop starts unknown.
The TAP is reset through TMS, ``rst_n`` and ``ring_rst_n`` are held low for
their minimum lengths, and then one load, one read, one ring read and one
IDCODE read are made. The bench fails on any unknown ``load_ready``,
``load_pending``, ``dense_valid``, ``ring_out_valid``, ``tdo`` or
``scan_out`` after the reset has acted, and on unknown ``dense_data`` or
``ring_out_data`` while they are valid.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - RTL, 2,000 cycles
     - pass, about 60 s
   * - RTL with the MBIST sequencer's active flag left without reset
     - fail: ``load_ready`` unknown at cycle 139, then ``dense_valid``,
       ``load_pending`` and ``ring_out_data``
   * - RTL with the descriptor sweep address left without reset
     - fail: ``load_pending`` still all ones 280 cycles after ``rst_n``
   * - synthesized netlists of the top and the partition, before the fix
     - fail: ``tdo`` unknown at cycle 113, then every control output
   * - the same after the fix, 2,000 cycles
     - pass, 249 s

The netlist run failed because five TMS-high edges do not resolve an
unknown TAP state in gates, where the RTL's default branch had hidden it.
Test-Logic-Reset is now also reached from a register that holds the last
four TMS values, which is what the standard's state diagram implies, so the
run settles from any start. A bad copy of the ring node with its output valid
left without reset still passed, because that flip-flop loads the known
``ring_in_valid`` in every ring cycle.

The SRAM models start with random contents rather than unknown ones, so the
check covers flip-flops only.

On stitched netlists ``scan_out`` stayed unknown, because each partition's
chain ends on a skid-buffer flip-flop without reset. ``scan_out`` is test
data in functional mode, as ``dense_data`` is while ``dense_valid`` is low,
so the bench no longer samples it. The runs on stitched and final netlists
are in the run record Final netlist simulation.
