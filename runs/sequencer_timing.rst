Sequencer command timing
========================

Commands arriving once every 64 core cycles, as the rate target has them,
were served more slowly than they arrived, so the configuration FIFO filled
and the responses fell ever further behind. The update sequencer and the
management link's core port were reworked (Specification, Command timing)
and the top was laid out anew. The runs below were made in Verilator 5.046
and with the flow at four threads.

The backlog at e655c85
----------------------

The testbench of commit cacde3c offers each command of a schedule at its due
cycle, one every 64 cycles, and fails a command taken after the second
``mgmt_clk`` edge or answered more than 68 core and 7 ``mgmt_clk`` cycles
after its due cycle (Verification, Sustained rate). On the RTL of e655c85
both of its schedule runs failed, every failure a late response, while every
command was taken in time:

.. list-table:: ``workload`` and ``update_streams`` at e655c85, 833 ps (1.0 ns)
   :header-rows: 1

   * - schedule
     - commands
     - rate (permille)
     - latest response after its due cycle (cycles)
     - answered late
   * - ``workload``
     - 24
     - 950 (949)
     - 203.1 (202.1)
     - 23 (24)
   * - splits
     - 48
     - 949 (949)
     - 753.6 (750.6)
     - 48 (48)
   * - copies
     - 48
     - 946 (946)
     - 565.0 (560.1)
     - 48 (48)
   * - covering deletes
     - 48
     - 946 (946)
     - 562.4 (560.6)
     - 48 (48)
   * - inserts without a home
     - 48
     - 922 (922)
     - 75.0 (72.1)
     - 0 (0)

From 48 to 100 words the latest response grew by 14.0 cycles a split and 10.0
a copy or covering delete, so e655c85 served them in 78 and 74 cycles. With
100 words the command FIFO filled: 45 splits were taken late, the last 209
``mgmt_clk`` edges after its due cycle, and answered up to 1,481.1 cycles
late. The old workload count, 64 cycles a command less the slots, had printed
940 permille for 23 commands due over 1,472 cycles while 1,825 keys were
accepted in the 1,912 cycles up to the last response.

Three copies of the testbench checked the checks at 833 ps. With the spacing
and the sequencer's share of the bound both set to 80 cycles, which e655c85
meets, both runs passed (latest response 96.8 cycles against 105.0). Built
on that copy, a sequencer that waits 16 cycles before each response failed
23 of 24 workload commands and all 48 of each schedule but the inserts
without a home, and a take bound of one edge, wrong expected statuses and
slot counts, and a rate goal of 950 each failed.

Where the cycles went
---------------------

A trace of e655c85 with splits waiting back to back gave, state by state:
decode and read slot 2, the index word 7, the home's records 20, decision 1,
split search 16, classification 3, the pass over the records 10 and its end
1, the new bucket's four beats 4, a hold of three cycles after its slot and
the old bucket's beats 7, the index slot 1, the response 5 and idle 1: 78 in
all. The changes that took time out, with their gains for a split (S) and
for an insert that writes a copy and the home (C):

.. list-table::
   :header-rows: 1

   * - change
     - S
     - C
   * - the next command taken while the response goes out, decoded when its
       last beat is taken, and its read slot issued from the decode
     - 4
     - 4
   * - the decision taken on the last record's capture, not a cycle later
     - 1
     - 2
   * - the second read taken a cycle ahead of the decision
     -
     - 1
   * - the pass in two steps and one load, with the first beat in its
       second cycle
     - 9
     -
   * - beats without a gap, the slot on beat 1 and the index slot on beat 2
     - 4
     - 4
   * - the other bucket's first beat in its deciding cycle
     -
     - 1

Row beats after the slot
------------------------

The slot on beat ``M - 3`` rests on the partition's edges: a beat driven in
cycle ``t`` reaches the staged row at edge ``t + 3``, and a write slot in
cycle ``s`` writes at edge ``s + 6``. Two copies of the new sequencer,
each one cycle past that rule, were run on the committed testbench:

.. list-table::
   :header-rows: 1

   * - copy
     - runs that failed
   * - slot on beat 0, so the last beat reaches the staged row a cycle after
       the write
     - ``cases``, ``workload``, ``random`` (seeds 1 and 2), ``directed`` and
       ``partitions``, with 23 to 52 errors each
   * - the new bucket's slot on beat 2, so the old bucket's first beat loads
       at ``s + 5``, before the new bucket's write
     - ``cases`` (26 errors) and ``directed`` (6); ``random``, ``workload``
       and ``partitions`` passed, since they write two rows of one
       partition back to back too seldom

The sequencer as committed passes every run.

Review
------

The change was reviewed before its RTL was committed (Design review, Review
of the sequencer's command timing). Its first fault was the core port, which
offered a command only once the whole previous response had been taken, so
that the overlap could not happen and two kinds would still take 65 cycles.

Service back to back (seq-service-1)
------------------------------------

A copy of the testbench with the schedules' spacing set to 24 cycles makes
every command wait for the one before. With a probe of the sequencer's slots,
the cycles from each command's read slot to the next one's at 833 ps:

.. list-table::
   :header-rows: 1

   * - command
     - commands
     - cycles
   * - split (workload and splits)
     - 40
     - 60 (29) or 61 (11)
   * - insert or delete that writes a copy and the home
     - 46
     - 62
   * - insert with no home and a copy
     - 23
     - 45
   * - insert into a free lane
     - 370
     - 33 (364) or 34 (6)
   * - delete that empties its home
     - 23
     - 32
   * - insert with no home
     - 42
     - 15

The last command of each schedule, which the next one did not wait for, is
left out.

First placement and route (ts-route-1)
--------------------------------------

The parallel pass added about 3,600 cells to the top's first synthesis
(21,802 against 18,200), most of them in the eight 9-way selects of the new
bucket's lanes and the shifters of the moved suffixes. At placement its
first version missed by 8.5 ps on the path from the records' marks to their
response slots, through a population count and an adder. The pass was split
into a step for each rank and a step for each record, which put 10.7 ps of
slack on that path at placement; the split took one cycle more for it. The
route closed on the first pass with no DRC: the router's own timing read
+37.7 ps setup and +8.3 ps hold, and the sign-off command's timing on its
extraction +38.9 ps and +7.5 ps (release 3.0's top: +40.7 and +7.9).

Mutant proofs
-------------

The proofs that surviving mutants change no port run the sequencer in a
miter against a mutated copy, with the bitmap, the split select and the lane
buffers cut. On the first reworked sequencer two of them did not finish:
``full_seen_win`` (the ninth FULL_SEEN mutation) was still undecided when its
1,800 s ran out, against 103 s before, and ``split_valid`` failed its
induction step at depth 4. The new bucket's first beat now leaves the
sequencer in the cycle that loads it, so the pass's whole datapath, with its
nine-way selects and shifters, stood in the cone of ``update_data`` in both
copies. The loader became a module of its own, ``alpm_split_pass``, which the
sequencer's proofs cut like the split select. ``full_seen_win`` then passed
in 179 s. ``split_valid``'s harness named the sequencer's state codes, which
moved when the read key, read other and send states went; with EVALUATE at
12 and CLASSIFY at 13 it passed.

Mutant draws on the reworked sequencer
--------------------------------------

``signoff run signoff/alpm_top_1200.toml --only coverage,mutants -j 8`` on
26be845 gave 86.7% of the all draw (26 of 30) and 85.0% of the control draw
(17 of 20), against bars of 85% and 70%, with coverage passing. Two
survivors were new, both in the sequencer:

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - disposition
   * - 1 (all)
     - ``other_high`` takes the high slot for every route with no home
     - caught by a new case of the ``directed`` run (c208b8f): a /12 with
       no home that covers a /19 standing alone in the low slot
   * - 107 (control)
     - ``home_target`` also loaded by a TABLE_FULL decision for a route
       with no home
     - proved to change no port (``home_target``, PASS in 181 s); every path
       to a home row write loads ``home_target`` again first. Its bad
       input, the new pivot's bucket loaded one off, fails in 989 s
       (``home_target_used``)
   * - 15, 19, 29, 92 (all and control)
     - known from release 3.0's draws
     - as recorded in the run record Release 3.0, mutant draws at 833 ps
   * - 109 (control)
     - the split search's ``valid_4`` held at 1, release 3.0's mutant 110
     - proved to change no port (``split_valid``)

First sign-off (seq-signoff-0)
------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 4dbb94d
rebuilt both partitions byte for byte (215533ff and 3802171f) and the top
as ts-route-1 (010250f5). Both partitions gave SIGNOFF PASS. Both tops passed
every check of the sign-off command but ``record``, which holds a level's
figures to those last recorded in ``runs/signoff.csv``, release 3.0's::

    fail cell_area_um2: 4620.9, recorded as 4135.7 (within 82.7)
    fail synth_cells: 21802, recorded as 18200 (within 364)
    fail wire_length_um: 2.5849e+05, recorded as 2.0771e+05 (within 4.15e+03)
    fail bench_workload_updates_start_ns: 5732, recorded as 32102 (within 642)

The derivative's top also failed ``mutants``, 25 of 30 (83.3%) against 85%,
with survivors 1 and 4 of its own draw new: 1 is survivor 1 above, and 4 is
in the pass loader, which wrote a moved route's record as a COPY record
without the testbench noticing. The project's clock-slew check failed on
the top::

    check_clock_slew: alpm_top func slow u_mgmt_link.u_rsp_fifo.g_word[12].u_word_gate.u_cell/CLK 77.8 ps over 60 FAIL

The new top had moved the response FIFO's storage into the management band,
where the tree builder hung its sixteen word gates on one BUFx8 leaf. The
tree's step now raises each leaf buffer whose clock pins read over 35 ps on
its placement estimate to BUFx12, then BUFx16f; 109 leaves were raised, and
the routed top's clock pins then read at most 46.0 ps at SS (``make
clock-slew`` on the routed top's extraction). The router's own setup fell
from +37.7 to +25.5 ps and its hold stayed at +8.2 ps.

The run was stopped once these were known. The project checks that had run
by then passed but clock slew, among them the partition
budgets (inputs within 234.7 ps of 300, outputs taken 384.6 ps before the
edge), the view latency (-6.7, -4.5 and -3.9 ps), the IR share (top 1.408%
VDD and 1.482% VSS, with the partition's 1.646% and 1.731%) and the
testbench figures.

Sign-off (seq-signoff-1)
------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from a fresh clone of
2e59be9 rebuilt both partitions byte for byte and the top as ts-route-2
(48589cfc), and gave SIGNOFF PASS at all four levels. ``--record`` wrote the
tops' figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0's top (t30-release-3)
     - ts-signoff-1
   * - setup at SS, hold at FF
     - +40.7 ps, +7.9 ps
     - +41.3 ps, +8.1 ps
   * - cells at synthesis, logic cells
     - 18,200, 18,189
     - 21,802, 21,791
   * - wire length
     - 207,713 um
     - 258,622 um
   * - SLVT and LVT routed
     - 3.3%, 5.3%
     - 14.2%, 8.3%
   * - power on the workload, leakage at TT
     - 203.3 mW, 0.530 mW
     - 204.3 mW, 0.576 mW
   * - IR drop, with the partition's share
     - 1.42%, 1.78%
     - 1.50%, 1.86%
   * - flat timing against each level alone
     - within 4.7 ps
     - within 5.8 ps
   * - top taps at SS, TT and FF
     - 17.6, 16.5, 15.1 ps
     - 9.1, 5.1, 9.8 ps
   * - partition inputs, outputs (budgets 300 and 500 ps)
     - 223.2, 395.6 ps
     - 212.0, 477.7 ps
   * - mutants, control mutants, lines, branches
     - 90%, 90%, 99.4%, 98.5%
     - 90%, 85%, 99.2%, 98.4%

The routed SLVT share was 3.3% on release 3.0's top, 5.8% on ts-route-1 and
14.2% on ts-route-2: the raised leaf buffers moved the leaves' arrivals, and
the router's repair met the setup they took with SLVT cells, within the 25%
limit. The workload's shorter schedule changed the power little. The derivative's top (tsw-signoff-1) has the
same timing and draws 163.4 mW.

Sign-off of main (seq-signoff-2)
--------------------------------

``make signoff SIGNOFF_JOBS=6`` from a fresh clone of 179da92, with an
empty ``build/``, took 2 hours 10 minutes 46 seconds and exited 0. It
rebuilt every DEF byte for byte as seq-signoff-1 (partitions 215533ff and
3802171f, top 48589cfc) and gave SIGNOFF PASS at all four levels
(ps-signoff-2, ts-signoff-2, psw-signoff-2, tsw-signoff-2), each within
``record`` of the figures that seq-signoff-1 wrote. The testbench of
c4cbbdc gave the same mutant figures and survivors as the testbench of
2e59be9 (top 90% and 85% control, survivors 4, 16, 20, 92, 107 and 109).

Every project check of both slices passed in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - partition 1026 bits, top 3590 bits over nine chains, both slices
   * - floorplan and SLVT, placed
     - clean; partition 8.6% (derivative 5.5%), top 0.4%
   * - flat timing, worst slack
     - setup +42.0 ps (derivative +43.1), hold +8.1 ps, every class within
       10 ps of each level alone
   * - clock tree, clock slew, partition budgets, IR share
     - as seq-signoff-1
   * - testbench figures
     - latency 9, lookups 1000, updates 946 permille, 18 splits
   * - withdrawn macro, notch
     - 20 files clean; no shape in the notch
   * - mutant proofs
     - nine of nine PASS (``key_stage_slot``, ``sequencer_reset``,
       ``link_reset``, ``full_seen_win``, ``core_reset_length``,
       ``sort_reset``, ``sort_input``, ``split_valid``, ``home_target``)
   * - reset phase bench
     - 1008 of 1008 timed writes in the simulator and in Verilator, 1008
       of 1008 writes after ``#0`` in the simulator, and the minimal case
       in the simulator and in Icarus Verilog. Verilator's writes after
       ``#0`` (672 of 1008) and its minimal case are not judged
       (Verification, Reset phase bench)
   * - abstracts against release 1.0's
     - all four equal
   * - spares, placed and routed
     - clean at both levels of both slices

``make handoff`` then collected all four levels in 19 minutes 7 seconds
beside other runs (handoff-9). Each manifest names 179da92 and PASS, and
the hand-off SDC of each mode times within 1.1 ps of the working
constraints.

The 1.0 GHz part
~~~~~~~~~~~~~~~~

On the same build the partition passed as the 1.0 GHz part (ps-1000-2,
setup +209.6 ps, 13 minutes). The top (ts-1000-2, 75 minutes) passed every
check but ``record``, whose figures for ``alpm_top`` were still release
3.0's top at 1.0 GHz::

    fail cell_area_um2: 4647.8, recorded as 4153.9 (within 83.1)
    fail setup_slack_ns: 0.15765, recorded as 0.22356 (within 0.02)
    fail synth_cells: 21802, recorded as 18200 (within 364)
    fail wire_length_um: 2.5862e+05, recorded as 2.1158e+05 (within 4.23e+03)
    fail bench_workload_updates_start_ns: 6860, recorded as 9139 (within 183)
    fail bench_workload_updates_end_ns: 8420, recorded as 11043 (within 221)

The new figures follow from the new top: the larger sequencer, and the
workload's schedule of one command every 64 cycles. Setup at 1.0 GHz fell
from +223.6 to +157.7 ps, and hold stays +8.1 ps. A second run with
``--record`` (ts-1000-3) wrote them into ``runs/signoff.csv``.

Release bars and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-runs SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4
SIGNOFF_OUT=build/signoff_release`` ran the command on the same build with
the release bars, both slices side by side, in 1 hour 33 minutes. All four
levels gave SIGNOFF PASS (seq-release-1), with ``record`` passing against
seq-signoff-1's figures.

``make check-faults FAULT_CASES=all`` on the same build caught 61 of 62
planted faults. The one it missed could not be planted, since its patch no
longer applied to the reworked sequencer. That patch and the snapshot
fault's were rebased, and the STATS case then caught all three of its
faults (Planted faults in the project's own checks, Main's reworked top).
