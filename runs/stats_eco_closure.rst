Release 1.1, ECO closure
========================

The ECO layouts after the first attempts (Release 1.1, first ECO attempts),
at commits 3505512 to 8e57355. Each run is ``make eco-layout`` at eight
threads (two to four minutes from the plan to the GDS), and the runs that
decided something were signed off with ``signoff run
signoff/alpm_top_stats.toml`` (about 35 minutes at four jobs). s-eco-16
passed every check but the goal on nets routed again (1,874 against 1,600).
s-eco-18, whose plan keeps release 1.0's reply logic, passes every check of
the configuration with 1,190 nets routed again.

.. image:: stats_eco.png
   :width: 420

The picture (``make eco-picture``, s-eco-18) shows the 799 added cells
alone on the routed top: they stand in one cluster about 30 um across in the
top's own logic below the index macros (x 99 to 127 um, y 154 to 187 um),
beside the key port, whose accepted keys the lookup count counts, and the
sequencer, whose response register reads both counts.

The start
---------

The first attempts ran on ``build/alpm_top`` as the working folder held it,
and make did not rebuild it, since its stamps matched. Its abstract differed
from release 1.0's hand-off LEF in the shapes of 136 management pins
(``scripts/check_lef_equal.py``), so it was an older top. Both levels were
then rebuilt from the checkout with ``make LEVEL=alpm_partition kit gds
abstract`` and ``make LEVEL=alpm_top gds abstract`` (about nine minutes).
The partition's and the top's DEF, LEF, Liberty views and netlists came out
byte for byte those of the release build of commit 9aa0043; only the GDS
files differ, in their time stamps. Every run below starts from that top.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - s-eco-2 to s-eco-4 (older top)
     - stitch in groups over chains, a routed stage and a repair stage on
       extracted wires, repairs kept off release 1.0's nets
     - 1,626, then about 1,530 nets routed again; sign-off of s-eco-4 found
       433 nets without parasitics, since new register names had bare
       brackets where the database's are escaped
   * - s-eco-5
     - the same stage on release 1.0's top
     - 711 cells added, 215 removed; about 1,630 nets routed again
   * - s-eco-6, s-eco-7
     - nets that only gain pins keep their wires; a slice's count and
       snapshot flip-flops stitched as one unit behind a lockup latch on
       the unit's gated clock
     - about 1,600 nets; the latch on the gated clock closes late and took
       the same hold buffers as before
   * - s-eco-8
     - the latch on the anchor's clock, anchors whose successor the tree
       clocks directly
     - hold buffers 89 to 15, about 1,580 nets. Sign-off: ``equiv`` and
       ``rtl`` failed on 73 registers, scan-enable slew 474 ps (limit 320),
       clock slew 120 ps at the new gates (limit 60); ``drc``, ``lvs``,
       ``routing``, ``slack`` passed
   * - s-eco-9
     - the plan proves every reused net (commit 3505512)
     - 833 cells planned; about 1,930 nets
   * - s-eco-15
     - ICGx4 for new gates, an enable buffer for each unit
     - sign-off, stopped after 25 checks for the next layout: ``clocks``
       failed (two new tree-clocked flip-flops, 133 ps at TT); ``equiv``,
       ``rtl``, ``gatesim``, ``slack``, ``electrical``, ``power`` and
       ``ir`` passed
   * - s-eco-16
     - new tree-clocked flip-flops on a tree leaf (commit 82c425b)
     - sign-off: 28 checks pass; goals (nets routed again) and levels fail
   * - s-eco-17
     - the patched sequencer keeps the reply beat of release 1.0 as a net,
       so that the plan reuses it and adds only the select
     - 710 cells planned (833 before); ``frozen``: 798 added, 33 removed,
       1,195 nets routed again, and one start tie cell moved by three sites
       in the repair stage
   * - s-eco-18
     - start cells locked through the repair stage's repairs too (commit
       797b930)
     - sign-off with ``--record``: every check passes; 799 added, 33
       removed, none moved, 1,190 nets routed again

The 73 registers of s-eco-8 were the counter bits from 13 or 14 up, the
response bit 51, two status and record-count bits and ``stats_sample``. The
plan had taken 321 gate inputs from nets of the routed top whose values
matched over 8,192 random patterns. A wide AND over new counter bits is 0
on every pattern and matched a constant net, and the decode of the new
opcode matched older decode nets. The plan now copies every net that depends
on a register the routed top lacks, proves each remaining reuse on the logic
between registers, and plans again without the pairs that fail. Five plans
left 41 reused nets, all proved, and 833 cells to add in place of 711.

An attempt to keep the old logic of the changed inputs behind one gate each
(the new value where a select net is 1, the old net elsewhere), with select
nets found by random patterns and proved, kept 16 of the 66 inputs in one
plan and took 23 minutes; with its search bounded it kept 3 or none. It did
not lower the cell count and was taken out again.

s-eco-16
--------

Sign-off of ``alpm_top-stats`` on s-eco-16, in the working folder
(``--record``)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail alpm_partition: no run of its own has judged this GDS
    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 1874 (at most 1600)
    SIGNOFF FAIL alpm_top-stats (not signed off): 28 passed; failed: levels, goals

``levels`` fails because this folder's partition run judged the older
partition's GDS; ``make signoff`` runs the partition first. The power figure
that this run recorded (39.7 mW) leaves the partitions out for the same
reason.

.. list-table:: ECO figures from the ``frozen`` check against the plan's goals
   :header-rows: 1

   * - figure
     - goal
     - s-eco-16
   * - cells added
     - at most 1,200
     - 958
   * - cells removed
     - at most 400
     - 232 (all listed under ``except``)
   * - cells moved, resized
     - 0
     - 0, 0
   * - nets routed again
     - at most 1,600
     - 1,874 (fails)

The nets routed again count 958 new nets (one a cell), the 232 nets of the
removed cells, 435 nets whose pins changed (the start nets that new gates
read, the old cones' inputs, the anchors' scan nets, enables and clock
leaves) and 250 nets whose pins did not change but whose wires detailed
routing moved aside to make way. The goal was set from the first plan, whose
321 reused nets were wrong; it was not loosened, and stood in the pending
list until s-eco-18 met it.

.. list-table:: Timing before (t-release-1) and after (s-eco-16), sign-off
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, SS, functional mode
     - +120.0 ps
     - +68.5 ps, ``u_lookup_count.count[3]`` to ``count[25]`` (the
       counter's carry, a new path)
   * - hold, FF
     - +9.4 ps
     - +5.2 ps, ``u_key_port.stage_vrf[8]`` to
       ``u_index_memory.stage_word[33]`` (release 1.0's path, whose clock
       leaf the new cells load)
   * - hold, SS
     - not recorded
     - +16.7 ps, the same path
   * - clock slew, electrical, placement, routing, DRC, LVS, equivalence
       with the patched synthesis and with the RTL, crossings, bench,
       gate-level simulation, coverage, mutants, power, IR drop
     - pass
     - pass

The ECO stage's own timing on its extracted wires read setup +34.1 ps and
hold +5.7 ps.

The scan chains of s-eco-16 (``make eco-scan-shift``): chains 0 to 7 hold
2,018, 2,015, 2,018, 2,016, 2,019, 2,015, 2,018 and 2,015 flip-flops and
chain 8 holds 762; the shift simulation passed 3,579 bits through every
chain. Each unit's anchor and lockup latch stand in
``build/alpm_top_stats/reports/scan_stitch.txt``.

The project's floorplan, SLVT (10 SLVT of 25,897 cells), withdrawn-macro,
notch, frozen-list and LEF-equality checks passed on s-eco-16 in the working
folder. Flat timing, the clock-tree check, IR share and the bench figures
need the partition's own sign-off run of the same build, and run in
``make signoff``.

s-eco-17 and s-eco-18
---------------------

In s-eco-16 the response register's input, a 64-bit select of the header and
the record beats, changed for the count beats, so the plan copied its whole
logic from the patched netlist and the stage removed the old logic. In the
patched RTL that select now forms the beat of every reply other than STATS
as a net of its own (``reply_next``, kept through synthesis), with the
stats select after it. The plan proved each bit of that net equal to a net
of the routed top and reused it: the response register's input for 39 bits,
and for the other 25, where the new select reads the complement, the input
of the inverter before the register. The plan went
from 833 cells to 710 (94 reused nets, all proved), and the stage removed 33
start cells in place of 232: 25 inverters before response bits, whose
inputs the new select reads, and the last four gates each of a status bit
and a record-count bit.

s-eco-17 moved one start cell, a tie cell beside a flip-flop of the record
buffer, by 0.162 um. The repair stage had locked the start cells only
around its legalization, and a hold buffer's own placement pushed the tie
cell aside. The repair stage now locks them before its repairs, and
s-eco-18 moves none.

Sign-off of ``alpm_top-stats`` on s-eco-18 in the working folder, after a
run of ``alpm_partition`` there (``--record``)::

    PASS  frozen       5 of 5 items passed, 96 s
    PASS  slack        42 of 42 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 1938 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row alpm_top-stats:goals:nets_rerouted: remove the row
    SIGNOFF FAIL alpm_top-stats (not signed off): 29 passed; failed: goals

The only failure was the pending row of the goal, which was removed (commit
8e57355).

.. list-table:: ECO figures from the ``frozen`` check against the plan's goals
   :header-rows: 1

   * - figure
     - goal
     - s-eco-16
     - s-eco-18
   * - cells added
     - at most 1,200
     - 958
     - 799
   * - cells removed
     - at most 400
     - 232
     - 33 (all listed under ``except``)
   * - cells moved, resized
     - 0
     - 0, 0
     - 0, 0
   * - nets routed again
     - at most 1,600
     - 1,874 (fails)
     - 1,190

.. list-table:: Timing of release 1.0 (t-release-1), s-eco-16 and s-eco-18, sign-off
   :header-rows: 1

   * - figure
     - release 1.0
     - s-eco-16
     - s-eco-18
   * - setup, SS, functional mode
     - +120.0 ps
     - +68.5 ps
     - +82.9 ps, ``u_lookup_count.count[6]`` to ``count[47]`` (the
       counter's carry)
   * - hold, FF
     - +9.4 ps
     - +5.2 ps
     - +6.5 ps, ``u_key_port.stage_vrf[8]`` to
       ``u_index_memory.stage_word[33]`` (release 1.0's path; the
       flip-flop's clock leaf also clocks the lockup latch of chain 5)
   * - hold, SS
     - not recorded
     - +16.7 ps
     - +21.2 ps, the same path

The ECO stage's own timing on its extracted wires read setup +56.7 ps and
hold +7.0 ps. Its routed stage had left hold at -38.7 ps on the scan input
of ``u_sequencer.epoch_value[7]``, behind a new unit; the repair stage added
25 hold buffers. The scan shift simulation of s-eco-18 passed 3,579 bits
through every chain, with the chain lengths of s-eco-16.

Not checked
-----------

Hold on the ECO's new paths alone at each corner was not listed apart from
the worst paths that sign-off reports. The router's own violation marker
on ``res_length[5]`` (M5 against VSS at the die's edge) is release 1.0's:
the wire is unchanged, and sign-off's DRC passes it.
