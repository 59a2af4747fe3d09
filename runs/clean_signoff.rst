Clean sign-off run (p-signoff-4, t-signoff-6)
=============================================

Both levels were rebuilt from a fresh clone of commit e72bf8a, with an empty ``build/``, by one
command::

    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It built the kit, synthesized and laid out the partition and its abstracts, then the top through
its clock-tap ECO and its abstracts, ran the sign-off command at both levels and every project
check. It ran for 39 minutes 48 seconds and ended with status 0. The partition's DEF and the top's final DEF came out byte-identical to those of
p-signoff-3 and t-signoff-5, which were laid out from the same scripts before they were committed.
The command recorded the figures in ``signoff.csv``.

::

    SIGNOFF PASS alpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS alpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan shift: PASS, 1026 bits checked
    check_floorplan: alpm_partition clean
    PASS alpm_partition SLVT share: 4.3% (400 SLVT of 9304 cells, 760 LVT, 8144 RVT), limit 25%
    flat_timing: setup func slow partition registers 51.1 ps flat, 51.0 ps alone, difference +0.1 ps (limit 10) PASS
    flat_timing: setup func fast top registers 304.6 ps flat, 301.1 ps alone, difference +3.5 ps (limit 10) PASS
    flat_timing: hold func fast top registers 9.4 ps flat, 9.4 ps alone, difference +0.0 ps (limit 10) PASS
    check_clock_tree: alpm_partition slow min insertion delay 213.6 ps, view 215.2 ps, difference -1.6 ps (limit 10) PASS
    check_clock_tree: alpm_top slow tap spread 4.5 ps (limit 30) PASS
    check_ir_share: alpm_top drop/VSS drop 1.334% (limit 1.5%) PASS
    check_figures: bench_latency_cycles 9 (at most 10) PASS
    check_notch: alpm_top DEF 0 GDS 0 shapes in the notch PASS
    scan shift: PASS, 3548 bits checked
    check_floorplan: alpm_top clean
    PASS alpm_top SLVT share: 0.0% (10 SLVT of 21506 cells, 384 LVT, 21112 RVT), limit 25%

Figures against the README's
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (p-signoff-2, t-signoff-3)
     - this run
   * - partition setup at SS, hold at FF (ps)
     - +52.7, +12.1
     - +55.4, +11.7
   * - top setup at SS, hold at FF (ps)
     - +99.7, +7.6
     - +120.0, +9.4
   * - flat setup at SS, hold at FF (ps)
     - +36.8, +0.6
     - +51.1, +9.4
   * - flat against the levels, worst difference (ps)
     - -48.8 (top, setup at SS, between registers)
     - +7.9 (top, setup in shift mode at SS)
   * - partition view against its tree, worst (ps)
     - +60.1
     - -1.6
   * - top tap spread at SS, TT, FF (ps)
     - 64.8, 44.4, 32.5 (old definition)
     - 4.5, 7.1, 9.0
   * - partition mutants by its design bench alone
     - 25 of 30 (chip bench)
     - 27 of 30 all, 20 of 20 control (its own bench)
   * - coverage, partition and top (lines, branches)
     - 100%, 100%; 99.4%, 98.5%
     - 100%, 100%; 99.4%, 98.5%
   * - IR drop, partition and top
     - 0.24%, 1.33%
     - 0.24%, 1.33% (1.57% summed)
   * - top power
     - 183.1 mW
     - 189.9 mW
   * - cells: partition, top
     - 8,677, 17,453
     - 8,677, 17,471
   * - die area: partition, top (um²)
     - 9,170.7, 63,437
     - 9,170.7, 63,437 (goals 9,220 and 63,760)

The top's power rose by 6.8 mW, four times the partition's rise from 35.9 to 37.6 mW: the top takes
each partition's power from the partition's own run, whose activity now comes from the partition's
own bench (commit 669138e), with denser traffic than the chip bench gives one partition.

Nothing was left unchecked by the run. The SRAM macros have a typical-only timing view and an
assumed 6 mW each, so timing, power and IR drop through them are estimates.
