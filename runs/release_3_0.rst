Release 3.0, the 1.2 GHz grade
==============================

Release 3.0 closes both levels at an 833 ps ``core_clk`` with release 2.1's
function (Specification, Release 3.0 timing plan). The runs below were made
on the working build at four threads a layout run, from commit 0f67ecc
(release 2.1's function in the sources, the period from ``PERIOD``) to
4471618 (the budgets taken from the routed top), and then to the release
commit 5bd0725 (the budgets held by the top's flow, the testbench
mended). The pictures are of the release run's layouts. Every figure marked
sign-off comes from the sign-off command's own extraction and timer, and
every other from ``make path-classes`` on the router's extraction or on
sign-off's where it says so.

.. image:: release_3_0_top.png
   :width: 600

.. image:: release_3_0_partition.png
   :width: 320

The read at 833 ps
------------------

Both levels were synthesized and placed at 833 ps with release 2.1's flow,
changed only in the period (p30-place-1, t30-place-1). The partition's
first floorplan sized its core from the smaller 833 ps netlist and came out
one 0.432 um step narrower than release 1.0's abstract, which ``make
lef-equal`` caught (202 differences). The floorplan now takes the die from
release 1.0's LEF, and the starting utilization is 52.7%. At placement, on
ideal clocks, two classes read negative::

    path_classes: split_select             -2.9 ps  u_sequencer.u_split_select.score_4[44]$_DFF_P_/QN -> u_sequencer.u_split_select.group_best_5[16]$_DFF_P_/D
    path_classes: from_partitions        -110.4 ps  u_partition_1/readback_valid -> u_readback_merge.readback_data[27]$_DFF_P_/D

The second is the partition view's clock latency against the top's ideal
clock, and release 2.0's placement read -161.0 ps on the same paths at
1.0 GHz. Routed with the flow unchanged, both levels met 833 ps at
sign-off: the partition by +28.3 ps setup and +13.3 ps hold (p30-signoff-1,
SIGNOFF PASS), the top by +22.7 and +7.8 ps (t30-route-2, timing only). The
top's thinnest paths were the sequencer's next state, the pivot compares
and the key port::

    Startpoint: u_sequencer.u_home_buffer.g_lane[3].value[26]$_DFF_P_    Endpoint: u_sequencer.state[2]$_SDFFE_PP0P_      0.0227   slack (MET)
    Startpoint: u_index_memory.g_macro[1].u_index.u_macro               Endpoint: u_index_memory.stage_match_upper$_DFF_P_  0.0265   slack (MET)
    Startpoint: key_vrf[1] (input port clocked by core_clk)             Endpoint: u_key_port.stage_target[1]$_DFF_P_      0.0304   slack (MET)

Threshold voltage and margin
----------------------------

The top had kept SLVT out of every repair, and held 0.1% SLVT cells. Three
runs of the top's tree and routing stages compared the repair's choices on
t30-route-2's placement. All setup repair with SLVT from the start
(t30-exp-1) reached +26.8 ps on the router's extraction with 6.5% SLVT. A
pass with RVT and LVT first and SLVT only for what they left short, both to
a 20 ps margin (t30-exp-2), reached +33.2 ps with 4.7%. The partition's
repair to a 20 ps margin in place of 10 and 5 ps (p30-exp-3) moved its worst
path from +21.6 to +38.8 ps and its SLVT share from 2.6% to 1.1%. Both
went into the flow (c2878f4). Hold buffers stay off SLVT at the top.

.. list-table:: Worst setup at SS, router's extraction (ps)
   :header-rows: 1

   * - run
     - top
     - top SLVT
     - partition
     - partition SLVT
   * - flow as in release 2.1 (t30-route-2, p30-route-2)
     - +14.5
     - 0.1%
     - +21.6
     - 2.6%
   * - SLVT from the start (t30-exp-1)
     - +26.8
     - 6.5%
     -
     -
   * - RVT and LVT first, 20 ps margin (t30-exp-2, p30-exp-3)
     - +33.2
     - 4.7%
     - +38.8
     - 1.1%

Views and budgets
-----------------

Flat timing, extended to compare the paths into and out of the partitions
on their own, found two faults that comparing each level's worst path had
hidden. The top's ``u_partition_steer`` registers were counted as a
partition's, since their names begin like the instances', and the
partition's view was 11.2 ps slow at its outputs at SS against flat timing::

    flat_timing: setup func slow out_of registers 88.9 ps flat, 77.7 ps alone, difference +11.2 ps (limit 10) FAIL

A view written on sign-off's extraction of the same layout in place of the
router's brought every boundary figure within 4.8 ps, so the views are now
timed on it (3bcf942). The budget check that followed in ``make
clock-tree`` showed that the top did not keep the partition's budgets of
170 ps in and 250 ps out, carried over from release 2.0's 200 and 300 ps::

    check_clock_tree: alpm_top slow u_partition_0 inputs arrive 270.8 ps after its registers' clock, at u_partition_0/lookup_suffix[10] (budget 170) FAIL
    check_clock_tree: alpm_top slow u_partition_1 outputs taken 463.7 ps before the next edge, at u_partition_1/match_hit (budget 250) FAIL

The budgets are now 300 and 500 ps (4471618). The partition's output paths
had to be repaired for them, and ``port_outputs`` went from +200.2 ps under
250 ps to +91.2 ps under 500 ps on sign-off's extraction (p30-route-5). The
top built on that partition (t30-route-5) then used more of its side than
t30-route-4 had, since nothing in its flow holds it to a budget::

    check_clock_tree: alpm_top slow u_partition_0 inputs arrive 332.7 ps after its registers' clock, at u_partition_0/lookup_suffix[16] (budget 300) FAIL
    check_clock_tree: alpm_top slow u_partition_1 outputs taken 498.2 ps before the next edge, at u_partition_1/match_hit (budget 500) PASS

Flat timing keeps +262.3 ps into the partitions and +149.5 ps out of them,
so the overrun costs nothing in the chip, and it stands in the pending list
(``partition-budgets``).

Final layouts
-------------

.. list-table:: Path classes at 833 ps on the final layouts, sign-off's extraction (ps)
   :header-rows: 1

   * - class
     - 1.0 GHz, release 2.0 routed
     - 833 ps placed
     - 833 ps final
   * - partition sort network
     - +56.6
     - +62.5
     - +42.0
   * - partition lane compare
     - +75.6
     - +56.4
     - +48.1
   * - partition match select
     - +95.9
     - +75.1
     - +60.5
   * - partition bucket read
     - +628.0
     - +518.7
     - +488.1
   * - top count carries
     - +63.6
     - +8.8
     - +64.5
   * - top sequencer next state
     - +82.1
     - +58.3
     - +107.2
   * - top split select
     - +118.6
     - -2.9
     - +61.4
   * - top key port
     - +103.1
     - +98.3
     - +55.4
   * - top pivot compares
     - +125.0
     - +77.6
     - +125.2
   * - top steer to the partitions
     - +484.2
     - +384.4
     - +265.6
   * - top from the partitions
     - +182.1
     - -110.4
     - +168.2
   * - top ``res_*``
     - +186.6
     - +78.0
     - +102.7

The final column is p30-route-5 and t30-route-5 with the extraction of
p30-signoff-4 and t30-signoff-2. The 1.0 GHz column is on the router's
extraction of release 2.0's routed layouts, and the placed column on ideal
clocks. Classes through the SRAM macros rest on their typical-only view.

p30-signoff-4 gave SIGNOFF PASS for ``alpm_partition_1200`` (setup +42.6
ps at SS, hold +12.0 ps at FF, IR drop 0.36% against 0.5%). t30-signoff-2
passed every timing, logic, layout and deck check of ``alpm_top_1200``
(setup +56.6 ps, hold +7.9 ps) and stopped on the testbench::

    ERROR 32466.600 ns: STATS edges 38862 to 38970 lie outside the bench's count history (38863 to 38976)

Four of the locked testbench's eleven runs fail at 833 ps on its STATS
count window, and two of them also on Verilator's zero-delay fault
(Verification, Testbench faults at 833 ps), which keeps bench, gatesim,
coverage, mutants, power, IR drop and the testbench goals open. Its levels
check failed only because the partition's run was still going when the
top's began, so the partition's report was missing. The same layout timed
as the 1.0 GHz part (t30-1000-1) gives its figures in the release notes.

First release run
-----------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 243ebbc, with
an empty build folder, took 1 hour 15 minutes at four threads and four
jobs. It built both levels' DEFs byte for byte as the working runs had
(215533ff and 55afe462), and the command gave::

    SIGNOFF PASS alpm_partition_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL alpm_top_1200 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, antenna, rebuilt, faults

With the release bars an open item fails, and every failed check of the
top is on the pending list for the testbench's faults. The same top
without them gives SIGNOFF OPEN (t30-signoff-3). Of the project's checks,
the scan shift of both levels (1,026 and 3,569 bits), floorplan, SLVT,
flat timing, notch, withdrawn macro, both LEFs against release 1.0's, the
spares on the placed and routed layouts, the mutant proofs and the reset
phase sweep passed, and three failed, each listed::

    signoff: clock-tree FAIL     (u_partition_0 inputs arrive 332.7 ps, budget 300)
    signoff: ir-share FAIL       (the top's report has no IR result)
    signoff: figures FAIL        (the top's report has no testbench figures)

At 243ebbc the budget was judged inside ``make clock-tree``, whose taps
(15.9 ps at SS) and views (0.0 ps) passed. It is now ``make
partition-budgets``, and ``make clock-slew`` was added after the release
commit and run on the working build of the same layouts.

What was not run: no gate-level simulation of the top passed at 833 ps on
its testbench, and the top's power and IR drop at 833 ps are not measured.

Budgets held by the top's flow
------------------------------

The top's repair saw each partition through its view, whose input checks
and clock-to-output arcs are the partition's real needs and ask less than
the budgets. The flow now replaces them at SS after the tree is built, at
global route and in the ECO stage (``flow/top/budgets.tcl``, 119b854), so
that each input must arrive within 300 ps of the partition's tap and each
output leaves the top its 500 ps. The values allow for the derates and the
setup uncertainty that the budget check leaves out. Timed on t30-route-5's
final database and sign-off extraction, the flow's reading of each
partition's worst input and output lay within 8 ps of the check's, the
inputs on the optimistic side by the clock reconvergence credit (about
7 ps), which the repair's 20 ps margin covers. The tree and routing stages
were then run again on the same placement (t30-route-6)::

    budgets: u_partition_0 tap 404.6 ps, input setup 214.5 ps, output arc 497.0 ps
    check_clock_tree: alpm_top slow u_partition_0 inputs arrive 223.2 ps after its registers' clock, at u_partition_0/lookup_suffix[13] (budget 300) PASS
    check_clock_tree: alpm_top slow u_partition_2 outputs taken 395.6 ps before the next edge, at u_partition_2/match_hit (budget 500) PASS

.. list-table:: The top before and after the budgets were held (SS, sign-off extraction)
   :header-rows: 1

   * - figure
     - t30-route-5
     - t30-route-6
   * - latest input after a partition's tap
     - 332.7 ps (partition 0)
     - 223.2 ps (partition 0)
   * - longest output time taken by the top
     - 498.2 ps (partition 1)
     - 395.6 ps (partition 2)
   * - worst setup, sign-off
     - +56.6 ps
     - +40.7 ps, ``key_valid`` to the key port's index enables
   * - worst hold, sign-off
     - +7.9 ps
     - +7.9 ps
   * - top tap spread at SS, TT, FF
     - 15.9, 15.3, 14.0 ps
     - 17.6, 16.5, 15.1 ps
   * - cell area
     - 4,153.9 um²
     - 4,135.7 um²
   * - SLVT and LVT of logic cells, routed
     - 4.8%, 4.8%
     - 3.3%, 5.3%

The key port's paths lost 14.7 ps to the new layout but keep over twice
the repair's margin. Clock slew, the spares and the LEF stayed within
their checks, and flat timing within 4.7 ps of each level alone once its
own fault below was mended.

Testbench mended
----------------

The testbench's STATS count history and reset writes were mended, and
the statistics wrap bench follows release 2.1's header (Testbench at
833 ps, the run record of those changes). The first whole sign-off of the
top with them (t30-signoff-4) passed every check and failed only on the
pending rows that no longer had a miss under them. With the rows taken
off, t30-signoff-5 (54ed473) gave::

    SIGNOFF PASS alpm_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the mutant draw at 27 of 30 and 18 of 20 control mutants, as at
1.0 GHz, coverage at 99.4% of lines and 98.5% of branches, 203.3 mW on the
workload and an IR drop of 1.42%.

Flat timing's ends into a partition
-----------------------------------

On t30-route-6 flat timing failed in shift mode::

    flat_timing: setup shift slow into registers 9559.3 ps flat, 9471.5 ps alone, difference +87.8 ps (limit 10) FAIL

The top alone ended its worst path into a partition at partition 1's
``update_valid``, whose view folds the gating check of the partition's
``u_gate_update`` clock gate into the pin's setup arc. Flat timing took
only the partitions' registers as ends and so left that clock gate out.
Its path is 9468.0 ps in the flat design. Once the lookup paths were
faster the clock gate's path became the worst. The partitions' clock gates
are now ends of the paths into them as well (5bd0725), and every
comparison is within 4.7 ps::

    flat_timing: setup shift slow into registers 9468.0 ps flat, 9471.5 ps alone, difference -3.5 ps (limit 10) PASS

Second release run
------------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 5bd0725,
with an empty build folder, took 1 hour 15 minutes at four threads and four jobs. It built the partition's DEF
byte for byte as release 3.0's first layout (sha256 215533ff) and the
top's as t30-route-6 (715bbd1f), and the command gave::

    SIGNOFF PASS alpm_partition_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed, among them both levels' scan shift, floorplan,
SLVT, flat timing, clock tree, clock slew, partition budgets, IR share,
figures, notch, withdrawn macro, LEFs against release 1.0's, spares, the
mutant proofs and the reset phase sweep. The worst paths at SS (setup) and
FF (hold)::

    alpm_partition setup SS +42.6 ps  u_sort.g_stage[2].u_stage.g_record[6].g_lane_bit[0].g_register.lane_bit_q$_DFF_P_ -> u_sort.g_stage[3].u_stage.entries_q[254]$_DFF_P_
    alpm_partition setup SS +44.3 ps  u_sort.g_stage[2].u_stage.g_record[6].g_lane_bit[0].g_register.lane_bit_q$_DFF_P_ -> u_sort.g_stage[3].u_stage.entries_q[236]$_DFF_P_
    alpm_partition hold FF +12.0 ps  u_sort.g_stage[5].u_stage.entries_q[148]$_DFF_P_ -> u_sort.g_stage[4].u_stage.entries_q[190]$_DFF_P_
    alpm_partition hold FF +12.4 ps  u_sort.g_stage[5].u_stage.entries_q[78]$_DFF_P_ -> u_sort.g_stage[3].u_stage.entries_q[42]$_DFF_P_
    alpm_top setup SS +40.7 ps  key_valid -> u_key_port.stage_index_enable[1]$_SDFF_PP0_
    alpm_top setup SS +41.7 ps  key_valid -> u_key_port.stage_index_enable[0]$_SDFF_PP0_
    alpm_top hold FF +7.9 ps  u_result_select.res_index[4]$_DFF_P_ -> u_result_select.res_length[2]$_DFF_P_
    alpm_top hold FF +8.1 ps  u_result_select.res_index[11]$_DFF_P_ -> u_result_select.res_index[8]$_DFF_P_

The same layouts judged as the 1.0 GHz part gave SIGNOFF PASS at
``alpm_partition`` (p30-1000-1, setup +209.6 ps) and ``alpm_top``
(t30-1000-2, setup +207.7 ps, hold +7.9 ps, 200.5 mW, IR drop 1.34%), on the working build of the same DEFs.

Flat timing's bus comparisons (8d1e05f) were added after the release
commit, when the planted slow view at ``match_hit`` passed the check on
these layouts (``make check-faults``, 47 faults caught and that one run
wrong). Run again on the release build, all 168 comparisons lie within
4.7 ps. ``make handoff`` at 8d1e05f, whose layout inputs are those of
5bd0725, collected both levels from the release run (handoff-7), with both
LEFs equal to release 1.0's, the partition's views within 1.2 ps of its
sign-off timing and the top's at most 2.0 ps optimistic.

What was not run: the simulator's runs of the testbench are not judged by
the sign-off command, and no spare flip-flop in a gated group or spare
clock gate has been used.
