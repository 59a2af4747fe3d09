Release 1.0 (p-release-1, t-release-1, handoff-2)
=================================================

The release was made as a new user would make it, from a fresh clone of commit 9aa0043 with no
``build/`` and an empty home folder, by the two commands that the README gives::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

Both ended with status 0 after 63 minutes in all. The README's commands were enough: nothing had to
be added to the checkout or the environment. The layouts are byte-identical to those of the clean
run (p-signoff-4, t-signoff-6), and every figure below equals that run's.

::

    SIGNOFF PASS alpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan shift: PASS, 3548 bits checked
    check_clock_tree: alpm_top slow tap spread 4.5 ps (limit 30) PASS
    check_ir_share: alpm_top drop/VSS drop 1.334% (limit 1.5%) PASS
    check_notch: alpm_top DEF 0 GDS 0 shapes in the notch PASS
    check_abstract_lef: notch 87.426 x 120.960 um at (174.798, 120.960), footprint 52862.2 um2, 0 obstruction shapes in the notch, deepest 0.000 um
    check_handoff_timing: shift SS working/hand-off (ps) setup 9407.1/9404.2 hold 33.6/30.9 ... largest difference 2.9 ps PASS
    check_top_views: FF key_inputs hold view 0.0269 sign-off 0.0274 difference -0.5 ps PASS

Both reports give ``"release": true`` and verdict PASS, and ``signoff/pending`` was empty. With the
release bars, the mutants were counted on each level's design bench alone: 27 of 30 over all modules
at both levels, 20 of 20 and 18 of 20 in control logic. The flat timing check's 16 comparisons with the levels all
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``alpm_partition``
     - ``alpm_top``
   * - setup at SS, hold at FF (ps)
     - +55.4, +11.7
     - +120.0, +9.4
   * - flat timing with the partitions, setup at SS and hold at FF (ps)
     - +51.1, +9.4
     -
   * - IR drop
     - 0.24%
     - 1.33% (1.57% summed)
   * - power on the bench workload
     - 37.6 mW
     - 189.9 mW
   * - logic cells, cell area
     - 8,677, 1,795 um²
     - 17,471, 3,951 um²
   * - coverage (lines, branches)
     - 100%, 100%
     - 99.4%, 98.5%

.. image:: top_release.png

.. image:: partition_release.png

The hand-off (handoff-2) collected each level's GDS, LEF, three timing views, two netlists, three
SPEF files and two stand-alone SDC files, with a manifest naming commit 9aa0043 without local
changes (Integration, Hand-off views). What rests on the SRAM's typical-only view and the assumed
6 mW a macro is an estimate; nothing else was left unchecked.
