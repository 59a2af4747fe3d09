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
     - open: undecided after 2,400 s with the specification's clock rates, and not
       equivalent with free rates
   * - 106
     - sequencer, split pass
     - bit 3 of ``cover_slot`` is cleared in every pass cycle without a member record
     - open: the proof found a difference that could not be read, and the bound that it
       rests on is undecided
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
162 s. In its counterexample a short management reset comes while the two clocks run at rates far
from the specification's, and ``cmd_data`` differs. The specification's rates rule that out by the reading of the RTL: the
pointer is cleared one ``mgmt_clk`` edge after ``HALT`` raises the stop, 2.5 ns later, so the core
side sees the stop first and has stopped. With those rates the proof was still undecided when its
2,400 s ran out, so mutant 24 is open. By the reading it changes no port, so no test was written
for it.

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
     - counterexample after 1,309 s, not read
   * - ``record_slots``
     - ``alpm_sequencer``
     - every record write lands in slots 0 to 7
     - undecided after 2,400 s

The sequencer's outputs are all that the rest of the top sees of it, so the first proof would
cover the top's ports. It ended with a counterexample of 302 cycles, which SymbiYosys could not
turn into a trace because a signal of the mutated copy (``new_pivot``) was missing from its map,
so the difference was not read. It may come from the removed split select, whose outputs the
proof leaves free, rather than from anything that the design can do. The second proof rests on
the split's rule that its moved entries, copies and the new route's copy fit one bucket
(Interface, Update commands), which the split select works out over several cycles. pdr did not
find that invariant by itself in 1,800 s in a first run and in 2,400 s in the run of the figures below. Mutant
106 therefore stays open.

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

Figures
-------

The figures are from ``make -j 3 mutant-proofs`` (1 min 50 s of wall time),
``make mutant-proofs-bad`` (16 min 57 s) and ``make -j 2 mutant-proofs-open PROOF_TIMEOUT=2400``
on the files of commit 8c137bd, each proof's seconds from its ``status`` file. ``cover_slot`` ran
in ``make -j 2 mutant-proofs`` before it moved to the open proofs, and it and the two open proofs
ran with the miter script before its last fix, which adds a unit's own output registers to the
start condition.

.. list-table::
   :header-rows: 1

   * - proof
     - target
     - mutant
     - result
     - time (s)
   * - ``key_stage_slot``
     - ``mutant-proofs``
     - 2
     - PASS
     - 107
   * - ``sequencer_reset``
     - ``mutant-proofs``
     - 2
     - PASS
     - 10
   * - ``link_reset``
     - ``mutant-proofs``
     - 2
     - PASS
     - 1
   * - ``cover_slot``
     - ``mutant-proofs-open``
     - 106
     - ERROR: pdr found a counterexample, no trace written
     - 1,309
   * - ``lower_pivot_limit``
     - ``mutant-proofs-bad``
     - 16
     - FAIL, as required
     - 10
   * - ``compare_valid``
     - ``mutant-proofs-bad``
     - 9
     - FAIL, as required
     - 1,007
   * - ``record_slots``
     - ``mutant-proofs-open``
     - 106
     - undecided (time-out)
     - 2,400
   * - ``handshake_clear``
     - ``mutant-proofs-open``
     - 24
     - undecided (time-out)
     - 2,400

Not checked
-----------

Mutants 9, 24 and 106 are neither caught nor proved, as the table at the top says, and each
stays open with its proof. What the proofs that passed leave out:

- Each proof runs in functional mode, with ``scan_en`` and ``scan_mode`` at 0.
- A synchronizer takes its input cleanly at each edge. Metastability is not modelled, beyond the
  drift of ``mgmt_clk`` in mutant 24's proof.
- That the management link makes the core reset with its own ``sync_reset`` of ``core_rst_n``,
  and that the removed blocks are the same in both tops, is read from the RTL and not proved.
- The new bench check ran on the RTL and on the draw's mutated netlist only. Gate-level
  simulation and coverage were not run again with it.
