Runs
====

Each row is one run of the flow. Timing is setup at the slow corner (SS, 0.63 V, 100 C) in
functional mode with the constraints' derates and uncertainty, on ideal clocks up to placement.
Routed runs are timed by sign-off on extracted wires and the built tree, with hold at FF. Figures
that pass through the bucket macros rest on their typical-only view and are estimates.
``signoff.csv`` holds the figures of the last recorded sign-off run of each level, as written by
``signoff run --record``.

A routed run's row is printed from its own reports by ``scripts/run_row.py``, for example
``python3 scripts/run_row.py --run t-signoff-3 --level alpm_top --record top_signoff.rst``. It
reads the sign-off report and timing table of the run and the routing stage's reports of the level,
and fails when one of them is missing. Overflow counts the tracks by which global routing exceeds
the capacity left after the layer adjustment. A figure that an older run did not record is marked
so. The commit is given where the run record names it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
     - commit
     - record
   * - p-synth-1
     - alpm_partition
     - synthesis
     - +4 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 1,396 cells, 2,809 macros
     - not recorded
     - ``partition_first_synthesis.rst``
   * - p-place-1
     - alpm_partition
     - global placement
     - 0 (worst +159.7)
     - 0
     - +22.9
     - 0
     - not run
     - 1,665 cells, 2,809 macros
     - not recorded
     - ``partition_first_placement.rst``
   * - p-route-1
     - alpm_partition
     - detailed routing
     - 0 (worst +98.6, sign-off)
     - 0
     - +8.2
     - 0
     - 0 router violations, decks not run
     - not recorded
     - not recorded
     - ``partition_first_route.rst``
   * - p-route-2
     - alpm_partition
     - sign-off
     - 0 (worst +59.0, sign-off)
     - 0
     - +4.0
     - 0
     - 0, decks pass
     - not recorded
     - not recorded
     - ``partition_first_route.rst``
   * - p-route-3
     - alpm_partition
     - sign-off
     - 0 (worst +29.7, sign-off)
     - 0
     - +12.6
     - 0
     - 0, decks pass
     - 1,801 cells, 2,809 macros
     - not recorded
     - ``partition_first_route.rst``
   * - t-place-1
     - alpm_top
     - global placement
     - -22.0 (estimate)
     - -240.6
     - not recorded
     - 628 tracks
     - not run
     - 3,151 cells, 4 macros, 4 partitions
     - not recorded
     - ``top_first_placement.rst``
   * - t-place-2
     - alpm_top
     - global placement
     - 0 (worst +140.1, estimate)
     - 0
     - -18.9 (ideal clocks)
     - 0
     - not run
     - 3,139 cells, 4 macros, 4 partitions
     - not recorded
     - ``top_first_placement.rst``
   * - t-place-3
     - alpm_top
     - global placement
     - 0 (worst +72.5, estimate)
     - 0
     - -21.9 (ideal clocks)
     - 0
     - not run
     - 3,147 cells, 4 macros, 4 partitions
     - not recorded
     - ``top_first_placement.rst``
   * - t-route-1
     - alpm_top
     - detailed routing, stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - no pin access on partition 3
     - not recorded
     - not recorded
     - ``top_first_route.rst``
   * - t-route-2
     - alpm_top
     - detailed routing
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 98 router violations
     - not recorded
     - not recorded
     - ``top_first_route.rst``
   * - t-route-3
     - alpm_top
     - routing, sign-off timing
     - 0 (worst +57.1, sign-off)
     - 0
     - +9.4
     - 0
     - 0
     - not recorded
     - not recorded
     - ``top_first_route.rst``
   * - t-route-4
     - alpm_top
     - routing, sign-off timing and IR drop
     - 0 (worst +96.7, sign-off)
     - 0
     - +8.8
     - 0
     - 0
     - 24,184 cells
     - not recorded
     - ``top_first_route.rst``
   * - t-route-5
     - alpm_top
     - routing, sign-off IR drop
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - not recorded
     - ``top_first_route.rst``
   * - t-route-6
     - alpm_top
     - routing, sign-off IR drop
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - not recorded
     - ``top_first_route.rst``
   * - t-route-7
     - alpm_top
     - sign-off
     - 0 (worst +129.9, sign-off)
     - 0
     - +9.1
     - 0
     - 0 router, decks fail (grid via stacks)
     - 25,345 cells, 3,981 um²
     - not recorded
     - ``top_first_route.rst``
   * - t-route-8
     - alpm_top
     - detailed routing, part of sign-off
     - 0 (worst +128.3, sign-off)
     - 0
     - +9.5
     - 0
     - 0 router, decks stopped partway, IR drop fails (VSS 2.02%)
     - not recorded
     - not recorded
     - ``top_grid_stacks.rst``
   * - t-route-9
     - alpm_top
     - detailed routing, part of sign-off
     - 0 (worst +128.5, sign-off)
     - 0
     - +9.1
     - 0
     - 0 router, decks fail on M4.S.2 inside the partition (6)
     - not recorded
     - not recorded
     - ``top_grid_stacks.rst``
   * - p-signoff-1
     - alpm_partition
     - sign-off, SIGNOFF PASS
     - 0 (worst +42.5, sign-off)
     - 0
     - +11.8
     - 0
     - 0 router, 0 deck markers beyond the stock rules
     - 8,677 logic cells, 1,812 um² of cells, core 8,351 um²
     - 4232655
     - ``partition_signoff.rst``
   * - p-signoff-2
     - alpm_partition
     - sign-off, SIGNOFF PASS
     - 0 (worst +52.7, sign-off)
     - 0
     - +12.1
     - 0
     - 0 router, 0 deck markers beyond the stock rules
     - 8,677 logic cells, 1,811 um² of cells, core 8,351 um²
     - 0a1bf85
     - ``partition_signoff.rst``
   * - t-signoff-1
     - alpm_top
     - sign-off, levels and drc fail
     - 0 (worst +128.5, sign-off)
     - 0
     - +9.1
     - 0
     - M4.S.2 6 markers inside a partition
     - not recorded
     - not recorded
     - ``top_signoff.rst``
   * - t-signoff-2
     - alpm_top
     - sign-off, stopped on a port buffer
     - not recorded
     - 0
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - ``top_signoff.rst``
   * - t-signoff-3
     - alpm_top
     - sign-off, SIGNOFF PASS
     - 0 (worst +99.7, sign-off)
     - 0
     - +7.6
     - 23 tracks over the adjusted capacity
     - 0 router, 0 deck markers beyond the stock rules, 1 left in the route stage's own report
     - 17,453 logic cells, 3,912 um² of cells, die 63,437 um²
     - 55daf72
     - ``top_signoff.rst``
   * - handoff-1
     - both
     - hand-off views of t-signoff-3 and p-signoff-2, top's LEF and timing views
     - as t-signoff-3 (views at most 4.2 ps optimistic)
     - 0
     - as t-signoff-3
     - n/a
     - notch check fails: 6 shapes up to 0.101 um into the notch
     - as t-signoff-3
     - e68296b
     - ``top_views.rst``
   * - p-signoff-3
     - alpm_partition
     - sign-off, SIGNOFF PASS
     - 0 (worst +55.4, sign-off)
     - 0
     - +11.7
     - 0
     - 0 router, 0 deck markers beyond the stock rules
     - 8,677 logic cells, 1,795 um² of cells, core 8,351 um²
     - d9c81d3
     - ``clock_tree_views.rst``
   * - t-signoff-4
     - alpm_top
     - sign-off, SIGNOFF PASS
     - 0 (worst +119.2, sign-off)
     - 0
     - +7.3
     - 7 tracks over the adjusted capacity
     - 0 router, 0 deck markers beyond the stock rules
     - 17,471 logic cells, 3,942 um² of cells, die 63,437 um²
     - b6fd773
     - ``clock_tree_views.rst``
   * - t-signoff-5
     - alpm_top
     - sign-off, fails record
     - 0 (worst +120.0, sign-off)
     - 0
     - +9.4
     - 7 tracks over the adjusted capacity
     - 0 router, 0 deck markers beyond the stock rules
     - 17,471 logic cells, 3,951 um² of cells, die 63,437 um²
     - 3908e23
     - ``clock_tree_views.rst``
   * - p-signoff-4
     - alpm_partition
     - sign-off, SIGNOFF PASS
     - 0 (worst +55.4, sign-off)
     - 0
     - +11.7
     - 0
     - 0 router, 0 deck markers beyond the stock rules
     - 8,677 logic cells, 1,795 um² of cells, core 8,351 um²
     - e72bf8a
     - ``clean_signoff.rst``
   * - t-signoff-6
     - alpm_top
     - sign-off, SIGNOFF PASS
     - 0 (worst +120.0, sign-off)
     - 0
     - +9.4
     - 7 tracks over the adjusted capacity
     - 0 router, 0 deck markers beyond the stock rules
     - 17,471 logic cells, 3,951 um² of cells, die 63,437 um²
     - e72bf8a
     - ``clean_signoff.rst``
   * - p-release-1
     - alpm_partition
     - release sign-off, SIGNOFF PASS
     - 0 (worst +55.4, sign-off)
     - 0
     - +11.7
     - 0
     - 0 router, 0 deck markers beyond the stock rules
     - 8,677 logic cells, 1,795 um² of cells, core 8,351 um²
     - 9aa0043
     - ``release.rst``
   * - t-release-1
     - alpm_top
     - release sign-off, SIGNOFF PASS
     - 0 (worst +120.0, sign-off)
     - 0
     - +9.4
     - 7 tracks over the adjusted capacity
     - 0 router, 0 deck markers beyond the stock rules
     - 17,471 logic cells, 3,951 um² of cells, die 63,437 um²
     - 9aa0043
     - ``release.rst``
   * - handoff-2
     - both
     - hand-off views of t-release-1 and p-release-1, with their checks
     - as t-release-1 (top's views at most 0.6 ps optimistic)
     - 0
     - as t-release-1
     - n/a
     - notch check passes: 0 shapes in DEF and GDS
     - as t-release-1
     - 9aa0043
     - ``top_views.rst``
   * - s-eco-1
     - alpm_top-stats
     - ECO stage on an older top that the working folder held, not
       t-release-1's; routed; frozen check only
     - -3.46 (the stage's own timing, not sign-off)
     - not recorded
     - +7.01 (the stage's own timing)
     - 201 after incremental global routing, before the reroute around it
     - 1 router violation
     - 813 cells added, 217 removed
     - 7c00f7a
     - ``stats_eco.rst``
   * - s-eco-8
     - alpm_top-stats
     - ECO on t-release-1's layout, routed; sign-off
     - +101.5 (sign-off)
     - 0
     - +7.0
     - not recorded
     - 0 (sign-off drc passed)
     - 762 cells added, 215 removed (the stage's counts); equiv failed on
       73 registers
     - not committed (stage of 1dc3749 without its last fixes)
     - ``stats_eco_closure.rst``
   * - s-eco-16
     - alpm_top-stats
     - ECO on t-release-1's layout, routed; sign-off with ``--record``
     - +68.5 (sign-off)
     - 0
     - +5.2
     - not recorded
     - 0 (sign-off drc passed)
     - 958 cells added, 232 removed, 1,874 nets routed again (goal 1,600)
     - 82c425b
     - ``stats_eco_closure.rst``
   * - s-eco-17
     - alpm_top-stats
     - ECO on t-release-1's layout with the reply beat kept, routed; frozen
       check only
     - +56.8 (the stage's own timing, not sign-off)
     - not recorded
     - +7.0 (the stage's own timing)
     - not recorded
     - not judged
     - 798 cells added, 33 removed, 1 moved, 1,195 nets routed again
     - not committed (797b930 without the repair stage's earlier lock)
     - ``stats_eco_closure.rst``
   * - s-eco-18
     - alpm_top-stats
     - ECO on t-release-1's layout, routed; sign-off with ``--record``
     - +82.9 (sign-off)
     - 0
     - +6.5
     - not recorded
     - 0 (sign-off drc passed)
     - 799 cells added, 33 removed, 0 moved, 1,190 nets routed again
     - 797b930
     - ``stats_eco_closure.rst``
   * - p-release-2, t-release-2, s-release-1
     - all three
     - clean ``make signoff SIGNOFF_FLAGS=--release`` of 82c425b
     - +55.4, +120.0, +68.5 (sign-off)
     - 0
     - +11.7, +9.4, +5.2
     - as p-release-1, t-release-1 and s-eco-16
     - 0 (sign-off drc passed)
     - PASS, PASS, FAIL (goal nets_rerouted 1,874; record)
     - 82c425b
     - ``release_1_1.rst``
   * - p-release-3, t-release-3, s-release-2
     - all three
     - clean ``make signoff SIGNOFF_FLAGS=--release`` of ab729da
     - +55.4, +120.0, +82.9 (sign-off)
     - 0
     - +11.7, +9.4, +6.5
     - as p-release-1, t-release-1 and s-eco-18
     - 0 (sign-off drc passed)
     - PASS, PASS, PASS (release bars)
     - ab729da
     - ``release_1_1.rst``
   * - handoff-3
     - all three
     - ``make handoff`` after p-release-3, t-release-3 and s-release-2:
       release 1.0's views and release 1.1's top
     - as the sign-off runs (release 1.1's views at most 0.6 ps
       optimistic)
     - 0
     - as the sign-off runs
     - n/a
     - LEF of release 1.1 equal to release 1.0's
     - as s-release-2
     - ab729da
     - ``release_1_1.rst``
   * - p-spare-1
     - alpm_partition
     - detailed routing, first spare plan (nine clusters)
     - +50.7 (routing stage)
     - 0
     - +13.2
     - 0
     - 0
     - 4,668 (placed), spares 23.2
     - 3edc39e
     - ``release_2_0.rst`` (spare clock pins left open: structure fails)
   * - p-spare-2
     - alpm_partition
     - detailed routing, spare clocks wired
     - +103.7 (routing stage)
     - 0
     - +13.0
     - 0
     - 0
     - as p-spare-1
     - 3edc39e with the stage's clock pin fix
     - ``release_2_0.rst``
   * - t-spare-1
     - alpm_top
     - clock-tap ECO, first top with STATS and spares
     - +43.5 (routing stage)
     - 0
     - +9.0
     - 0
     - 0
     - not recorded
     - 3edc39e with the stage's clock pin fix
     - ``release_2_0.rst`` (145 pin shapes differ from release 1.0's LEF)
   * - t-spare-2
     - alpm_top
     - clock-tap ECO, south and west pins from release 1.0's abstract
     - +71.6 (routing stage)
     - 0
     - +9.6
     - 0
     - 0
     - not recorded
     - 4c2cbfd's floorplan with the 16-cluster plan
     - ``release_2_0.rst`` (placed spare check fails, 41.5 um against 35)
   * - p-spare-3, p-signoff-5
     - alpm_partition
     - reviewed spare plan (eleven clusters); sign-off
     - +56.6 (routing stage), +73.4 (sign-off)
     - 0
     - +12.5
     - 0
     - 0 (sign-off drc passed)
     - 4,700 (routed), spares and ties 36.3
     - 4c2cbfd
     - ``release_2_0.rst`` (sign-off: every check but record, then recorded)
   * - t-spare-3, t-signoff-7
     - alpm_top
     - reviewed spare plan (twenty clusters); sign-off
     - +63.6 (routing stage), +73.9 (sign-off)
     - 0
     - +7.9
     - 0
     - 0 (sign-off drc passed)
     - 43,668 (routed), spares and ties 58.0
     - 4c2cbfd
     - ``release_2_0.rst`` (sign-off: every check but levels and record,
       then recorded)
   * - p-release-4, t-release-4
     - both
     - clean ``make signoff SIGNOFF_FLAGS=--release`` of f2f154e
     - +73.4, +73.9 (sign-off)
     - 0
     - +12.5, +7.9
     - as p-spare-3 and t-spare-3 (the same DEFs)
     - 0 (sign-off drc passed)
     - PASS, PASS (release bars)
     - f2f154e
     - ``release_2_0.rst``
   * - handoff-4
     - both
     - ``make handoff`` after p-release-4 and t-release-4
     - as the sign-off runs (views at most 3.0 ps optimistic)
     - 0
     - as the sign-off runs
     - n/a
     - both LEFs equal to release 1.0's
     - as p-release-4 and t-release-4
     - f2f154e
     - ``release_2_0.rst``
   * - t21-metal-1, t21-check-1
     - alpm_top, release 2.1
     - metal-only stage on t-spare-3's routed top (13 spares, 32 nets);
       sign-off by groups before the testbench's patch
     - +73.8 (sign-off); header bits +127.4 and +130.7
     - 0
     - +7.9
     - n/a (no cell placed)
     - 0 router violations (sign-off drc passed)
     - 0 cells added, removed, moved or resized; 32 nets rerouted
     - 29f3ce4
     - ``release_2_1.rst`` (power failed on release 2.0's bench only)
   * - p-release-5, t-release-5, t21-release-1
     - all three
     - clean ``make signoff SIGNOFF_FLAGS=--release`` of 4ac83dc
     - +73.4, +73.9, +73.8 (sign-off)
     - 0
     - +12.5, +7.9, +7.9
     - as p-spare-3 and t-spare-3, and t21-metal-1 (the same DEFs)
     - 0 (sign-off drc passed)
     - PASS, PASS, PASS (release bars)
     - 4ac83dc
     - ``release_2_1.rst``
   * - handoff-5
     - release 2.1
     - ``make handoff`` after p-release-5 and t21-release-1
     - as the sign-off runs (views at most 3.0 ps optimistic)
     - 0
     - as the sign-off runs
     - n/a
     - both LEFs equal to release 1.0's
     - the partition's and release 2.1's top's views
     - 4ac83dc
     - ``release_2_1.rst``
   * - p30-place-1, t30-place-1
     - both
     - placement at 833 ps, release 2.1's flow, the partition's die held to release 1.0's
     - +56.4 partition; -110.4 top (the partitions' latency on ideal clocks), -2.9 split select
     - not judged
     - not timed
     - n/a
     - n/a
     - partition 52.7% starting utilization
     - b2eda9e
     - ``release_3_0.rst``
   * - p30-signoff-1, t30-route-2
     - both
     - routed with the flow unchanged; partition whole sign-off, top timing
     - +28.3, +22.7 (sign-off)
     - 0
     - +13.3, +7.8
     - 0
     - 0 (router)
     - as above
     - b2eda9e
     - ``release_3_0.rst``
   * - t30-exp-1, t30-exp-2, p30-exp-3
     - both
     - the tree and route stages with SLVT at the top and a 20 ps margin
     - top +26.8 and +33.2, partition +38.8 (router's extraction)
     - 0
     - +8.6 to +14.1
     - 0
     - 0 (router)
     - top SLVT 6.5% and 4.7%, partition 1.1%
     - c2878f4
     - ``release_3_0.rst``
   * - p30-signoff-2, t30-signoff-1
     - both
     - the VT fix; whole sign-off
     - +45.7, +56.6 at most (sign-off timing passed)
     - 0
     - +13.6, +7.9
     - 0
     - 0
     - top SLVT 4.2%
     - c2878f4
     - ``release_3_0.rst`` (top open on the testbench's faults; flat timing found the view 11.2 ps slow)
   * - t30-route-4
     - alpm_top
     - views on sign-off's extraction
     - +37.5 (router's extraction)
     - 0
     - +7.4
     - 0
     - 0 (router)
     - inputs 270.8 ps and outputs 463.7 ps against the budgets
     - 3bcf942
     - ``release_3_0.rst``
   * - p30-signoff-4, t30-signoff-2, t30-signoff-3
     - both
     - budgets of 300 and 500 ps; whole sign-off
     - +42.6, +56.6 (sign-off)
     - 0
     - +12.0, +7.9
     - 0
     - 0 (sign-off drc passed)
     - 1,852.5 and 4,153.9 um² of cells
     - 4471618
     - ``release_3_0.rst``: PASS, and OPEN at the top on the testbench's faults
   * - t30-1000-1
     - alpm_top
     - the same layout as the 1.0 GHz part
     - +223.6 (sign-off)
     - 0
     - +7.9
     - 0
     - 0 (sign-off drc passed)
     - 200.6 mW, IR drop 1.34%
     - 4471618
     - ``release_3_0.rst``: SIGNOFF PASS
   * - handoff-6
     - release 3.0
     - ``make handoff`` after p30-signoff-4 and t30-signoff-3
     - as the sign-off runs (views at most 3.6 ps optimistic)
     - 0
     - as the sign-off runs
     - n/a
     - both LEFs equal to release 1.0's
     - both levels' views
     - a949803 (the top's at a3898dd, with documents changed)
     - ``release_3_0.rst``
   * - p30-release-1, t30-release-1
     - both
     - clean ``make signoff SIGNOFF_FLAGS=--release`` of 243ebbc (1 hour 15 minutes)
     - +42.6, +56.6 (sign-off)
     - 0
     - +12.0, +7.9
     - as p30-signoff-4 and t30-signoff-3 (the same DEFs)
     - 0 (sign-off drc passed)
     - PASS (release bars); FAIL on the testbench's faults and the budget, each listed
     - 243ebbc
     - ``release_3_0.rst``
   * - t30-route-6, t30-signoff-4, t30-signoff-5
     - alpm_top
     - the tree and routing stages again with the partition budgets held in the repair; whole sign-off with the mended testbench
     - +40.7 (sign-off)
     - 0
     - +7.9
     - 16 (on 16 gcell edges over the adjusted capacity, all with free tracks)
     - 0 (sign-off drc passed)
     - 4,135.7 um² of cells; inputs 223.2 ps, outputs 395.6 ps against the budgets
     - 119b854 (layout); 653d094 and 54ed473 for t30-signoff-4 and -5
     - ``release_3_0.rst``: SIGNOFF PASS (t30-signoff-5; t30-signoff-4 failed on pending rows with no miss under them)
   * - p30-1000-1, t30-1000-2
     - both
     - the release 3.0 layouts as the 1.0 GHz part
     - +209.6, +207.7 (sign-off)
     - 0
     - +12.0, +7.9
     - as t30-route-6
     - 0 (sign-off drc passed)
     - 37.6 and 200.5 mW, top IR drop 1.34%
     - d7d9b27
     - ``release_3_0.rst``: SIGNOFF PASS, SIGNOFF PASS
   * - p30-release-2, t30-release-2
     - both
     - clean ``make signoff SIGNOFF_FLAGS=--release`` of 5bd0725 (1 hour 15 minutes)
     - +42.6, +40.7 (sign-off)
     - 0
     - +12.0, +7.9
     - as p30-signoff-4 and t30-route-6 (the same DEFs)
     - 0 (sign-off drc passed)
     - PASS, PASS (release bars); every project check passed
     - 5bd0725
     - ``release_3_0.rst``
   * - handoff-7
     - release 3.0
     - ``make handoff`` after p30-release-2 and t30-release-2
     - as the sign-off runs (views at most 2.0 ps optimistic)
     - 0
     - as the sign-off runs
     - n/a
     - both LEFs equal to release 1.0's
     - both levels' views
     - 8d1e05f (layout inputs of 5bd0725)
     - ``release_3_0.rst``
   * - pw-route-1
     - alpm_partition (derivative)
     - routed, from the derivative's first floorplan: one 256x256 macro against the west edge, MY
     - +35.3 (router)
     - 0
     - +14.3 (router)
     - 0
     - 0
     - 1,848.2 um² of cells, 2,793 um² macro
     - 875d037
     - ``release_4_0.rst``: first route; SIGNOFF PASS at alpm_partition_wide (pw-signoff-2)
   * - tw-signoff-1
     - alpm_top (derivative)
     - release 3.0's routed top with pw-route-1's partitions
     - +40.7 (sign-off)
     - 0
     - +7.9
     - as t30-route-6
     - 20 (M4.S.2 at the partitions' macro pin edge)
     - 162.4 mW
     - ec782d3
     - ``release_4_0.rst``: SIGNOFF FAIL on drc and the record; the last M5 strap over the macro moved
   * - pw-route-2, pw-signoff-3
     - alpm_partition (derivative)
     - routed again from the grid with thirty M5 pairs over the macro
     - +43.9 (sign-off)
     - 0
     - +12.6
     - 0 (no gcell over capacity)
     - 0 (sign-off drc passed)
     - 1,848.1 um² of cells; 30.0 mW; IR drop 0.249%; view latency -6.7 ps at SS
     - d55240f
     - ``release_4_0.rst``: SIGNOFF PASS
   * - tw-signoff-2
     - alpm_top (derivative)
     - release 3.0's routed top with pw-route-2's partitions
     - +40.7 (sign-off)
     - 0
     - +7.9
     - as t30-route-6
     - 0 (sign-off drc passed)
     - 162.4 mW; IR drop 1.41%, 1.66% with the partition's; flat within 4.8 ps; taps 17.9, 12.5, 10.8 ps
     - d55240f
     - ``release_4_0.rst``: SIGNOFF PASS; every check of the derivative passed
   * - pw-release-1, tw-release-1, p30-release-3, t30-release-3
     - both slices
     - clean ``make signoff SIGNOFF_FLAGS=--release`` of 64ab093 (1 hour 28 minutes)
     - +43.9, +40.7, +42.6, +40.7 (sign-off)
     - 0
     - +12.6, +7.9, +12.0, +7.9
     - as pw-route-2 and t30-route-6; release 3.0's DEFs byte for byte (215533ff, 715bbd1f)
     - 0 (sign-off drc passed)
     - PASS at all four levels (release bars); every project check of both slices passed
     - 64ab093
     - ``release_4_0.rst``
   * - p30-1000-2, t30-1000-3
     - alpm_partition, alpm_top
     - the release build's standard layouts as the 1.0 GHz part
     - +209.6, +207.7 (sign-off)
     - 0
     - +12.0, +7.9
     - as p30-release-3 and t30-release-3
     - 0 (sign-off drc passed)
     - PASS, PASS
     - 64ab093
     - ``release_4_0.rst``
   * - handoff-8
     - both slices
     - ``make handoff`` after the release run of 64ab093 (10 minutes 31 seconds)
     - as the sign-off runs
     - 0
     - as the sign-off runs
     - n/a
     - all four LEFs equal to release 1.0's
     - four levels' views, each manifest PASS
     - 64ab093
     - ``release_4_0.rst``
   * - seq-service-1
     - alpm_top (RTL)
     - the schedules of ``workload`` and ``update_streams`` sent 24 cycles apart, with a probe of the sequencer's slots (Verilator, 833 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - back to back: split 60 or 61 cycles, copy and home 62
     - 26be845
     - ``sequencer_timing.rst``
   * - ts-route-1
     - alpm_top
     - the reworked sequencer's first layout, from synthesis
     - +38.9 (sign-off, slack only); router +37.7
     - 0
     - +7.5
     - 0
     - 0 (router)
     - 21,802 cells at synthesis (18,200 before)
     - 26be845
     - ``sequencer_timing.rst``
   * - seq-signoff-0
     - both slices
     - ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 4dbb94d, the top as ts-route-1
     - +42.6, +38.9, +43.9, +38.9 (sign-off)
     - 0
     - +12.0, +7.5, +12.6, +7.5
     - as ts-route-1; partitions byte for byte (215533ff, 3802171f)
     - 0 (sign-off drc passed)
     - partitions PASS; both tops FAIL on record (release 3.0's figures), the derivative's top also on mutants (83.3%); clock slew 77.8 ps at SS (limit 60)
     - 4dbb94d
     - ``sequencer_timing.rst``
   * - ts-route-2
     - alpm_top
     - ts-route-1 with the leaf clock buffers raised for their clock pins' slew (109 leaves)
     - router +25.5
     - 0
     - router +8.2
     - 0
     - 0 (router)
     - clock pins at most 46.0 ps at SS (``make clock-slew``)
     - 2e59be9
     - ``sequencer_timing.rst``
   * - ps-signoff-1, ts-signoff-1, psw-signoff-1, tsw-signoff-1 (seq-signoff-1)
     - both slices
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from a fresh clone of 2e59be9, the top as ts-route-2
     - +42.6, +41.3, +43.9, +41.3 (sign-off)
     - 0
     - +12.0, +8.1, +12.6, +8.1
     - as ts-route-2 (48589cfc); partitions byte for byte (215533ff, 3802171f)
     - 0 (sign-off drc passed)
     - PASS at all four levels; top 204.3 mW, IR drop 1.50%; figures recorded in ``signoff.csv``
     - 2e59be9
     - ``sequencer_timing.rst``
   * - ps-signoff-2, ts-signoff-2, psw-signoff-2, tsw-signoff-2 (seq-signoff-2)
     - both slices
     - ``make signoff SIGNOFF_JOBS=6`` from a fresh clone of 179da92 (2 hours 11 minutes)
     - +42.6, +41.3, +43.9, +41.3 (sign-off)
     - 0
     - +12.0, +8.1, +12.6, +8.1
     - as seq-signoff-1, every DEF byte for byte (215533ff, 3802171f, 48589cfc)
     - 0 (sign-off drc passed)
     - PASS at all four levels; every project check of both slices passed
     - 179da92
     - ``sequencer_timing.rst``
   * - ps-1000-2, ts-1000-2, ts-1000-3
     - alpm_partition, alpm_top
     - seq-signoff-2's standard layouts as the 1.0 GHz part; ts-1000-3 with ``--record``
     - +209.6, +157.7 (sign-off)
     - 0
     - +12.0, +8.1
     - as seq-signoff-2
     - 0 (sign-off drc passed)
     - PASS; ts-1000-2 FAIL on ``record`` alone (release 3.0's figures); ts-1000-3 PASS, figures recorded in ``signoff.csv``
     - 179da92
     - ``sequencer_timing.rst``
   * - handoff-9
     - both slices
     - ``make handoff`` after seq-signoff-2 (19 minutes 7 seconds beside other runs)
     - as the sign-off runs
     - 0
     - as the sign-off runs
     - n/a
     - all four LEFs equal to release 1.0's
     - four levels' views, each manifest PASS
     - 179da92
     - ``sequencer_timing.rst``
   * - ps-release-1, ts-release-1, psw-release-1, tsw-release-1 (seq-release-1)
     - both slices
     - the sign-off command with ``--release`` on seq-signoff-2's layouts, each in its own output folder (1 hour 33 minutes, both slices side by side)
     - +42.6, +41.3, +43.9, +41.3 (sign-off)
     - 0
     - +12.0, +8.1, +12.6, +8.1
     - as seq-signoff-2
     - 0 (sign-off drc passed)
     - PASS at all four levels (release bars)
     - 179da92
     - ``sequencer_timing.rst``
