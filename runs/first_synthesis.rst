First synthesis
===============

The first full-size synthesis of both levels (Yosys with ``read_slang``,
ASAP7 SS, RVT flip-flops, LVT logic) was taken from the first complete RTL of
commit a7e4124 for the partition and 90a734e for the top.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - largest group
   * - partition
     - 31,744 (flow), 23,456 (stand-alone RTL synthesis script)
     - 6,499
     - load FIFO, 8 entries of 304 bits: 2,432
   * - top
     - 14,017
     - 3,957
     - packer, 997

The flip-flop count decided the next step. The scan target is 32 chains of at
most 1,200 flip-flops, so the whole block can hold at most 38,400. Eight
partitions of 6,499 and the top's 3,957 came to about 56,000. The load
contract between the top and the partitions was changed from "a partition
takes every block for five cycles after it showed ready" to a plain
valid/ready handshake with a registered ready. The storage for a stalled
partition then sits in the top's pair registers, which two partitions share,
and each partition keeps a two-entry skid buffer. The partition was also cut
to one row buffer, a 31-byte window and a narrower read pipeline (commit
aede6a0).

.. list-table::
   :header-rows: 1

   * - level
     - flip-flops before
     - flip-flops after
     - cells before
     - cells after
   * - partition
     - 6,499
     - 2,766
     - 31,744
     - 15,576
   * - top
     - 3,957
     - 5,078
     - 14,017
     - 14,996 (with the 8 partition boxes)

With 8 x 2,766 + 5,018 scanned flip-flops the chains come to about 849 each.

The count also sets ``NUM_PARTITIONS``. The requirement places about 190,000
cells with 6 to 8 partitions. At about 16,900 placed cells a partition and
19,700 in the top, 8 partitions give about 154,700, which is the nearest of
the three choices (6 give about 121,000). ``NUM_PARTITIONS`` therefore stays
at 8, and the shortfall against 190,000 is recorded as open, because logic
added only to reach a size is not wanted.
