Release notes
=============

Release 2.0
-----------

Release 2.0 is the base of the next tape-out. It holds release 1.1's
function with STATS in the RTL, and both levels carry spare cells, so that a
late fix can be made in the metal layers alone (Specification, Spare cells
and Metal-only changes). Both levels are laid out anew from the checkout on
release 1.0's floorplans: the outline, the pins and their order, the macro
places and the supply grid are kept, and each level's abstract equals
release 1.0's in size, pins and obstructions, so the chip takes release 2.0
as a drop-in.

Release 2.0 is signed off at commit f2f154e. One ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of that commit gave SIGNOFF
PASS at ``alpm_partition`` (p-release-4) and ``alpm_top`` (t-release-4)
with every project check passing, ``make handoff`` collected both levels
with their LEFs equal to release 1.0's (handoff-4), and ``make check-faults
FAULT_CASES=all`` on that build caught all 39 planted faults with no wrong run. The figures below are from
those runs.

What changed since 1.1:

- the sources: release 1.1's patches to the RTL, the reference model, the
  directed cases and the testbench are part of ``rtl/``, ``model/``,
  ``tests/cases`` and ``tb/``, and the RTL is frozen again at commit
  1bd2133; the partition's RTL is unchanged;
- the top is synthesized and laid out with STATS, so its statistics logic
  is placed and its clock gates built by the flow, not added to a routed
  top; its south and west pins are placed from release 1.0's abstract;
- spare cells at both levels, placed after placement by each level's plan
  (Specification, Spare cells): 250 spares and 48 ties in 11 clusters in
  each partition (36.3 um2) and 408 spares and 87 ties in 20 clusters at
  the top (58.0 um2), every logic cell within 15.7 um and 30.6 um of a
  cluster's centre against reaches of 20 and 35 um; the map is the picture
  in Release 2.0, the base laid out anew with spares;
- the scan chains: the partition's chains hold 677, 677, 677 and 675
  flip-flops as before, and the top's chains 0 to 7 hold 2,015 to 2,018
  and chain 8 holds 762 (Integration, Scan); the 16 spare flip-flops of
  each partition and the 29 of the top are on no chain;
- timing, power and IR drop at sign-off (p-release-4, t-release-4): partition setup +73.4 ps at SS
  and hold +12.5 ps at FF (+55.4 and +11.7 in 1.0), top +73.9 and +7.9 ps
  (+120.0 and +9.4 in 1.0, +82.9 and +6.5 in 1.1), flat +63.5 and +7.9 ps;
  the top's clock taps spread 23.1 ps at SS (4.5 in 1.0, limit 30); power
  37.6 mW a partition and 190.2 mW at the top at the bench's workload, and
  static IR drop 0.24% in the partition, 1.34% at the top and 1.57%
  together, with the spares and their ties placed and tied (the same as
  release 1.0 at this precision);
- CI checks the spares at placement at both levels, and the top's
  placement with its floorplan, SLVT and spare checks;
- release 1.1's ECO configuration, its patches and its stage leave main.

Known limits of release 2.0, beyond those of 1.0 and 1.1:

- Of the five mutants that survived release 1.1's review draw (seed 2),
  108 is caught by the testbench's ``cfg_tready`` check, which the
  interface now defines, and 2 is proved to change no port (``make
  mutant-proofs``). Mutant 9 changes ``res_index`` and ``res_length`` for
  one cycle with ``res_valid`` low inside a core reset, where the interface
  defines neither. Mutant 106 is proved to change no sequencer output on
  condition that no record is written past slot 7, which is undecided, and
  the proof for 24 is undecided. The three stand in ``signoff/pending``
  (Top, survivors of the seed 2 draw on the released sources).

- The partition's lane compare and match select keep 76 to 96 ps of setup
  slack at SS, less than a one-gate fix with an RVT spare costs (about
  128 ps from the farthest spare of a cluster). A fix there must use an
  SLVT spare within about 20 um of wire, or new base layers (Specification,
  Spare cells).
- No metal-only change has been tried on release 2.0: the use of a spare
  flip-flop in a gated group, the stitching of a used spare flip-flop and
  the sign-off configuration of such a change are specified and unrun.
- The spares' reach is checked on both levels' layouts; its cost figures
  come from lumped wire loads (``make spare-fix-cost``), not from a routed
  fix.

Rebuilding a release
~~~~~~~~~~~~~~~~~~~~

Each release is rebuilt from its own commit in a fresh clone with an empty
``build/``, where ``signoff lock`` must pass first::

    git checkout 9aa0043     # release 1.0
    make signoff SIGNOFF_FLAGS=--release
    make handoff

    git checkout ab729da     # release 1.0 byte for byte, and release 1.1
    make signoff SIGNOFF_FLAGS=--release
    make handoff

Commit ab729da rebuilds release 1.0's layouts byte for byte and release
1.1's ECO on its top, and its ``make handoff`` collects both releases
(handoff-3).

Release 1.1
-----------

Release 1.1 adds the STATS management command (opcode 4, status 12): two
48-bit counts of the core domain, keys accepted at the key port and results
returned with a hit, sampled in one cycle and returned as two count beats
(Interface, Statistics). It is made as a functional ECO on release 1.0's
routed top (Specification, Functional ECO of release 1.1): the partition,
its views, the top's pins, outline and every placed cell of release 1.0 are
kept, and at its release commit ``rtl/`` still holds release 1.0's RTL. The
changes are patches in ``eco/`` to a copy of the RTL, model, cases and
testbench, and the ECO stage (``make eco-layout``) brings the new logic into
the routed top. Release 2.0 took the patches into the sources, and the
ECO's files are found at commit ab729da.

Release 1.1 is signed off at commit ab729da. One ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of that commit rebuilt release
1.0's layouts byte for byte, gave SIGNOFF PASS at ``alpm_partition``
(p-release-3), ``alpm_top`` (t-release-3) and ``alpm_top-stats``
(s-release-2), and passed every project check on both tops, and ``make
handoff`` collected release 1.1's views under
``build/handoff/alpm_top_stats/`` with a manifest that names the ECO and its
commit (handoff-3; Release 1.1, clean run of make signoff). Figures that
pass through the SRAM macros rest on their typical-only view and are
estimates, as in release 1.0.

What changed since 1.0 (figures from s-release-2, commit ab729da):

- the top's netlist: 799 cells added (194 scan flip-flops, 16 clock gates,
  8 lockup latches, 8 scan-enable buffers, the two counters, the select of
  the count beats, the status and record-count logic, repair and hold
  buffers) and 33 removed (25 inverters before response bits, whose inputs
  the new select reads, and the last gates of a status bit and a
  record-count bit), none moved or resized, 1,190 nets routed again;
- the scan chains: chains 0 to 7 hold 2,015 to 2,019 flip-flops, 24 or 25
  more than in 1.0 (Integration, Scan);
- timing at sign-off: setup +82.9 ps at SS (+120.0 in 1.0), on the lookup
  count's carry; hold +6.5 ps at FF (+9.4 in 1.0), on a path of release 1.0
  into a flip-flop whose clock leaf also clocks a new lockup latch;
- nothing at the pins: the ECO'd top's LEF equals release 1.0's in size,
  pins and obstructions (``scripts/check_lef_equal.py``).
- the patched testbench, model and cases: every STATS response checked
  against the bench's own counts in every run, STATS back to back, during
  splits, malformed, cut by a core reset and in the first cycle after each
  reset, counts across the 48-bit wrap, and a directed test of a /19 pivot
  in a word's lower slot.

Known limits of release 1.1, beyond those of 1.0:

- The management pins stand on every M4 and M6 track over 8 um at the
  north-west corner (156 pins); a neighbour must bring each wire in on the
  pin's own layer and track and fan out on its own side (Integration, Pins).
- Five mutants of release 1.0's logic survive the patched bench's review
  draw (seed 2). By a reading of the RTL and a trace of the bench's ports,
  four change no output port, and one holds ``cfg_tready`` low while a beat
  that is not pushed waits on a full command FIFO, which the interface
  allows. No proof was run for them (Release 1.1 top, survivors of the
  review draw).
- The test of a /19 pivot in a word's lower slot, which that draw called
  for, is in the patched bench only: release 1.0's bench stays as released.

Release 1.0
-----------

Release 1.0 is the slice at commit 9aa0043, signed off by ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh checkout (runs p-release-1 and t-release-1), and handed over
by ``make handoff`` from the same build. The RTL is that of commit d0e5adf.

It contains:

- the RTL of ``alpm_top`` and ``alpm_partition`` at eight entries a bucket, with its testbenches,
  reference model and directed cases;
- the constraints of both levels in functional and shift modes;
- the flow that builds both levels from the checkout, and the sign-off configuration;
- the hand-off views of each level under ``build/handoff/<level>/``: GDS, LEF, Liberty at SS, TT
  and FF, routed netlists with and without supply pins, SPEF at each corner, and a stand-alone SDC
  a mode (Integration, Hand-off views).

.. list-table:: Release figures (p-release-1, t-release-1)
   :header-rows: 1

   * - figure
     - ``alpm_partition``
     - ``alpm_top``
   * - setup slack at SS, functional mode
     - +55.4 ps
     - +120.0 ps
   * - hold slack at FF
     - +11.7 ps
     - +9.4 ps
   * - static IR drop
     - 0.24%
     - 1.33%, 1.57% with the partition's
   * - logic cells
     - 8,677
     - 17,471
   * - die
     - 81.648 x 112.32 um
     - 262.224 x 241.92 um bounding box, L-shaped core

Known limits
------------

- The ``fakeram_256x64`` macros have a typical timing view only, which stands in at every corner
  with a 10% derate, and an assumed power of 6 mW each. Timing, power and IR drop through the
  macros are therefore estimates, and their GDS cell is empty, to be filled at chip assembly.
- The top's die is the bounding rectangle with the notch blocked on every layer, since the router
  takes the notch of an L-shaped die for an obstruction. The top's LEF describes the L with
  obstructions, because the kit's technology LEF has no OVERLAP layer, so a placer that reads only
  the LEF's SIZE reports a block in the notch as an overlap.
- The slice has 52,179 logic cells over all levels (8,677 in each of the four partitions and 17,471
  in the top), against the original estimate of about 104,000. The function is built in full at eight entries a bucket, the
  largest size that keeps 20 macros and a 13-bit result index.
- Three mutants of the sort network (tie-break bits of its exchanges) survive every bench, since no
  order of keys shows them (Partition, mutants and its design bench). At the top, five survivors of
  the release draws change nothing that the ports show under the interface's rules, among them a
  reset handshake that only a reset shorter than the 40 ns minimum reveals (Top, mutants that survive its design bench).
- Port budgets count from a reference register at the mean clock arrival, which the top picks among
  its own registers. Flat timing of the chip, which picks among every register, reads the top's
  output ports up to 33 ps apart (Clock trees against the partition's views).
