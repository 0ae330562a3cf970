Top rebuilt on the signed-off partition
=======================================

The top was built again from its synthesized netlist with the committed
flow of b18317a (input buffers beside every data input, the M8 and M9 grid
with three straps of each net per 50 um) on the views of the signed-off
partition (7307bd7), in a build folder of its own. Trials of the clock tree
ran beside it from the same scan database, each to global route with 4
threads a stage.

Own IR check with sign-off's macro power
----------------------------------------

``scripts/ir_drop.py`` gave each macro the specification's figure alone
(4 mW for a 256x128, 2.5 mW for a 256x64 at 1 GHz), while sign-off's power
check adds it to the clock pin energy of the fakeram Liberty views, so the
own check counted 21.0 mW of macro power in a partition under MBIST against
sign-off's 38.0 mW. ``scripts/ir_drop.tcl`` now adds the specification's
figure to the macro's Liberty power, as doc/spec.rst states. Run again on
the layouts of runs/top_signoff.rst (closure top and signed-off partition)
with the same activity dumps (runs/top_rebuild/ir_drop_macro_power.txt):

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times the workload's power
     - before
     - after
   * - MBIST, partition power and its macros
     - 28.44 mW, 21.00 mW
     - 45.42 mW, 37.98 mW (sign-off: 44.47 mW)
   * - MBIST, top power
     - 239.15 mW
     - 375.01 mW (sign-off: 367.18 mW)
   * - MBIST, drop at the top (VDD, VSS)
     - 0.90%, 1.49%
     - 1.40%, 2.38% (limit 2.5%)
   * - MBIST, drop summed over both levels
     - 1.19%, 1.78%
     - 1.69%, 2.67% (limit 3.0%)
   * - mixed workload, drop summed (VDD, VSS)
     - 1.49%, 1.43%
     - 1.51%, 2.13%

The check passes on that layout with sign-off's power. Its model of the
bumps differs from sign-off's, which read 2.77% on VSS at the top at 1.0
times the same power, so the own figures do not stand in for sign-off's
``ir`` check.
