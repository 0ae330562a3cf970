Interface
=========

The sparse weight memory block (``smb_top``) and its hardened partition
(``smb_partition``) are specified here as they are seen at their ports and
registers. A testbench and a reference model can be written from this manual
alone. Figures assume ``NUM_PARTITIONS`` = 8, written N below. Partition p is
the p-th instance from the north.

Clocks and timing conventions
-----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns (10 ns in scan shift)
     - load port, read ports, dense outputs, scan, every partition
   * - ``ring_clk``
     - 5.0 ns (10 ns in scan shift)
     - register ring
   * - ``tck``
     - 20 ns
     - TAP

The three clocks are asynchronous to each other. All core ports are sampled
and launched on the rising edge of ``clk``. A cycle is one ``clk`` period. A
transfer on a valid/ready pair happens in a cycle in which both are high at
the rising edge that ends it.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``load_valid``
     - in
     - 1
     - clk
     - a dense block is offered on ``load_data``
   * - ``load_ready``
     - out
     - 1
     - clk
     - the block is accepted in this cycle if ``load_valid`` is high
   * - ``load_data``
     - in
     - 256
     - clk
     - dense block, lane j is bits 8j+7:8j
   * - ``load_fp8``
     - in
     - 1
     - clk
     - lanes hold FP8, so 0x80 (negative zero) also counts as zero
   * - ``load_partition``
     - in
     - 3
     - clk
     - target partition
   * - ``load_index``
     - in
     - 9
     - clk
     - descriptor index of the block in its partition
   * - ``load_flush``
     - in
     - 1
     - clk
     - after this block, write the partial row of the partition
   * - ``load_pending``
     - out
     - N
     - clk
     - bit p high while partition p holds accepted data not yet in its
       macros, or is in reset, clear or descriptor sweep
   * - ``read_valid``
     - in
     - N
     - clk
     - bit p requests a block from partition p
   * - ``read_index``
     - in
     - 9N
     - clk
     - bits 9p+8:9p, the descriptor index for partition p
   * - ``dense_valid``
     - out
     - N
     - clk
     - bit p marks a dense block on partition p's output
   * - ``dense_data``
     - out
     - 256N
     - clk
     - bits 256p+255:256p, lane j of partition p at 256p+8j+7:256p+8j
   * - ``scan_enable``
     - in
     - 1
     - clk
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 32
     - clk
     - scan chain inputs (chain 4p+j beside partition p)
   * - ``scan_out``
     - out
     - 32
     - clk
     - scan chain outputs
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring word is present on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - ring word from the previous block
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a ring word is present on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - ring word to the next block
   * - ``tck``
     - in
     - 1
     -
     - test clock
   * - ``tms``
     - in
     - 1
     - tck
     - test mode select, sampled on rising ``tck``
   * - ``tdi``
     - in
     - 1
     - tck
     - test data in, sampled on rising ``tck``
   * - ``tdo``
     - out
     - 1
     - tck, falling
     - test data out, launched on falling ``tck``

Partition ports
---------------

Every partition port is on ``clk``. Inputs are registered inside the
partition before use, and outputs leave from registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``load_valid``
     - in
     - 1
     - a packed block is on the load inputs
   * - ``load_ready``
     - out
     - 1
     - the partition takes the block on the load inputs in this cycle if
       ``load_valid`` is high (a register output)
   * - ``load_bytes``
     - in
     - 256
     - packed nonzero bytes, byte 0 in bits 7:0, bytes at and above
       ``load_count`` are zero
   * - ``load_count``
     - in
     - 6
     - number of nonzero bytes, 0 to 32
   * - ``load_bitmap``
     - in
     - 32
     - nonzero bitmap, bit j for lane j
   * - ``load_index``
     - in
     - 9
     - descriptor index
   * - ``load_flush``
     - in
     - 1
     - write the partial row after this block
   * - ``load_pending``
     - out
     - 1
     - as the top port of the same name, for the partition's own state
   * - ``read_valid``
     - in
     - 1
     - read request
   * - ``read_index``
     - in
     - 9
     - descriptor index of the request
   * - ``dense_valid``
     - out
     - 1
     - dense block valid, 8 cycles after the request
   * - ``dense_data``
     - out
     - 256
     - dense block, lane j at bits 8j+7:8j
   * - ``mbist_select``
     - in
     - 1
     - the macros' inputs come from the MBIST collar
   * - ``mbist_valid``
     - in
     - 1
     - an MBIST operation is on the command inputs
   * - ``mbist_write``
     - in
     - 1
     - the operation writes (else it reads and compares)
   * - ``mbist_address``
     - in
     - 8
     - macro word address of the operation
   * - ``mbist_data``
     - in
     - 1
     - data background: every bit written, or expected, equals this bit
   * - ``mbist_clear``
     - in
     - 1
     - clears the sticky fail bits
   * - ``mbist_fail``
     - out
     - 6
     - sticky fail bit for each macro (see Macros)
   * - ``control_clear``
     - in
     - 1
     - one-cycle pulse, clears the partition (see Partition clear)
   * - ``status_ready``
     - out
     - 1
     - out of reset, clear and descriptor sweep
   * - ``status_overflow``
     - out
     - 1
     - a block was dropped for overflow since the last reset, clear or MBIST run
   * - ``status_dropped_count``
     - out
     - 16
     - blocks dropped for overflow, saturating at 65535
   * - ``status_parity_count``
     - out
     - 16
     - reads that found a descriptor with bad parity, saturating at 65535
   * - ``status_write_pointer``
     - out
     - 15
     - the write pointer, 0 to 16384
   * - ``scan_enable``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode, held by case analysis
   * - ``scan_in``
     - in
     - 4
     - scan segment inputs
   * - ``scan_out``
     - out
     - 4
     - scan segment outputs, low until stitched

The load and MBIST command inputs arrive from registers in the top's west
strip. The load inputs leave the head register of the two-entry stage
beside each pair of partitions. The status outputs are sampled by the top. Two
more outputs serve the top's MBIST sequencer:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``status_load_idle``
     - out
     - 1
     - no block in the input skid buffer and no row or descriptor write
       waiting, although a partial row may remain
   * - ``status_read_idle``
     - out
     - 1
     - no read in the read pipeline

Partition load bus rules
------------------------

- A block moves into the partition in a cycle in which ``load_valid`` and
  ``load_ready`` are both high. ``load_ready`` is a register output. While
  ``load_ready`` is low the top holds ``load_valid`` and the block steady.
  The partition's input stage is a two-entry skid buffer, so it takes one
  block per cycle while its row assembler keeps up.
- ``load_pending`` is high in the cycle after ``load_valid`` is seen at the
  port, and stays high until that block's bytes and descriptor are in the
  macros.
- ``control_clear`` and ``mbist_clear`` act in the cycle after they are seen.
  ``mbist_clear`` also discards the load state as a clear does, but runs no
  descriptor sweep.
- While ``mbist_select`` is high the partition ignores ``read_valid`` and
  writes nothing from its load path.

Storing a block
---------------

A lane is zero when its byte is 0x00, or 0x80 when ``load_fp8`` was high with
the block. Bit j of the bitmap is 1 for every nonzero lane j. The packed bytes
are the nonzero lanes in ascending lane order, and their count n is the
bitmap's population count.

Each partition keeps a write pointer P, a byte address from 0 to 16384 in its
16 KB of row storage. Byte address a is byte (a mod 32) of row a div 32. A
block accepted for the partition is handled in acceptance order as follows:

1. If P + n > 16384, the block is dropped. It writes no byte and no
   descriptor, ``status_dropped_count`` counts it and ``status_overflow`` is
   set. Its flush still acts (step 4).
2. Otherwise its packed bytes are placed at byte addresses P to P+n-1 and
   descriptor ``load_index`` is written with the bitmap and base pointer
   P mod 16384. P becomes P + n.
3. A row is written to its macros as soon as all its 32 bytes are placed.
4. If ``load_flush`` was high and P mod 32 is not 0, the partial row is
   written with zero in its remaining bytes, and P is rounded up to the next
   multiple of 32. A flush with P mod 32 = 0 writes nothing and leaves P as it
   is.

P returns to 0 only on reset, on a partition clear and at the start of an
MBIST run. It never wraps, and a block therefore cannot overwrite a stored
row. A block with n = 0 writes only its descriptor. Loading the same index
again replaces its descriptor, and the bytes of the earlier block stay unused
until the next clear.

A descriptor is 64 bits: the bitmap in bits 31:0, the base pointer in bits
45:32, even parity over bits 45:0 in bit 46, and zero in bits 63:47.

Reading a block
---------------

A request presented on ``read_valid`` and ``read_index`` in cycle c delivers
its dense block on ``dense_valid`` and ``dense_data`` in cycle c+8. The
latency is the same for all partitions and indexes. A partition accepts
one request per cycle and delivers 32 bytes per cycle under continuous
requests.

Lane j of the dense block is the k-th packed byte of the block, k being the
number of set bitmap bits below j, when bitmap bit j is set, and 0x00
otherwise. A descriptor whose parity is bad gives an all-zero block with
``dense_valid`` high, and counts once in ``status_parity_count``.

A request is ignored, with no ``dense_valid``, while its partition is in
reset, clear or descriptor sweep, and while an MBIST run is active. A request
before ``load_pending`` of its partition has fallen returns whatever the
macros hold when the read reaches them, which can be the old or the new
descriptor and rows. The fabric must wait for ``load_pending`` low before it
reads what it has loaded.

Macros and arbitration
----------------------

.. list-table::
   :header-rows: 1

   * - fail bit
     - macro
     - contents
   * - 0
     - descriptor 0, 256x64
     - descriptors 0 to 255
   * - 1
     - descriptor 1, 256x64
     - descriptors 256 to 511
   * - 2
     - even bank low, 256x128
     - bytes 0 to 15 of even rows (row r at address r/2)
   * - 3
     - even bank high, 256x128
     - bytes 16 to 31 of even rows
   * - 4
     - odd bank low, 256x128
     - bytes 0 to 15 of odd rows (row r at address (r-1)/2)
   * - 5
     - odd bank high, 256x128
     - bytes 16 to 31 of odd rows

The macros are single-port. A read enables the one descriptor macro that its
index selects, and then only the data macros that hold bytes of its block (a
block with n = 0 reads no data macro). A block spans at most two rows.

A read has priority over every write. A row write needs both macros of its
bank in one cycle, and a descriptor write its descriptor macro, in a cycle in
which no read uses them. Row and descriptor writes wait in the partition
until they get such a cycle, and a full partition lowers ``load_ready``. A
partition that is read in every cycle by blocks touching all its macros
therefore stops taking loads, which stalls the single load port for every
partition. The fabric must leave read-idle cycles on a partition that it
loads.

Load flow control
-----------------

The top accepts one block per cycle at the load port while the target
partition keeps up. Every stage of the load path, from the port through the
packer and the load bus into the partition, is a valid/ready stage. A
stalled partition stalls the path behind it, and no block is lost.
``load_ready`` at the top falls when the pipeline toward a stalled partition
is full, and also while ``rst_n`` is active or its synchronized release has
not reached the load path, and from the start of an MBIST run until it is
done.

A block for a partition number at or above N is accepted and dropped, and
counted in the ring register DROPPED_PARTITION.

``load_pending`` bit p rises in the cycle after a block for partition p is
accepted and stays high until every byte and the descriptor of every block
accepted for p are in the macros. Bytes of a partial row stay pending until a
later block fills the row or a flush writes it, so a bulk load ends with a
flush. ``load_pending`` is also high while rst_n is active, during a clear and
during the descriptor sweep.

Partition clear
---------------

A write of bit p to the ring register CLEAR clears partition p. The partition
discards its input buffer, its partial row and its waiting writes, sets P to 0,
clears ``status_overflow``, ``status_dropped_count`` and
``status_parity_count``, and runs the descriptor sweep. The sweep writes a
zero descriptor with good parity to every index, both descriptor macros in
parallel, in 256 cycles. Reads and loads of that partition wait as after a
reset. A read of any index after the sweep returns an all-zero block and
counts no parity error.

The clear takes effect in the core after the ring response, and
``load_pending`` of p is high at most 10 ``clk`` cycles after the rising
``ring_clk`` edge that takes the request. Blocks accepted for partition p
around that time are either discarded or stored after the sweep, and the
order is free. The fabric must wait for ``load_pending`` of p to fall
before it clears p if it wants every earlier block handled by the clear, and
must not load p until the response has returned and ``load_pending`` of p
has fallen again.

A CLEAR that arrives during the sweep starts the sweep again. A CLEAR during
an MBIST run is accepted, the run is not disturbed, and the partition is
empty after the run.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n`` low
     - 32 ``clk`` cycles with ``clk`` running
     - packer, load bus, each partition's input buffer, pointer, counters,
       sticky fail bits and read pipeline, request steering counters
       (READS_p, DROPPED_PARTITION), the MBIST sequencer and done, the core
       side of every crossing, and at once, with ``tck`` idle too, the TAP's
       core access (see TAP), SCAN_SETUP, an MBIST start not yet taken and
       the MBIST start toggle
     - stored rows (unreachable after the sweep), the last MBIST result
       (pass and fail bits), ring registers, the TAP controller, instruction
       and data registers, so the JTAG chain keeps working
   * - ``ring_rst_n`` low
     - 8 ``ring_clk`` cycles with ``ring_clk`` running
     - ring node pipeline, ring registers, status snapshot, the ring side of
       the command crossing
     - all core and TAP state
   * - ``tms`` high for 5 rising ``tck`` edges
     - 5 ``tck`` cycles
     - TAP state (Test-Logic-Reset), instruction (IDCODE), SCAN_SETUP, an
       MBIST start not yet taken, the TAP side of the MBIST start crossing
     - all core and ring state, and an MBIST run in progress continues

``load_ready`` falls, ``load_pending`` becomes all ones and read requests
are ignored at most 4 cycles after ``rst_n`` falls, because the reset is
synchronized, and they stay so while ``rst_n`` is low. A block accepted in
those cycles is lost with the reset. Blocks of requests accepted before
the reset can still be delivered up to 12 cycles after ``rst_n`` falls.
From then ``dense_valid`` stays low until the first request after ready.

After ``rst_n`` rises every partition runs the descriptor sweep.
``load_pending`` falls at most 280 cycles after the first rising ``clk``
edge at which ``rst_n`` is high. This is the reset-to-ready time. The load
port can raise ``load_ready`` before then, and the blocks it takes wait in
the top until their partition is ready. A partition serves reads from the
cycle in which its sweep ends, which can be up to 2 cycles before its
``load_pending`` falls, and such reads return all-zero blocks.

``ring_out_valid`` falls at most 4 ``ring_clk`` cycles after ``ring_rst_n``
falls, and ring input words are discarded while the ring node is in reset.
The first ring word after ``ring_rst_n`` rises that the node takes is the
one present at the fourth rising ``ring_clk`` edge with ``ring_rst_n`` high.

A reset of one side of a crossing neither repeats, invents nor loses a
command that the other side has answered without error:

- A CLEAR or MBIST start that was answered before the core's reset is
  subsumed by that reset.
- A CLEAR written while the core is in reset, or while an earlier CLEAR is
  still on its way to the core (at most 4 ``ring_clk`` cycles after the
  edge that takes it), gets an error response and has no effect.
- An MBIST start shifted in while the core is in reset, or before a TMS
  reset with ``rst_n`` high since ``rst_n`` was last low, is ignored, and
  MBIST_STATUS then still shows done low.
- A reset of the ring or of the TAP never starts a clear or an MBIST run.

Register ring
-------------

The ring joins the 32 blocks of a column. Each block's ring node copies its
input to its output with a latency of one ``ring_clk`` cycle, and words keep
their order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 47
     - kind
     - 1 request, 0 response
   * - 46:42
     - hop
     - nodes still to pass before the addressed one
   * - 41
     - write
     - 1 write, 0 read
   * - 40
     - error
     - in a response, the access failed (0 in requests)
   * - 39:32
     - address
     - register word address
   * - 31:0
     - data
     - write data, or read data in a response

A valid request word with hop 0 is addressed to this node. It leaves as a
response: kind 0, hop 0, write and address as in the request, error as below,
and data equal to the register's value for a read or to the write data for a
write. A valid request word with a nonzero hop leaves with hop decremented by
one and every other field unchanged. A response word passes unchanged. A
cycle without ``ring_in_valid`` gives a cycle without ``ring_out_valid``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - IDENT
     - read
     - bits 31:24 version (1), bits 23:16 N, bits 15:0 0x5B0D
   * - 0x01
     - STATUS
     - read
     - bits 7:0 partition ready (``status_ready``, which an MBIST run
       leaves set), bits 15:8 partition overflow, bits 23:16 the top's
       ``load_pending`` port, bit 24 core in reset, bit 25 MBIST active,
       bit 26 MBIST done, bit 27 MBIST fail (done and not pass). Bits of
       partitions at or above N read 0
   * - 0x02
     - CLEAR
     - write
     - bit p clears partition p, bits for partitions at or above N are
       ignored, reads as 0
   * - 0x03
     - DROPPED_PARTITION
     - read
     - blocks dropped for a partition number at or above N, 16 bits,
       saturating
   * - 0x04
     - SCRATCH
     - read, write
     - 32 bits, no function, reset to 0 by ``ring_rst_n``
   * - 0x10 + p
     - ERRORS_p
     - read
     - bits 15:0 ``status_parity_count``, bits 31:16
       ``status_dropped_count`` of partition p
   * - 0x20 + p
     - READS_p
     - read
     - read requests accepted by partition p, 32 bits, wrapping. Requests
       ignored during reset, clear, sweep or MBIST are not counted
   * - 0x30 + p
     - POINTER_p
     - read
     - bits 14:0 ``status_write_pointer`` of partition p

Every other address, a write to a read-only register, and a CLEAR as listed
under Resets get a response with error 1 and change nothing. A read of an
address with p at or above N also gets error 1. Bits that the table does not
name read 0, and a read answered with error 1 returns data 0.

The read-only core values are a snapshot. The ring side requests it, the core
captures every value in one cycle and holds it until the request falls, and
the ring side copies it into its registers. A new snapshot is taken at least
every 16 ``ring_clk`` cycles, so a value read is at most 16 ``ring_clk``
cycles old. While the core is in reset the snapshot is not renewed. STATUS
bit 24 and the CLEAR refusal follow each edge of ``rst_n`` within 3 ``clk``
and 3 ``ring_clk`` cycles. After ``ring_rst_n`` the snapshot registers read
0 until the first snapshot arrives.

TAP
---

The TAP follows IEEE 1149.1 (Test Access Port and Boundary-Scan Architecture,
the TAP controller and instruction register clauses). It has neither TRST nor
a power-on reset and is reset by five rising ``tck`` edges with ``tms`` high.
The IR is 4 bits and shifts LSB first. In Capture-IR it loads binary 0101. The
instruction updates on the falling edge of ``tck`` in Update-IR, and in
Test-Logic-Reset it becomes IDCODE. Data registers capture in Capture-DR and
shift LSB first in Shift-DR on rising ``tck``. ``tdo`` changes only on falling
``tck``. In the Shift-IR and Shift-DR states it gives the LSB of the selected
register, and elsewhere it is driven high, because the connection to the next
block is point to point and has no bus to release. No parity bit is shifted.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - 0001
     - IDCODE
     - device identification, captures 0x15B0D001
     - 32
   * - 1000
     - MBIST_CTRL
     - bit 0 set at Update-DR starts a run (see MBIST), captures 0
     - 1
   * - 1001
     - MBIST_STATUS
     - see below, read only
     - 50
   * - 1010
     - SCAN_SETUP
     - bit 0 ``test_mode``, captures ``test_mode`` as the core sees it
     - 1
   * - 1111
     - BYPASS
     - captures 0
     - 1

Every other code selects BYPASS. IDCODE holds version 1 in bits 31:28, part
number 0x5B0D in bits 27:12, manufacturer identity 0x000 in bits 11:1 (to be
assigned at chip integration) and 1 in bit 0.

The TAP acts on the core only while it holds core access. A low ``rst_n``
takes core access away at once, with ``tck`` idle too, and clears
SCAN_SETUP and a marked MBIST start. Core access returns at the fifth
consecutive rising ``tck`` edge with ``tms`` high after ``rst_n`` has risen,
which a TMS reset made with ``rst_n`` high provides. A TMS reset made while
``rst_n`` is low resets the TAP but gives no core access. Without core
access ``test_mode`` is 0, no MBIST run can start, and the core sees the TAP
as in reset. SCAN_SETUP and MBIST_CTRL therefore act on the core only after
a TMS reset with ``rst_n`` high since ``rst_n`` was last low. An update of
either made without core access has no effect. Functional operation needs no
TAP reset.

MBIST_STATUS captures bit 0 done, taken through two ``tck`` flip-flops, and
bit 1 pass (done and no fail bit set). Bits 2+6p+m hold the fail bit of
macro m of partition p (numbered as under Macros and arbitration). While
done is low all fail bits read 0. Bits for p at or above N read 0.

The pass and fail bits are those of the last completed run. They change
only as done rises at the end of a run and are kept through a core reset or
a start, which clear only done. A capture around a core reset or a start
therefore reads either the last result (0x3 after a passing run) or all
zeros, never done with pass low and no fail bit set.

MBIST
-----

An Update-DR of MBIST_CTRL with bit 0 set marks a start. The run starts at
the next falling ``tck`` edge in Run-Test/Idle, Capture-DR or Capture-IR,
which the TAP reaches from Update-DR directly, through Select-DR-Scan, or
through Select-DR-Scan and Select-IR-Scan. The start crosses to the core,
and ``load_ready`` is low and new read requests are ignored at most 10
``clk`` cycles after that edge. The sequencer:

1. clears done, drops ``load_ready`` and ignores new read requests,
2. waits until every accepted block has been written and every read in
   flight has delivered its block,
3. clears the load state of each partition (input buffer, partial row,
   pointer, overflow flag) and its sticky fail bits,
4. runs March C- on all 48 macros in parallel, one operation per cycle:
   up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0,
   which is 10 x 256 = 2560 operations,
5. waits for the last compare, then records pass and the fail bits, sets
   done, and accepts loads and reads again. The read gate can open up to 4
   cycles before ``load_ready`` rises, and reads then return all-zero blocks.

A run takes at most 3000 cycles from the start's arrival in the core to
done. All macros end at zero, which is the empty state. Each index then
reads as an all-zero block with no parity error, and the stored blocks are
lost. The counters of the ring registers are not cleared by a run. A fail bit
is set when a read of its macro returns any bit that differs from the
expected background.

A start is ignored while the core is in reset, while a run is active and
while the TAP is without core access. Test-Logic-Reset drops a start that is
marked and not yet taken. A TMS reset from Shift-DR, Exit1-DR, Pause-DR or
Exit2-DR passes Update-DR and goes on through Select-DR-Scan and
Select-IR-Scan into Test-Logic-Reset. With MBIST_CTRL selected and 1 in its
register it marks a start and drops it again, so no TMS reset starts a run.

Scan
----

In test mode (SCAN_SETUP bit 0 set) ``scan_enable`` high shifts every core
and ring flip-flop along 32 chains from ``scan_in`` to ``scan_out``, with
``clk`` and ``ring_clk`` driven from one 100 MHz source. The TAP's
flip-flops are not scanned.

Test mode is entered by writing SCAN_SETUP with bit 0 set after a TMS reset
with ``rst_n`` high (see TAP). A low ``rst_n`` ends test mode at once, and
SCAN_SETUP must then be written again after another such TMS reset. Both
resets act through their synchronizers in test mode too, so ``test_mode``
never chooses how a reset is released, whatever value the TAP holds from
power-up. With ``scan_enable`` low the block works as in functional
operation, with the same reset rules, reset-to-ready time and first ring
word after ``ring_rst_n`` rises (see Resets). Every macro's chip
enable is held low while ``test_mode`` and ``scan_enable`` are both high, so
shifting never writes the macros. ``rst_n`` and ``ring_rst_n`` are held high
while shifting.

The chains are stitched after placement, and ``scan_out`` is low in the RTL.
Chain 4p+j runs from ``scan_in[4p+j]`` through a segment of the top's
flip-flops, ordered north to south along the west strip, and a lockup latch
into ``scan_in[j]`` of partition p. It continues through that partition's
segment j to ``scan_out[j]`` and leaves at ``scan_out[4p+j]``. Within a top
segment the ``clk`` flip-flops come first, so that the ``scan_in`` port and
the chain's first flip-flop share a clock, and a lockup latch stands where the
segment changes to ``ring_clk``. The latch into the partition is clocked by
the tree of the segment's last flip-flop. Each chain holds 888 or 889
flip-flops. The scan flip-flops have only an inverting output, so a chain of
odd length inverts the shifted data. The chain report of the scan stage gives
each chain's length and polarity.
