Release 2.0, the base laid out anew with spares
===============================================

Both levels were laid out from the checkout with STATS in the RTL and the
spare stage after placement, on release 1.0's floorplans. Three layouts of
each level decided the plan (p-spare-1 to p-spare-3, t-spare-1 to
t-spare-3), and the sign-off command and every project check then ran on
the last one (p-signoff-5 and t-signoff-7, commit 4c2cbfd with the scan
shift fix of the next commit). All flow runs used four threads.

.. image:: spares_partition.png
   :width: 240

.. image:: spares_top.png
   :width: 480

The pictures show the spares alone, each cluster a small block of cells,
among the macros and the partition blocks (``make gds`` draws them as
``reports/spares.png`` with the final layout).

Runs that decided the plan
--------------------------

p-spare-1 placed the first plan (nine clusters in the partition, 16 at the
top) and failed sign-off's structure check on 23 undriven pins: the stage
tied only pins of signal type, and the clock pins of the spare flip-flops
and clock gates are of clock type. Its netlist also failed to read, because
a tie and its net had the same name::

    FAIL  structure    6 of 7 items passed, 36 s
            fail undriven: 23 undriven nets and pins not listed under [[allow]] what = "undriven": spare_band_flop_0.CLK, spare_band_gate_0.CLK, ...

The stage now connects clock pins too, and the tie nets are named
``spare_<cluster>_low_<n>``. In p-spare-2 every sign-off check of the
partition passed but the record.

t-spare-1 was the first top with STATS. Its LEF differed from release
1.0's in 145 pin shapes, all among the south and west pins, which the pin
placer had placed from release 1.0's netlist and now placed from the new
one::

    check_lef_equal: pin cfg_tdata[44]: shapes differs
    check_lef_equal: 145 differences; alpm_top, size 262.224 BY 241.92, 227 pins with 569 shapes, 32 obstruction shapes FAIL

The floorplan now places those pins from release 1.0's abstract, shape for
shape, and t-spare-2's floorplan has the same pins as release 1.0's. In
t-spare-2 the placed top failed the spare check on four repair buffers in
the channel between partitions 1 and 2, 36.6 to 41.5 um from the nearest
cluster against the 35 um reach.

The plan's review (Design review, Review of release 2.0) then showed the
same gap in general, and others: the channel floors of the partition, the
ends of the top's horizontal channel, and the management band's flip-flops
on the wrong clock. p-spare-3 and t-spare-3 carry the reviewed plan: 11
clusters in the partition and 20 at the top, placed so that every free site
lies within 18.5 um and 31.8 um of a centre, compare sets over the lanes
and the select, SLVT kinds in every set, and the band's flip-flops on both
clocks.

.. list-table:: Spares as built (``make check-spares`` on the routed layouts)
   :header-rows: 1

   * - level
     - clusters
     - spares
     - ties
     - area
     - worst logic cell from a centre
   * - partition (p-spare-3)
     - 11
     - 250
     - 48
     - 36.28 um2
     - 15.65 um (reach 20 um)
   * - top (t-spare-3)
     - 20
     - 408
     - 87
     - 57.98 um2
     - 30.55 um (reach 35 um)

Timing against releases 1.0 and 1.1
-----------------------------------

.. list-table:: Worst slack at sign-off, functional mode
   :header-rows: 1

   * - level
     - check
     - release 1.0 (p-release-1, t-release-1)
     - release 1.1 (s-release-2)
     - release 2.0 (p-signoff-5, t-signoff-7)
   * - partition
     - setup at SS
     - +55.4 ps
     - +55.4 ps (release 1.0's)
     - +73.4 ps
   * - partition
     - hold at FF
     - +11.7 ps
     - +11.7 ps
     - +12.5 ps
   * - partition
     - hold at SS
     - +15.0 ps
     - +15.0 ps
     - +12.8 ps
   * - top
     - setup at SS
     - +120.0 ps
     - +82.9 ps
     - +73.9 ps
   * - top
     - hold at FF
     - +9.4 ps
     - +6.5 ps
     - +7.9 ps
   * - top
     - hold at SS
     - +33.4 ps
     - +21.2 ps
     - +31.8 ps
   * - flat
     - setup at SS
     - +51.1 ps
     - +51.1 ps
     - +63.5 ps
   * - flat
     - hold at FF
     - +9.4 ps
     - +6.5 ps
     - +7.9 ps

The top's worst setup path is the hit count's carry, from
``u_hit_count.count[1]`` to ``count[47]`` (+73.9 ps), which release 1.0 did
not have; release 1.1's worst was the lookup count's carry (+82.9 ps).
Release 1.0's worst paths were the key ports into the key port's
``stage_index_enable`` registers (+120.0 ps). The table gives the sign-off
slack of the endpoints that lost most, from each run's own timing of every
endpoint.

.. list-table:: Setup slack at SS of release 1.0's tightest logic
   :header-rows: 1

   * - endpoint
     - release 1.0
     - release 1.1
     - release 2.0
   * - ``u_sequencer.state[1]``
     - +177.5 ps
     - +142.2 ps
     - +92.1 ps
   * - ``u_sequencer.state[0]``
     - +213.0 ps
     - +214.7 ps
     - +94.3 ps
   * - ``u_key_port.stage_index_enable[0]``
     - +139.3 ps
     - +135.8 ps
     - +106.2 ps
   * - ``u_index_memory.stage_match_upper``
     - +196.0 ps
     - +196.0 ps
     - +138.2 ps

The sequencer's next-state logic decodes STATS since release 1.1, and in
2.0 it is synthesized and placed as one cone, where release 1.1 kept
release 1.0's placement. The upper pivot compare's register stands 30 um
south of the index macros' lane in 2.0, among the sequencer's cells, and
its path runs from the lane across to x 144 um and down. These paths are
release 1.0's logic placed anew around the statistics counters, which the
placer put beside the sequencer (x about 106 um, y about 179 um), and no
cell of them was moved by the spare stage.
The top's worst hold path at FF runs from ``u_key_port.stage_op[2]`` to
``u_index_memory.address_slot`` (+7.9 ps), between 1.0's +9.4 ps and 1.1's
+6.5 ps. The partition's setup margin grew by 18 ps, on the sort network's
stage registers as before.

No margin was given to spares on a critical path's sites. The spare stage
moved 90 of the partition's 10,391 placed cells, by at most 0.81 um, and
134 of the top's 25,827, by at most 1.35 um. Of the partition's 200 worst
setup paths after routing, three hold a cell that the stage moved (by at
most 0.81 um), and the worst of them has +67.9 ps against the level's
+56.6 ps in the routing stage's timing. No cell of the top's worst paths
(the hit count's carry, the sequencer's state, the key port's index
enables, the upper pivot compare) was moved. The same layouts were also
run with an empty spare plan, from the same placed databases, to the
routing stage (partition) and the clock-tap ECO (top):

.. list-table:: Routing-stage worst slack with and without the spares (router's timer)
   :header-rows: 1

   * - level
     - spares
     - setup at SS
     - hold
   * - partition
     - none
     - +44.1 ps
     - +12.6 ps
   * - partition
     - p-spare-3
     - +56.6 ps
     - +10.5 ps
   * - top
     - none
     - +48.2 ps
     - +10.0 ps
   * - top
     - t-spare-3
     - +63.6 ps
     - +8.3 ps

The runs with spares come out ahead on setup at both levels and within
2 ps on hold. The difference lies within the run-to-run spread of the
clock tree and repair stages (the partition's routed setup ranged from
+50.7 to +103.7 ps over p-spare-1 to p-spare-3), so the spares cost no
measurable margin.

The top's clock taps spread 23.1, 23.8 and 22.7 ps at SS, TT and FF
(limit 30 ps), against 4.5, 7.1 and 9.0 ps in release 1.0. The top's
registers arrive 10 ps earlier than in release 1.0 (447.2 against 457.5 ps
at the tree stage), so no delay buffer was added at the register tap, and
the taps of partitions 0 and 3, the farthest from the root, stay 10 to
11 ps late after the ECO stage has sized their drivers to the largest
buffer. The run without spares left partition 1's tap 11.5 ps late in the
same way, so the step is the tap procedure's: one delay buffer is a coarser
step than the driver sizes can make up. The partition's own tree matches
its views within 1.6 ps.

Other figures
-------------

- IR drop: partition 0.231% and 0.237% (VDD, VSS), top 1.315% and 1.335%,
  together 1.546% and 1.572% (limit 2.5%); release 1.0 gave 0.24%, 1.33%
  and 1.57%.
- Power at the bench's workload: partition 37.6 mW (37.6 in 1.0), top
  190.2 mW (189.9 in 1.0, 190.1 in 1.1), 35.3 mW of it the macros' assumed
  power in each partition; the spares' leakage and clock pins do not move
  the figures at their precision.
- SLVT share at placement: partition 4.3% of logic cells (4.4% with the
  spares), top 0.3% (0.5%).
- Scan: partition chains 677, 677, 677 and 675; top chains 0 to 7 of 2,015
  to 2,018 flip-flops and chain 8 of 762, with 16 spare flip-flops in each
  partition and 29 at the top on no chain; the scan shift check passed at
  both levels (1,026 and 3,570 bits).
- Both levels' LEFs equal release 1.0's (200 pins and 12 obstruction
  shapes, 227 pins and 32 obstruction shapes).

Not checked
-----------

No metal-only change was made on these layouts, so the use of a spare
flip-flop in a gated group, the stitching of a used spare and the cost of a
fix on routed wires are unrun; the cost figures of Spare cells come from
lumped loads. The endpoint slack distribution behind the reach was timed by
the router's timer on the routing stage's extraction, not by sign-off.

Clean run of make signoff
-------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
f2f154e with an empty build folder, from 05:02 to 06:13 (1 hour 10
minutes at four threads and four jobs), while CI ran beside it for its
first 13 minutes. It exited 0::

    SIGNOFF PASS alpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are p-release-4 and t-release-4. Both final DEFs are byte for byte
those of p-spare-3 and t-spare-3 (5881672e… and 263e20d6…), so the figures
above are the release's. Every project check passed, among them::

    check_lef_equal: equal; alpm_partition, size 81.648 BY 112.32, 200 pins with 249 shapes, 12 obstruction shapes PASS
    check_lef_equal: equal; alpm_top, size 262.224 BY 241.92, 227 pins with 569 shapes, 32 obstruction shapes PASS
    check_spares: alpm_top final.odb clean
    scan shift: PASS, 3570 bits checked
    key_stage_slot: PASS 0 89

``make handoff`` (handoff-4, 6 minutes) collected both levels, with each
LEF equal to release 1.0's and the views at most 3.0 ps optimistic against
sign-off. ``make check-faults FAULT_CASES=all`` on the same build
ran from 06:22 to 06:50 and ended::

    plant_faults: 39 faults caught, 0 runs wrong PASS

over 20 cases: every project check that ``make signoff`` and CI run, the
spare check at both levels on the placed and routed databases, the LEF
check at both levels, the clock tree, the bench figures and the flow's log
check among them (Planted faults in the project's own checks). CI's
command (``.ci/run`` with an empty HOME) passed at commit b6d92df, whose
code is the release's with the mutant proofs' later fix, with 12 steps in
10 minutes.
