Flat timing across the hierarchy
================================

Sign-off times the top with the partition's Liberty view, so its slack leaves
out the paths inside the partitions, and its clock figures count only the
top's own registers. The core skew over both levels, the partitions'
insertion delay against the top's and the SRAM clock advance as the top's
tree delivers it are therefore measured here, on both netlists read flat.
``scripts/flat_timing.tcl`` times one mode at one corner in an OpenSTA
session, and ``scripts/flat_timing.py`` runs it for the four modes at SS and
FF and judges the results. Each corner has a session of its own because a
session with several corners mixes their clock latencies.

Method
------

Each session reads the following, in this order:

1. the kit's Liberty for the corner (RVT, LVT and SLVT, SS or FF) and the
   fakeram views, which are typical only and serve both corners,
2. the top netlist and then the partition netlist, linked as ``smb_top``.
   The top netlist only instantiates ``smb_partition``. The partition
   netlist is read last because OpenSTA lets a later module definition
   replace an earlier one without a warning,
3. the top SPEF, and the partition SPEF once for each of the eight
   instances with ``read_spef -path gen_partition[p].u_partition``,
4. the mode SDC from constraints/smb_top with ``::clock_tree_built`` set, so
   that the port delays count from the register nearest the mean arrival,
   and then every clock propagated.

The derate is 5% early and late, as in sign-off, and the 48 SRAM instances
get 10% on cell delay because their views are typical only. Slack on paths
through the SRAMs is an estimate for that reason. The clock arrivals at the
SRAM clock pins come from the tree alone and do not depend on those views.

Clock arrivals are those of each register's active edge, midway between
early and late, as the port budgets count them (the ``clock_arrival``
procedures that the SDC sources). Clock gates and the SRAMs are left out of
the skew figure.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - setup WNS and TNS
     - every endpoint, the ``set_max_delay`` bounds included, at SS
     - no negative slack
   * - hold WNS and TNS
     - every endpoint, at SS and FF
     - no negative slack
   * - boundary setup and hold
     - endpoints of paths through any pin of a partition instance
     - no negative slack
   * - core skew
     - latest minus earliest ``clk`` arrival over every flip-flop and latch
       of both levels, at SS and FF
     - 100 ps
   * - insertion delay
     - mean ``clk`` arrival over the top's registers and over each
       partition's registers
     - reported
   * - clock entry
     - mean arrival at the cells behind each partition's ``clk`` pin
     - reported
   * - SRAM clock advance
     - mean arrival over the registers of the same partition minus the
       arrival at the SRAM's ``clk`` pin
     - 50 to 95 ps at SS, FF reported

The driver exits with 1 when a figure misses its limit, and also when a
session cannot be judged: sta exits with an error or runs past the time
limit (30 minutes), the log holds an error or any warning other than the
kit's Liberty notes (1212) and black boxes of physical-only cells, a driver
lacks parasitics, a line of the session summary does not parse or is
missing, or the design does not hold exactly 8 partitions and 48 SRAMs. With
a top SPEF every driver must be annotated. Without one only the nets driven
inside the partitions are checked.

A net named like an instance makes the SPEF reader take the net's nodes for
pins (STA-1652). flow/finish.tcl renames such nets before it writes the
netlist and the SPEF. Here the reader's warning fails the run, and the
annotation report shows any net whose parasitics were lost.

Command
-------

On the final databases of both levels::

    python3 scripts/flat_timing.py \
        --top-netlist build/smb_top/6_final.v --top-spef build/smb_top/6_final.spef \
        --partition-netlist build/smb_partition/6_final.v \
        --partition-spef build/smb_partition/6_final.spef \
        --out build/flat_timing/final

The verdict and one line for each mode and corner go to
``build/flat_timing/final/summary.txt``. Each ``MODE/CORNER`` folder holds
the session's figures (``summary.txt``, with every register group and every
SRAM), the worst setup and hold paths, ten for each path group, over the
block (``setup.rpt``, ``hold.rpt``) and across the boundary
(``boundary_setup.rpt``, ``boundary_hold.rpt``), the annotation report and
the log. A session took 4 to 6 minutes with 4 threads on the trial inputs
below (2.3 GB without a top SPEF), so the eight take about 45 minutes.
``--modes``, ``--corners`` and ``--skew-limit`` serve development only. A
run of some modes or corners ends in PARTIAL with exit 1, and the skew limit
can only be tightened.

Runs on the trial databases
---------------------------

The final databases do not exist yet. The script was developed on these
inputs, read from the build folders at the times given:

.. list-table::
   :header-rows: 1

   * - set
     - partition
     - top
     - top parasitics
   * - A
     - build/backend/smb_partition_rerun/6_final.v and .spef (10:47, scan
       not stitched)
     - build/scan/smb_top/3_scan.v (09:29, placed, no clock tree)
     - none
   * - B
     - build/smb_partition/6_final.v and .spef (12:52, stitched)
     - build/smb_top/3_scan.v (13:04, placed, no clock tree)
     - none
   * - C
     - as B
     - build/smb_top/4_cts.odb (12:53, clock tree built, not routed)
     - estimated from placement

For set C a scratch OpenROAD session read the top's database, renamed the
nets named like instances as flow/finish.tcl does, wrote the netlist without
physical-only cells and wrote the placement estimate of the parasitics
(``estimate_parasitics -placement -spef_file``). Sets B and C were copied
to /tmp/flat_timing/inputs first, since the flow was rebuilding those
folders.

Every placed top netlist here has lost the two kit buffers that carry
``test_mode`` and the MBIST select, so the case analysis of every mode
matches nothing::

    func ss: Warning 363: func.sdc line 7, pin 'u_test_mode_buf/Y' not found.
    func ss: Warning 363: func.sdc line 9, pin 'u_mbist_select_buf/Y' not found.
    flat timing: FAIL

Both are still in build/smb_top/2_floorplan.odb. Placement removed them,
since its timing-driven repair removes buffers (1,993 in
build/smb_top/logs/3_place.log). The flow must keep both instances
(``set_dont_touch`` ahead of placement) before the final run can pass. To
exercise the rest of the script, the runs below used a copy of the mode SDCs
outside the repository (``DEV`` for /tmp/flat_timing/explore/sdc_dev) with
the case analysis on the equivalent pins of these netlists
(``test_mode_tap$_SDFFE_NP0P_/Q`` and ``_11922_/Y``). None of their figures
is a sign-off figure.

Top with its clock tree (set C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func sessions at SS and FF (build/flat_timing/dev_top_cts) found every
driver annotated, so the two levels' parasitics join at the partition pins.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - setup WNS, TNS
     - -231.1 ps, -8.71 ns
     - not judged (+101.8 ps)
     - 0
   * - hold WNS
     - +0.03 ps
     - +5.6 ps
     - 0
   * - boundary setup WNS
     - -231.1 ps (31 of 8,422 endpoints)
     - not judged
     - 0
   * - boundary hold WNS
     - +19.1 ps
     - +20.1 ps
     - 0
   * - core skew over 26,427 registers
     - 127.0 ps
     - 42.4 ps
     - 100 ps
   * - mean insertion, top's 4,299 registers
     - 595.0 ps
     - 343.2 ps
     -
   * - mean insertion, each partition's 2,766 registers
     - 547.1 to 547.5 ps
     - 346.8 to 347.1 ps
     -
   * - partition clock entry
     - 272.4 ps
     - 177.1 ps
     -
   * - SRAM clock advance, 48 SRAMs
     - 34.7 to 82.9 ps
     - 20.6 to 55.5 ps
     - 50 to 95 ps at SS

The top's registers arrive 48 ps after the partitions' on average at SS but
4 ps before them at FF, so the top tree matches the partitions at one corner
only. With the spread inside each level this gives 127.0 ps of skew at SS,
from ``gen_partition[5].u_partition/u_expander.move_window[0][40]`` at
521.6 ps to the falling edge of the lockup latch ``scan_lockup_14_1`` at
648.7 ps.

The 31 failing boundary endpoints are scan paths from the top's lockup
latches into the first scan flip-flop of a partition segment. The latch
passes its data on the falling edge, so the path has half a period, and its
clock comes 677 ps after that edge through the top's delay stages, against
510 ps for the capturing flip-flop in the partition::

    Startpoint: scan_lockup_28_1 (negative level-sensitive latch clocked by clk)
    Endpoint: gen_partition[7].u_partition/status_dropped_count[5]$_SDFFE_PP0P_
      1177.18 v scan_lockup_28_1/CLK (DLLx3_ASAP7_75t_R)
      1686.69 v gen_partition[7].u_partition/status_dropped_count[5]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
      1510.21 ^ gen_partition[7].u_partition/status_dropped_count[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      -231.13   slack (VIOLATED)

The other failing endpoints lie in the top alone. They run from the
``scan_in`` ports into the scan inputs of ``ring_clk`` registers under the
1.0 ns crossing bound (worst -198.8 ps, ``scan_in[4]`` to ``clear_mask[0]``).
The port's input delay of 300 ps counts from its reference register, whose
clock arrives at 596 ps, and ``-ignore_clock_latency`` does not remove that
arrival. In this flat run the reference register lies in a partition
(``gen_partition[4].u_partition/u_row_assembler.window[102]``), because the
mean arrival covers both levels.

The SRAM of channel 0 is clocked 34.7 ps ahead of its partition's registers
at SS, below the window, in every partition. It was also below in the
partition's own clock tree report of the earlier trial (48.6 ps), and in
sets A (41.8 ps) and B (30.5 ps). Its tap needs to move earlier in the
partition's clock tree script. The other five SRAMs lie at 60.9 to 82.9 ps.

Top without a clock tree (sets A and B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without a tree the top's clock ports drive every top register and the eight
partition clock pins through one unbuffered net, through the driving cell
that the SDC sets. The top's arrivals, the skew (2,322.8 ps at SS) and the
slack of the top's paths describe that state and not the design. Set A was
run in all four modes at both corners (build/flat_timing/dev_all, 40
minutes) to exercise every mode SDC. Setup is judged at SS only.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
     - boundary setup WNS at SS (ps)
     - boundary hold WNS at FF (ps)
   * - func
     - -2,814.1
     - -3,261.1
     - -1,306.1
     - -757.9
     - -964.4
   * - shift
     - +567.7
     - -3,261.1
     - -1,306.1
     - +4,459.0
     - -964.4
   * - capture
     - -2,814.1
     - -3,261.1
     - -1,306.1
     - -757.9
     - -964.4
   * - mbist
     - -2,814.1
     - -3,261.1
     - -1,306.1
     - -757.9
     - -964.4

A further pair of sessions on set A read a top SPEF estimated from
build/scan/smb_top/3_scan.odb (``--top-spef
/tmp/flat_timing/top_placement.spef``, build/flat_timing/dev_top_spef).
Every driver was annotated there too.

Failure on bad inputs
---------------------

Each of these runs failed with exit 1. The run with the tightened skew
limit read set C, the first named inputs that did not exist, and the others
read set A.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - final database paths before they exist
     - ``flat timing: FAIL, build/smb_top/6_final.v not found``
   * - partition SPEF cut off after half its lines
     - ``Error: 1670 .../partition_truncated.spef line 612157, syntax
       error`` and ``func ss: could not be judged``
   * - repository SDC on the placed top netlist
     - the two Warning 363 lines above, session not judged
   * - partition SPEF with the wire resistance of the clock net of channel
       1's SRAM (``sram_clock_tap_net_1``) raised twentyfold
     - ``SRAM gen_partition[0].u_partition/gen_channel[1].u_channel.u_sram.u_macro/clk
       advance 38.9 ps outside 50 to 95 ps``, in all eight partitions
   * - a limit of 5 s on a session (``--timeout 5``)
     - ``sta did not finish within 5 s``
   * - func at FF on set C, which meets every other limit, with
       ``--skew-limit 30``
     - ``func ff: skew 42.4 ps over 30 ps (packer_bitmap[12]$_DFF_P_/CLK at
       331.2, gen_partition[3].u_partition/dense_data[240]$_SDFF_PN0_/CLK at
       373.6)``

.. list-table::
   :header-rows: 1

   * - SRAM of channel 1, partition 0, func at SS
     - arrival
     - advance
   * - partition SPEF of set A
     - 985.1 ps
     - 68.7 ps
   * - long clock wire
     - 1014.9 ps
     - 38.9 ps

The commands, from the repository's root, with ``T`` for
build/scan/smb_top/3_scan.v and ``P`` for
build/backend/smb_partition_rerun/6_final::

    python3 scripts/flat_timing.py --top-netlist build/smb_top/6_final.v \
        --top-spef build/smb_top/6_final.spef --partition-netlist build/smb_partition/6_final.v \
        --partition-spef build/smb_partition/6_final.spef --out /tmp/flat_timing/missing
    python3 scripts/flat_timing.py --top-netlist $T --partition-netlist $P.v \
        --partition-spef /tmp/flat_timing/partition_truncated.spef --sdc-dir $DEV \
        --modes func --corners ss --out build/flat_timing/truncated
    python3 scripts/flat_timing.py --top-netlist $T --partition-netlist $P.v --partition-spef $P.spef \
        --modes func --corners ss --out build/flat_timing/repo_sdc
    python3 scripts/flat_timing.py --top-netlist $T --partition-netlist $P.v \
        --partition-spef /tmp/flat_timing/partition_long_clock_wire.spef --sdc-dir $DEV \
        --modes func --corners ss --out build/flat_timing/long_wire
    python3 scripts/flat_timing.py --top-netlist $T --partition-netlist $P.v --partition-spef $P.spef \
        --modes func --corners ss --timeout 5 --out /tmp/flat_timing/timeout
    python3 scripts/flat_timing.py --top-netlist /tmp/flat_timing/inputs/top_4_cts.v \
        --top-spef /tmp/flat_timing/inputs/top_4_cts.spef \
        --partition-netlist /tmp/flat_timing/inputs/6_final.v \
        --partition-spef /tmp/flat_timing/inputs/6_final.spef --sdc-dir $DEV \
        --modes func --corners ff --skew-limit 30 --out build/flat_timing/tight_skew

What is open
------------

- The script has not run on the final databases of both levels, so no
  figure here stands for the design. The top's clock tree was seen only
  before routing, with estimated parasitics.
- The placed top must keep ``u_test_mode_buf`` and ``u_mbist_select_buf``.
- On set C the skew at SS (127.0 ps) misses its limit, because the top tree
  matches the partitions at FF only, and 31 half-cycle scan paths from the
  top's lockup latches into the partitions miss setup at SS by up to
  231.1 ps.
- The SRAM of channel 0 lies below its clock window at SS in every
  partition layout seen so far.
- ASAP7 has one extraction rule set, so the FF sessions read the same SPEF
  as the SS ones.
- Slew, capacitance, fanout, pulse width and clock-pin slew are not judged
  here. Sign-off judges them on each level.
