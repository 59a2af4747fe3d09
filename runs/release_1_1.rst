Release 1.1, clean run of make signoff
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
ab729da with no ``build/``, at the default four threads and four sign-off
jobs. It built every layout from the empty folder (partition, top, ECO,
their GDS and abstracts), ran the three sign-off runs and every project
check, and ended with status 0 after 2 hours 10 minutes, with CI running beside it
for 16 of them. The runs are p-release-3
(``alpm_partition``), t-release-3 (``alpm_top``) and s-release-2
(``alpm_top-stats``). ``make handoff`` then collected both releases
(handoff-3).

Layouts
-------

The partition's and the top's DEF and the top's LEF are byte for byte
those of release 1.0's release build (p-release-1, t-release-1). The ECO'd
top's DEF is byte for byte that of s-eco-18 in the working folder, and its
LEF is byte for byte release 1.0's.

Verdicts
--------

::

    SIGNOFF PASS alpm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  frozen       5 of 5 items passed, 97 s
            note: placement: frozen.except allows 33 changes
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS alpm_top-stats: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` had nothing to compare in the clone, which has no locked copies
beside it; ``signoff lock`` in the working checkout at the same commit gave
LOCK PASS. The figures of each run lie within 2% of ``runs/signoff.csv``.

.. list-table:: Figures of the three runs
   :header-rows: 1

   * - figure
     - p-release-3
     - t-release-3
     - s-release-2
   * - setup, SS
     - +55.4 ps
     - +120.0 ps
     - +82.9 ps
   * - hold, FF
     - +11.7 ps
     - +9.4 ps
     - +6.5 ps
   * - power (estimate)
     - 37.6 mW
     - 189.9 mW
     - 190.1 mW
   * - cells added, removed, moved, resized; nets routed again
     -
     -
     - 799, 33, 0, 0; 1,190
   * - mutants by the design bench, all and control
     - 
     - 
     - 27 of 30 (90%), 18 of 20 (90%)
   * - coverage, lines and branches
     -
     -
     - 99.4%, 98.5%

Project checks
--------------

Every project check of release 1.0's levels passed with release 1.0's
figures (scan shift through both levels, floorplan, SLVT, flat timing,
clock tree, IR share, bench figures, withdrawn macro, notch). On the ECO'd
top:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, 3,579 bits through every chain; chains 0 to 7 hold 2,015 to
       2,019 flip-flops, chain 8 holds 762
   * - floorplan
     - clean: outline, partitions, channels (8.64 to 8.664 um), pin sides,
       layers, 6,072 of 6,072 scan enables from ``scan_en``
   * - SLVT share
     - 0.1% (13 SLVT of 25,937 cells)
   * - flat timing
     - PASS; flat setup +51.1 ps and hold +6.5 ps over every path group,
       each level's registers within 7.9 ps of the level alone
   * - clock tree
     - PASS; taps spread 4.3, 7.1 and 9.0 ps at SS, TT and FF (limit 30)
   * - IR share
     - PASS; top 1.317% and 1.334%, 1.548% and 1.571% with the partition's
   * - bench figures
     - PASS; latency 9, 1,000 and 940 permille, 18 splits
   * - withdrawn macro
     - 8 files clean (synthesis, routed netlist, DEF, GDS, LEF, three
       Liberty views)
   * - notch
     - 0 shapes in DEF and GDS
   * - frozen except list
     - PASS, 33 removed cells listed
   * - LEF against release 1.0's
     - equal: size 262.224 by 241.92 um, 227 pins with 569 shapes, 32
       obstruction shapes

Hand-off
--------

``make handoff`` in the clean clone (13 minutes) collected both levels of
release 1.0 with their checks, as in handoff-2, and then release 1.1's top
under ``build/handoff/alpm_top_stats/``: GDS, LEF, Liberty at SS, TT and FF,
netlists with and without supply pins, SPEF at each corner and the
stand-alone SDC of each mode. Its checks passed, among them the views
against sign-off at each corner (at most 0.6 ps optimistic, at the stream
inputs' hold at TT, and up to 67.3 ps pessimistic, at the result outputs'
setup at SS) and the LEF against release
1.0's. The manifest's head::

    release 1.1: alpm_top with the STATS command as a functional ECO on release 1.0's routed top
    ECO commit 410be57 (last change to eco flow/eco flow/eco.mk signoff/alpm_top_stats.toml designs/alpm_top_stats.json)
    partition: release 1.0's, in build/handoff/alpm_partition
    abstract against release 1.0's: check_lef_equal: equal; alpm_top, size 262.224 BY 241.92, 227 pins with 569 shapes, 32 obstruction shapes PASS
    commit ab729dac503272da5f5a2e7482715d53a62dc91d

The three SPEF files are one extraction, since the kit gives one set of RC
rules for every corner.

CI
--

``bash .ci/run`` with an empty ``HOME`` in another fresh clone of ab729da,
beside the release run, ended with ``13 passed, 0 failed`` after 16 minutes,
the ECO configuration's lock, design, bench, coverage and mutants among
them.

Not checked
-----------

``make check-faults`` (the planted faults of the project's checks) was not
run in this clone. The release's DRC ran on the command's sampled windows
(135 of 675).

The first clean run (82c425b)
-----------------------------

The first clean run of release 1.1, from a fresh clone of commit 82c425b
(p-release-2, t-release-2, s-release-1), passed ``alpm_partition`` and
``alpm_top`` with release 1.0's layouts, and failed ``alpm_top-stats`` on
its goal on nets routed again (1,874 against 1,600) and on a record of its
power written in a folder whose partition run was stale. The ECO's flat
timing check failed there on its make target, which timed the partition
alone for neither top, and passed once that was fixed (commit 2ed02a1).
``make handoff`` collected release 1.0 and refused release 1.1. The goal was
met by the kept reply beat of s-eco-18 (Release 1.1, ECO closure).
