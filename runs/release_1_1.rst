Release 1.1, clean run of make signoff
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
82c425b with an empty ``build/``, at the default four threads and four
sign-off jobs. A first call with ``SIGNOFF_FLAGS="--release --record"``
built every layout from the empty folder (partition, top, ECO, their GDS and
abstracts) and then stopped at the sign-off command, which refuses
``--record`` in a release run. The second call, with ``--release`` alone,
found the layouts up to date and ran the three sign-off runs and every
project check: 1 hour 32 minutes, 5.9 GB at most for make's own processes.
It ended with status 2. The runs are p-release-2 (``alpm_partition``),
t-release-2 (``alpm_top``) and s-release-1 (``alpm_top-stats``).

Layouts
-------

The partition's and the top's DEF, LEF and netlists are byte for byte those
of release 1.0's release build (p-release-1, t-release-1); the ECO'd top's
DEF is byte for byte that of s-eco-16 in the working folder.

Verdicts
--------

::

    SIGNOFF PASS alpm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 1874 (at most 1600) [open: release 1.1: ...]
    FAIL  record       20 of 21 items passed, 0 s
            fail power_mw: 190.11, recorded as 39.653 (within 0.793)
    SIGNOFF FAIL alpm_top-stats (not signed off): 28 passed; failed: goals, record

The goal is the open item of signoff/pending. The record failed because the
row of ``alpm_top-stats`` was written in the working folder, whose partition
run had judged an older partition, so that run's power left the partitions
out. A ``--record`` run of ``alpm_top-stats`` in the clean clone after the
release run wrote the row again, which is committed (Record, below).

Project checks
--------------

Every project check of release 1.0's levels passed (scan shift through both
levels, floorplan, SLVT, flat timing, clock tree, IR share, bench figures,
withdrawn macro, notch), with release 1.0's figures. On the ECO'd top:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, 3,579 bits through every chain; chains 0 to 7 hold 2,015 to
       2,019 flip-flops
   * - floorplan
     - clean: every chain's structure, 6,072 of 6,072 scan enables from
       ``scan_en``, two lockup latches in each of chains 0 to 7
   * - SLVT share
     - 0.0% (10 SLVT of 25,897 cells)
   * - flat timing
     - failed in the clean run: the check's ECO target timed the top and
       the flat design but not the partition alone, whose figures the
       comparison reads. Fixed in commit 2ed02a1 and run again on the same
       build: PASS; flat setup +28.4 ps and hold +5.2 ps over every path
       group, each level's registers within 7.8 ps of the level alone
   * - clock tree
     - PASS; taps spread 4.3, 7.1 and 9.0 ps at SS, TT and FF (limit 30)
   * - IR share
     - PASS; top 1.318% and 1.334%, 1.549% and 1.571% with the partition's
   * - bench figures
     - PASS; latency 9, 1,000 and 940 permille, 18 splits
   * - withdrawn macro
     - 8 files clean (synthesis, routed netlist, DEF, GDS, LEF, three
       Liberty views)
   * - notch
     - 0 shapes in DEF and GDS
   * - frozen except list
     - PASS, 232 removed cells listed
   * - LEF against release 1.0's
     - equal: size 262.224 by 241.92 um, 227 pins with 569 shapes, 32
       obstruction shapes

Record
------

``signoff run signoff/alpm_top_stats.toml --record`` in the clean clone,
after the release run (s-release-1r), rewrote one figure of
``runs/signoff.csv``: ``power_mw`` of ``alpm_top-stats``, 39.653 to 190.114,
now with the partitions' power. Its verdict::

    SIGNOFF OPEN alpm_top-stats (not signed off): 28 passed; open: goals

Hand-off
--------

``make handoff`` in the clean clone collected both levels of release 1.0
with their checks (LEF against the routed DEF, hand-off SDC against the
working constraints, the top's views in a wrapper), then stopped at release
1.1 as it must::

    handoff: build/signoff/alpm_top_stats did not pass
