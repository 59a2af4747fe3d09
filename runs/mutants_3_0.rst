Release 3.0, mutant draws at 833 ps
===================================

The draws were run on the sources of commit 0f67ecc, which carry release
2.1's function with FULL_SEEN folded into ``rtl/alpm_sequencer.sv``, at four
jobs. The partition's draw passes. The top's draw on its sign-off
configuration did not run, because four runs of the testbench fail at
833 ps with no mutant on (Verification, Testbench faults at 833 ps).

.. list-table:: Mutant draws of release 3.0
   :header-rows: 1

   * - run
     - configuration
     - all draw
     - control draw
     - survivors
   * - ``mutants_3_0_partition``
     - ``alpm_partition_1200``
     - 27 of 30 (90%), one set aside
     - 20 of 20 (100%), one proved equivalent
     - 3, 13, 15
   * - ``mutants_3_0``
     - ``alpm_top_1200``
     - not run
     - not run
     -
   * - ``top_1000``
     - ``alpm_top``, the same RTL and testbench at 1.0 ns
     - 27 of 30 (90%)
     - 18 of 20 (90%), two proved equivalent, one set aside
     - 15, 19, 29, 92, 110
   * - ``draw_seven``
     - ``alpm_top_1200`` with the seven runs that pass at 833 ps
     - 27 of 30 (90%)
     - 18 of 20 (90%), two proved equivalent, one set aside
     - 15, 19, 29, 92, 110

The bars are 85% of the all draw and 70% of the control draw.
``top_1000`` ran ``signoff run signoff/alpm_top.toml --only
design,bench,mutants -j 3`` (778 s for mutants). ``draw_seven`` used a copy
of the top's sign-off configuration and design file under
``build/mutants_3_0/`` without the four failing runs, and a second copy with
all eleven runs at 1.0 ns gave ``top_1000``'s verdicts exactly. Every draw
of the top holds the same 50 mutants, and each mutant got the same verdict
in each. Neither run is a sign-off figure of the 833 ps configuration.

.. list-table:: Release 2.1 (alpm_top-2_1, p-release-5) against release 3.0
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - top, all draw
     - 27 of 30
     - not run at 833 ps; 27 of 30 at 1.0 ns (``top_1000``)
   * - top, control draw
     - 18 of 20
     - not run at 833 ps; 18 of 20 at 1.0 ns (``top_1000``)
   * - partition, all and control draws
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - the ninth FULL_SEEN mutation
     - argued, not proved
     - proved to change no port
   * - top survivors with a proof
     - none of 15, 19, 29, 92, 110
     - 29, 110

``signoff run signoff/alpm_top_1200.toml --only design,bench,mutants -j 4
--out build/signoff/mutants_3_0`` ended::

    FAIL  bench        11 of 15 items passed, 201 s
            fail run/test=workload,period_ns=0.833: BENCH FAIL, after: ERROR 32466.600 ns: STATS edges 38862 to 38970 lie outside the bench's count history (38863 to 38976)
    ERROR mutants      0 of 1 items passed, 390 s
            error run: with no mutant on, run test=workload,period_ns=0.833 of alpm_tb does not pass on the RTL as Yosys reads it

The runs ``random`` with seed 1, ``reset_sweep`` and ``full_seen`` fail
with the same STATS window message. In the workload run the management edge
that took the command came at 32,371.62 ns and core edge 38,862 at
32,371.63 ns, inside the testbench's 20 ps guard.

The ninth FULL_SEEN mutation
----------------------------

The mutation lets a full answer win over the clear at the same edge::

    full_seen <= full_answer || (!core_reset && !stats_reply && full_seen);

A STATS reply and a full answer are different status codes, so only the
core reset's clear can lose. It loses at an edge that sees the core reset
while the status register still holds WORD_FULL, TABLE_FULL or NO_SPLIT.
The same edge loads CORE_RESET into the status register, so the next edge
clears the flag in both designs if the reset is still seen there. The
proofs show that the mutation changes no output of the sequencer for
resets of two edges or more, and that the management link's core reset
always lasts three core edges at least. The mutation therefore changes no
port of the top in functional mode (Mutant proofs, The ninth FULL_SEEN
mutation).

Mutant 110
----------

Mutant 110 sets the split select's ``valid_4`` to 1 at every edge out of
reset, so ``valid_5`` and ``valid_6`` follow it and the running best
compares a score in every cycle from the third edge on. The scores
themselves are unchanged, because the stage registers load at every edge.
The allowed bit of a score (bit 10, its top bit) needs the candidate bit of
its column, which is 0 whenever the stage's source was not valid, so every
extra score has the allowed bit low. An allowed score therefore beats every
extra one, and among allowed scores the order and the tie rule are those of
the RTL.

The sequencer reads the running best in two places only. At the last step
of EVALUATE it reads ``best_allowed``, and in CLASSIFY it reads the whole
best (the source held for the masks, the split code, the member count and
the shift). Both follow the start at step 0 of EVALUATE, which clears the
running best in both designs. At the last step the two bests agree on the
allowed bit. If it is low, the command ends in NO_SPLIT in both designs. If
it is high, the two bests are equal and stay equal through CLASSIFY, since
no later score can beat them. A core reset clears the valid bits but not
the candidates, so for a few edges after a reset a stage can hold an
allowed candidate with its valid bit low, and the mutant takes it into the
running best. CLEARING lasts 256 edges after every reset, and the next start
clears that score before any search reads it.

The first form of ``split_valid`` asserted the ports alone, and pdr was
undecided at frame 92 when its 1,800 s ran out (in
``build/mutants_3_0/proofs``). The harness
(``tests/mutants/split_valid_state.sv``) now leaves ``valid_4`` to
``valid_6``, ``best_score`` and ``best_id`` out of the equal registers and
asserts the following beside the ports and every other register:

- the mutant's stage is valid wherever the RTL's is,
- stage n holds no allowed candidate without the RTL's valid bit, from
  edge n - 1 after a reset on,
- the first eight edges after a reset are spent in CLEARING,
- the running best has its allowed bit set throughout CLASSIFY,
- from the edge after the start to the end of CLASSIFY both running bests
  agree on the allowed bit, and they are equal while it is set.

The harness adds no assumption to the first reset of 16 edges and the equal
start of every register but the clock gates' latches. Later resets may last
a single edge. With these assertions k-induction (smtbmc with Yices, depth
4) closes in 29 s. The bitmap's and the lane buffers' outputs are free
inputs of the proof, so the records may change at any edge. The mutant
therefore changes no output of the sequencer, and no port of the top in
functional mode.

Three bad inputs check the harness. ``split_valid_equal`` claims the two
running bests equal at every edge. It fails at step 20, the fourth edge
after the first reset, where the mutant takes an extra score of 0x08c
(allowed bit low) in CLEARING. ``split_valid_reset`` claims that no stage
holds a candidate without its valid bit even at a reset edge, and it fails
at step 1 on a candidate that was in stage 2 at power-up.
``split_valid_tie`` runs the harness on mutant 110 together with ties taken by the later source
(``>=`` in the running best), which changes the chosen split. pdr fails it
at step 293, at step 11 of EVALUATE, where the two bests hold the same
allowed score from lanes 0 and 3. Earlier in the same search the mutant's
best had taken three extra scores with the allowed bit low, which the first
allowed score replaced in both designs.

Proofs
------

``make -j 3 mutant-proofs PROOF_BUILD=build/mutants_3_0/final`` passed in
2 min 32 s with the four earlier proofs and the first four below. The bad
inputs ran through their ``verdict`` targets in the same folder. Mutant
110's proof and its bad inputs were run on the files of commit 2f78d2e,
where ``make -j 2 mutant-proofs PROOF_BUILD=build/m110/commit`` passed in
2 min 58 s with ``split_valid`` among its nine proofs, and the bad inputs
ran through their ``verdict`` targets in the same folder.

.. list-table::
   :header-rows: 1

   * - proof
     - mutant
     - claim
     - result
   * - ``full_seen_win``
     - the ninth
     - the mutated sequencer's outputs equal the RTL's when no core reset
       lasts one edge
     - PASS, 103 s
   * - ``core_reset_length``
     - the ninth
     - the management link's core reset is seen at three core edges in a
       row at least
     - PASS, under 1 s
   * - ``sort_reset``
     - 29
     - the mutated sort network's outputs equal the RTL's for resets of two
       edges or more and no input valid after a reset edge
     - PASS, 85 s
   * - ``sort_input``
     - 29
     - the partition gives its sort network no input valid after a reset
       edge
     - PASS, under 1 s
   * - ``split_valid``
     - 110
     - the mutated sequencer's outputs equal the RTL's, with the split
       select's valid_4 to valid_6 and running best stated where they may
       differ
     - PASS, 29 s (with the ports alone, undecided at the 1,800 s limit,
       pdr frame 92)
   * - ``full_seen_short``
     - bad input
     - the ninth mutation with resets of one edge
     - FAIL, 139 s, trace of 544 cycles
   * - ``full_seen_kept``
     - bad input
     - a flag that a STATS reply never clears
     - FAIL, 833 s, trace of 290 cycles
   * - ``core_reset_long``
     - bad input
     - the core reset lasts four edges
     - FAIL, under 1 s, a reset of three edges
   * - ``sort_reset_free``
     - bad input
     - mutant 29 with the input valid free in reset
     - FAIL, 6 s
   * - ``sort_input_early``
     - bad input
     - no input valid at the reset's first edge either
     - FAIL, under 1 s
   * - ``split_valid_equal``
     - bad input
     - mutant 110 with the running bests equal at every edge
     - FAIL, 232 s, at step 20
   * - ``split_valid_reset``
     - bad input
     - mutant 110 with no stale candidate at a reset edge
     - FAIL, 3 s, at step 1
   * - ``split_valid_tie``
     - bad input
     - mutant 110 with ties taken by the later source
     - FAIL, 487 s, at step 293

The first runs of ``full_seen_short`` and ``full_seen_kept`` ended with
pdr's counterexample and SymbiYosys's status ERROR, because the trace
replayed by Yosys's simulator broke the equal start. The latches of the
sequencer's clock gates were the only registers that differed at step 0.
The harnesses now start every register equal but these latches
(``GATE_LATCHES``), and the bad inputs end in FAIL with their traces.

Survivors
---------

No draw put a mutant on the changed lines of the sequencer, and every
survivor is a known one.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - where it is recorded
     - disposition
   * - 29
     - top, all
     - Top, mutants that survive its design bench
     - proved to change no port (``sort_reset``, ``sort_input``,
       ``core_reset_length``)
   * - 110
     - top, control
     - Top, mutants that survive its design bench
     - proved to change no port (``split_valid``)
   * - 15, 19, 92
     - top, all and control
     - Top, mutants that survive its design bench
     - argued from the RTL and a trace comparison, no proof
   * - 3, 13, 15
     - partition, all
     - Partition, mutants and its design bench
     - tie-break bits of the sort network, shown unchanged by an
       exhaustive model of the network, no proof

What was not checked
--------------------

- The top's mutant figures on its sign-off configuration, whose control
  figure is unknown too. ``top_1000`` and ``draw_seven`` stand in for them.
- Coverage, gate-level simulation and the other groups were not run here.
- The proofs run in functional mode (``scan_en`` and ``scan_mode`` at 0).
  That the top feeds the sequencer the management link's ``core_reset``,
  and the partitions its inverse through their reset register, is read
  from the RTL.
- ``make mutant-proofs-bad`` and ``make mutant-proofs-open`` were not run
  as whole targets, only the proofs named above.
- The ports-only harness of mutant 110, undecided at 1,800 s, was removed
  once ``split_valid_state`` replaced it.
