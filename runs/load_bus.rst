Load bus pair stage
===================

Sign-off of the routed top of the clean build of 2bd0aa1 (run record Build
from a clean checkout to sign-off) missed setup by 59.4 ps at SS in func, capture and mbist on four endpoints:

.. code-block:: text

   fail setup/func/SS: -0.059427 ns (at least 0), gen_partition[7].u_partition/load_ready to
   u_load_bus.gen_pair[3].u_pair_gate.u_cell/ENA; 4 of 12960 endpoints miss, by 0.1334 ns in all

A partition's ``load_ready`` is a register at the end of the partition's own
clock tree (about 547 ps of insertion at SS), and the pair stage's clock gate
sits ahead of the top tree's leaves, so the gate is clocked earlier than the
partition's flip-flops. The single-entry pair stage made that gate's enable,
and the ready returned up the strip to the packer, combinational functions of
the partitions' ``load_ready`` pins in the same cycle. The route of 7f8cfaa
moved the worst path to the packer's spare-entry gate (-58.8 ps), and flat
timing read -73.3 ps on the same path.

Change
------

Each pair stage now holds a head register and a skid entry
(rtl/top/smb_load_bus.sv). The head's outputs drive the partitions' load
pins. The head is clocked through a gate enabled by a push or a valid skid
entry, the skid entry through a gate enabled by a push, and a partition's
``load_ready`` selects only the head's hold multiplexer and the valid bits.
The ready returned to the packer is the skid entry's registered valid bit.
The ports of the top and of the partition keep their behaviour (Interface,
Load flow control). The change adds about 1,224
flip-flops to the top.

A first version (acb4530) was a two-entry queue whose bus data passed a
2:1 multiplexer on its read pointer. It removed the gate path, but the clock
tree stage of a trial top (partition of 214.3 um) put the new path from the
read pointer through its fan-out of 304 multiplexer selects into the
partitions' load pins 74.0 ps short at SS::

     3    3.10   62.62  105.32  794.71 ^ u_load_bus.gen_pair[0].read_pointer$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     4    3.82   20.08   27.61  822.32 ^ place13316/Y (BUFx3_ASAP7_75t_SL)
     ...
                               1125.85   data arrival time
                                -74.02   slack (VIOLATED)

The head register restores a flip-flop to pin path at the partition
boundary, as in the original stage, and moves the fan-out to the
``load_ready`` side, which has most of a cycle after the partition's output
budget.

Both versions were reviewed against the interface before they were written
(Design review, Load bus pair stage). R3-1 concerns the longer scan chains,
which the chain report of the rebuilt scan stage restates. R3-2 (the
``load_pending`` reset) was a gap in the proposal's text, and the RTL keeps
the all-ones reset. R3-3 required the interface and specification texts to
be restated, and they now follow the change.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``verilator --lint-only -Wall`` on the module, both versions
     - clean
   * - ``signoff run signoff/smb_top.toml --only bench``, first version
     - pass, 16 of 16 items, 83 s. Read latency 8, 32 bytes per cycle per
       partition, MBIST 2,648 cycles
   * - the same, head and skid version
     - pass, 16 of 16 items, 113 s. Read latency 8, 32 bytes per cycle per
       partition, MBIST 2,648 cycles
