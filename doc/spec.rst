Sparse weight memory block
==========================

The sparse weight memory block stores sparse INT8 or FP8 weights for the FPGA
fabric and plays them back as dense 32-byte blocks. The FPGA carries 32 of
these blocks in its hard-memory columns, joined by a register ring and a JTAG
chain that run down each column. The block is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), with hold also closed at the fast corner.

A dense block is 32 byte lanes. It is stored as a 32-bit nonzero bitmap and
its packed nonzero bytes. The top level packs the blocks that arrive on one
256-bit load port and steers each to one of ``NUM_PARTITIONS`` identical
partitions. Each partition keeps 512 descriptors and 16 KB of packed bytes in
six SRAM macros, and answers one read request per cycle with a dense block
eight cycles later. What is seen at the ports and registers is specified in
the Interface manual. This manual describes how the block is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - partition
     - ``smb_partition``
     - row assembler, descriptor and row macros, read path, MBIST collar and
       status counters, hardened once and placed N times
   * - top
     - ``smb_top``
     - write packer, load bus, request steering, register ring node, TAP,
       MBIST sequencer, reset synchronizers, the partition instances

``NUM_PARTITIONS`` (N) is 8. The planned range was 6 to 8, to be set from the
first synthesis so that the placed total comes nearest 190,000 cells. The
count and the choice are recorded under Sizes.

The top is timed with the partition's Liberty views. Each input's setup and
hold margin in them is a table on the edge at the pin, from 10 to 640 ps,
because the strip wires bring edges of 120 to 660 ps at SS to most partition
pins, while the partition's own constraints drive them through a BUFx2 with
an edge of about 15 ps. The views are written from the routed partition at
each corner in a session of its own (flow/abstract.tcl).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk``
     - 1.0 ns
     - packer, load bus, steering, MBIST sequencer, every partition
   * - ``ring_clk``
     - 5.0 ns
     - register ring node and its registers
   * - ``tck``
     - 20 ns
     - TAP controller and its data registers

The clocks are asynchronous to each other. Every crossing goes through a
two-stage synchronizer wrapper (``smb_sync``) whose stages have no reset.
Multi-bit values cross only as held words qualified by a synchronized
handshake or toggle.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - case analysis
   * - func
     - 1.0 ns
     - 5.0 ns
     - ``test_mode`` 0, ``scan_enable`` 0, MBIST select 0
   * - shift
     - 10 ns
     - 10 ns, same source as ``clk``
     - ``test_mode`` 1, ``scan_enable`` timed as a 10 ns input
   * - capture
     - 1.0 ns
     - 5.0 ns
     - ``test_mode`` 1, ``scan_enable`` 0
   * - mbist
     - 1.0 ns
     - 5.0 ns
     - ``test_mode`` 0, ``scan_enable`` 0, MBIST select 1

``test_mode`` is bit 0 of the TAP's SCAN_SETUP register, which ``rst_n``
clears and which is written only while the TAP holds core access (Interface
manual, TAP). It leaves the TAP through the kit
buffer ``u_test_mode_buf``, and the MBIST select leaves the sequencer through
``u_mbist_select_buf``, so each mode's constraints hold them by case analysis
on the buffers' output pins. In the partition both are ports. ``scan_enable``
is never held in shift mode, so its fanout is timed.

Resets
------

``rst_n`` is synchronized at the top by a two-stage synchronizer and then runs
through a synchronous reset pipeline, one register for each pair of
partitions, into each partition's ``rst_n``. Every core flip-flop uses a
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous
one, and only control state is reset. ``ring_rst_n`` is synchronized in the
ring node. Neither synchronizer has a bypass: each reset is released through
its synchronizer in every mode, so no value that the TAP holds from power-up
chooses how a reset is released (Interface manual, Scan). In the core
``test_mode`` acts only on the macro enables, together with ``scan_enable``.

The TAP has neither TRST nor a power-on reset, and its controller and
registers are reset through TMS alone. The TAP registers that act on the
core are reset asynchronously by ``rst_n`` so that no power-up state of the
TAP reaches the core: the core access flag and the count of ``tms``-high
edges that sets it, ``test_mode``, the marked MBIST start, the MBIST start
toggle, and the TAP reset flag that crosses to the core. Only a TMS reset
with ``rst_n`` high sets the core access flag again (Interface manual, TAP),
and the reset flag stays set until then. The count rests on ``tms`` alone,
so the flag stays known in a four-state simulation that starts from an
unknown TAP state. These are the block's only asynchronous resets, and
the TAP's flip-flops are not scanned.

After ``rst_n`` each partition writes a zero descriptor with good parity to
every index, both descriptor macros in parallel, before it takes loads or
reads. The sweep takes 256 cycles, and with the synchronizer and the reset
pipeline it makes up the reset-to-ready time (Interface manual, Resets). A
partition clear repeats the sweep, and a cleared partition reads as empty, as
after reset or MBIST.

The command crossings (ring CLEAR into the core, TAP MBIST start into the
core) are toggles. Each side's reset state is synchronized to the other. The
receiving previous-value flip-flop follows the synchronized toggle while
either side is in reset, so no edge is seen then. The synchronized toggle is
delayed by two more core flip-flops than the synchronized reset state of the
sending side. A reset of the sender that clears its toggle is therefore
always seen in the core before the toggle's edge, even with the full 1.0 ns
of skew that the crossing bound allows between the two paths.

Write packer
------------

The packer takes one block per cycle from the load port in four registered
stages:

1. input register with a skid buffer, which makes ``load_ready`` a register
   output, with the lane zero detection ahead of it,
2. the prefix population count of each lane, in two steps,
3. the first merge steps of the compaction crossbar,
4. the last merge steps into the output register, which has one spare entry
   that catches the block already moving when the bus stops.

Each nonzero lane j ends at packed position prefix(j), and packed bytes at
and above the count are zero. The packed block (bytes, count, bitmap, index,
flush) goes onto a load bus that is broadcast down the west strip, with a
two-entry stage for each pair of partitions: a head register, whose outputs
drive the partitions' load pins, and a skid entry. The head is offered to its
partition with a valid bit for each partition. Every stage is a valid/ready
stage. A partition that cannot take more blocks lowers its registered
``load_ready``, which selects the hold multiplexer of the head's 305
flip-flops and sets the valid bits, so the head stays in place. The ready
that the stage returns to the packer is the skid entry's registered valid
bit alone. A stage with an empty skid entry takes the next block whatever its
partitions do in that cycle, and a full stage stops the packer's output
register. No clock-gate enable in the strip depends on a partition pin in the
same cycle, because a partition's ``load_ready`` leaves the end of the
partition's clock tree, later than the strip's gates are clocked (run record
Load bus pair stage). The packer's common stage enable is a register, so the
spare entry takes the one block in flight, and the input skid buffer lowers
``load_ready`` at the port. Blocks are never lost or reordered. A block for
another partition queued behind a stalled one waits, because the port is in
order.

Keeping the buffering for a stalled partition in the shared strip, with two
entries in each partition, holds the flip-flop count within the scan chain
limit (32 chains of at most 1,200). The wide data registers of the packer,
the pair stages' head and skid entries and the status holding register are
clock gated.

Partition
---------

Zones, west to east: the west zone (request input, descriptor register, load
input, row assembler, MBIST command registers), the descriptor column with
both 256x64 macros stacked in R0 and facing west, four 256x128 data macros in
MY each followed by a logic channel of about 12 um, and the east zone
(expansion and the output register). Signals that cross the macro band run
on M6 over the macros, which are obstructed on M1 to M4.

Row assembler
~~~~~~~~~~~~~

A two-entry skid buffer of packed blocks feeds a 31-byte window of pending
bytes that takes up to 32 new bytes a cycle at the 15-bit write pointer. A
row of 256 bits is written whole as soon as it fills, to the even or odd bank
by the row's parity, because the macros have no write mask. A flush writes
the partial row with zero padding. A block that fills one row and also
flushes the next takes one extra cycle. Each block writes one descriptor
(bitmap, base pointer, even parity). One row buffer, the register ahead of
the macro band, and one descriptor write entry wait for a cycle in which no
read uses their macros, since reads have priority. The pointer rules,
overflow, flush and clear are those of the interface manual.

Read path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
   * - 1
     - request input register
     - west zone
   * - 2
     - descriptor macro read, one macro by index bit 8
     - descriptor column
   * - 3
     - descriptor register and parity check
     - west zone
   * - 4
     - decode register: data macro enables and addresses, offset, bitmap
     - west zone
   * - 5
     - data macro read, only the macros that hold bytes of the block
     - data macros
   * - 6
     - row register, 128 bits for each macro, clock gated on a read
     - channel beside each data macro
   * - 7
     - window register: each channel rotates its 16 bytes into window
       position and ORs them into the 256-bit window passing east
     - channels, into the east zone
   * - 8
     - expansion by prefix population count into the output register
     - east zone, at the east edge

The decode register between the descriptor and the data macros gives the
macro enables and the write grant a full cycle, and the window select and
the expansion each get a cycle of their own. Only the bitmap travels down the
pipeline, and the expansion controls are computed one stage before they are
used. Bytes from a macro that the block does not span land only in window
positions that the expansion never selects. No more than 256 read bits cross
any macro.

MBIST
~~~~~

The top's sequencer runs March C- on all 48 macros in parallel and broadcasts
address, operation and data background through one pipeline register for each
pair of partitions. Each partition's collar switches its macros' inputs when
the MBIST select is high, compares every read word with the background and
keeps a sticky fail bit for each macro. The sequencer registers the 48 fail
bits before it compares them, since their OR spans the height of the stack.
The run takes 10 x 256 = 2,560 operation cycles. Draining the load path and
the read pipeline before the first operation, and the last compare after it,
add less than 100 cycles against the 440 allowed.

The TAP holds a start marked at Update-DR and toggles the start toggle only
in the state that follows (Interface manual, MBIST), so that Test-Logic-Reset
can drop the start on the TMS reset path through Update-DR. The sequencer
keeps pass and the fail bits through a reset and a start and writes them
only in the cycle in which done rises. The done flag has then been low for
the whole run of at least 2,560 cycles, so the TAP captures the 49 result
bits qualified by its synchronized done and needs no synchronizer for them.

Top strip
---------

The west strip holds the TAP and ring node at its north end, the load input,
packer, MBIST sequencer and reset synchronizer in the middle beside the load
pins, and beside each partition row its load bus tap, read request path and
scan segment. Read requests go straight from the west pins to the
partition's input register through about 100 ps of strip, and the gate that
holds a partition's requests off in reset or MBIST is placed beside its
``read_valid`` pin. The east strip holds only the output port buffers.

Clock trees
-----------

Each partition builds a ``clk`` tree of BUFx12 buffers. The tree builder
leaves the leaf buffers near the trunk early, and each early leaf buffer gets one
or two BUFx12 stages ahead of it until all leaves lie within a few
picoseconds of the latest one. The branch buffers above the leaves are kept
3 um apart along the rails, because two of them on one rail segment gave a
local supply drop three times the partition's share. The six macro clock
pins are not sinks of the tree. Each macro gets a buffer beside its
clock pin, fed from the point of the free-running tree that clocks the pin
70 ps ahead of the mean register arrival at SS (window 50 to 95 ps). Buffer
delay at FF is about 0.6 of that at SS, so the advance there is about 45 ps,
which covers most of the macros' 50 ps hold against registers clocked at
the mean. The mean register arrival of the routed partition at each corner
is written beside its timing views.

The top's tree serves only the top's registers and lockup latches. The
partitions' ``clk`` pins hang on a separate spine in the west strip, with
buffers at the midpoint of the column, of each half and of each pair of
partitions and repeaters every 60 um, so that every partition pin sees the
same wire and the same number of stages. The top's tree is then delayed by BUFx4f
stages between the ``clk`` port and its root until its mean register
arrival equals the partitions' pin arrival plus their mean insertion
delay. Skew across both levels is the spread of the top's registers and of
each partition's registers around that common mean.

The lockup latch ahead of each partition's scan input stands beside the
partition's pin, and the wire from the last flop of the top's segment, which
can run a partition's height, has repeaters and the latch's whole
transparent phase. The latch's output has only half a core cycle to the
partition's first scan flop in functional timing. An entry latch behind a
``clk`` flop takes its clock from the spine net at the partition's ``clk``
pin through BUFx4f stages that bring it to the mean arrival of the
partition's registers, so it stays in step with the top's flops that launch
into it. An entry latch behind a ``ring_clk`` flop stays on the ring tree.

The tree is built on placement parasitics and balanced again on global route
parasitics (``flow/top_balance.tcl``). The second balancing covers its leaves,
its registers against the partitions' registers, and the ring tree. Every
global route of the top uses resistance-aware layer assignment. The router
keeps M4 to M7 for the nets between clock buffers but takes the leaf nets in
the signal range, and with the default assignment the sparse leaves of the
strip ran on M3 at 36 ohm/um, where leaves of 100 to 140 um read up to 164 ps of
slew at TT against the 60 ps limit. The top's
hold repair may use the kit's hold cells (HB1xp67 to HB4xp67), which the
platform bars elsewhere.

Power grid
----------

Standard cell rows have M1 and M2 rails, 0.018 um wide, and the static drop
inside the partition lies on them between a cell and the nearest M5 strap pair
that meets its row. The partition's M5 straps of 0.12 um therefore repeat at a
tenth of the data macro pitch (2.851 um for the 28.512 um pitch), so that all
channels see the same pattern. Their offset brings each row end (channel
edges, zone edges, die edges) nearest to a strap pair, at most 1.59 um away
(``reports/floorplan.rpt``). Its M6 straps of 0.288 um every 5.4 um are its
power pins. The macros' M4 rails join the M5 straps that cross them.

The top has M5 straps every 2.7 um and repeats the M6 straps in the west and
east strips, except within 4.5 um west of each partition. There its M6 straps
would lie on the partition's west pins, since the partition height is no
multiple of their pitch. It adds M7 straps of 0.544 um every 5.4 um that drop
onto the partitions' M6 pins, and carries three M8 and three M9 straps of 2 um
for each supply in every 50 um, with VSS centred at 12.5, 27.5 and 46.5 um and
VDD at 37.5, 2.5 and 21.5 um, so that no two straps of a net lie more than 19
um apart. Bumps sit on the first of each (VSS 12.5 um, VDD 37.5 um) at a 50 um
pitch for each supply, with VSS offset by half a pitch in both directions from
VDD, so that the two supplies alternate in a checkerboard. Each bump is
modelled as a group of source points along 16 um of its strap, the size of its
pad.

After routing, each gap between those straps that takes a 1.6 um strap with
1.2 um of space on both sides gets one, of the net opposite its western or
southern neighbour, which gives each net eight straps in every 50 um on both
layers (10 more per 50 um, 137 on M8 and 49 on M9). Sign-off's drop analysis
takes a partition's current in on its M6 pins at the partition's centre, 25 um
from the nearest VSS bumps, so the current crosses M8 and M9 to reach them,
and the added straps halve that resistance. M8 and M9 carry no signals, so the
straps go in at the final stage.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - derivation
   * - core period
     - 1000 ps
     - 30 ps setup uncertainty and 5% OCV on cells and nets. The macros
       have a typical-only view and get 10%, which times the 218 ps
       clock-to-output as 240 ps
   * - west inputs
     - 450 ps outside
     - about 100 ps through the strip leaves 420 ps for the partition's
       input register setup and wire
   * - east outputs
     - 400 ps outside
     - 570 ps from the mean clock arrival for clock-to-output, the partition
       output pins and the east strip buffers
   * - ring ports
     - 2.5 ns in and out
     - half of the 5 ns ring period. ``ring_out`` crosses about 700 um
   * - TDI, TMS
     - 8 ns after falling TCK
     - half of TCK remains for the capture on the rising edge
   * - TDO
     - valid 8 ns after falling TCK
     - output delay 12 ns against the falling edge
   * - crossings, asynchronous inputs
     - 1.0 ns
     - shortest synchronizer settling that the two-flop delay margin covers
   * - core skew
     - 100 ps
     - over all core flip-flops and latches of both levels, measured flat.
       The macro clock pins keep a separate window, set by hold at FF and
       checked against setup at SS
   * - IR drop
     - 3% at 1.25 times peak power
     - top 2.5% and partition 0.5%, since the drops add. At sign-off's
       workload power these are 2.0% and 0.4%
   * - SLVT
     - at most 32% of cells
     - at each level
   * - scan
     - 32 chains, none over 1,200 flip-flops, within 5%
     - each partition's flip-flops form four segments of equal length, and
       the top's flip-flops are cut into 32 equal segments in placement
       order along the strip
   * - MBIST
     - 3,000 cycles
     - 2,560 operations plus at most 440 of drain and pipeline

The output budget counts from the mean clock arrival at the port registers,
as the chip's clock tree balances the block's insertion delay published in
its timing model. Port registers must lie within 30 ps of that mean.

Peak power is the larger of two workloads: MBIST on every macro, or every
other partition reading alternating-bitmap blocks while one loads. Macro
power for IR analysis is 4 mW for each active 256x128 and 2.5 mW for each
active 256x64 at 1 GHz, so MBIST carries 168 mW of macro power against about
85 mW in the mixed workload.

Sign-off's power check gives each macro these figures (``power.macro_mw`` in
the partition's sign-off configuration) on top of what its Liberty view
states. The macros lie inside the partitions, and the top counts each
partition copy with the power of the partition's run, so the top's
configuration names no macro power. The fakeram views carry only a clock pin
energy, about 2.8 mW for a macro clocked in every cycle. The macro power in
analysis is the specification's figure plus that, and never less than the
specification's. With both, a partition's six macros draw 38.0 mW in MBIST
and the partition 44.5 mW, and its static drop is 0.222% against 0.4%
(partition sign-off, run record Partition grid).

Sizes
-----

The partition outline follows from its synthesized area at 53%
utilization, counted as standard cells and macros over the core, with the
planned height of 86.4 um (320 rows of 0.27 um). The utilization is met by
the finished layout, and the core therefore also holds the clock tree and
the hold buffers.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis (15,576 cells)
     - 1,977
   * - scan flip-flop growth (2,766 flip-flops)
     - 202
   * - repair allowance (5%)
     - 99
   * - clock tree, hold buffers and repairs (0.199 um2 a flip-flop)
     - 550
   * - six macros (2 x 16.72 x 42.0, 4 x 16.72 x 84.0)
     - 7,022
   * - total
     - 9,851

The allowance for the clock tree, hold buffers and repairs is taken from
the routed partition of acb4530, whose final layout held 9,956 um2 of cells,
taps and macros against 9,107 um2 after synthesis with the taps. At 53%,
less the tap share of 0.5%, the core would need about 18,760 um2, or 217.7 um
on the 1.728 um placement grid. The specification allows the partition a
die of 18,750 um2, so the width stops at the last grid step under it,
216.0 um by 86.4 um of core and 216.0 um by 86.72 um of die (18,732 um2).
With the content of that build this gives 53.35%. The finished layout must
lie between 52.5% and 53.5%, which the floorplan check holds on the final
database.

The partition is about 2.5 times as wide as tall, rather than the three times
first estimated, because its cell area came out at 0.127 um2 a cell and 15,600
cells against the 22,000 estimated. The zones were trimmed to fit, to 35.0 um
for the west zone and 49.4 um for the east zone. The data macros are placed on
the site grid from the west, each snapped down, which keeps the channels at
11.8 um and never over 12 um. The die is 86.72 um tall, so that the rails stay
off the die edge and stacked partitions land on the top's M6 tracks.

The top is 250.6 um by 693.8 um (173,829 um2, against the 175,000 um2 that
the specification allows). It is made of a west strip of 29.4 um, the
partition column of 216.0 um and an east strip of 5.2 um, with eight
partitions of 86.72 um stacked.

The routed partition has 20,210 cells, with its clock tree and hold
buffers, and the routed top 25,898 outside the partitions, 4,062 of them
hold cells. Eight partitions therefore give 187,578 placed cells against the
planned 190,000, with ``NUM_PARTITIONS`` at 8, the largest allowed (run
record Build from a clean checkout to sign-off).

The flip-flop count follows from the scan target. The whole block holds
8 x 2,766 + 6,298 = 28,426 scanned flip-flops, and 32 chains come to 888
or 889 each, under the 1,200 limit. Each partition's flip-flops form four
segments of about 692, and the top's are cut into 32 segments of about 197 in
placement order (chain report of the scan stage, run record Closure pass).
