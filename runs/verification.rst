Verification
============

The top-level testbench (tb/) is written from the interface manual, runs
against the Python reference model's generated cases and its own scoreboard,
and has eleven runs. The figures below are from ``signoff run
signoff/smb_top.toml --only design,bench`` and ``--only mutants`` and
``--only coverage`` on the RTL and bench of the commits named.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - wall time (s)
   * - workload
     - every other partition reading alternating-bitmap blocks every cycle
       while one loads. Latency, bandwidth, power activity
     - 0.2
   * - loads
     - zero rules, row straddling, counts 0 to 32, flush rules, 16,384 bytes
       exactly and one over, a dropped block's flush, clear and reload
       (DR-2, R2-2, R2-4)
     - 0.7
   * - arbitration
     - reads every cycle under load, ``load_pending`` timing, a single block
       held behind a stalled partition (DR-1)
     - 0.8
   * - parity
     - injected descriptor faults, counter saturation at 65,535
     - 3.8
   * - ring
     - hop counts 0, 1 and 31, responses, every register, error responses,
       snapshot after a ring reset (DR-3)
     - 0.6
   * - tap
     - IDCODE after Test-Logic-Reset, IR capture, BYPASS, every instruction
       and transition, chaining with a second device, test mode
     - 1.7
   * - mbist
     - March C- on 48 macros, stuck bits, MBIST over traffic and over
       waiting descriptor writes (DR-7)
     - 2.1
   * - resets
     - each reset alone mid-traffic, at minimum length, together, from a
       random state, first access after each. TAP reset after MBIST (DR-5,
       DR-8, R2-1)
     - 0.9
   * - crossings
     - each reset in each cycle of a CLEAR and an MBIST start crossing
     - 2.2
   * - random, seeds 1 and 2
     - seeded mix of loads, flushes, reads, clears and ring accesses
     - 1.8

.. list-table::
   :header-rows: 1

   * - check
     - result
     - commit
   * - bench
     - 11 runs pass, 14.8 s of simulation (limit 40 s). Latency 8 on every
       partition, 32 bytes per cycle per partition, MBIST 2,648 cycles
     - 8fb1109
   * - mutants
     - 30 of 30 caught (2 more proved equivalent), 19 of 20 in control logic
     - 8fb1109
   * - coverage
     - lines 99.5% (795 of 799), branches 99.4% (320 of 322)
     - ab48e0c

The first mutant runs left survivors in the top's reset pipeline, the
packer's spare entry, the parity counter's saturation, a channel's collar
reset and the row assembler's write strobe. Each got a test: every partition
is now checked after a mid-traffic reset, a single block is held in the
spare entry behind a stalled partition and read as soon as its
``load_pending`` falls, 66,000 bad-parity reads saturate the counter, all 48
macros fail a stuck-bit MBIST run, and every partition is filled to 16,384
bytes before a dropped and an empty block.

One survivor remains: ``!collar_select`` stuck at 1 in the descriptor
store's write pop. MBIST raises the select only after eight cycles with every
partition's load path idle, which includes a waiting descriptor write, and
the select falls before any new block can reach the write buffer, so no port
sequence was found that shows it. It was not proved equivalent then, and
its proof is given under Mutants after the clean build.

The uncovered lines are the MBIST sequencer's unused state code and the
packer's drop counter for partition numbers at or above
``NUM_PARTITIONS``, which no 3-bit partition number reaches with 8
partitions. Both are now coverage exclusions in signoff/smb_top.toml, each
with its reason, and CI runs the coverage check with the bench. With them,
lines and branches come to 100% (run record Final layout checks).

The bench only requires ``scan_out`` to be known. The RTL ties it low, and
once the flow has stitched the chains it follows the last flip-flop of each
chain, which the chain shift script checks on its own.

Mutants after the clean build
-----------------------------

The partition's draw on the clean build of 2bd0aa1 left mutants 4, 13 and 23
and control mutant 99 alive, and the top's draw its control mutant 99. Three
got a test and two a formal proof. No RTL was changed for them.

.. list-table::
   :header-rows: 1

   * - draw and mutant
     - change
     - answer
   * - partition 4
     - an empty descriptor counts as a block to fetch (``block_read``)
     - In the ``arbitration`` run every partition reads an empty block in
       every cycle while 16 full blocks are loaded into each, and all 128
       must be written within 400 cycles (136 on the RTL). The mutant enables
       a data macro for the empty block, so the row writes of that bank never
       get a cycle.
   * - partition 13
     - the row register of channel 2 loads in every cycle (``read_taken``)
     - In the ``resets`` run partition 0 reads a full block, then the same
       block one or two cycles after ``rst_n`` falls, so that the reset cuts
       the read before its row registers load. Until the reset ends,
       ``dense_data`` must show zero or that block, with ``dense_valid`` low.
       The mutant shows what its row register took from the idle macro.
   * - partition 23
     - a sweep write of descriptor macro 1 is not held off under the
       collar's select (``chip_enable`` in ``smb_descriptor_store``)
     - The proof ``sweep_collar``.
   * - partition 99, control
     - ``status_read_idle`` held high
     - In the ``mbist`` run an MBIST run started while partition 0 alone is
       read in every cycle must hold ``load_ready`` low exactly 10 cycles
       longer than the clean run before it (2,611 cycles against 2,601),
       because the drain counts its idle cycles only once the last read has
       left the partition and its idle flag has passed two registers.
   * - top 99, control
     - the descriptor write buffer pops under the collar's select (``pop``
       in ``smb_descriptor_store``)
     - The proof ``pop_collar``.

Mutant 13 was first taken for equivalent, but an induction counterexample of
a miter between the partition and its mutant showed the cut read. Outside a
reset the row register of a channel that a block does not span only feeds
window bytes at or above the block's count, which the expansion never
selects.

The proofs are run by ``make formal`` (tests/formal/, results in
build/formal/). Both start from all flip-flops at zero and let every macro
output take any value in every cycle. Each is run once more on a copy of the
RTL with one line changed, where it must fail.

.. list-table::
   :header-rows: 1

   * - proof
     - design
     - engine
     - claim
     - changed copy that must fail
   * - ``pop_collar``
     - the whole top with the core reset, the MBIST start, the clears and
       ``test_mode`` free, which leaves the TAP and the ring out
     - abc pdr
     - no partition's descriptor write buffer holds a write while its
       collar's select is high, so the mutated term never changes ``pop``
     - the select rises with the start and the descriptor store takes it one
       register earlier
   * - ``sweep_collar``
     - partition 0 with the top's reset pipeline register, request steering
       and MBIST sequencer, every other input free and ``scan_enable`` low
     - smtbmc z3, induction depth 10
     - no read finds a word of descriptor macro 1 that a sweep write under
       the select has changed, because such a write comes only before the
       March's first element writes that word or after its fifth element has
       left it at zero
     - the first March element reads

The write buffer's select term is redundant. The load path takes the select
one register ahead of the collar, so the last write pushed before the select
pops in the cycle before the collar takes the macros, and no test can show
the top's mutant. For mutant 23 the proof covers the contents of the macro.
Its output in the cycle after such a write is not used, because that cycle
carries neither a request nor a collar read of the macro. The proof holds
``scan_enable`` low because in silicon a shift cycle moves every core
flip-flop along its chain, which the RTL does not model. With the March
writes held off by ``scan_enable`` in test mode, a clear whose sweep overlaps
the run leaves the indexes it passed under the select with their old
contents, while the mutant zeroes them.

.. list-table:: Runs after these changes
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/smb_top.toml --only bench,coverage``, RTL of
       dc5bd9d
     - 11 runs pass with 19.3 s of simulation (limit 40 s), on a machine
       with a load of about 15 on 15 cores, where the unchanged ``parity``
       run took 4.6 s against 3.8 s before. Lines 100% (812 of 812),
       branches 100% (329 of 329).
   * - ``signoff run signoff/smb_partition.toml --only mutants``
     - 29 of 30 caught (96.7%, bar 85%) and 20 of 20 in control logic,
       against 27 of 30 and 19 of 20 on the clean build. Mutant 23 survives,
       and ``sweep_collar`` proves it.
   * - ``signoff run signoff/smb_top.toml --only mutants``, RTL of dc5bd9d
       with the load bus pair stage of head register and skid entry
     - 30 of 30 caught (2 more proved equivalent) and 19 of 20 in control
       logic. Control mutant 99 survives, and ``pop_collar`` proves it.
   * - ``make formal``
     - Both proofs pass (``pop_collar`` 26 s, ``sweep_collar`` 67 s), and
       both fail on their changed copies (at steps 261 and 15).

The partition's draw mutates partition 0 alone, and the tests for mutants 13
and 99 read partition 0 alone.

RTL freeze
----------

The RTL is frozen at commit b10392b, the last change to rtl/, and the first
full pass of both levels to GDS was built from it. A later change to the RTL
needs a reason from a report, a review finding or a failing test, and is
recorded here with that reason.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 2bd0aa1
     - the MBIST sequencer registers the 48 partition fail bits before its
       pass compare (``smb_mbist_sequencer``)
     - flat timing of the second pass's global route put the path from a
       partition's fail flag through the stack-high OR into ``mbist_pass``
       98.3 ps short of the core cycle at SS (run record Top back end,
       second pass). The
       bench passes on the changed RTL with MBIST in 2,648 cycles, as before,
       and the top's mutants keep the one survivor in the descriptor write
       buffer
   * - acb4530
     - each load bus pair stage is a two-entry queue whose ready to the
       packer is its registered fill state, so a partition's ``load_ready``
       reaches no clock-gate enable in the strip (``smb_load_bus``)
     - sign-off of the top of 2bd0aa1 missed setup by 59.4 ps from a
       partition's ``load_ready`` into the pair stage's clock gate, and
       flat timing by 73.3 ps (run record Load bus pair stage). The bench
       passes on the changed RTL
   * - 6a15e6c
     - the TAP state register keeps its four-bit encoding through
       synthesis (``fsm_encoding`` set to ``none`` in ``smb_tap``)
     - the ``rtl`` check of the sign-off run of 2bd0aa1 reported 66 TAP
       registers as different from the RTL, because synthesis had recoded
       the state register, which has no reset, as one-hot (run record TAP
       comparison with the RTL). The bench passes on the changed RTL with
       read latency 8, 32 bytes per cycle per partition and MBIST in 2,648
       cycles
   * - dc5bd9d
     - each load bus pair stage holds a head register, which drives the
       partitions' load pins, and a skid entry, in place of the queue's
       read-pointer multiplexer (``smb_load_bus``)
     - a trial clock tree of the top put the read pointer's fan-out into the
       partitions' load pins 74.0 ps short at SS (run record Load bus pair
       stage). The bench passes on the changed RTL
   * - 38fde04, ca78ce6, ba104e1
     - every TAP register that acts on the core takes ``rst_n`` as an
       asynchronous reset, core access returns only with a TMS reset made
       while ``rst_n`` is high, an MBIST start runs only when the TAP goes
       on from Update-DR to Run-Test/Idle or a capture state, and the
       sequencer keeps pass and the fail bits until done rises again
       (``smb_tap``, ``smb_mbist_sequencer``, ``smb_top``)
     - the TAP's power-up state reached the core (a TMS reset from a
       power-up Pause-DR started an MBIST run, and ``test_mode`` could power
       up set), and MBIST_STATUS read done without pass around a core reset
       (run record TAP power-up state). The bench, with its new ``powerup``
       run, passes on ba104e1 with MBIST in 2,658 cycles from the start edge
   * - f15eebb
     - the reset synchronizers have no test-mode bypass, so both resets are
       released through their synchronizers in every mode
       (``smb_reset_sync``, ``smb_top``)
     - with ``tck`` idle and ``rst_n`` not yet low since power-up,
       ``test_mode`` held its power-up value and could bypass the ring
       reset's synchronizer, so the node took the ring words at the second
       and third edges after the release (run record Ring reset before the
       first core reset). The bench's ``powerup`` run, which now applies the
       ring reset first, fails with 3 errors before the change and passes
       after it
