Top, mutants that survive its design bench
==========================================

At the release (t-release-1) the top's design bench caught 27 of the 30 mutants of the draw over
all modules (90%, against 85%) and 18 of the 20 of the control draw (90%, against 70%). Two more
control mutants were proved equivalent and one was set aside as a RAM pin change. Five mutants
survived::

    90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - place
     - change
   * - 15
     - all
     - key port, index write data
     - ``slot_write`` tied to 1 in bit 53 of ``slot_index_word & {64{slot_write}}``
   * - 19
     - all
     - FIFO reset handshake, management side
     - ``HALT`` goes to ``DONE`` (2'b01) instead of ``ACKNOWLEDGE`` (2'b11)
   * - 29
     - all
     - sort network of partition 3
     - reset no longer clears ``entries_valid_q``
   * - 92
     - control
     - operation decode of partition 3
     - ``bucket_read`` is ``lookup_valid_q`` alone, so a bucket write also runs the match pipeline
   * - 110
     - control
     - split candidate search
     - ``valid_4`` is 1 in every cycle out of reset

Each was read against the RTL and the Interface, and none of them can change an output port under
stimulus that the Interface allows. The design bench was therefore left as it is.

Why no port sees them
---------------------

Mutant 15 matters only while the index is cleared, since a write of an index word has
``slot_write`` high anyway. The clear then writes bit 53 of ``index_word_next`` into every row
instead of 0. That register is not reset, so the bit is the upper pivot's VRF bit 11 of the last
index word written before the reset, or its power-up value. Bits 63:54 of the row are still 0, so
the upper slot is empty. Every reader of the upper pivot's VRF first requires a nonzero code: the
lookup's pivot compare (``match`` needs ``code != 0``) and the sequencer's copy decision
(``other_same_vrf`` needs a nonzero code). The upper slot is filled only by a write of all 32 of
its bits, a lower-slot write copies the empty upper half unchanged, and a delete writes zero into
the freed half. No command reads an index word out, so the stale bit never reaches a port.

Mutant 19 turns the management side's ``HALT`` into a one-cycle ``DONE`` and a one-cycle ``RUN``
before it reaches ``ACKNOWLEDGE``. ``HALT`` is entered when ``reset_seen`` rises, or at most two
management edges later when the side was in ``DONE``. It is left when the core's request is
seen, which Specification, Resets counts at one management edge, three core edges and three
management edges after a management reset (about 13 ns), and no later after a core reset.
The extra ``RUN`` cycle therefore ends within about 23 ns of the rise of ``reset_seen``. Interface,
Resets requires 40 ns of low time on either pin, and the synchronizers only lengthen the reset, so
``reset_seen`` is still high in that cycle. ``active`` and ``cfg_tready`` stay low and no pointer
moves. The core side leaves ``REQUEST`` on the same acknowledge as unmutated and then waits in
``CLEAR`` for the end of the reset, looking at neither ``stop`` nor ``acknowledge``. From
``ACKNOWLEDGE`` on both sides run as unmutated. Only a reset far shorter than the Interface allows
lets ``reset_seen`` fall first, which opens ``cfg_tready`` for one management cycle in the middle
of the handshake.

Mutant 29 lets ``entries_valid_q`` follow ``compare_sort_q`` during reset. ``compare_sort_q`` is
cleared by the same reset, so the two differ only after the first reset edge, when a read of
partition 3 was in flight. The sort stages' valid bits are held in reset, so that spurious valid
goes no further, and the partition's reset lasts far longer than two edges. At release every
register is as unmutated. This is the same kind of survivor as the partition's all-draw 0 in the
record "Partition, mutants and its design bench".

Mutant 92 makes partition 3 run its match pipeline for a bucket write too, and its match port
then shows a result for the write. The top's result select takes a partition's match only for a
key in the same slot (``side_valid``), and a bucket write comes from a sequencer slot, in which
``key_ready`` is low and no key is taken. ``res_valid`` and ``res_hit`` stay low, and
``res_index`` and ``res_length`` are clocked only by ``side_valid``. The write's row capture
comes no earlier than the edge at which a preceding read's row enters the sort network, which
takes the read's row, so readback is unchanged.

Mutant 110 lets the running best of the split search take a score in every cycle. The candidate
bit of a stage is 0 whenever its source was not valid, so every extra score has the allowed bit
(bit 10, the score's top bit) low. An allowed candidate therefore always beats every extra score,
and among allowed candidates the order and the tie rule are unchanged. When no candidate is
allowed the command ends with NO_SPLIT in both designs, and the best score is read nowhere else.

Trace comparison
----------------

A copy of the design bench that prints every output port at every edge of its own clock was built
against the mutants check's instrumented netlist of t-release-1 (in ``build/topmut/trace``). Its
traces with a mutant switched on were compared with those of the unmutated netlist, line for line,
over the bench's nine runs and random seeds 3 and 4. One variant widened the stimulus within the
Interface by moving the reset tests to VRFs 0x9e3 and 0xab4, so that the index word written before
each reset has VRF bit 11 set. Others shortened every reset pulse below the Interface's minimum, to
find where mutant 19 shows.

.. list-table::
   :header-rows: 1

   * - bench
     - mutants
     - runs
     - differing trace lines
   * - design bench
     - 15, 19, 29, 92, 110
     - nine bench runs, random seeds 3 and 4
     - 0 in each
   * - VRF bit 11 in the reset tests
     - 15, 19, 29, 92, 110
     - resets, reset_sweep, cases, random seed 1
     - 0 in each
   * - 40 ns resets cut to 10, 20 and 30 ns
     - 19
     - resets, reset_sweep
     - 0 in each
   * - 40 ns resets cut to 4 ns
     - 19
     - resets, reset_sweep
     - 169,637 and 226,283
   * - 40 ns resets cut to 4 ns
     - 15, 29, 92, 110
     - resets, reset_sweep
     - 0 in each
   * - design bench
     - 0, 3, 28 (caught)
     - resets, directed, resets
     - 279,329, 1,175 and 279,444

The mutants were active in these runs. The index clear wrote an empty upper slot with bit 53 set
257 times into the first index macro at power-up in the cases run, and 4,411 times in the reset
sweep with VRF 0xab4. Partition 3's first bucket macro was written 14 to 282 times in each of the
eight bench runs where it was counted. With 4 ns resets, mutant 19 holds ``cfg_tready`` high at
5,067 ns, where the unmutated design holds it low, and the reset sweep fails, while the unmutated
design passes it. The resets run fails with any shortened pulse, mutated or not, because its own
checks rest on the 40 ns.

Result
------

No survivor can be seen at the top's ports, so no test was added and the bench, the cases and the
RTL are unchanged. The bench, coverage and mutants checks were run again at commit 05e8c83, whose
RTL and bench are those of the release
(``signoff run signoff/alpm_top.toml --only bench,coverage,mutants -j 4``). Every mutant of both
draws got the same verdict as at the release, and bench and coverage passed.

.. list-table::
   :header-rows: 1

   * - run
     - all draw
     - control draw
     - survivors
   * - t-release-1
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 15, 19, 29, 92, 110
   * - ``build/topmut/so_mut``
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 15, 19, 29, 92, 110

The argument for mutant 29 was not backed by a count of reads in flight at a reset edge, because
the instrumented netlist keeps no internal register names. Mutant 110's extra scores were not
counted either. The trace comparison covers only the stimulus listed above, and no proof was
completed for any of the five.

Release 3.0 draws
-----------------

On the sources of release 3.0 (commit 0f67ecc) the draw of ``signoff/alpm_top_1200.toml`` did not
run, because four runs of the design bench fail at 833 ps with no mutant on (Release 3.0, mutant
draws at 833 ps). The same configuration with the seven runs that pass, and with all eleven runs at
1.0 ns, drew the same 50 mutants and gave the same verdicts as the draws above: 27 of 30 and 18 of
20 caught, with two control mutants proved equivalent and one set aside. The survivors are again
15, 19, 29, 92 and 110, with the same places and changes. No mutant fell on the FULL_SEEN lines.

Mutant 29 is now proved to change no port (Mutant proofs, Mutant 29 of the default draw). Mutant
110 is proved to change no port too (``split_valid``, ``make mutant-proofs``), and 15, 19 and 92
rest on the reading above.
