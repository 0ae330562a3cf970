Release 1.0
===========

The release run is ``make signoff RELEASE=1`` in a fresh clone with an
empty build folder (a link to a new folder under /var/cache). It rebuilds
both levels from the RTL, runs each level's sign-off with the release bars,
the own checks and ``make handoff``. It takes longer than one session, so
it is resumed in the same build folder, where make redoes only the stages
whose inputs changed.

Run
---

The run started from a clone of a383316 at 2026-12-28 05:02:01 UTC, with
two jobs at a time as the target runs them. The partition was rebuilt to
the same database, netlist and views as the build of eb175bd that signed
off (same SHA-256 for 6_final.odb, 6_final.v and the SS view). Its ECO stage
added 6 hold cells and routed them to 0 violations (hold at FF +9.8 ps), and
its second pass had nothing to repair.

The partition's sign-off then stopped at once::

    signoff run signoff/smb_partition.toml -j 8 --record --release --out build/signoff/smb_partition
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

flow/signoff.mk passed ``--record`` with ``--release``. A release run
compares its figures with runs/signoff.csv, within 2% (a slack within 2% of
the period), and cannot write them. 81c0752 passes ``--release`` alone. The
make was stopped by its process group five minutes into the top's tree
balance, the clone was brought to 81c0752, which differs from a383316 in
flow/signoff.mk and in documents and records only, and the same command was
started again at 06:41:26 UTC in the same build folder. Make reran the
partition's second ECO pass (62 s, since a pass with nothing to repair
copies its input database with the input's date, which leaves it older than
the input's SPEF) and the top's tree balance, and nothing else upstream.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis, floorplan, placement, scan
     - 174 s
     - 449 s
   * - clock tree
     - 153 s
     - 530 s
   * - detailed route (8 threads)
     - 1,692 s
     - running, 9,719 and then 1,926 violations after its first two passes
       (9,638 and 2,097 on the clean build of 547abeb)
   * - ECO stage, both passes (8 threads)
     - 1,672 s
     - not reached
   * - final, views
     - 68 s, three views of 418 to 423 s
     - not reached
   * - tree balance, global route
     - n/a
     - 653 s, 689 s
   * - sign-off, ``--release``
     - SIGNOFF PASS, 29 checks
     - not reached

The partition's sign-off with the release bars passed, its figures within
the record's 2% (the ``record`` check, 17 of 17 items)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS smb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's global route read setup +0.3 ps at SS and hold -5.0 ps at FF with
no overflow, against +6.1 ps and +15.0 ps on the clean build of 547abeb. Its
hold repair gave up (RSZ-0064) on two scan paths from the status snapshot
into ``u_load_bus.gen_pair[2].head_block``, -5.0 ps and -2.4 ps, which the
ECO stage's delay cells at single pins serve. The only input of these
stages that changed since 547abeb is the partition's views, now tabled.

Outcome
-------

The run did not finish. The machine was replaced while the top was in
detailed route, and its build folder under /var/cache was not kept, so no
top database, sign-off or hand-off view of this run exists. The release of
a383316 was then withdrawn rather than restarted, because the RTL changed:
the TAP's power-up state could reach the core and MBIST_STATUS could mix two
results around a core reset (run record TAP power-up state). The next
release run starts from the commit that carries that repair, and its record
follows the same form as this one.
