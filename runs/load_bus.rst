Load bus pair stage
===================

Sign-off of the routed top of the clean build of 2bd0aa1 (runs/full_build.rst)
missed setup by 59.4 ps at SS in func, capture and mbist on four endpoints:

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

Each pair stage is now a two-entry queue (rtl/top/smb_load_bus.sv). Entries
are written through their own clock gates, enabled by the push and the write
pointer alone. The head entry is offered to its partition, a partition's
``load_ready`` reaches only the queue's valid and read pointer registers, and
the ready returned to the packer is the queue's registered fill state. The
ports of the top and of the partition keep their behaviour (doc/interface.rst,
"Load flow control"). The change adds 1,232 flip-flops to the top.

The change was reviewed against the interface before it was written
(doc/design_review.rst, section "Load bus pair stage"): no logic fault was
found in the cases worked, and the one finding, R3-1, is the longer scan
chains, which the chain report of the rebuilt scan stage restates.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``verilator --lint-only -Wall`` on the module
     - clean
   * - ``signoff run signoff/smb_top.toml --only bench``
     - pass, 16 of 16 items, 83 s; read latency 8, 32 bytes per cycle per
       partition, MBIST 2,648 cycles
