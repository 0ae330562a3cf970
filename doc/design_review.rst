Design review
=============

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it. Each finding below has its
failing case, the fix now in the specification and the test or run that
covers it. The second table holds the cases of a later review of the
architecture. Test names are the testbench runs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Blocks loaded into one partition, then reads of it every cycle using
       every macro. Pending rows never get a cycle, later reads return old
       data and ``load_ready`` stalls the whole load port.
     - high
     - A read enables only the macros it needs. ``load_pending`` for each
       partition stays high until its data are in the macros. The fabric
       must leave read-idle cycles on a partition it loads.
     - ``arbitration``, ``workload``
   * - DR-2
     - 512 fully dense blocks and a flush wrap the 14-bit pointer to 0, and
       the flush overwrites index 0. Flushes on row boundaries waste rows.
     - high
     - A flush with no pending bytes writes nothing. The pointer returns to
       0 only on reset, clear or MBIST. A block that would pass 16,384
       bytes is dropped, counted and flagged, with ``load_ready`` up.
     - ``loads``
   * - DR-3
     - A write with hop 1 is answered by the next block, and the response,
       still at hop 0, is executed again by every block downstream.
     - medium
     - Only request words are matched and decremented. Responses and idle
       cycles pass unchanged.
     - ``ring``
   * - DR-4
     - Top flip-flops tied to partition rows put chains 12 to 19 near 1,100
       flip-flops against 880 elsewhere, and 7 partitions leave four
       top-only chains.
     - medium
     - The top's flip-flops are cut into 32 equal segments in placement
       order along the strip, and each joins one partition segment through
       a lockup latch. The partition segments are re-planned for 6 or 7.
     - chain-length script after stitching
   * - DR-5
     - After one ring write the toggle is 1. ``rst_n`` alone clears the
       core's previous-value flip-flop, and the command runs again with no
       write. ``ring_rst_n`` alone makes the core run an unsent command.
     - high
     - Synchronizer stages carry no reset, each side's reset state is
       synchronized to the other, the previous-value flip-flop follows the
       toggle during either reset, and a command written while the core is
       in reset gets an error response. The same holds for the MBIST start.
     - ``resets``
   * - DR-6
     - ``scan_enable`` held by case analysis in every mode leaves its
       fanout untimed, and sign-off fails an enable that keeps one value in
       every mode.
     - high
     - Shift mode leaves ``scan_enable`` free and times it as a 10 ns input.
     - sign-off timing in shift mode, early check in CI
   * - DR-7
     - MBIST issues its first write while two reads are still on their way
       to the data banks. A read returns March data, or a March write is
       lost and a good macro is flagged.
     - high
     - MBIST drops ``load_ready``, gates reads, drains the read pipeline and
       load path and clears the load state before its first operation, and
       holds the gate until the last compare.
     - ``mbist``
   * - DR-8
     - A read of a never-loaded index after power-up sees random descriptor
       bits, counts a parity error half the time, and the counter is
       unknown in a four-state run.
     - medium
     - Each partition writes zero descriptors with good parity after reset,
       with loads and reads held off. The reset-to-ready time is specified.
     - ``resets``, four-state simulation
   * - DR-9
     - With the macros counted in the 100 ps skew and clocked 60 ps early,
       40 ps remain for nine trees, and the advance shrinks to 32 ps at FF,
       below the macros' hold need.
     - high
     - Skew is measured over flip-flops and latches only. The macro clock
       advance has its own window, set by hold at FF and checked at SS.
     - flat timing script at both corners
   * - DR-10
     - A design passing with the mixed workload reads about 4% at 1.25 times
       the MBIST peak, and a 50 um bump checkerboard gives the top about
       2.2% alone.
     - high
     - Sign-off's power workload is the peak one. The 3% splits as 2.5% top
       and 0.5% partition, locked as 2.0% and 0.4% at that power. Bumps are
       modelled as pad-sized groups of source points.
     - sign-off ir at both levels, power script for both workloads
   * - DR-11
     - Over the last data macro, 384 row bits, 128 write bits and about 60
       control lines need 572 M6 tracks of about 810.
     - medium
     - The window select is distributed over the channels, so at most 256
       read bits cross any macro.
     - M6 congestion at floorplan and global route, in the run records
   * - DR-12
     - Zones of 251.6 um at 86.4 um give 53% only at about 0.20 um2 a cell,
       against about 0.134 expected.
     - medium
     - The partition's width is set from the trial synthesis area and the
       zones are trimmed. The cell ceilings stay at twice the estimates.
     - floorplan check on the placed partition

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - After an MBIST run the start toggle is 1. A TAP reset clears it, and
       if the core sees the toggle fall a cycle before it sees the TAP
       reset, a start is detected and every stored weight is erased.
     - high
     - The synchronized toggle passes two more core flip-flops than the
       synchronized reset state before edge detection. The ring command
       toggles follow the same order.
     - ``resets`` (TAP reset after MBIST and a load, weights read back)
   * - R2-2
     - A block dropped for overflow carries the flush, so the partial row
       of earlier accepted blocks is never written and ``load_pending``
       stays high.
     - medium
     - A dropped block writes no bytes and no descriptor, but its flush
       still writes the pending partial row.
     - ``loads``
   * - R2-3
     - The east output budget leaves out the clock insertion delay, which
       can exceed the 570 ps left after the output delay.
     - medium
     - The port budgets count from the mean clock arrival at the port
       registers, and the chip tree balances the insertion delay given in
       the timing model. The port registers must lie within 30 ps of the
       mean. The flat timing script (scripts/flat_timing.py) reports the
       insertion delay of each level.
     - sign-off clocks check, flat timing script
   * - R2-4
     - After a clear and a smaller reload, an old descriptor with good
       parity returns new bytes placed by an old bitmap.
     - medium
     - A clear repeats the 256-cycle descriptor sweep, with that
       partition's loads and reads held off.
     - ``loads``

Load bus pair stage
-------------------

The two-entry pair stage with a registered ready was worked through the
interface before its RTL was written. Bulk and alternating loads, stalls
with blocks for both partitions of a pair in flight, flush, overflow,
partition clear, each reset, MBIST start with blocks in the stage and
``load_pending`` at every step showed no fault. With the stage, the
partitions' ``load_ready`` pins reach only flip-flop inputs in the top, and
the ready into the packer depends on registers alone. The revised stage, a
head register with a skid entry that replaces the read pointer multiplexer
because its 304 selects left the path into the partitions' load inputs 74 ps
short at SS on a trial clock tree, was worked through the same cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The stage adds 1,232 flip-flops to the top (a second 305-bit entry
       in each pair with its destination bit, the valid and pointer bits,
       less the eight bus valid bits). The top's flip-flops are cut into
       32 equal segments, so every chain grows by 38 or 39 from its 850 or
       851 flip-flops. A tester that shifts by the length in the interface
       reads the wrong bits at ``scan_out``, and a chain whose length
       changes parity changes polarity, although the change is said to
       leave every port as it is.
     - low
     - The chain lengths in the interface and the specification are taken
       from the chain report of the rebuilt scan stage. The limit of 1,200
       flip-flops still holds.
     - chain report of the scan stage and scan shift simulation of the
       stitched netlists. No bench run can cover it, because ``scan_out``
       is low in the RTL.
   * - R3-2
     - ``rst_n`` falls while every partition is idle. The revised stage
       resets only its two valid bits, and its ``load_pending`` register has
       no reset, so each bit rises only when ``status_ready`` of its
       partition falls behind the pair reset. ``load_pending`` becomes all
       ones 6 cycles after ``rst_n`` falls, against at most 4 under Resets.
       In a reset during a load, the bits of partitions with blocks in flight
       are the only ones high in those two cycles.
     - medium
     - The ``load_pending`` register keeps its reset to all ones on the core
       reset, as in the present stage.
     - ``resets``, ``ring`` (all ones is checked from the fifth cycle of
       ``rst_n``)
   * - R3-3
     - The change is limited to the RTL, but the interface (Partition ports)
       says the load inputs pass a 2:1 multiplexer on the read pointer, and
       the specification (Write packer) says the bus data are selected by the
       read pointer and that ``load_ready`` reaches only the queue's valid
       and pointer registers. In the revised stage the load inputs leave the
       head register directly, and ``load_ready`` selects the hold
       multiplexer of all 305 head flip-flops of its pair.
     - low
     - Both texts are restated with the change. The specification names the
       hold select as a load of about 305 on the ``load_ready`` path.
     - No bench run. The fanout is timed only in top sign-off.
