Release notes
=============

Release 4.0
-----------

Release 4.0 adds a derivative of the slice for a chip that takes its
partitions' memories from the 256x256 macro: each partition holds its 256
buckets in one ``fakeram7_256x256``, one row a bucket, in place of four
``fakeram_256x64``, so a slice holds 8 macros in place of 20. The function,
ports, outline, abstracts, latency and rates are release 3.0's, and the
standard slice keeps release 3.0's layouts, which release 4.0's commit
rebuilds byte for byte (Specification, Wide-memory derivative).

The derivative's partition has a layout of its own, closed at 833 ps
against release 3.0's partition budgets and clock latency. Its top is
release 3.0's routed top, judged with the derivative's partition views,
GDS and sign-off report, with no new layout.

.. list-table:: The derivative against release 3.0, at 833 ps (derivative: pw-signoff-3 and tw-signoff-2 at d55240f, the same layouts as pw-release-1 and tw-release-1 of 64ab093; release 3.0: p30-release-2 and t30-release-2 of 5bd0725)
   :header-rows: 1

   * - figure
     - derivative
     - release 3.0
   * - macros a slice
     - 8 (4 x 256x256, 4 x 256x64)
     - 20 (20 x 256x64)
   * - partition setup SS, hold FF
     - +43.9, +12.6 ps (pw-signoff-3)
     - +42.6, +12.0 ps
   * - top setup SS, hold FF
     - +40.7, +7.9 ps (tw-signoff-2)
     - +40.7, +7.9 ps
   * - partition power on its testbench
     - 30.0 mW
     - 40.2 mW
   * - top power on the workload
     - 162.4 mW
     - 203.3 mW
   * - IR drop, partition, top, both
     - 0.249%, 1.41%, 1.66%
     - 0.358%, 1.42%, 1.78%
   * - partition wire
     - 71,817 um
     - 80,374 um
   * - partition SLVT, LVT (routed)
     - 1.1%, 6.6%
     - 1.0%, 6.4%
   * - partition mutants, control; coverage
     - 90%, 95%; 100% and 100%
     - 90%, 100%; 100% and 100%
   * - partition clock view midpoint, SS
     - 232.4 ps
     - 239.1 ps

Power and IR drop rest on the assumed macro power (24 mW for a 256x256, 6
mW for a 256x64) and the macros' typical-only timing views, and are
estimates. The power figures differ mostly by the macros' Liberty energy,
which the 256x256 gives as that of one 256x64 for each clock edge.

Every mask of the partition changes, and the top's masks take the new
partition's. Both abstracts are release 1.0's, so the chip's floorplan,
bumps and pins do not change.

Known limits of the derivative, beyond release 3.0's:

- The index stays on four 256x64 macros, since its writes are single
  64-bit words and a row without a bit mask would need a read-modify-write
  that takes a lookup slot.
- A write slot must be sent all four beats, as in release 3.0: a quarter
  without a new beat is written with its old staged word.
- Neither level's IR analysis counts the drop along an M6 strap between the
  top's feeds, about 0.17% by hand (Design review, Review of release 4.0).

Release 3.0
-----------

Release 3.0 is the 1.2 GHz grade of the slice and the base of the next
tape-out. It holds release 2.1's function, with FULL_SEEN and design
revision 1 in the STATS header, and its testbench and cases, and both
levels are laid out anew at an 833 ps ``core_clk`` at the same corners,
derates and uncertainties, with the same cycle behaviour, pins and outline
(Specification, Release 3.0 timing plan). A layout that closes at 833 ps
also serves the 1.0 GHz part.

Release 3.0 is signed off at commit 5bd0725. One ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone gave SIGNOFF PASS with the
release bars at ``alpm_partition_1200`` (p30-release-2) and
``alpm_top_1200`` (t30-release-2), and every project check passed. The
same layouts, timed as the 1.0 GHz part with that grade's limits, give
SIGNOFF PASS at ``alpm_partition`` and ``alpm_top`` too. The partition is
release 3.0's first layout, byte for byte, and the top was routed again so
that its repair holds the partition budgets.

.. list-table:: Path classes before and after, SS (ps)
   :header-rows: 1

   * - class
     - 1.0 GHz, release 2.0 routed
     - 833 ps placed, before
     - 833 ps, final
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
   * - partition bucket read (estimate)
     - +628.0
     - +518.7
     - +488.1
   * - top count carries
     - +63.6
     - +8.8
     - +123.1
   * - top sequencer next state
     - +82.1
     - +58.3
     - +67.9
   * - top split select
     - +118.6
     - -2.9
     - +67.6
   * - top key port
     - +103.1
     - +98.3
     - +43.0
   * - top pivot compares (estimate)
     - +125.0
     - +77.6
     - +66.0
   * - top to the farthest partition
     - +484.2
     - +384.4
     - +304.5
   * - top from the partitions
     - +182.1
     - -110.4
     - +233.9
   * - top ``res_*``
     - +186.6
     - +78.0
     - +58.0

The final column is ``make path-classes`` on p30-route-5 and t30-route-6
with sign-off's extraction (Release 3.0, the 1.2 GHz grade, run record).
Sign-off's own worst figures are setup +42.6 ps and hold +12.0 ps in the
partition and +40.7 and +7.9 ps at the top, and flat timing gives +36.4
and +7.9 ps, the setup figure at ``res_hit``, whose budget flat timing
takes from every register of the chip. Every class closed without an RTL
change, by synthesis at 833 ps, setup repair to a 20 ps margin at both
levels and, at the top, SLVT for the endpoints that RVT and LVT left
short.

.. list-table:: Threshold-voltage shares and leakage at TT
   :header-rows: 1

   * - level
     - SLVT
     - LVT
     - leakage
   * - partition, release 3.0
     - 1.0% (107 of 10,989 logic cells)
     - 6.4% (705)
     - 0.519 mW
   * - partition, release 2.0
     - 0.9% (96 of 11,194)
     - 4.8% (532)
     - 0.519 mW
   * - top, release 3.0
     - 3.3% (843 of 25,784)
     - 5.3% (1,357)
     - 0.530 mW
   * - top, release 2.1
     - 0.2% (38 of 25,069)
     - 3.0% (744)
     - 0.522 mW

The shares are of the routed layouts' logic cells, spares apart. Leakage is
the sign-off command's figure at TT (p30-release-2 and t30-release-2). The
partition draws 40.2 mW on its testbench at 833 ps (37.6 mW at 1.0 GHz in
release 2.0), and the top 203.3 mW on the workload at 833 ps (190.2 mW at
1.0 GHz in release 2.1), most of it the assumed 6 mW of each macro. The
static IR drop is 0.36% in the partition against its 0.5% share and 1.42%
at the top against 2.0%, 1.78% together against 2.5% (1.34% at the top in
release 2.1's grade).

Every mask of both levels changes, since both are laid out anew. The pins,
the outline and both abstracts are release 1.0's, which ``make lef-equal``
checks. Scan chains keep their order and ports, with the lengths that
Integration, Scan gives.

The partition's port budgets are 300 ps in and 500 ps out. The top's flow
now holds its side of them: at SS it replaces the partition view's input
checks and clock-to-output arcs with the budgets (Specification, Release
3.0 timing plan). The final top delivers the inputs at most 223.2 ps after
a partition's clock and takes at most 395.6 ps for the outputs, where the
top of release 3.0's first layout gave 332.7 and 498.2 ps.

Testbench changes against release 2.1's, each shown by the runs of the run
record Testbench at 833 ps:

- The STATS check's count history is recorded at every ``core_tick`` and
  the last four edges are kept while no STATS response is awaited, so a
  command taken in the 20 ps before a ``core_clk`` edge finds its first
  candidate edge. The window and the rule that one edge must match both
  counts are unchanged (Verification, Testbench faults at 833 ps).
- The reset pins are written only after a positive delay, at the times the
  sweep gave before, to stay clear of Verilator 5.046's zero-delay fault.
  A run now fails if a reset write would follow a zero delay.
- The statistics wrap bench expects release 2.1's STATS header, design
  revision 1 and FULL_SEEN from the answers it has seen, and then checks
  both counts across the 48-bit wrap again.

Known limits of release 3.0, beyond those of release 2.1 that still hold:

- Mutants 9, 24 and 106 stay open as before. Mutant 110, the ninth
  FULL_SEEN mutation and mutant 29 are proved to change no port (``make
  mutant-proofs``).
- A one-gate spare fix fits about half the sort network's endpoints with
  an RVT spare (Specification, Spare cells).
- Release 2.1's missed asynchronous clear is Verilator 5.046's zero-delay
  fault, not the RTL's: the reset phase bench passes 1,008 phase points of
  both resets in the simulator and in Verilator with timed writes, and the
  RTL is unchanged (Verification, Reset phase bench).

Release 2.1
-----------

Release 2.1 adds two fields to the STATS response's header beat: FULL_SEEN
in bit 36, which tells the control plane that a command was answered
WORD_FULL, TABLE_FULL or NO_SPLIT since the previous STATS header, and the
design revision, 1, in bits 35:32 (Interface, Statistics). Every other
beat, every port, the outline and both abstracts are those of release 2.0.
The change is made in the metal layers of release 2.0's routed top alone,
with 13 of its spare cells, and the partition is release 2.0's, byte for
byte (Specification, Release 2.1 metal-only change).

The change's spare map:

.. list-table::
   :header-rows: 1

   * - cluster
     - spares
     - function
   * - sequencer_4 (130, 175)
     - ``xor2_0``, ``xor2_1``, ``nand2_0``
     - the full decode of the status register (codes 5, 6 and 9)
   * - sequencer_4
     - ``nand2_1``, ``aoi21_0``, ``flop_0``
     - the ``full_seen`` register with its clear (core reset or a STATS
       reply) and its hold as logic, on the ungated ``core_clk`` leaf
   * - sequencer_4
     - ``nand2_2``, ``inv_0``, ``nor2_0``
     - a STATS header, and a STATS header with the flag set
   * - sequencer_3 (100, 175)
     - ``nor2_0``, ``inv_0``, ``nor2_1``, ``inv_1``
     - the OR of the new terms into the D of header bits 32 and 36

The used flop is stitched into scan chain 4 between
``u_sequencer.other_target[8]`` and ``u_sequencer.slot_bucket[0]``, so
chain 4 holds 2,019 flip-flops (2,018 in release 2.0) and its output at
``scan_out[4]`` changes its inversion. The other chains are as in release
2.0.

Masks: the metal-only stage routed 32 nets again (13 new, 12 rewired and 7
tie nets) and no other. ``make mask-diff`` compares release 2.0's and
2.1's top GDS layer by layer. In the release run's checks (t21-release-1)
M2 to M7 and V1 to V6 changed, 12 masks in all, and every base layer, M1, V0, V7, M8, V8 and M9 are unchanged. The
partition's masks do not change.

Release 2.1 is signed off at commit 4ac83dc. One ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of that commit rebuilt release
2.0's partition and top byte for byte and release 2.1's change on that top,
gave SIGNOFF PASS with the release bars at ``alpm_partition`` (p-release-5),
release 2.0's ``alpm_top`` (t-release-5) and release 2.1's top
(t21-release-1), and passed every project check. ``make handoff`` then
collected release 2.1 (handoff-5). The figures below are from those runs.

Frozen figures from the sign-off command's frozen check (t21-release-1): 0 cells added,
removed, moved or resized, and 32 nets rerouted, the stage's plan.

Timing of the change at sign-off (t21-release-1, as t21-check-1): the top's worst setup at
SS and hold at FF are release 2.0's (+73.8 and +7.9 ps), on paths that the
change does not touch. Header bits 32 and 36 keep +127.4 and +130.7 ps at
SS (+239.3 and +220.5 in 2.0), the response bits whose selects read the
rewired nets keep 176.8 ps or more, and the new flop keeps +555.4 ps of
setup and +19.6 ps of hold on its scan input. The fix costs 90 to 112 ps
at SS on routed wires, below the lumped figure of Spare cells for the same
wire.

At commit 4ac83dc ``rtl/``, ``model/``, ``tests/`` and ``tb/`` hold
release 2.0, which make builds into release 2.0's routed top, and ``eco/``
holds the patches that make applies to a copy of them for release 2.1's
RTL, model, cases and testbench (Rebuilding a release).

Known limits of release 2.1, beyond those of release 2.0:

- FULL_SEEN is a flag, not a count, and a STATS response that a core reset
  cuts or that a management reset discards loses the flag that it carried
  (Interface, Statistics).
- No spare flop in a gated group and no spare clock gate has been used, so
  those steps of Spare cells are still unrun.
- The mutant draw put no mutant on the changed lines. Nine mutations of
  those lines made by hand were each caught by the ``full_seen`` test but
  one, a full answer winning over a clear at the same edge, which no
  sequence of commands can show at the ports (a core reset lasts 40 ns and
  a STATS header never forms at the edge of a full answer). Release 3.0
  proves it (run record Top, survivors of the seed 2 draw on the released sources, The ninth FULL_SEEN mutation).
- In one earlier version of the testbench's reset sweep, the simulator
  missed the asynchronous clear of the management link's intake reset
  synchronizer once, with ``core_rst_n`` falling 0.1 ns before a
  ``mgmt_clk`` edge, and ``cfg_tready`` stayed high under reset. The RTL
  clears those stages asynchronously. The sweep now asserts each reset
  0.25 ns after a ``core_clk`` edge and passes. Release 3.0 found the cause
  in Verilator 5.046's scheduling of a pin written after a ``#0``, not in
  the RTL (Verification, Reset phase bench).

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

Release 2.0 is rebuilt from its release commit f2f154e, and release 2.1
from commit 4ac83dc, whose ``make signoff SIGNOFF_FLAGS=--release`` builds
and signs off release 2.0's partition and top byte for byte, then release
2.1's change on that top from the patches in ``eco/``, and whose ``make
handoff`` collects release 2.1's views::

    git checkout 4ac83dc     # release 2.0 byte for byte, and release 2.1
    make signoff SIGNOFF_FLAGS=--release
    make handoff

Release 3.0 is rebuilt from its release commit 5bd0725, whose sources hold
release 2.1's function and no longer hold release 2.1's patches or
metal-only stage::

    git checkout 5bd0725     # release 3.0
    make signoff SIGNOFF_FLAGS=--release
    make handoff

Release 4.0 is rebuilt from its release commit, whose ``make signoff
SIGNOFF_FLAGS=--release`` builds and signs off release 3.0's partition and
top byte for byte and the derivative's two levels beside them, and whose
``make handoff`` collects both slices.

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
