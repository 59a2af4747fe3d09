Release 4.0, the wide-memory derivative
=======================================

Release 4.0 builds the partition from one 256x256 macro in place of four
256x64 and drops it into release 3.0's routed top (Specification,
Wide-memory derivative). The runs below were made on the working build at
eight threads a layout run, from commit 875d037 (the derivative's flow) to
d55240f (the last M5 strap moved off the pin edge). Figures marked sign-off
come from the sign-off command's own extraction and timer. The picture is
of pw-route-2, the layout of pw-signoff-3.

.. image:: release_4_0_partition.png
   :width: 320

Partition floorplan and first route
-----------------------------------

The first floorplan (pw-route-1) put the macro against the west edge from
the south corner, placed MY, with a 2.16 um halo on the pin edge and 1.08 um
on the north edge. The first floorplan run failed legalization: the halo's
blockage covered the left end caps of the rows beside the pin edge, since
the taps were placed with the 1.08 um halo. The taps now take the pin
edge's halo in x.

Placement put the row registers at the read pins and the staged words at
the write pins with no region or fence, the match lanes east of the row
registers and the sort network above them, and left the band above the
macro empty. Centroids of the placed groups (um)::

    row registers    256 flops   x 41.3 [37.7, 50.8]   y 23.8 [11.9, 41.0]
    staged words     256 flops   x 39.4 [37.7, 42.4]   y 61.3 [41.6, 82.3]
    lane lengths      48 flops   x 62.1                y 32.0
    sort stages     1601 cells   x 60.3                y 71.1
    port registers               x 65 to 75            y 100 to 105

The spare clusters were placed from these groups (Specification,
Wide-memory derivative). ``make check-spares`` on the placed layout gives
9,132 logic cells within 20 um of a centre, the farthest 18.35 um away, and
the counts of the standard partition: 250 spares and 48 ties.

The route closed on the first pass: the router's own timing read +35.3 ps
setup and +14.3 ps hold, with no DRC. The clock tree needed no change: the
macro joins the register tree as the four 256x64 did, and the view's
midpoint lies 7.0 ps below release 3.0's at SS (``make view-latency``).

Congestion at the pin edge
--------------------------

``make congestion-map`` reads the global route's capacity and usage per
gcell, which the router keeps in the routed database. The route stage ran
global and detailed routing in one run, so the map was read after it, on
the global route that the detailed router followed. Over the band x 35.41 to 41.0 um, the halo
and the first 3.4 um of logic beside the pin edge, the busiest gcell of
each layer uses at most 58% of M4 beside the read pins and 58 to 67% beside
the write pins, where every pin leaves on its own M4 track, and no gcell of
the block is over its capacity on any layer (pw-route-2)::

    y_um                     M2           M3           M4           M5           M6
     13.68- 18.24      87%/ 24%     50%/ 20%     58%/ 27%     50%/ 24%     78%/ 32%
     18.24- 22.80      93%/ 40%     50%/ 22%     58%/ 29%     50%/ 23%     56%/ 28%
     ...
     54.72- 59.28     100%/ 39%     75%/ 37%     58%/ 27%     58%/ 34%     78%/ 26%
     59.28- 63.84      93%/ 39%     75%/ 36%     58%/ 26%     67%/ 35%     67%/ 27%
    congestion_map: M4 highest gcell 100%, 0 gcells over capacity
    congestion_map: M5 highest gcell 75%, 0 gcells over capacity
    congestion_map: M6 highest gcell 89%, 0 gcells over capacity

Each pair is the highest gcell and the mean over the band. The router
counts blocked tracks as used, so the macro and the M6 straps read as full
in the heat map.

.. image:: release_4_0_congestion.png
   :width: 286

The M5 strap at the pin edge
----------------------------

The derivative's top was first judged with pw-route-1's partition
(tw-signoff-1). Its DRC failed on 20 markers of M4.S.2, all at partition
x 35.35 to 35.39 um, 20 to 60 nm inside the macro's pin edge::

    fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (125.67, 42.92) in alpm_top, ...

The macro grid's straps fill the macro to its edge, and the 31st pair's
strap stood at x 35.30 um. Its vias to the macro's M4 supply rails reached
x 35.36 um, 34 nm from the pin wires, which end at 35.386 um. The
partition's own DRC run leaves the macro's outline out and passed, and only
the top's run, where the macro lies one level down, read inside it. The
grid now stops at thirty pairs, the last strap 0.59 um inside the edge
(d55240f), and pw-route-2 was routed again from the grid stage.

Power grid and IR drop
----------------------

The macro's 27.4 mW (3.4 mW from its Liberty and the 24 mW assumed in
the specification) enters at one node. The partition drops 0.238% on VDD and
0.249% on VSS (pw-signoff-3, limit 0.5%), against 0.245% and 0.358% for
release 3.0's partition. The worst regions, from ``scripts/ir_map.py`` on
the run's voltage files::

    ir_map: build/signoff/alpm_partition_wide/ir/VDD.voltage.csv, 1393 bins of 2 um, worst 1.67 mV (0.238%)
    ir_map: x   18.0-  20.0 y   44.0-  46.0 um  1.67 mV
    ir_map: x   34.0-  36.0 y   86.0-  88.0 um  1.03 mV
    ir_map: x   36.0-  38.0 y   86.0-  88.0 um  0.73 mV
    ir_map: x   74.0-  76.0 y   94.0-  96.0 um  0.53 mV

The worst is the macro's own node, and the next the north-east corner of
the macro's halo. Neither level's analysis counts the drop along an M6
strap between the top's feeds, which is about 0.17% by hand (Design review,
Review of release 4.0).

.. image:: release_4_0_ir.png
   :width: 240

Partition sign-off
------------------

pw-signoff-2 passed on pw-route-1 and pw-signoff-3 on pw-route-2, both with
every check. The worst paths of pw-signoff-3:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ps)
     - path
   * - setup, SS
     - +43.9
     - ``u_sort.g_stage[2].entries_q[249]`` to ``u_sort.g_stage[3].entries_q[263]``
   * - hold, FF
     - +12.6
     - ``lookup_row_q[6]`` to the macro's ``addr_in[6]``
   * - hold, SS
     - +21.8
     - ``scan_in[2]`` to a sort stage's scan input
   * - bucket read, SS
     - +478.2
     - the macro's read data into ``row_word`` (estimate: typical-only view)
   * - bucket write, SS
     - +426.1
     - ``staged_word`` into the macro's write data

.. list-table:: The derivative's partition against release 3.0's
   :header-rows: 1

   * - figure
     - pw-signoff-3
     - p30-release-2
   * - macros
     - 1 (2,793 um²)
     - 4 (2,809 um²)
   * - logic cells, placed cells
     - 8,598, 11,091
     - 8,599
   * - cell area
     - 1,848.1 um²
     - 1,852.5 um²
   * - wire
     - 71,817 um
     - 80,374 um
   * - setup SS, hold FF
     - +43.9, +12.6 ps
     - +42.6, +12.0 ps
   * - power on the workload
     - 30.0 mW, 27.4 of it the macro (3.4 by its Liberty and the 24 mW
       assumed)
     - 40.2 mW, 37.5 of it the macros (13.5 and 24)
   * - IR drop
     - 0.249%
     - 0.358%
   * - SLVT, LVT routed
     - 1.1%, 6.6%
     - 1.0%, 6.4%
   * - mutants, control
     - 90% (27 of 30), 95% (19 of 20)
     - 90%, 100%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - clock latency, view midpoint at SS, TT, FF
     - 232.4, 164.0, 124.2 ps
     - 239.1, 168.7, 128.3 ps

Both totals hold the assumed 24 mW of macro current. The wide macro's
Liberty gives the energy of one 256x64 for each clock edge, so its own part
is 3.4 mW against 13.5 mW for four, and the derivative reads 10 mW below
release 3.0. Power and IR drop through the macros are estimates.

The derivative's top
--------------------

The derivative's top is release 3.0's routed top (t30-route-6), copied into
``build/alpm_top_wide``, its GDS merged with the derivative's partition GDS
and its views timed again through the derivative's partition views. Its
LEF is byte for byte release 3.0's. tw-signoff-2 passed every check, the
levels check on pw-signoff-3's report among them, with the worst paths of
release 3.0's top:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ps)
     - path
   * - setup, SS
     - +40.7
     - ``key_valid`` to the key port's index enables
   * - hold, FF
     - +7.9
     - as t30-signoff-5
   * - flat setup, SS
     - +32.4
     - the flat top with the derivative's four partitions
   * - flat hold, FF
     - +7.9
     -

The project's checks of the derivative all passed on tw-signoff-2 and
pw-signoff-3 (``make VARIANT=wide signoff-checks-variant``, 12 minutes):

- flat timing within 4.8 ps of each level alone, over the register classes
  and the 168 bus comparisons;
- the taps spread 17.9, 12.5 and 10.8 ps at SS, TT and FF (release 3.0's
  partitions: 17.6, 16.5 and 15.1 ps), and the partition's view matches its
  tree within 0.1 ps;
- the partition budgets: inputs at most 230.1 ps after the tap
  (``u_partition_0/lookup_suffix[13]``) and outputs taken at most 394.2 ps
  before the next edge (``u_partition_2/match_hit``), against 300 and
  500 ps;
- the view's midpoint 6.7, 4.7 and 4.1 ps below release 3.0's;
- clock pins at most 44.8 ps of slew in the partition and 52.6 ps at the
  top at SS;
- IR drop 0.249% and 1.41%, 1.66% together;
- scan shift through the partition's four chains and the top's nine, the
  notch empty, the withdrawn macro in none of 16 files, both LEFs equal to
  release 1.0's, and the spares on the placed and routed partition.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 64ab093,
with an empty ``build``, took 1 hour 28 minutes and exited 0. It rebuilt
release 3.0's partition and top byte for byte and the derivative's
partition as on the working build::

    215533ff  build/alpm_partition/final.def         (release 3.0's first layout)
    715bbd1f  build/alpm_top/final.def               (release 3.0's top, t30-route-6)
    3802171f  build/alpm_partition_wide/final.def    (pw-route-2)

The four runs, with the release bars, the two slices side by side::

    SIGNOFF PASS alpm_partition_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_partition_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check of both slices passed. The derivative's, from the
release run's log::

    flat_timing: setup func slow worst slack 32.4 ps over every path group PASS
    flat_timing: hold func fast worst slack 7.9 ps over every path group PASS
    check_view_latency: slow midpoint 232.4 ps against release 3.0's 239.1 ps, difference -6.7 ps ... PASS
    check_clock_tree: alpm_top slow tap spread 17.8 ps (limit 30) PASS
    check_clock_tree: alpm_top slow u_partition_0 inputs arrive 230.3 ps after its registers' clock ... PASS
    check_clock_tree: alpm_top slow u_partition_2 outputs taken 393.9 ps before the next edge ... PASS
    check_ir_share: drop/VSS partition and top 1.660% (limit 2.5%) PASS
    check_lef_equal: equal; alpm_partition, size 81.648 BY 112.32, 200 pins with 249 shapes, 12 obstruction shapes PASS
    check_lef_equal: equal; alpm_top, size 262.224 BY 241.92, 227 pins with 569 shapes, 32 obstruction shapes PASS

The taps and budgets differ from tw-signoff-2 by at most 0.3 ps, since
the release run timed the same layouts through views written again.
``make handoff`` then collected all four levels from the release run in
10 minutes 31 seconds (handoff-8). Each manifest names 64ab093 and PASS,
and each LEF is equal to release 1.0's.
