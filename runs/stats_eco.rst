Release 1.1, first ECO attempts
===============================

The STATS command was added to a routed top by the ECO stage
(``make eco-layout``) at commits 3882987 to 7c00f7a. The last attempt
(s-eco-1, commit 7c00f7a) wrote a routed layout that does not close, and only the
``frozen`` check of ``alpm_top-stats`` was run on it.

Correction: these attempts did not start from release 1.0's routed top. The
working folder's ``build/alpm_top`` and ``build/alpm_partition`` came from
an older build, which make did not redo because their stamps matched. This
was found when that top's abstract was compared with release 1.0's (136
management pins stand elsewhere; ``scripts/check_lef_equal.py``). Their
figures below are those of that older top, and the plan's reuse of 321 nets
proved wrong at sign-off (Release 1.1, ECO closure). The attempts are kept
for what they showed about the stage.

Plan
----

The patched RTL was synthesized as the top is (17,324 cells, 6,081
flip-flops, against release 1.0's 17,464 and 5,887). Synthesis restructured logic that
the patch does not touch, so the cones could not be matched by structure:
with drive and threshold flavour ignored, buffers passed through and
inverter pairs folded, 3,000 to 4,400 register inputs still differed. The
plan therefore proves each register and clock-gate input of the patched
netlist equal to release 1.0's on the logic between registers. The first
proofs left 2,871 and 2,946 inputs unproven, because only the RVT cells had
functions and every LVT and SLVT cell was read as a box. With every flavour
read, the proof gave::

    patch_plan: 12872 register and gate inputs compared, 12888 equivalences proven, 66 differ

The 66 are the sequencer's 64 response bits, one status bit and one
record-count bit, which are exactly the registers that the RTL change
reaches. The plan adds 708 cells (194 flip-flops, 16 clock gates, 498
gates) and connects 321 gate inputs to nets of the routed top whose values
matched over 8,192 random patterns. That reuse is not proved. The sign-off
``equiv`` check of the ECO's netlist is the proof it waits for.

Stage
-----

The stage copied the cones, removed the 217 gates left without a load and
stitched the new flip-flops, all four groups after one flip-flop
(``u_index_memory.stage_target[8]``) of chain 5, which grew from 640 to 834
top flip-flops. That the hit count's group, which sits beside the result
select, found the same nearest flip-flop as the lookup count's shows that the
new cells' first places must be checked before the next attempt. Earlier
attempts stopped on a dead net in the sweep, on a new clock gate taken as its
own neighbour, and on the chain trace following a functional buffer.
Incremental global routing of the 1,221 touched nets left an overflow of
201 before it rerouted the nets around the congestion, and detailed routing
left one violation. The stage's own timing on its extracted wires::

    worst slack max -3.46
    worst slack min 7.01

The ``frozen`` check (``signoff run ... --only frozen``) gave::

    FAIL  frozen       3 of 5 items passed, 70 s
            fail placement: 217 changes: _27266_ (removed), _27268_ (removed), ...
            fail listed: 2 frozen.except names that match no change: u_lookup_count.*, u_hit_count.*

No start cell moved or changed size, and pins, pin order and outline are
kept. The removed cells are the old cones of the 66 changed inputs and must
be listed under ``except``. The two patterns that match nothing were written
for a ``clock_tree`` item, which the configuration does not keep.

.. list-table:: ECO figures against the plan's goals
   :header-rows: 1

   * - figure
     - goal
     - first layout
   * - cells added
     - at most 1,200
     - 813
   * - cells removed
     - at most 400
     - 217
   * - cells moved, resized
     - 0
     - 0, 0
   * - nets routed again
     - at most 1,600
     - 1,558

Not checked
-----------

The sign-off of the ECO'd top beyond ``frozen`` (timing at sign-off, slew,
placement legality, routing, DRC, LVS, equivalence with the patched
synthesis), the scan shift simulation with the new chain lengths, and a
picture of the new cells' places.
