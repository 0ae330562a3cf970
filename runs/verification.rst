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
       while one loads; latency, bandwidth, power activity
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
       random state, first access after each; TAP reset after MBIST (DR-5,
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
     - 11 runs pass, 14.8 s of simulation (limit 40 s); latency 8 on every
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
sequence was found that shows it. It has not been proved equivalent.

The uncovered lines are the MBIST sequencer's unused state code and the
packer's drop counter for partition numbers at or above
``NUM_PARTITIONS``, which no 3-bit partition number reaches with 8
partitions. Both are now coverage exclusions in signoff/smb_top.toml, each
with its reason, and CI runs the coverage check with the bench. With them,
lines and branches come to 100% (final_checks.rst).

The bench only requires ``scan_out`` to be known. The RTL ties it low, and
once the flow has stitched the chains it follows the last flip-flop of each
chain, which the chain shift script checks on its own.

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
       98.3 ps short of the core cycle at SS (runs/top_back_end.rst). The
       bench passes on the changed RTL with MBIST in 2,648 cycles, as before,
       and the top's mutants keep the one survivor in the descriptor write
       buffer
   * - acb4530
     - each load bus pair stage is a two-entry queue whose ready to the
       packer is its registered fill state, so a partition's ``load_ready``
       reaches no clock-gate enable in the strip (``smb_load_bus``)
     - sign-off of the top of 2bd0aa1 missed setup by 59.4 ps from a
       partition's ``load_ready`` into the pair stage's clock gate, and
       flat timing by 73.3 ps (runs/load_bus.rst). The bench passes on the
       changed RTL
   * - 6a15e6c
     - the TAP state register keeps its four-bit encoding through
       synthesis (``fsm_encoding`` set to ``none`` in ``smb_tap``)
     - the ``rtl`` check of the sign-off run of 2bd0aa1 reported 66 TAP
       registers as different from the RTL, because synthesis had recoded
       the state register, which has no reset, as one-hot (run record "TAP
       comparison with the RTL"). The bench passes on the changed RTL with
       read latency 8, 32 bytes per cycle per partition and MBIST in 2,648
       cycles
   * - dc5bd9d
     - each load bus pair stage holds a head register, which drives the
       partitions' load pins, and a skid entry, in place of the queue's
       read-pointer multiplexer (``smb_load_bus``)
     - a trial clock tree of the top put the read pointer's fan-out into the
       partitions' load pins 74.0 ps short at SS (runs/load_bus.rst). The
       bench passes on the changed RTL
