Planted faults in the project's own checks
==========================================

Each of the project's own checks was run twice through its make target on 2026-12-24: once on a
copy of its inputs and once on the same copy with one fault planted. The inputs are the signed-off
layouts and sign-off outputs of p-signoff-2 and t-signoff-3 in ``build/alpm_partition``,
``build/alpm_top`` and ``build/signoff``. They are linked or copied into ``build/faults``, and
only the copy is changed. ``make check-faults`` (``scripts/plant_faults.py``) plants the faults,
runs both cases and fails where a check passes on its fault, fails for another reason, or fails on
its clean copy. The quick checks take seconds each and the partition's scan shift about 90 seconds
a case. The top's scan shift took about 15 minutes a case on the shared machine, so it runs only
with ``FAULT_CASES=all`` or its own name.

Every run below was made from a clean export of the commit named, with ``build`` linked to the
checkout's build folder, so that changes in the working tree took no part. The main run is ``make
check-faults FAULT_CASES=all`` at 64c9c02, which carries the folded scan shift script and bench
(3d99d79) and the flat timing check that compares the flat figures with the levels' own (e208c02).
It ended with ``plant_faults: 12 faults caught, 2 runs wrong FAIL``, the two wrong runs being the
clean copies of the floorplan and flat timing checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - fault planted
     - clean copy
     - with the fault
   * - scan shift, partition
     - ``scan-shift``
     - scan input of the middle scan flip-flop of the routed netlist tied to 0
     - PASS
     - FAIL, 132 of 1,026 bits wrong
   * - scan shift, top
     - ``top-scan-shift``
     - scan input of the middle scan flip-flop of the top's routed netlist tied to 0
     - PASS, 3,548 bits
     - FAIL, 141 of 3,548 bits wrong
   * - flat timing
     - ``flat-timing``
     - the top's SS SPEF left out
     - PASS at 2528f5f, FAIL at 64c9c02
     - FAIL, input missing
   * - flat timing
     - ``flat-timing``
     - core_clk at 900 ps in a copy of the functional SDC
     - PASS at 2528f5f, FAIL at 64c9c02
     - FAIL, setup func slow -63.2 ps
   * - IR share
     - ``ir-share``
     - partition's VDD drop raised to 1.2% in a copy of its report.json
     - PASS
     - FAIL, 1.200% against 1.0%
   * - withdrawn macro
     - ``withdrawn``
     - one bucket macro made a fakeram_256x128 in a copy of the routed DEF
     - PASS
     - FAIL, 1 line names it
   * - withdrawn macro, every file
     - ``withdrawn-all``
     - cell fakeram_256x64 renamed fakeram_256x128 in a copy of the partition's GDS
     - PASS
     - FAIL
   * - withdrawn macro, every file
     - ``withdrawn-all``
     - the top's ``place.v`` left out
     - PASS
     - FAIL, file missing
   * - floorplan
     - ``check-floorplan``
     - bucket macro 2 moved 2.16 um west, off the east column
     - PASS at d9c81d3, FAIL at 64c9c02
     - FAIL, macro loose and its halo missing
   * - SLVT share
     - ``check-slvt``
     - 1,927 RVT cells swapped for SLVT in a copy of the placed DEF
     - PASS, 4.3%
     - FAIL, 25.0% (2,327 of 9,304)
   * - notch
     - ``notch``
     - a BUFx2 placed in the notch in the DEF and the GDS
     - PASS on the cleared copy
     - FAIL, GDS 66 shapes, DEF 0
   * - notch
     - ``notch``
     - an M4 wire across the notch in the DEF
     - PASS on the cleared copy
     - FAIL, DEF 1 shape
   * - clock tree
     - ``clock-tree``
     - the core_clk tree tables of the partition's slow view raised by 25 ps
     - FAIL
     - FAIL, the top's slow tap spread 27.1 to 52.1 ps

Every fault was caught for its own reason. Three checks failed on their clean copy at 64c9c02,
which is the subject of the last section.

Lines printed
-------------

Scan shift, partition (``make BUILD=build/faults/scan-shift/CASE LEVEL=alpm_partition -o
build/faults/scan-shift/CASE/alpm_partition/final.def scan-shift``). The cut lies in chain 1, whose
output then shifts a constant::

    clean:  scan shift: PASS, 1026 bits checked
    fault:  scan shift: chain 1, cycle 683, scan_out 1, expected 0
            %Fatal: alpm_scan_shift_tb.sv:122: Assertion failed in alpm_scan_shift_tb: scan shift: FAIL, 132 of 1026 bits wrong

Scan shift, top (``make BUILD=build/faults/top-scan-shift/CASE LEVEL=alpm_top -o .../alpm_top/final.def
-o .../alpm_partition/final.def top-scan-shift``). The cut flip-flop is ``u_sequencer.slot_bucket[7]``
on chain 5, and each case took about 15 minutes on the shared machine::

    clean:  scan shift: PASS, 3548 bits checked
    fault:  scan shift: chain 5, cycle 1996, scan_out 0, expected 1
            %Fatal: alpm_scan_shift_tb.sv:122: Assertion failed in alpm_scan_shift_tb: scan shift: FAIL, 141 of 3548 bits wrong

Flat timing (``make BUILD=build flat-timing``, run in a copy of the project whose ``constraints``
folder holds the changed SDC, since the check reads its constraints from the checkout). At 2528f5f::

    clean:  flat_timing: setup func slow worst slack 36.8 ps PASS
    SPEF:   flat_timing: input build/signoff/alpm_top/parasitics/SS.spef missing FAIL
    clock:  flat_timing: setup func slow worst slack -63.2 ps FAIL

IR share (``make BUILD=build/faults/ir-share/CASE ir-share``)::

    clean:  check_ir_share: drop/VDD partition and top 1.551% (limit 2.5%) PASS
    fault:  check_ir_share: alpm_partition drop/VDD drop 1.200% (limit 1.0%) FAIL

Withdrawn macro (``make BUILD=build/faults/withdrawn/CASE LEVEL=alpm_partition withdrawn`` and
``make BUILD=build/faults/withdrawn-all/CASE withdrawn-all``)::

    clean:  check_withdrawn_macro: 3 files clean of fakeram_256x128
    DEF:    check_withdrawn_macro: build/faults/withdrawn/def_macro/alpm_partition/final.def names fakeram_256x128 on 1 lines
    clean:  check_withdrawn_macro: 16 files clean of fakeram_256x128
    GDS:    check_withdrawn_all: build/faults/withdrawn-all/gds_cell/alpm_partition/final.gds names fakeram_256x128 FAIL
    file:   check_withdrawn_all: build/faults/withdrawn-all/missing_file/alpm_top/place.v missing FAIL

Floorplan (``make BUILD=build/faults/floorplan/CASE LEVEL=alpm_partition -o .../place.odb
check-floorplan``). At d9c81d3::

    clean:  check_floorplan: alpm_partition clean
    fault:  FAIL macros in two columns flush with the core: 2 west, 1 east, loose: {u_bucket_memory.g_macro\[2\].u_sram.u_macro}
            FAIL halo of u_bucket_memory.g_macro\[2\].u_sram.u_macro: 1.08 um blockage missing, 315 cells inside

SLVT share (``make BUILD=build/faults/slvt/CASE LEVEL=alpm_partition -o .../place.odb check-slvt``).
The fault takes the share just past the limit, so the bound is held exactly::

    clean:  PASS alpm_partition SLVT share: 4.3% (400 SLVT of 9304 cells, 760 LVT, 8144 RVT), limit 25%
    fault:  FAIL alpm_partition SLVT share: 25.0% (2327 SLVT of 9304 cells, 760 LVT, 6217 RVT), limit 25%

Notch (``make BUILD=build/faults/notch/CASE notch``), about 8 seconds a case::

    clean:  check_notch: alpm_top DEF 0 GDS 0 shapes in the notch PASS
    cell:   check_notch: alpm_top DEF 0 GDS 66 shapes in the notch FAIL
    wire:   check_notch: alpm_top DEF 1 GDS 0 shapes in the notch FAIL

Clock tree (``make BUILD=build/faults/clock-tree/CASE clock-tree`` at 2528f5f, whose check is the
one of 64c9c02, by hand and outside the driver)::

    clean:  check_clock_tree: alpm_top slow tap spread 27.1 ps (limit 30) PASS
    fault:  check_clock_tree: alpm_top slow tap spread 52.1 ps (limit 30) FAIL

The driver's own failure was seen at f1a15e6 with the IR-share fault left out on request (``make
check-faults FAULT_CASES=ir-share FAULT_INERT=ir-share:partition_drop``), which exits 2::

    plant_faults: ir-share partition_drop: fault left out on request; passes on its fault in 0 s: check_ir_share: drop/VSS partition and top 1.570% (limit 2.5%) PASS FAIL
    plant_faults: 0 faults caught, 1 runs wrong FAIL

Clean copies that fail
----------------------

The floorplan check fails on the signed-off partition since 6f68df0, which folded the routing and
ECO scripts into ``flow/common`` with the level's top layer in a variable. The check reads the
``set_routing_layers`` lines as text, so it cannot resolve the variable and counts the layer as too
high::

    FAIL flow routing layers at most M6: above: {eco.tcl -signal {$top_layer}} {eco.tcl -clock {$clock_layers}} {route.tcl -signal {$top_layer}} {route.tcl -clock {$clock_layers}}

Every other item passes, and at d9c81d3 the same copy passes whole. The check must take the level's
layers from ``route_settings.tcl``, or the scripts must name the layers, before the floorplan check
of either level can pass again.

The flat timing check of e208c02 fails on the clean signed-off inputs, since the flat core_clk
slack differs from the worse of the levels' own figures by more than its 10 ps. The worst slack of
every path group is still met::

    flat_timing: setup func slow worst slack 36.8 ps, core_clk 36.8 ps, levels 52.7 ps, difference -15.9 ps (limit 10) FAIL
    flat_timing: setup func fast worst slack 276.8 ps, core_clk 276.8 ps, levels 302.4 ps, difference -25.6 ps (limit 10) FAIL
    flat_timing: setup shift slow worst slack 368.0 ps, core_clk 4580.9 ps, levels 4690.9 ps, difference -110.0 ps (limit 10) FAIL

Both of its faults were caught at 64c9c02 too, the tighter clock as ``worst slack -63.2 ps``. At
94d3e01 the check compares the top's paths with the top's own figure and the partition's paths with
the partition's. The partition agrees within 5.4 ps, but the top's figures still differ, so the clean
copy fails there too, and both faults are still caught::

    flat_timing: setup func slow worst slack 36.8 ps met, top 36.8 ps flat, 99.7 ps alone, -62.9 ps FAIL, partition 51.6 ps flat, 52.7 ps alone, -1.1 ps PASS
    flat_timing: hold func slow worst slack 7.6 ps met, top 7.6 ps flat, 35.3 ps alone, -27.7 ps FAIL, partition 41.6 ps flat, not compared: ...

The clock-tree check fails on the signed-off partition, whose timing views predate the views
written from the extracted wires (the pending list's clock-tree row). The partition's insertion
delay differs from its view by +35.0 to +60.1 ps against 10, so the target fails on the clean copy
and with the fault alike. Only the top's own item could be shown to turn from PASS to FAIL.

Notes
-----

The signed-off top holds two routed nets in the notch (the pending list's notch row), so the notch
check fails on it as built. Its clean copy is that top with the routes of ``net3870`` and
``_06781_`` taken out of the DEF and every top-cell shape that reaches into the notch deleted from
the GDS.

A buffer placed in the notch is seen only in the GDS. The DEF half reads the DEF with the kit's
layer table, which maps no LEF layer of a standard cell, so a cell read from the DEF has no shapes
and no outline there. A placed but unrouted cell in the notch would pass the DEF half, and the GDS
half catches it.

``check_withdrawn_macro.sh`` prints no FAIL word on a fault. Its failing line is ``names
fakeram_256x128 on N lines`` with exit status 1, and ``check_withdrawn_all.sh`` adds the FAIL line
for each file.

On the clean run's build
------------------------

The whole driver was run again on the build of the clean run (p-signoff-4 and t-signoff-6), in the
clean run's checkout at commit 9aa0043 with ``make check-faults FAULT_CASES=all THREADS=4``. It took
26 minutes and ended with ``plant_faults: 12 faults caught, 1 runs wrong FAIL``: every fault failed
its check for its own reason, and every clean copy passed except flat timing's. That copy lacked the
partition's abstract and views, which flat timing now reads to time the top alone. The driver
links them since commit 683af90, and ``make check-faults
FAULT_CASES=flat-timing`` then ended with ``plant_faults: 2 faults caught, 0 runs wrong PASS``::

    plant_faults: scan-shift clean: clean copy; passes in 83 s: scan shift: PASS, 1026 bits checked PASS
    plant_faults: top-scan-shift cut_chain: SI of \u_sequencer.slot_bucket[7]$_DFFE_PP_ tied to 0; fails (exit 2) in 659 s
    plant_faults: flat-timing clean: clean copy; passes in 23 s: flat_timing: setup func slow worst slack 51.1 ps over every path group PASS PASS
    plant_faults: flat-timing tight_clock: core_clk period 900 ps in alpm_top_func.sdc; fails (exit 2) in 25 s: flat_timing: setup func slow worst slack -48.9 ps over every path group FAIL PASS
    plant_faults: ir-share clean: clean copy; passes in 0 s: check_ir_share: drop/VDD partition and top 1.548% (limit 2.5%) PASS PASS
    plant_faults: floorplan clean: clean copy; passes in 0 s: check_floorplan: alpm_partition clean PASS
    plant_faults: notch clean: clean copy; passes in 6 s: check_notch: alpm_top DEF 0 GDS 0 shapes in the notch PASS PASS
    plant_faults: notch cell_in_notch: a BUFx2_ASAP7_75t_R placed at (218.484, 181.440) um in the DEF and the GDS; fails (exit 2) in 5 s: check_notch: alpm_top DEF 10 GDS 66 shapes in the notch FAIL PASS

The clock-tree check is not in the driver. Its faults were planted by hand (a buffer at the
partition's clock root, two buffers before a partition's clock pin at the top, and the views written
without wires), and each failed it (Clock trees against the partition's views).

After the driver's file links were gathered into one function, ``make check-faults THREADS=4`` (the
quick checks, without the top's scan shift) on the same build ended with ``plant_faults: 11 faults
caught, 0 runs wrong PASS``.

Spare cells
-----------

Release 2.0 adds ``make check-spares``, which holds each level's spare cells to its plan, and the
LEF check of each level's abstract against release 1.0's. Both were added to the driver, which
plants the spare faults in copies of the databases under its output folder. A copy is changed in
the router's Tcl through ``make fault-edit``, and an edit of a spare or a tie net lifts its
dont_touch and sets it again, since dont_touch refuses every connection change. The reach fault
is a copy of the level's plan with one cluster taken out, which the check reads through
``SPARE_PLAN``. The faults are planted in a dense cluster beside another dense one (``lane_0``
beside ``lane_1`` in the partition, ``sequencer_0`` beside ``sequencer_1`` at the top).

The floorplan, SLVT and withdrawn-macro cases were changed with the placed checks, which now read
``spares.def``. The SLVT fault swaps logic cells alone, since the check counts the spares apart,
and the withdrawn-macro case links both levels' ``spares.v`` and ``spares.def`` and expects 20
files.

The run was made from a clean export of commit c517a7f with ``build`` linked to the checkout's
build folder, which held p-spare-2 and t-spare-1 (Release 2.0, the base laid out anew with
spares). ``python3 scripts/plant_faults.py --build
build --out OUT --cases
floorplan,slvt,withdrawn-all,lef-equal,spares,spares-routed,spares-top,spares-top-routed`` took 11
seconds and ended with ``plant_faults: 23 faults caught, 0 runs wrong PASS``. Every clean copy
passed and every fault failed on its own line.

.. list-table::
   :header-rows: 1

   * - case
     - database
     - fault planted
     - line with the fault
   * - ``output_connected``
     - partition placed and routed, top routed
     - ``Y`` of ``inv_0`` joined to the first logic net that a logic cell reads
     - ``FAIL cluster lane_0 wiring: ... 22 of 23 outputs open, wrong: spare_lane_0_inv_0/Y on _00001_``
   * - ``spare_removed``
     - partition and top placed
     - ``inv_3`` deleted
     - ``FAIL cluster lane_0 counts: set dense, 22 spares of 9 kinds, ... wrong: inv 3 of 4``
   * - ``spare_moved``
     - partition placed
     - ``inv_0`` moved 10 um east
     - ``FAIL cluster lane_0 within 6.0 um of (31, 24): 28 cells, farthest 8.62 um``
   * - ``out_of_reach``
     - partition placed and routed, top placed
     - cluster ``port`` (partition) or ``management_0`` (top) taken out of the plan copy
     - ``FAIL logic cells within 20.0 um of a cluster: 9304 logic cells, 160 beyond`` (257 routed,
       366 of 22,496 at the top)
   * - ``foreign_tie``
     - partition and top placed
     - input A of ``nand2_0`` moved to the neighbour's first tie net
     - ``... wrong: spare_lane_0_nand2_0/A on spare_lane_1_low_0 driven by spare_lane_1_tie_0``
   * - ``tie_overload``
     - partition placed
     - input A of ``nor2_0`` moved to ``tie_0``, which already drives 12
     - ``... wrong: spare_lane_0_tie_0 drives 13 inputs``
   * - ``gated_clock``
     - partition placed and routed, top routed
     - CLK of ``flop_0`` on the gated clock net of the first clock gate of the logic
     - ``... 1 of 2 flop clocks on the core_clk tree, ... spare_lane_0_flop_0/CLK on _02965_, off the core_clk tree``
   * - ``dont_touch_cleared``
     - partition placed
     - dont_touch cleared on ``nand2_1``
     - ``FAIL cluster lane_0 dont_touch: missing on spare_lane_0_nand2_1``
   * - ``tie_net_touchable``
     - partition placed
     - dont_touch cleared on the tie net ``spare_lane_0_low_2``
     - ``FAIL cluster lane_0 dont_touch: missing on net spare_lane_0_low_2 of spare_lane_0_tie_2``
   * - ``supply_open``
     - partition placed
     - VDD of ``nor2_1`` disconnected
     - ``FAIL cluster lane_0 supplies: spare_lane_0_nor2_1/VDD on none``
   * - ``pin_moved`` (``lef-equal``)
     - partition LEF
     - one rectangle of ``core_clk`` moved 0.192 um north in a LEF copy
     - ``check_lef_equal: pin core_clk: shapes differs``

The clean copies printed::

    check_spares: alpm_partition spares.odb clean
    check_spares: alpm_partition final.odb clean
    check_spares: alpm_top spares.odb clean
    check_spares: alpm_top final.odb clean
    check_lef_equal: equal; alpm_partition, size 81.648 BY 112.32, 200 pins with 249 shapes, 12 obstruction shapes PASS
    check_floorplan: alpm_partition clean
    PASS alpm_partition SLVT share: 4.3% (400 SLVT of 9304 logic cells, 760 LVT, 8144 RVT), limit 25%; 200 spares (0 SLVT) apart, 4.2% with them
    check_withdrawn_macro: 20 files clean of fakeram_256x128

The spare stage's first databases (the partition's of 02:35 and the top's of 02:39) left the clock
pin of every spare flip-flop and clock gate unconnected, because the stage tied only pins of the
SIGNAL type and a clock pin is of the CLOCK type. The check failed every cluster's wiring on them,
for example::

    FAIL cluster lane_0 wiring: 52 of 53 inputs on the cluster's ties, 0 of 2 flop clocks on the core_clk tree, 23 of 23 outputs open, wrong: spare_lane_0_flop_0/CLK floating, spare_lane_0_flop_1/CLK floating, spare_lane_0_gate_0/CLK floating

The databases above were written by a stage that takes pins of both types and pass. The stage as
committed at c517a7f still takes SIGNAL pins alone, so a build from that commit fails the check
as the first databases did.

The top was then laid out again (its spares.odb of 02:48, final.odb of 02:50). The same two top
cases ended with ``plant_faults: 5 faults caught, 1 runs wrong FAIL``, since the placed check
fails on its clean copy. Four buffers of the placement's repair stand in the channel between
partitions 1 and 2 at x 173.3 um and y 43.6 to 48.5 um, 36.6 to 41.5 um from the nearest centre
(``channel_east`` at 176, 85) against the reach of 35 um::

    FAIL logic cells within 35.0 um of a cluster: 22448 logic cells, 4 beyond, worst 41.49 um (rebuffer2144)
    INFO beyond reach: rebuffer2144 41.49 um
    INFO beyond reach: rebuffer2146 40.68 um
    INFO beyond reach: load_slew713 37.71 um
    INFO beyond reach: rebuffer2143 36.64 um

The routed top of the same run passes (worst 32.16 um), since the later repairs removed three of
those buffers and moved the fourth. On that placed top the reach fault shows nothing of its own,
because its line fails on the clean copy too. The plan needs a cluster lower in that channel before
the placed top can pass.

The driver's other cases (both scan shifts, flat timing, IR share, the withdrawn macro in the
partition's routed files and the notch) were not run again on release 2.0's build.

Checks of release 2.0's sign-off
--------------------------------

Release 2.0's ``make signoff`` runs some project checks that had no case in the driver: the clock
tree check at both levels, the testbench figures, the top's floorplan and SLVT checks on its placed
DEF with spares, and the top's LEF check. The ``check-flow`` step of ``ci-level`` had none for its
log check either. Each now has a case, run through the same make target as the sign-off or CI
target with ``BUILD`` pointed at a copy under ``build/faults``. The clock tree case links both
levels' routed databases, the partition's views and the sign-off runs' parasitics, and its fault is
a copy of the partition's slow view. The ``flow-logs`` case runs ``make check-flow`` whole in the
copy, so the placement check stage writes its own log there before the logs are read. The log check
prints nothing when it passes, so the clean copy is recognized by the withdrawn-macro line that
follows it in the same recipe.

The run was made from a clean export of commit fcd5a71 with ``build`` linked to the checkout's build
folder, which held p-spare-3 and t-spare-3 with their sign-off runs p-signoff-5 and t-signoff-7. ``make check-faults
FAULT_CASES=flow-logs,clock-tree,figures,top-floorplan,top-slvt,top-lef-equal THREADS=4`` took 24
seconds and ended with ``plant_faults: 8 faults caught, 0 runs wrong PASS``. No case takes a
minute, so none is marked slow and all of them run in the default set.

.. list-table::
   :header-rows: 1

   * - case
     - make target
     - fault planted
     - line with the fault
     - seconds, clean and faults
   * - ``flow-logs``
     - ``check-flow``
     - ``[WARNING STA-0366] port 'planted_port' not found.`` added to a copy of the partition's
       ``place.log``
     - ``.../alpm_partition/place.log: [WARNING STA-0366] port 'planted_port' not found.``
     - 1, 1
   * - ``clock-tree``
     - ``clock-tree``
     - every value of the core_clk min and max clock tree path tables raised 20 ps in a copy of
       ``alpm_partition_slow.lib``
     - ``check_clock_tree: alpm_partition slow min insertion delay 210.0 ps, view 231.6 ps,
       difference -21.6 ps (limit 10) FAIL``
     - 8, 9
   * - ``clock-tree``
     - ``clock-tree``
     - the top's SS SPEF of the sign-off run left out
     - ``check_clock_tree: input .../signoff/alpm_top/parasitics/SS.spef missing FAIL``
     - 4
   * - ``figures``
     - ``figures``
     - ``bench_latency_cycles`` set to 11 in a copy of the top's report.json
     - ``check_figures: bench_latency_cycles 11 (at most 10) FAIL``
     - 0, 0
   * - ``figures``
     - ``figures``
     - ``bench_split_count`` taken out of the copy
     - ``check_figures: bench_split_count missing FAIL``
     - 0
   * - ``top-floorplan``
     - ``check-floorplan``, ``LEVEL=alpm_top``
     - ``u_partition_1`` moved 2.16 um east in a copy of the top's ``spares.def``
     - ``FAIL u_partition_1: at 92.448 0.000 R0 (want 90.288 0.000 R0)``
     - 0, 0
   * - ``top-slvt``
     - ``check-slvt``, ``LEVEL=alpm_top``
     - 5,489 RVT logic cells swapped for SLVT in a copy of the top's ``spares.def``
     - ``FAIL alpm_top SLVT share: 25.0% (5554 SLVT of 22212 logic cells, 571 LVT, 16087 RVT), limit 25%``
     - 1, 1
   * - ``top-lef-equal``
     - ``lef-equal``, ``LEVEL=alpm_top``
     - one rectangle of ``cfg_tdata[0]`` moved 0.192 um north in a copy of the top's LEF
     - ``check_lef_equal: pin cfg_tdata[0]: shapes differs``
     - 0, 0

The clean copies printed::

    check_withdrawn_macro: 3 files clean of fakeram_256x128
    check_clock_tree: alpm_partition slow min insertion delay 210.0 ps, view 211.6 ps, difference -1.6 ps (limit 10) PASS
    check_clock_tree: alpm_top slow tap spread 23.1 ps (limit 30) PASS
    check_figures: bench_latency_cycles 9 (at most 10) PASS
    check_figures: bench_split_count 18 (at least 16) PASS
    check_floorplan: alpm_top clean
    PASS alpm_top SLVT share: 0.3% (65 SLVT of 22212 logic cells, 571 LVT, 21576 RVT), limit 25%; 495 spares (49 SLVT) apart, 0.5% with them
    check_lef_equal: equal; alpm_top, size 262.224 BY 241.92, 227 pins with 569 shapes, 32 obstruction shapes PASS

The raised view fails more than its own line. Both slow insertion delays of the partition fail
(-21.6 and -20.7 ps), and so does the top's slow tap spread, since each partition's tap carries the
view's latency::

    check_clock_tree: alpm_partition slow max insertion delay 266.8 ps, view 287.5 ps, difference -20.7 ps (limit 10) FAIL
    check_clock_tree: alpm_top slow tap spread 43.1 ps (limit 30) FAIL

With the latency fault left out on request (``make check-faults FAULT_CASES=figures
FAULT_INERT=figures:latency``) the driver reports the missed fault and exits 2::

    plant_faults: figures latency: fault left out on request; passes on its fault in 0 s: check_figures: bench_split_count 18 (at least 16) PASS FAIL
    plant_faults: 1 faults caught, 1 runs wrong FAIL

The log check was planted at the partition alone, which is the level that CI's ``ci-level`` runs.
The other steps of ``ci-level`` (equivalence and early sign-off) belong to the equivalence tool and
the sign-off command and get no case. The driver's earlier cases were not run again on this build.

Release 2.1's checks
--------------------

The checks of release 2.1 were planted on the working build of 2026-12-25,
whose release 2.0 top and release 2.1 change are those of the release run
(t-release-5, t21-release-1), at commit 6908f3e for the spare map, the
start and the endpoint timing and at da46f4f for the scan shift, and the
mask comparison at 7fc6033 on copies of release 2.0's top GDS. Every clean
copy passed and every planted fault failed its check with the line given.

.. list-table::
   :header-rows: 1

   * - check
     - fault planted
     - line of the failure
   * - ``r21-spares``
     - a used spare's output moved to a tie net; a start pin back on its
       release 2.0 net; two inputs of a gate swapped in the map
     - ``FAIL cluster sequencer_3 wiring: ... spare_sequencer_3_inv_1/Y on
       spare_sequencer_3_low_0, the map's eco_header_36``, and the like
   * - ``r21-start-check``
     - a line added to the start's DEF
     - ``r21: ... is not release 2.0's routed top FAIL``
   * - ``r21-timing``
     - eco_header_36's capacitance times 400; the change's FF parasitics
       left out
     - ``compare_change_timing: func slow not met or untimed:
       u_sequencer.rsp_data[36]$_DFF_P_/D -8206.0 ps FAIL``; ``input ...
       missing FAIL``
   * - ``r21-scan-shift``
     - a chain cut; release 2.0's chain report
     - ``scan shift: FAIL, 116 of 3578 bits wrong``; ``the chains list 6072
       of the top's 6073 scan flip-flops``
   * - ``mask-diff``
     - an Active shape; a moved buffer; an unnamed layer; a missing GDS
     - ``layers below the first metal or outside the masks changed:
       Active``, and the like

The quick cases caught their 6 faults in seconds (``plant_faults: 4 faults
caught, 0 runs wrong PASS`` and ``2 faults caught, 0 runs wrong PASS``),
the scan shift's 2 in 41 minutes, and the mask comparison's 4 in 1 minute
30 seconds. ``make check-faults FAULT_CASES=all`` was not run on the
release run's build.

Release 3.0's checks
--------------------

``make check-faults FAULT_CASES=all`` ran on the release run's build of
243ebbc (p30-release-1, t30-release-1) from the checkout at 710e43b, in 29
minutes 42 seconds, and ended with ``plant_faults: 40 faults caught, 5 runs
wrong FAIL``. Every case passed but the IR share's and the testbench
figures', whose clean copies fail for the release's open items: the top's
833 ps report holds no IR-drop result and no testbench figures, since its
workload run meets the testbench's STATS window fault (``ir-share`` and
``figures`` in ``signoff/pending``)::

    plant_faults: ir-share clean: clean copy; does not pass on the clean copy (exit 2) in 0 s: check_ir_share: .../signoff/alpm_top/report.json has no ir result (error) FAIL FAIL
    plant_faults: figures clean: clean copy; does not pass on the clean copy (exit 2) in 0 s: check_figures: bench_latency_cycles missing FAIL FAIL

Those two cases then ran on copies of p30-signoff-4's report and of the
1.0 GHz report of the same top (t30-1000-1), where both clean copies
passed and each fault was caught. The IR share's fault pattern still named
release 2.0's 1.0% share, and is now held to 0.5%::

    plant_faults: ir-share partition_drop: VDD drop raised to 1.2% in alpm_partition's report; fails (exit 2) in 0 s: check_ir_share: alpm_partition drop/VDD drop 1.200% (limit 0.5%) FAIL PASS
    plant_faults: figures latency: bench_latency_cycles set to 11 in a copy of alpm_top's report; fails (exit 2) in 0 s: check_figures: bench_latency_cycles 11 (at most 10) FAIL PASS

The new cases of release 3.0:

.. list-table::
   :header-rows: 1

   * - check
     - fault planted
     - line of the failure
   * - ``flat-timing``
     - every delay of ``match_hit`` in a copy of the partition's slow view
       raised 40 ps
     - ``setup func slow out_of registers 149.5 ps flat, 126.2 ps alone,
       difference +23.3 ps (limit 10) FAIL``
   * - ``flat-timing``
     - the period cut to 700 ps (900 ps before, which 833 ps made looser)
     - ``setup func slow worst slack -91.0 ps over every path group FAIL``
   * - ``clock-slew``
     - the clock pins' limit taken as 40 ps; the top's FF parasitics left
       out
     - ``alpm_partition func slow u_sort.g_stage[1].u_stage.u_gate.u_cell/CLK
       41.4 ps over 40 FAIL``; ``input ... missing FAIL``
   * - ``partition-budgets``
     - the input budget taken as 200 ps, with the clean copy judged at
       400 ps, since the top does not keep 300 (``signoff/pending``)
     - ``u_partition_0 inputs arrive 332.7 ps after its registers' clock
       ... (budget 200) FAIL``

Release 2.1's cases (``r21-*``, ``spares-map`` and ``mask-diff``) left
main with the metal-only flow, and stand at commit 4ac83dc. The top's scan
shift cases took 12 and 13 minutes each, most of the run.

Release 3.0's closure
---------------------

``make check-faults FAULT_CASES=all`` ran on the working build of
t30-route-6, whose DEFs the second release run built byte for byte, from
the checkout at 5bd0725, in 46 minutes 18 seconds beside other runs. It
ended with ``plant_faults: 47 faults caught, 1 runs wrong FAIL``. The IR
share's and the figures' clean copies pass again, since the top's 833 ps
report now holds both. The wrong run was flat timing's slow view at
``match_hit``::

    plant_faults: flat-timing slow_view_output: 4 delay tables of match_hit raised 40 ps in a copy of alpm_partition_slow.lib; passes on its fault in 18 s: ... FAIL

The budgets held by the top's flow left the match paths well short of the
worst path out of the partitions, so a view 40 ps slow there no longer
moved the boundary's worst figure. Flat timing now also compares each
partition's buses alone (8d1e05f), and the case fails again::

    plant_faults: flat-timing slow_view_output: 4 delay tables of match_hit raised 40 ps in a copy of alpm_partition_slow.lib; fails (exit 2) in 18 s: flat_timing: setup func slow through u_partition_0/match_* 338.5 ps flat, 321.8 ps alone, difference +16.7 ps (limit 10) FAIL PASS

The partition budgets' clean copy is now judged at the real budgets of 300
and 500 ps, and an output budget fault joins the input one::

    plant_faults: partition-budgets input_budget: the partition's input budget taken as 200 ps; fails (exit 2) in 4 s: check_clock_tree: alpm_top slow u_partition_0 inputs arrive 223.2 ps after its registers' clock, at u_partition_0/lookup_suffix[13] (budget 200) FAIL PASS
    plant_faults: partition-budgets output_budget: the partition's output budget taken as 350 ps; fails (exit 2) in 4 s: check_clock_tree: alpm_top slow u_partition_1 outputs taken 386.8 ps before the next edge, at u_partition_1/match_hit (budget 350) FAIL PASS

The new cases of the closure:

.. list-table::
   :header-rows: 1

   * - check
     - fault planted in a copy of the RTL
     - line of the failure
   * - ``bench-stats``
     - the lookup count's beat one above its snapshot
     - ``STATS gave 1 lookups and 0 hits; no edge from 579 to 599 has them``
   * - ``bench-stats``
     - the hit count's snapshot taken one edge after the lookup count's
     - ``STATS gave 60 lookups and 28 hits; no edge from 693 to 713 has them``
   * - ``bench-stats``
     - both snapshots taken one edge after the header is loaded
     - ``STATS gave 0 lookups and 28 hits; no edge from 693 to 713 has them``
   * - ``stats-wrap``
     - the counts wrap at 47 bits
     - ``after the wrap: expected 7 lookups and 3 hits``
   * - ``stats-wrap``
     - the counts saturate at 2^48 - 1
     - ``after the wrap: expected 7 lookups and 3 hits``

Each clean copy passed. The flat timing and partition budget cases were
run again alone after their changes, and every other planted fault was
caught, as in release 3.0's first run.

Release 4.0's checks
--------------------

The four new cases were run on the release build of 64ab093 after its
release run and hand-off (``make check-faults
FAULT_CASES=bucket-compare,view-latency,handoff-verdict,handoff-open``,
3 minutes 37 seconds): 13 faults caught, 0 runs wrong, and every clean copy
passed.

.. list-table::
   :header-rows: 1

   * - case
     - faults
     - how each fails
   * - ``bucket-compare``
     - 6: a quarter written one row up, two quarters swapped in the row
       write, a row register loaded from another quarter, a quarter staged
       on the wrong beat, beats 4 to 7 loading quarters, a row register
       loaded without capture
     - the first differing row and quarter, at cycle 1,286 to 1,569
   * - ``view-latency``
     - 3: every corner's clock tree path 15 ps late, a missing table, a
       missing view
     - +15.0 ps against the 10 ps limit, or the input named
   * - ``handoff-verdict``
     - 2: an OPEN and a FAIL report
     - refused without ``HANDOFF_ACCEPT=OPEN``
   * - ``handoff-open``
     - 2: a FAIL report, and an OPEN one whose failure is on no pending row
     - refused with ``HANDOFF_ACCEPT=OPEN``; the clean OPEN copy is handed
       off with its pending row in the manifest

Main's reworked top
-------------------

``make check-faults FAULT_CASES=all`` ran on the build of seq-signoff-2
(179da92) after ``make handoff``, in 1 hour 33 minutes beside the
release-bar runs, and ended with ``plant_faults: 61 faults caught, 1 runs
wrong FAIL``. Every clean copy of the 28 cases passed. The run that was
wrong was a planted fault that could not be planted, since the reworked
sequencer moved the lines that its patch edits::

    plant_faults: bench-stats lookup_plus_one: cannot plant (tests/faults/stats_lookup_plus_one.patch does not apply: 1 out of 1 hunk FAILED -- saving rejects to file rtl/alpm_sequencer.sv.rej ) FAIL

The snapshot fault's patch no longer applied either. Both were rebased onto
the present sequencer (e648afb), the snapshot fault again sampling the
counts one edge after the decode, where the header is loaded. The run
above took the rebased snapshot patch, which was in place before its turn.
``plant_faults.py --cases bench-stats`` then ran alone on the same build
with both rebased patches, and its clean copy passed and each of the three
faults was caught::

    plant_faults: bench-stats clean: clean copy; passes in 655 s: bench-faults: full_seen at 0.833 ns PASS PASS
    plant_faults: bench-stats lookup_plus_one: tests/faults/stats_lookup_plus_one.patch applied; fails (exit 2) in 758 s: ERROR 464.100 ns: STATS gave 1 lookups and 0 hits; no edge from 531 to 551 has them PASS
    plant_faults: bench-stats hit_late: tests/faults/stats_hit_late.patch applied; fails (exit 2) in 714 s: ERROR 559.100 ns: STATS gave 60 lookups and 30 hits; no edge from 645 to 665 has them PASS
    plant_faults: bench-stats snapshot_late: tests/faults/stats_snapshot_late.patch applied; fails (exit 2) in 751 s: ERROR 559.100 ns: STATS gave 0 lookups and 30 hits; no edge from 645 to 665 has them PASS
    plant_faults: 3 faults caught, 0 runs wrong PASS

That run took 48 minutes beside CI, most of it in four builds of the top's testbench.
