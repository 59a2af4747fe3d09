Top, survivors of the seed 2 draw on the released sources
=========================================================

Commit 1bd2133 folded release 1.1's STATS command into ``rtl/``, ``model/``, ``tb/`` and
``tests/cases``, so ``signoff/alpm_top.toml`` now judges the released function. The review draw was
run again on it, and the default draw beside it, both at commit 1bd2133::

    signoff run signoff/alpm_top.toml --only mutants --seed 2 -j 4 --out build/signoff/mut_seed2
    signoff run signoff/alpm_top.toml --only mutants -j 3 --out build/signoff/mut_default

The seed 2 draw caught 27 of 30 mutants over all modules (90%, one more proved equivalent) and 18
of 20 in control logic (90%, one more proved equivalent), in 458 s. Its survivors are the five of
the record "Release 1.1 top, survivors of the review draw", with the same numbers, places and
changes, and mutant 16 is caught by the directed run as before. The default draw caught 27 of 30
and 18 of 20 (two control mutants proved equivalent, one set aside as a RAM pin change), in 514 s.
Its survivors are release 1.0's five (15, 19, 29, 92, 110), which the record "Top, mutants that
survive its design bench" explains.

The old record argued from the RTL and from a trace of the bench's ports. Each survivor now has a
test, a proof, or a counterexample from a failed proof.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - outcome
   * - 2
     - key port
     - ``stage_slot`` is 1 in reset instead of 0
     - proved: no output port of the top changes
   * - 9
     - partition 2, bucket read stage
     - ``compare_valid_q`` is 1 in reset instead of 0
     - open: not equivalent, it changes ``res_index`` and ``res_length`` inside a core reset,
       where the Interface defines neither
   * - 24
     - FIFO reset handshake, management side
     - ``clear`` is also high in ``HALT``
     - open: on the specification's clocks and reset lengths the induction step passes at 20 ns
       and its base case is undecided; with free rates not equivalent, by rules that the
       specification excludes
   * - 106
     - sequencer, split pass
     - bit 3 of ``cover_slot`` is cleared in every pass cycle without a member record
     - open: the proof on the sequencer passes, and the bound that it rests on needs a
       property of the readback that no proof covers yet
   * - 108
     - configuration framer
     - ``beat_done`` is ``!fifo_full`` alone
     - caught by the backpressure run, once the Interface fixed when ``cfg_tready`` is high

Mutant 108 and the cfg_tready rule
----------------------------------

The mutant holds a beat without ``cfg_tlast`` in the configuration port while the command FIFO is
full, where the design passes it on at the next edge. The Interface said when ``cfg_tready`` must
be low and nothing about when it is high. It now says what the RTL does (Interface, Configuration
packets): only the last beat of a packet that is to be queued waits in the port, while the FIFO is
full, so ``cfg_tready`` is high in the cycle after a beat without ``cfg_tlast`` is taken, from
100 ns after both reset pins are high.

The bench checks this at every management edge of every run, and the rule held in all ten runs,
the reset runs included. The backpressure run, which holds ``rsp_tready`` low until the command
FIFO is full, now also sends a packet of two to four beats after each STATS command, so that such
beats arrive behind a full FIFO. Built against the seed 2 draw's mutated netlist, the run fails
with ``+signoff_mutant=108``::

    ERROR 766.600 ns: cfg_tready low in the cycle after a beat without cfg_tlast was taken
    ERROR 3239.100 ns: cfg_tready low in the cycle after a beat without cfg_tlast was taken

and passes with no mutant on and with each of 2, 9, 24 and 106 on. On the RTL the ten runs pass
in 6.3 s together (``signoff run signoff/alpm_top.toml --only bench``, 14 of 14 items) with the
same workload figures as before (latency 9 cycles, 1,000 and 940 permille, 18 splits). The seed 2
draw with the new bench (``build/signoff/mut_seed2_new``, 925 s at one job) gives::

    90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

with 108 caught by the backpressure run.

How the proofs are built
------------------------

``make mutant-proofs`` (``flow/mutant_proofs.mk``) applies each mutant, written as a patch in
``tests/mutants/``, to a copy of ``rtl/`` under ``build/mutant_proofs/``. ``tests/mutants/miter.tcl``
(Yosys with read_slang) elaborates the unit from ``rtl/`` and from the copy, removes the instances
that the proof leaves out, makes their pins ports of both sides, and builds a miter that compares
every output in every cycle. The outputs are the unit's own ports and the input pins of every
removed instance and macro. The removed instances' outputs and the macros' read data become inputs
that both sides share. Since the pins into a removed block are equal on both sides in every cycle,
the block gives both sides the same values, and a free shared input covers whatever it returns.
The harness in ``tests/mutants/`` drives the miter and states the assumptions, and SymbiYosys
proves it with ABC's pdr. A clock gate is modelled as the kit's cell behaves (its enable latched
while the clock is low), and in proofs on one clock the gates become flip-flop enables
(``formalff -declockgate``).

A first version of the miter used Yosys's ``-ignore_gold_x``, which in these two-valued models
lets a compared bit pass whenever the design's value is 0, and with it ``cover_slot`` (below)
passed in 755 s. The miter now compares every bit exactly, and the results below are from the exact
version.

The wrapper gives each exposed wire its own width. It also gives a harness ``same_kept``, the
comparison of every register outside the patterns of ``MITER_LOOSE``, one bit of ``same_loose``
for each pattern, and both sides' values of the registers named in ``MITER_SHOW``, so that a
harness can state where the two sides may differ and prove it with the ports. Every harness sets
``vcd_sim``, so a counterexample's trace is written by Yosys's simulator from pdr's witness.

A proof passes only on PASS. FAIL, a time-out (``PROOF_TIMEOUT``, 1,800 s by default), an error
or a missing status fails ``make mutant-proofs``. ``make mutant-proofs-bad`` runs proofs that must
fail and fails unless each ends in FAIL with a counterexample. ``make mutant-proofs-open`` runs the
proofs that have not been decided.

Every harness of a miter starts both sides in the same state, any state: the miter's wrapper
(``miter_checked``) compares every register and latch of the two sides, and the harness assumes
them equal in the first step. It then holds the reset for a first 16 cycles (the Interface asks for
40 ns, so every legal first reset is covered) and compares the outputs in every cycle from the
first on. Every later reset is free in length and position, and ``scan_en`` and ``scan_mode`` are
0, as in functional mode. A state reached after a reset from any power-up state is therefore
covered.

Mutant 2
--------

The proof ``key_stage_slot`` keeps the key port, the index memory, the pivot select, the partition
steer, the side pipeline, the update bus, the readback merge and the result select. It leaves out
the management link, the sequencer, the four partitions, the two statistics counters and the
index macros. The core reset comes from a copy of ``sync_reset``, which is how the management link
makes it. The proof assumes two things of the sequencer, and the sequencer's claim rests on one of
the management link, each proved on that unit alone with all its inputs free:

.. list-table::
   :header-rows: 1

   * - proof
     - unit
     - claim
   * - ``key_stage_slot``
     - ``alpm_top`` as above, the mutant on one side
     - every top port and every pin into the removed blocks equal
   * - ``sequencer_reset``
     - ``alpm_sequencer``
     - after an edge that sees the core reset, a clear slot of row 0 is offered, and after two
       such edges in a row the other slot fields are as after the first
   * - ``link_reset``
     - ``alpm_mgmt_link``, both clocks free
     - at an edge that sees the core reset, ``cmd_data`` and ``cmd_malformed`` keep their value

The two tops differ only in the key port. As long as the pins into the removed blocks have been
equal in every earlier cycle, the removed blocks hold equal states, give equal outputs and behave
as their own proofs say, so ``key_stage_slot`` applies and makes those pins and the top's ports
equal in the next cycle too. By induction no output port of the top differs in any cycle after
the first reset.

An earlier version of the harness without the sequencer's claims failed. After a core reset that
ends for one cycle, the mutant's extra slot carries fields that a free sequencer may change
between reset edges, and the index stage then passes different data to the partitions.

Mutant 9
--------

The proof ``compare_valid`` keeps partition 2 whole, without its macros, beside the key path of
mutant 2, and it fails. In its counterexample a core reset ends for three cycles and starts
again. At the second reset's first edge partition 2 offers the match that its reset left behind,
the result select loads its result registers, as it does in every reset cycle, and takes that
match for the key left in the side pipeline::

    res_index   design 0x0000   mutant 0x1000   (res_valid 0, core reset asserted)
    res_length  design 0        mutant 34

The next reset edge loads both sides alike again. The Interface defines ``res_index`` and
``res_length`` only with a result, and during a core reset the RTL loads them from whatever the
pipeline holds, so no rule can be written that the RTL follows and that a test could check.
Mutant 9 therefore has neither a test nor a proof. It is not equivalent at the ports, and every
difference that the proof found lies in a cycle that the Interface leaves free. The counterexample
was not replayed in the bench.

Mutant 24
---------

The mutant lets the management side clear its pointers in ``HALT`` as well as in ``ACKNOWLEDGE``
and ``DONE``. The proof ``handshake_clear`` compares the management link with the mutated one on
both clocks. A step of the proof is 0.5 ns. ``core_clk`` toggles every step, and ``mgmt_clk``
after two or three steps at the solver's choice, so its half period lies between 1.0 and 1.5 ns
(1.25 ns in the specification) and its edges meet ``core_clk``'s at every phase. Both pins are
held low first for 40 core and 16 management edges, and are free after that. Starting both sides
in the same state matters here, because the handshake's two state machines have no reset, and by
the reading of the RTL a long reset leaves the core side in ``CLEAR`` or in ``RELEASE`` depending
on where it began.

A first run with both clock rates free, on the first miter from all-zero registers, failed after
162 s at step 139. In its counterexample a short management reset comes while the two clocks run
at rates far from the specification's, and ``cmd_data`` differs. Its trace was overwritten by a
later run and was not read again, and a new run of that harness (both clocks free, both sides in
the same state) had found nothing when it was stopped after 13 minutes. By the reading of the RTL
such a difference needs two things that the specification rules out. The mutant's cleared pointer
reaches the core two core edges after the management edge that follows entry into ``HALT``. The
core stops at once when it sees the management reset, and only at the next edge when it sees the
stop. The core therefore pops a stale command only if the management reset is too short for its
synchronizer to catch, and if ``HALT`` and the clear both fall between the same two core edges,
which needs ``mgmt_clk`` faster than ``core_clk``. The specification's clocks (1.0 and 2.5 ns)
and the 40 ns minimum of each reset (Interface, Resets) allow neither.

The proof ``handshake_spec`` (harness ``link_spec``) states that model. A step is 0.25 ns,
``core_clk`` toggles every two steps and ``mgmt_clk`` every five, and the solver picks the phase
of ``mgmt_clk``. With periods of exactly 1.0 and 2.5 ns the management edges fall either on core
edges or a quarter of a core cycle from them for every phase, so the grid gives every order of
edges that the two clocks allow. After the first reset, each pin that falls stays low for 40 core
or 16 management edges of its own clock. The harness also asserts, beside the ports, where the two
sides may differ and which states the handshake reaches, and these assertions are proved with the
ports:

- every register but the management side's pointers of the two FIFOs and the core side's copies
  of them is equal (``same_kept``), which spares pdr learning the equality of the 1,560 FIFO word
  bits one by one;
- a management pointer differs only in ``HALT`` or ``ACKNOWLEDGE``, with the mutant's at 0;
- the copies differ only while the core side is out of ``RUN``, in reset or sees the management
  reset;
- from the 30th core and 12th management edge of the first reset on, the two state machines are
  in one of ten pairs of states, and in most of these pairs the synchronizers between them hold
  the values that the pair implies.

The pair and synchronizer assertions came from k-induction (smtbmc with Yices), whose failed
steps started in states that no run reaches: a stale acknowledge in the core side's synchronizer
while the management side is in ``HALT``, then a stale request at the management side, then a
state of the first reset in which the assertions did not yet apply. With all of them the
induction step passes at 80 steps (20 ns) in 91 s, and fails at 40 steps. A first version
failed at step 2 on the copies' assertion, in the first reset from a power-up state, and now
admits the core reset.

A proof by k-induction needs its base case too, here the first 80 steps from any equal start,
and that was not finished: it had reached step 12 in 5 minutes with smtbmc and step 34 in
689 s with ABC's ``bmc3`` when both were stopped. pdr on the same harness was undecided when it
was stopped after 790 s, and pdr on the first full version (the ports and the first three
assertions) after 29 minutes. The induction step was run by hand (smtbmc ``--induction`` with
Yices, depth 80, on the model that make writes for ``handshake_spec``), and the make target runs
pdr. Mutant 24 therefore stays open, with ``handshake_spec`` in ``make mutant-proofs-open``. By
the reading of the RTL and by the induction step it changes no port within the specification's
rules, so no test was written for it.

Mutant 106
----------

The mutant clears bit 3 of ``cover_slot``, the record slot of the next copy in a split pass, in
every pass cycle without a member record, so its value differs from the design's in bit 3 alone.
The record buffer has eight slots, and a write to slot 8 or above changes none of them. The mutant
can therefore differ only where the design writes a copy record at slot 8 or above, which the
mutant puts into slot ``cover_slot - 8``.

.. list-table::
   :header-rows: 1

   * - proof
     - unit
     - claim
     - result
   * - ``cover_slot``
     - ``alpm_sequencer`` against the mutated one, its bitmap, split select and lane buffers
       left out
     - every output and every pin into the removed blocks equal, assuming that every record
       write of the design lands in slots 0 to 7
     - PASS in 71 s
   * - ``record_slots``
     - ``alpm_sequencer``
     - every record write lands in slots 0 to 7
     - open, and by the reading of the RTL not true with the readback free

The sequencer's outputs are all that the rest of the top sees of it, so ``cover_slot`` covers the
top's ports once ``record_slots`` holds. Its earlier counterexample of 302 cycles came from the
harness. The wrapper of the miter gave each exposed wire one bit, so the harness's
``record_slot`` was the design's bit 0 with three free bits above it, and the assumption on bit 3
bound a free input. The trace, replayed with Yosys's ``sim`` from the witness that pdr had
written, shows the removed split select offering ``best_members`` 9 and ``cover_mask`` 0x80 with
``best_allowed`` in cycle 300, which the real one never gives at eight entries. The pass then
starts ``cover_slot`` at 9, and in cycle 302 the design writes a copy record to slot 9 and the
mutant to slot 1::

    cycle  state  step  cover_slot design/mutant  record lane design/mutant
    301    PASS   0     0 / 0                     -
    302    PASS   1     9 / 1                     9 / 1

That write of the design is one that ``record_slots`` rules out. ``tests/mutants/miter.tcl`` now
gives each exposed wire its width, and ``cover_slot`` passes. SymbiYosys could not write that trace
because smtbmc's model lacks a register of the mutated copy (``new_pivot``), so every harness now
sets ``vcd_sim``, and the trace is written by Yosys's simulator from pdr's witness.

By the reading of the RTL ``record_slots`` cannot pass as it stands. The sequencer stores the lane of each readback beat in
``rank_lane`` by its beat number, and the split pass visits the records in that order. A readback
that gives one lane twice makes the pass write that record twice, and where the chosen split
fills the bucket (``|M| + |C| + c = 8``) the last write lands in slot 8. The partitions never give
such a readback: the sort network only exchanges its nine records, whose lanes are 0 to 7 and 15,
and a new sorted set restarts the stream at beat 0. The claim therefore needs an assumption of the
readback (beats 0 to 8 in consecutive cycles, no lane twice in one set), and that assumption
needs a proof over the partitions' sort network, the readback merge and the sequencer's spacing
of read slots, since two partitions that read back at once would merge their beats. Neither
proof was written, and the runs below decided nothing:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - BMC, smtbmc with Yices, 100 cycles, readback free
     - no counterexample, in about a minute; the index clear alone takes 256 cycles after
       the reset
   * - BMC, ABC ``bmc3``, readback free
     - no counterexample up to cycle 307 (433 s), stopped after 13 minutes within cycle 308
   * - pdr, readback assumed as above
     - undecided when stopped after 15 minutes

Mutant 106 stays open on ``record_slots`` and the readback proof under it.

The ninth FULL_SEEN mutation
----------------------------

Release 2.1's ``full_seen`` register (Interface, Statistics) was mutated by hand nine times, and
the ``full_seen`` run caught eight. The ninth lets a full answer win over the clear at the same
edge (``tests/mutants/full_seen_win.patch``). A full answer and a STATS reply are different
status codes, so only the core reset's clear can lose, at an edge that sees the reset while the
status register still holds WORD_FULL, TABLE_FULL or NO_SPLIT. That edge also loads CORE_RESET,
so the next edge clears the flag in both designs while the reset is still seen. Two proofs in
``make mutant-proofs`` (``flow/mutant_proofs_3_0.mk``) settle it:

.. list-table::
   :header-rows: 1

   * - proof
     - unit
     - claim
     - result
   * - ``full_seen_win``
     - ``alpm_sequencer`` against the mutated one, its bitmap, split select and lane buffers
       left out
     - every output and every pin into the removed blocks equal, assuming that no core reset
       is seen at one edge alone
     - PASS in 103 s
   * - ``core_reset_length``
     - ``alpm_mgmt_link``, both clocks and both reset pins free
     - ``core_reset`` is seen at three core edges in a row at least, once the pin has been low
       for the first two
     - PASS in under 1 s

The reset synchronizer clears its three stages as the pin falls and releases them one edge at a
time, so even a glitch on ``core_rst_n`` gives three edges of reset. ``alpm_top`` gives the
sequencer the link's ``core_reset``, so ``full_seen_win`` applies and no port of the top
changes. Neither proof needs a rule of the Interface beyond functional mode.

Three bad inputs run in ``make mutant-proofs-bad``. ``full_seen_short`` drops the reset
assumption, and pdr finds the mutant in 139 s: after the first reset and the index clear, a
command ends TABLE_FULL, one reset edge comes in the REPLY state, the mutant keeps the flag set
through the next index clear, and the STATS header that ``rsp_data`` loads in cycle 543 differs
in bit 36.
``full_seen_kept`` runs the harness on a flag that no STATS reply clears, and fails in 833 s
with a trace of 290 cycles, in which the flag outlives the STATS reply that follows a TABLE_FULL
answer and reaches ``rsp_data``.
``core_reset_long`` claims four edges of reset and fails in under 1 s on a reset of three.

The harness starts both sides equal in every register but the latches of the clock gates
(``GATE_LATCHES``, given as ``MITER_LOOSE``). The first runs of the two bad inputs on the sequencer ended in SymbiYosys's
status ERROR after pdr's counterexample, because those latches differed at step 0 of the
simulator's replay. After ``formalff -declockgate`` the gated registers take their enables from
the gates' inputs, so the latches drive nothing that is compared, and the simulator sets them from
its own clock rather than from the witness.

Mutant 29 of the default draw
-----------------------------

Mutant 29 of the top's default draw (Top, mutants that survive its design bench) drops the reset
of the sort network's ``entries_valid_q`` in partition 3, so the register follows the network's
input valid during a reset as well. The patch ``tests/mutants/sort_valid_reset.patch`` changes
the module, and so every instance, which covers the draw's single one.

.. list-table::
   :header-rows: 1

   * - proof
     - unit
     - claim
     - result
   * - ``sort_reset``
     - ``alpm_sort_network`` against the mutated one
     - every output equal, every register but ``entries_valid_q`` equal, and that register apart
       only after the first edge of a reset, assuming that no reset is seen at one edge alone
       and that the input valid is low after every edge that sees the reset
     - PASS in 85 s
   * - ``sort_input``
     - ``alpm_partition``
     - ``compare_sort_q``, the network's input valid, is low after every edge that sees the
       partition's reset
     - PASS in under 1 s

The partition's reset is a register of ``!core_rst_n``, and the top drives that pin with the
inverse of the management link's ``core_reset``, which ``core_reset_length`` proves to last three
core edges at least. These two connections are read from the RTL. With both rules the mutant's
register differs for one cycle inside each reset, the sort stages' valid bits are cleared at the
next edge in both designs, and no output of the network changes, so no port of the partition or
of the top does.

The proof with only the ports asserted was undecided after about three minutes and was
stopped. Asserting the registers as well, through ``MITER_LOOSE``, gives pdr the equality of the
records at once. The bad input ``sort_reset_free`` leaves the input valid free in a reset and
fails in 6 s at step 1 of the first reset, where the mutant loads a valid that the design
clears. ``sort_input_early`` claims the input valid low at the reset's first edge too, and fails
in under 1 s, since a read in flight holds it there.

Mutant 110 of the default draw
------------------------------

Mutant 110 holds the split search's ``valid_4`` at 1 out of reset
(``tests/mutants/split_valid.patch``). A first proof on the sequencer with the ports alone asserted
was undecided when its 1,800 s limit ended it (pdr at frame 92). The proof ``split_valid`` now
states where the split select's registers may differ, as ``sort_reset`` states
``entries_valid_q``, and closes by k-induction in 29 s (Release 3.0, mutant draws at 833 ps,
Mutant 110).

The figures of this section and the two before it are from ``make -j 3 mutant-proofs
PROOF_BUILD=build/mutants_3_0/final``, which passed in 2 min 32 s, from the bad inputs' own
``verdict`` targets in that folder, and from ``split_valid`` in ``build/mutants_3_0/proofs``, all on
the files of the commit that added them.

Failing on a bad input
----------------------

``make mutant-proofs-bad`` runs the proof of mutant 2 with mutant 16 of the seed 2 draw in its
place (``tests/mutants/lower_pivot_limit.patch``, the lower pivot compare's /19 limit tied off),
which changes lookups and responses, and mutant 9's proof above. Both fail with a counterexample,
so the target passes. Mutant 16 fails in the third cycle of the first reset, with other data on
the lookup buses to the four partitions. An earlier run of the same proof stopped in the ninth
cycle, where the result select, which loads its registers in every reset cycle, showed another
``res_index`` and ``res_length`` at the top's ports. Both cycles lie in a reset, which the
Interface leaves free, and the change that the Interface does define is the one that the
directed run catches.

Two bad inputs check the harnesses added or changed here. ``cover_slot_low`` runs the proof of
mutant 106 with bit 0 of ``cover_slot`` cleared instead of bit 3, which moves copy records within
the eight slots. It fails after 1,554 s with a trace of 302 cycles, written by the simulator.
``core_active`` runs ``link_spec`` with the core side of the handshake active in reset, and it
fails after 4 s, in the first reset, with other ``cmd_data``. A bad input that differs only after
the first reset was also tried (the management side active while it sees only the core reset, so
that the response port takes a beat in that cycle). pdr had not found its counterexample when its
1,800 s ran out, so it is not in the target, and no bad input yet shows that the clock and reset
model of ``link_spec`` admits runs past the first reset.

Figures
-------

The earlier figures are from ``make -j 3 mutant-proofs`` (1 min 50 s of wall time),
``make mutant-proofs-bad`` (16 min 57 s) and ``make -j 2 mutant-proofs-open PROOF_TIMEOUT=2400``
on the files of commit 8c137bd. ``cover_slot`` and the two open proofs of that column ran with the
miter script before its fix of a unit's own output registers, and ``cover_slot`` before its fix of
exposed widths. The later figures are from ``make -j 2 mutant-proofs`` (1 min 33 s of wall
time) and from single proofs through their ``verdict`` targets, on the files of commit 799df8a.
The runs of ``handshake_spec`` were made by hand with SymbiYosys on the model that make writes,
with the engines named. Each time is the proof's seconds from its ``status`` file or log.

.. list-table::
   :header-rows: 1

   * - proof
     - target
     - mutant
     - earlier
     - now
   * - ``key_stage_slot``
     - ``mutant-proofs``
     - 2
     - PASS, 107
     - PASS, 91
   * - ``sequencer_reset``
     - ``mutant-proofs``
     - 2
     - PASS, 10
     - PASS, 8
   * - ``link_reset``
     - ``mutant-proofs``
     - 2
     - PASS, 1
     - PASS, 1
   * - ``cover_slot``
     - ``mutant-proofs``
     - 106
     - counterexample, no trace, 1,309
     - PASS, 71
   * - ``lower_pivot_limit``
     - ``mutant-proofs-bad``
     - 16
     - FAIL, 10
     - FAIL, 11
   * - ``compare_valid``
     - ``mutant-proofs-bad``
     - 9
     - FAIL, 1,007
     - not run again
   * - ``cover_slot_low``
     - ``mutant-proofs-bad``
     - bit 0 of ``cover_slot``
     -
     - FAIL, 1,554, trace at cycles 301 and 302
   * - ``core_active``
     - ``mutant-proofs-bad``
     - core side active in reset
     -
     - FAIL, 4
   * - management side active on the core reset
     - none
     - ``active`` without ``core_reset_seen``
     -
     - undecided, 1,800
   * - ``record_slots``
     - ``mutant-proofs-open``
     - 106
     - undecided, 2,400
     - not run again as it stands (see Mutant 106)
   * - ``handshake_clear``
     - ``mutant-proofs-open``
     - 24
     - undecided, 2,400
     - not run again
   * - ``handshake_spec``
     - ``mutant-proofs-open``
     - 24
     -
     - induction step PASS at 80 steps, 91; base case stopped at step 34, 689; pdr
       undecided when stopped, 790

Shared start of the harnesses
-----------------------------

The first reset of 16 cycles and the assumption that both sides start alike now come from one
file, ``tests/mutants/proof_start.sv`` (``proof_first_reset`` and ``proof_same_start``), which
``cover_slot``, ``record_slots``, ``top_proof``, ``link_proof`` and ``link_spec`` instantiate
in place of their own copies. After the change ``make -j 2 mutant-proofs`` passed again in 1 min
26 s (``key_stage_slot`` 83 s, ``sequencer_reset`` 7 s, ``link_reset`` 1 s, ``cover_slot``
50 s). The bad inputs ``lower_pivot_limit`` (``top_proof``) and ``core_active`` (``link_spec``)
failed as they must, in 6 and 4 s, and ``record_slots``, ``handshake_clear`` and
``handshake_spec`` were started with a 60 s limit and reached the engine, undecided as before.
The bad input of ``cover_slot``, ``cover_slot_low``, failed as it must after 1,341 s.

Not checked
-----------

Mutants 9, 24 and 106 are neither caught nor proved, as the table at the top says, and each
stays open with its proofs. What the proofs that passed leave out:

- Each proof runs in functional mode, with ``scan_en`` and ``scan_mode`` at 0.
- A synchronizer takes its input cleanly at each edge. Metastability is not modelled, beyond the
  drift of ``mgmt_clk`` in ``handshake_clear``. In ``handshake_spec`` edges that meet are taken
  at once by both clocks, and the clocks keep their periods exactly.
- That the management link makes the core reset with its own ``sync_reset`` of ``core_rst_n``,
  and that the removed blocks are the same in both tops, is read from the RTL and not proved.
- The new bench check ran on the RTL and on the draw's mutated netlist here, and with the
  whole bench in the release run's gate-level simulation, coverage and mutants (p-release-4,
  t-release-4, commit f2f154e).
- ``cover_slot`` rests on ``record_slots``, which is open, so it settles nothing alone.
- ``compare_valid`` was not run again after the changes to the miter's wrapper, and
  ``make mutant-proofs-bad`` and ``make mutant-proofs-open`` were not run as whole targets.
  Their proofs ran one at a time, and ``handshake_spec`` by hand.
