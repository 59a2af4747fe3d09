Release 3.0, the 1.2 GHz grade
==============================

Release 3.0 closes both levels at an 833 ps ``core_clk`` with release 2.1's
function (Specification, Release 3.0 timing plan). The runs below were made
on the working build at four threads a layout run, from commit 0f67ecc
(release 2.1's function in the sources, the period from ``PERIOD``) to
4471618 (the budgets taken from the routed top). Every figure marked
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

Release run
-----------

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
