Release 1.1 top, survivors of the review draw
=============================================

A review draw of mutants (``--seed 2``) on the patched top, alpm_top-stats, caught 26 of the 30
mutants over all modules and 18 of the 20 in control logic, with one more of each proved
equivalent. Its six survivors all lie in release 1.0 logic. Each was read against the RTL and the
Interface. One of them (16) changes a response and lookups that the Interface defines, and the
directed run now catches it. By the reading of the RTL below, four change no output port under
stimulus that the Interface allows. The last (108) changes only the cycles in which ``cfg_tready`` is high, which the
Interface does not fix.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - place
     - change
     - outcome
   * - 2
     - all
     - key port
     - ``stage_slot`` is 1 in reset instead of 0
     - no port sees it
   * - 9
     - all
     - partition 2, bucket read stage
     - ``compare_valid_q`` is 1 in reset instead of 0
     - no port sees it
   * - 16
     - all
     - index, lower pivot compare
     - ``too_long[0]`` tied to 0, so a /19 in the lower slot matches a route shorter than 19
     - caught by the directed run
   * - 24
     - all
     - FIFO reset handshake, management side
     - ``clear`` is also high in ``HALT``
     - no port sees it
   * - 106
     - control
     - sequencer, split pass
     - bit 3 of ``cover_slot`` is cleared in every pass cycle without a member record
     - no port sees it
   * - 108
     - control
     - configuration framer
     - ``beat_done`` is ``!fifo_full`` alone
     - only ``cfg_tready`` timing, which the Interface leaves free

The test added for mutant 16
----------------------------

Sequencer reads carry the route's length as a limit, and the pivot compare drops a pivot longer
than that limit through ``too_long``. With bit 0 tied to 0 in the lower slot's compare, a /19 pivot
there matches a route of length 10 to 18 whose first 19 bits (zeros past its length) equal the
pivot's. Keys carry a limit of 32, so lookups themselves are unchanged. A split puts its new pivot
into the lower slot only when that slot is free, and no run of the bench had built such a word.

The case worked through uses word 4 (region 211, VRFs 0x4d7 and 0x0d7). A /24 of VRF 0x4d7 takes
the lower slot with a /10, a /24 of VRF 0x0d7 takes the upper slot with its own /10, and the delete
of the 0x4d7 route frees the lower slot. Two /24 routes in 52.250.128.0/19 and seven in
52.218.128.0/19 then fill and split the upper /10's bucket. The new route is among the seven, so by
Interface, Update commands the split takes the /19 52.218.128.0/19 into the lower slot. An insert
of 52.218.128.0/18 must then live under the upper /10, with its copy in the /19's bucket, in four
slots (Interface, Table rules and Update commands). Under the mutant its home is the /19, so it is
placed in the /19's bucket alone in two slots, and keys under the /18 but outside the /19 miss.

The directed run now builds this word, checks the slots of every command, checks that the /18 sits
in the /10's bucket with its copy in the /19's, looks up keys on both sides of the /19, deletes the
/18 (four slots) and looks up again. The bench was built against the review draw's mutated netlist
and run with ``+signoff_mutant=16``. It failed with::

    ERROR 8732.500 ns: insert shorter than the lower slot's pivot: 2 slots taken, expected 4
    ERROR 8732.500 ns: vrf 215 52.218.128.0/18 placed at 0x37 with copy 0xffffffff, expected under the /10 with its copy under the /19
    ERROR 8770.480 ns: key vrf 215 52.218.160.0 accepted at edge 8761: result hit 0 index 0xd7 length 0, expected hit /18 index 0x37
    ERROR 8842.500 ns: delete shorter than the lower slot's pivot: 2 slots taken, expected 4

The directed run of the same build passes with no mutant on and with each of mutants 2, 9, 24,
106 and 108. In the sign-off runs below the directed run catches mutant 16, and the bench passes with the same
workload figures as before (latency 9 cycles, 1,000 permille without updates, 940 permille with an
insert every 64 cycles, 18 splits). The ten runs take 4.7 s of wall time together.

Why no port sees the others
---------------------------

Mutant 2 holds the key port's ``stage_slot`` at 1 through a core reset. While the reset lasts the
index stage is reset too, and the sequencer drives ``SLOT_CLEAR_INDEX``, which the key port's
``stage_op`` takes because the reset opens its clock gate. At the first edge after the release the
index stage therefore takes one extra slot whose operation is a clear, with no read and no macro
enable. The pivot select acts only on key reads, bucket reads and bucket writes, so the extra slot
sends nothing to a partition or the sequencer, and from that edge on the clear's own slots run as
unmutated. The registers that it opens a cycle early are loaded again at the next edge.

Mutant 9 holds partition 2's ``compare_valid_q`` at 1 through its reset, so the partition offers
one match a few cycles after the release. The result select takes a partition's match only for a
key in the same slot (``side_valid``). No key is accepted until the index clear that follows every
core reset ends, 256 cycles later, so ``res_valid``, ``res_hit``, ``res_index``, ``res_length`` and
the hit count are unchanged.

Mutant 24 lets the management side clear its pointers in ``HALT`` as well as in ``ACKNOWLEDGE``
and ``DONE``. ``HALT`` is entered only from ``RUN`` with a reset seen, and in it the framer and the
response port are inactive, so neither pushes nor pops. For a core reset the core side is in reset
already. For a management reset alone the core side sees the reset through two core_clk flops,
within 2 ns, while the cleared pointer changes at the second mgmt_clk edge after the reset (more
than 2.5 ns) and needs two more core_clk edges to cross. The core side is thus stopped before the
early pointer arrives, and it stays stopped until the handshake has cleared both sides, as in the
unmutated design.

Mutant 106 clears bit 3 of ``cover_slot``, the record slot of the next copy in a split. A split is
allowed only when its moved entries, copies and the new route's copy fit one bucket, so the records
of one split number at most 8 and every copy record is written to a slot from 0 to 7. Bit 3 is set
only after the last copy record, or at the start of a split with no copies, and the slot is not
read then.

Mutant 108 holds ``cfg_tready`` low for a loaded beat that is not pushed (a beat before
``cfg_tlast``, or a beat of a packet that a reset cut) while the command FIFO is full, where the
design takes and drops it. The FIFO drains as the core executes commands, whatever the
configuration stream does, and the beat is then taken. The same beats are taken in the same order,
every packet has the same outcome, a packet met by a core reset is cut in both, and the responses
are the same. Interface, Resets says when ``cfg_tready`` must be low, but no section says when it
must be high, and an AXI4-Stream receiver may hold it low at any time. A check that fails on this
mutant would need such a rule in the Interface first.

Draws before and after
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - draw
     - all
     - control
     - survivors
   * - review draw (``build/signoff/mut2``), bench as before (commit 797b930)
     - seed 2
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - 2, 9, 16, 24, 106, 108
   * - ``build/signoff/m2``, with the new test (commit 410be57)
     - seed 2
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 2, 9, 24, 106, 108
   * - ``build/signoff/m0``, bench as before (commit 797b930)
     - default
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 15, 19, 29, 92, 110
   * - ``build/signoff/m1``, with the new test (commit 410be57)
     - default
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 15, 19, 29, 92, 110

Design, bench and coverage passed with the new test (``build/signoff/b1``, commit 410be57), and
the release run s-release-2 (commit ab729da) gave the default draw's figures again. The default draw's
survivors are those of release 1.0's top, which the record "Top, mutants that survive its design
bench" explains.

Trace comparison
----------------

A scratch copy of the patched bench that prints every output port and reset pin at every edge of
its clock was built against the review draw's mutated netlist (in ``build/tbsim``). Each of the
bench's ten runs was traced with no mutant on and with each survivor on, and the traces were
compared line for line. Mutant 16 serves as the check that a difference shows.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs with differing lines
     - differing lines
   * - 2, 9, 24, 106
     - none
     - 0
   * - 16
     - directed
     - 1,266
   * - 108
     - random, seed 2
     - 310

Mutant 108's first difference is ``cfg_tready`` low at 30,104 ns where the design holds it high::

    < TRACE M 30104000 1 0 0000000058170000 1 1
    > TRACE M 30104000 0 0 0000000058170000 1 1

The later lines differ because the bench's stimulus follows the stream's timing. Its stream driver
draws random numbers by the beat, so the key driver's draws shift and other keys are offered from
then on, and the STATS counts that it reads back differ with them. The run
passes on the mutant, with every result and response checked against the bench's model.

Not checked
-----------

No proof was completed for mutants 2, 9, 24, 106 and 108. Their cases rest on the reading of the
RTL above and on the trace comparison, which covers only the bench's ten runs at their own seeds.
Release 1.0's own bench is unchanged and still has the gap that mutant 16 showed, since its files
stay as released.
