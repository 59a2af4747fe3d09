Integration
===========

``alpm_top`` is one slice of the chip's IPv4 route table, and the chip places
16 of them for its 128K routes. A slice takes keys from the parser on
``core_clk``, returns a result index to the associated-data block one key
after another, and is written by the control plane through the
configuration and response streams on ``mgmt_clk``. The ports, packets and
rules are given in Interface, and the design in Specification. The points
below are those that the logic around the slice and the control plane's
software must take care of.

Routes and results
------------------

The table stores routes of length /10 to /32. The control plane expands a
shorter route into the /10 routes that it covers, and keeps any longer route
that it already has in place of the expansion. A hit on an expanded route
reports length 10, so the associated-data block must hold the original
route's data at that index.

A VRF's default route is not stored. A key that matches no route gets a
miss (``res_hit`` low, ``res_length`` 0) with the key's VRF in
``res_index[11:0]``, and the associated-data block applies that VRF's
default route.

The result index is ``10 + clog2(ENTRIES)`` bits wide. It is 13 bits at six
to eight entries per bucket and 14 bits at nine or ten. This build has eight
entries, so ``res_index`` is 13 bits wide.

Capacity depends on how the routes are spread, as Specification, Capacity
explains. The control plane must expect NO_SPLIT and WORD_FULL while most of
the table is free, for routes of one VRF that crowd into one /10 or share
their first 20 bits.

Associated data on a split
--------------------------

Every placement follows the deterministic rule of Interface, Table rules and
Update commands, so the control plane can predict where each route will
stand before it sends a command. Before it sends an insert that will split a
bucket, it writes the associated data for every lane of the new bucket
(moved routes, copies, and the new route or its copy) at the predicted
indices. The new bucket is free until the split commits, so these writes
are never seen early. From the split's index slot on, lookups use the new
indices.

When the response is SPLIT_PENDING, the new route was not placed, because
its lane would have been one that the split freed. The control plane then
moves the associated data that the new route will take, and sends the
insert again, preferably as the next command, which takes one read and one
write. Every response lists every index that the route occupies and, for a
split, every moved route, so the control plane can check its prediction.

Management stream
-----------------

The source of the configuration stream must be reset with ``mgmt_rst_n``
and restart at a packet boundary, because the slice takes the first beat
after a management reset as the start of a new packet.

After a management reset alone, the table and lookups are untouched, but the
responses of commands in flight are lost. A CORE_RESET response can be lost
too (Interface, Resets), so the response stream alone cannot show that the
table is empty. The epoch
command is there for this case. The control plane keeps a nonzero value in
the epoch register and, after each management reset, sends an epoch command.
A returned value of 0 means that the core was reset and the table is empty.
A returned value equal to the one kept means that the table stands. Commands
whose responses were lost can then be sent again, since an insert that had
taken effect returns DUPLICATE and a delete that had taken effect returns
NOT_FOUND. An insert that the placement rule predicts to end in
SPLIT_PENDING is handled as after that response, with its associated data
moved before it is sent again.

After a core reset the table is empty, and commands that were not answered
before the CORE_RESET response are void. The control plane rebuilds the
table from its own copy. A response that the core reset cut short is closed
with a CUT beat.

A command waits while ``rsp_tready`` holds back its response, and so do the
commands behind it. Lookups continue meanwhile.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional
     - shift mode
     - pin
   * - ``core_clk``
     - 1.2 GHz (1.0 GHz in the 1.0 GHz part)
     - 100 MHz
     - the notch's inner corner
   * - ``mgmt_clk``
     - 400 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - west edge

Both resets are active low and may be asserted and released at any time, in
either order, alone or together. Each must stay low for at least the time
given in Interface, Resets (40 ns). At power-up both must be asserted for at
least that time with both clocks running, because each reset clears only its
own domain and every register but the synchronizers is reset synchronously.
After a core reset ``key_ready`` stays low for the 256 cycles of the index
clear, and the CORE_RESET response follows. ``scan_en`` and ``scan_mode``
must be held at 0 in functional mode and at 1 in shift mode, where
``scan_mode`` holds both resets inactive.

The slice is built to these budgets at its ports, which the chip's timing
must meet.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - budget
     - edge
   * - ``key_*``
     - arrive 450 ps after ``core_clk``
     - the notch's vertical edge, facing the parser
   * - ``res_*``
     - leave 500 ps before the next ``core_clk`` edge
     - south edge, between partitions 0 and 1
   * - ``cfg_*``, ``rsp_tready``
     - arrive 1.0 ns after ``mgmt_clk``
     - west edge
   * - ``rsp_*``, ``cfg_tready``
     - leave 1.1 ns before the next ``mgmt_clk`` edge
     - west edge

The budgets count from the mean clock arrival at the slice's own registers,
as the sign-off reads them. The chip's tree must bring the neighbouring
registers' clock to that time, which lies this far behind the clock pins.

.. list-table:: Mean register clock arrival behind the clock pin (ps, t-release-4 and p-release-4; release 1.0 in parentheses)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``, top
     - 416.8 (433.9)
     - 292.2 (303.5)
     - 221.4 (229.4)
   * - ``mgmt_clk``, top
     - 274.0 (246.2)
     - 189.8 (170.4)
     - 142.2 (127.4)
   * - ``core_clk``, partition
     - 253.0 (262.1)
     - 176.3 (181.6)
     - 133.3 (136.8)

Release 2.0's trees are new, so the chip's tree must bring the neighbouring
registers' clock to release 2.0's figures, not release 1.0's.

The timing views carry this latency in their arcs, so the chip times them
from the clock at the slice's pins and adds none for the slice.

Outline and notch
-----------------

The slice's outline is an L, a rectangular bounding box less a notch at its
north-east corner, where the parser's output stage is placed. The figures
are those of the top's floorplan stage of t-release-1.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - figure
   * - bounding box
     - 262.224 x 241.92 um
   * - notch
     - x 174.798 to 262.224, y 120.96 to 241.92 (87.426 x 120.96 um)
   * - footprint, the L
     - 52,862.2 um²
   * - partition ``alpm_partition``
     - 81.648 x 112.32 um, rectangular

The routed database's die is the bounding box, because the router takes the
notch of an L-shaped die for an obstruction (Specification, Floorplan). The
notch is blocked there for placement and on every routing layer from its
edge, except M4, which is blocked 0.072 um clear of the edge (the spacing
that M4 keeps to wide metal) because the key pins end on the edge in M4. The
GDS boundary (``DIEAREA``, 235/0) is the box. The LEF describes the L. Its
``SIZE`` is the bounding box, and since the kit's technology LEF defines no
``OVERLAP`` layer (it stands commented out), the footprint is given by
obstructions alone: on each layer that the slice occupies (the threshold
implants, M1 to M9 and Pad) one rectangle covers the band south of the notch
at full width and one the part west of it. The notch carries none, so a
neighbouring block can be placed and routed there. A placer that takes
``SIZE`` as the footprint will report the neighbour as an overlap, which
must be waived.

Nothing of the routed top lies in the notch. ``make notch``
(``scripts/check_notch.py``) finds no shape there in the DEF or the GDS of
t-release-1, and the top's abstract stage found no routed shape in it, so the
LEF carries no obstruction inside the notch. A routed shape that reached into
the notch would fail the check and be kept in the LEF as an obstruction of its
own, so that the neighbour sees it.

Pins
----

.. list-table:: Pins of ``alpm_top`` (LEF of t-release-1)
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
   * - ``core_clk``, ``core_rst_n``
     - 2
     - the notch's vertical edge, at its inner corner
     - M4
   * - ``key_*``, ``key_ready``
     - 46
     - the notch's vertical edge, facing the parser
     - M4
   * - ``res_*``
     - 21
     - south edge, x 88.1 to 89.8
     - M5, M7
   * - ``cfg_*``, ``rsp_*``, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_*``
     - 156
     - west edge, y 233.4 to 241.4
     - M4, M6
   * - ``VDD``, ``VSS``
     - 2
     - grid ends on the die's edges
     - M1, M2, M8

The pins on the notch's edge end exactly on it (x 174.798), inside the
bounding box. The supply pins that the LEF lists are only the ends of the
grid's rails and M8 straps. The supply enters from above, through the
micro-bumps below.

The management pins stand as densely as the tracks allow. The 156 pins of
``cfg_*``, ``rsp_*``, ``mgmt_clk``, ``mgmt_rst_n`` and ``scan_*`` lie on the
west edge between y 233.39 and 241.36 um, near the north-west corner: 94 on M4
and 62 on M6, most of them on neighbouring tracks (62 of the M4 steps are one
0.048 um track, 41 of the M6 steps one 0.064 um track; LEF of t-release-1,
which release 1.1 keeps). Each pin is 0.084 um deep on M4 and 0.069 um on
M6. A neighbour's routing reaches them only on the same layer and track as
each pin: it must arrive on M4 and M6 wires that run straight in, one a
track in the pins' order, and keep every other wire off M4 and M6 over those
8 um beside the edge. Any change of layer or track, to spread the bus to a
pitch that the neighbour's own pins or its logic can take, must be made on
the neighbour's side, a few micrometres from the edge, with the vias of a
wire staggered against those of its neighbours. This is a known limit
(Release notes): a chip that places a block against the west edge there must
leave this fan-out room, or the slice's pins would have to be spread along
the edge in a new release.

Scan
----

Shift mode runs both clocks at 100 MHz with ``scan_en`` and ``scan_mode``
held at 1. ``scan_in[k]`` feeds chain ``k``, which leaves at
``scan_out[k]``. Every stage inverts, since the scan flip-flop drives its
inverted output, so a chain of odd length returns the pattern inverted.

.. list-table:: Scan chains of release 1.0 (scan shift check after t-release-1)
   :header-rows: 1

   * - chains
     - content
     - flip-flops
   * - 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - partition ``p`` = 0 to 3: its chains 0 and 1 for chain ``2p``, its
       chains 2 and 3 for chain ``2p + 1``, a lockup latch, then 640 (chain
       ``2p``) or 639 (chain ``2p + 1``) of the top's ``core_clk`` flip-flops
     - 1,994 for each even chain, 1,991 for each odd chain
   * - 8
     - the top's ``mgmt_clk`` flip-flops
     - 762

Release 1.1 added 194 scan flip-flops to the top's ``core_clk`` chains
(the statistics counters), and release 2.0 builds them into the top's
chains by location with the rest. The pins and the chains' order are those
of release 1.0. The spare flip-flops of both levels (16 in each partition,
29 at the top) are on no chain, since their outputs are open. Release 2.1
stitches one of the top's, ``spare_sequencer_4_flop_0``, into chain 4.

.. list-table:: Scan chains of release 2.1 (scan shift check of t21-release-1 and p-release-5)
   :header-rows: 1

   * - chain
     - flip-flops in all (release 1.0)
   * - 0, 2, 4, 6
     - 2,018, 2,017, 2,019 (2,018 in release 2.0), 2,018 (1,994)
   * - 1, 3, 5, 7
     - 2,016, 2,016, 2,015, 2,016 (1,991)
   * - 8
     - 762 (762)

Supply and IR drop
------------------

VDD and VSS are fed through micro-bumps, 16 um pads on a 43.2 um grid with
the two nets alternating as on a checkerboard, 12 of each over the L. Each
pad lands on two of the 3.2 um M9 straps of its net. The feed points stand
in the top's sign-off configuration, printed from the routed DEF by
``scripts/bump_sources.py``, and the chip's bump map must keep them. No bump
stands over the notch.

The static IR-drop limit of 2.5% per rail is shared out as 1.0% inside a
partition and 1.5% at the top, since the two drops add. Each SRAM macro is
assumed to draw 6 mW, because the kit gives the memories no power model.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1

   * - level
     - share
     - drop
     - run
   * - partition
     - 1.0%
     - 0.24% (VSS, 1.66 mV)
     - p-release-4
   * - top
     - 1.5%
     - 1.34% (VSS, 9.35 mV)
     - t-release-4
   * - both, added
     - 2.5%
     - 1.57%
     - ``make ir-share`` after t-release-4

Memory list
-----------

The memory list is built by the kit set-up script ``flow/kit/setup.tcl``,
which ``make kit`` runs as ``tclsh flow/kit/setup.tcl PLATFORM build/kit``.
It lists every ``CLASS BLOCK`` macro in the platform's LEF folder, with the
Liberty view where the platform holds one for that cell and the GDS where
one exists, and writes ``build/kit/memories.tsv`` with links to the views.
From the installed ASAP7 set it lists 17 memories (the ``fakeram7_*``,
``fakeram_*`` and ``fakeregfile_*`` shapes), all without GDS. The 256x128
shape (``fakeram_256x128``) is removed from the set before the list is
written, and the script fails if the list names it, so no step sees it.
Every stage takes its macro views from the list by name, and the slice uses
``fakeram_256x64`` alone.

``scripts/check_withdrawn_macro.sh`` counts the lines that name the 256x128
shape in the files given, and fails on any. ``make withdrawn-all``
(``scripts/check_withdrawn_all.sh``) runs it over the synthesized, placed
and routed netlists, DEFs and GDS of both levels and the partition's
abstracts, and found no instance in any of 16 files after t-release-1.
``make handoff`` runs it again over the hand-off netlists and GDS.

Hand-off views
--------------

``make handoff`` collects the views of each level under
``build/handoff/<level>/`` after ``make signoff``. It rebuilds nothing but
the SDC, takes the netlists and parasitics from the sign-off run of the
same layout (it compares the routed DEF with the one that the run's report
names), and hands off only a run whose verdict is PASS. It then reads the
LEF back, times the netlist and parasitics under the hand-off SDC and the working
constraints, reads the top's timing views back in a wrapper, and writes a
manifest with the commit and the checksums. The table gives the views of the
present hand-off, which ``make signoff SIGNOFF_FLAGS=--release`` and
``make handoff`` built from a fresh clone.

.. list-table:: Hand-off views of release 2.1 (t21-release-1 and p-release-5, collected by handoff-5, all at 4ac83dc)
   :header-rows: 1

   * - view
     - file
     - made by
     - run
   * - GDS
     - ``<level>.gds``
     - ``make gds``, the routed DEF merged with the cells' layout
     - t21-release-1, p-release-5
   * - LEF
     - ``<level>.lef``
     - ``make abstract``, ``flow/common/abstract_lef.tcl`` and, for the
       top, ``flow/top/abstract_lef.tcl``
     - t21-release-1, p-release-5
   * - Liberty, one a corner
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make abstract``, ``flow/common/abstract_lib.tcl``, one corner a
       session on the extracted wires
     - t21-release-1, p-release-5
   * - netlist, without and with supply pins
     - ``<level>.v``, ``<level>.pg.v``
     - the sign-off run's export of the routed layout
     - t21-release-1, p-release-5
   * - SPEF, one a corner
     - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the sign-off run's extraction
     - t21-release-1, p-release-5
   * - SDC, one a mode
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``make handoff``, ``flow/common/handoff_sdc.tcl``
     - handoff-5

A run that is open, with every failure on the pending list, is handed off
only when ``HANDOFF_ACCEPT=OPEN`` is given. Every check and item that the run
failed must then be covered by a row of ``signoff/pending`` (``NAME:CHECK``
or ``NAME:CHECK:ITEM``), and the manifest lists those rows after the
verdict. A run that failed is refused either way. ``make check-faults
FAULT_CASES=handoff-verdict,handoff-open`` shows each case on copies of the
partition's layout and of the sign-off run that handoff-7 collected it
from, with the report and the pending list changed in the copy.

.. list-table:: Hand-off verdicts on copies of the partition's run of handoff-7
   :header-rows: 1

   * - report in the copy
     - ``HANDOFF_ACCEPT``
     - result
   * - PASS
     - not given
     - handed off, with handoff-7's checksums
   * - OPEN, ``ir`` item ``drop/VDD`` failed, a pending row
       ``alpm_partition_1200:ir:drop/VDD``
     - not given
     - refused
   * - the same
     - ``OPEN``
     - handed off, and the manifest lists the row
   * - OPEN, ``drop/VSS`` failed, on no pending row
     - ``OPEN``
     - refused
   * - FAIL
     - not given, and ``OPEN``
     - refused

The wide-memory derivative is handed off by ``make handoff-wide``. Its
partition is collected from ``build/alpm_partition_wide`` and the run
``build/signoff/alpm_partition_wide`` into
``build/handoff/alpm_partition_wide``, and its top from
``build/alpm_top_wide`` and ``build/signoff/alpm_top_wide`` into
``build/handoff/alpm_top_wide``. The files keep the module's names
(``alpm_partition.lef``, ``alpm_partition_slow.lib``), and the derivative's
partition LEF is held to release 1.0's like the standard one. The
derivative's partition is timed under its own constraints, and its top,
which is release 3.0's layout, under the top's. ``make handoff`` adds the
derivative when ``build/signoff/alpm_top_wide`` holds a report or when
``HANDOFF_WIDE=1`` is given, and ``HANDOFF_WIDE=0`` leaves it out. Neither
run of the derivative exists yet, so ``make handoff-wide`` was tried on
copies, with the derivative's extraction run (routed DEF 424a1699) and a
copy of the standard top's run standing in for the two runs. Both levels
were collected under their configuration's folders with the module's file
names, both LEFs equal to release 1.0's, the hand-off SDCs within 1.1 ps of
the working constraints at the partition and 1.2 ps at the top, and the
top's views read back within the wrapper check's limits.

Release 1.1 changed the top alone and was collected under
``build/handoff/alpm_top_stats/`` from its release commit (Release notes,
Rebuilding a release). Release 2.0 changes both levels. For the chip
nothing changes at the pins, the outline or either LEF: ``make signoff``
and ``make handoff`` hold each level's abstract to release 1.0's
(``scripts/check_lef_equal.py``: size, pins with every shape,
obstructions). The netlists, SPEF, GDS and Liberty views are new, the
partition's clock arcs move with its new tree, and the scan chains are as
the table under Scan gives. The spares are in the netlists and the GDS as
cells whose outputs are open. Release 2.0's views were collected from
p-release-4 and t-release-4 (handoff-4), where they read the ports' timing
at most 3.0 ps optimistic against sign-off. Release 2.1's were collected
from p-release-5 and t21-release-1 (handoff-5): the partition's are release
2.0's, and the top's read the ports' timing at most 3.0 ps optimistic.

Every view rests on the memories' typical-only timing view, which stands in
at every corner with a 10% derate, and on the assumed 6 mW a macro, so
timing, power and IR drop through the macros are estimates. The top's views
rest on the partition's views in turn. The kit has no layout for
``fakeram_256x64``, so the GDS holds it as an empty cell, which the chip's
merge must fill. ASAP7 has one set of extraction rules, so the three SPEF
files hold the same extraction.

The hand-off SDC is the working constraints of the mode, evaluated by the
sign-off command's SDC procedures on the routed layout with every corner
loaded and written out by the timer: clocks, uncertainty, derates, case
analysis, exceptions, loads, drivers, and each port delay as a number from
the register clock pin that the procedures chose for it
(``-reference_pin``). It sources nothing, and one file serves every
corner. The constraints' comments give the reasons
for each exception. In shift mode the scan enable holds every clock gate's
test enable at 1, and a plain timer passes no clock through such a gate, so
it times only the ungated registers there, whatever the SDC.

The timing views hold the slice's clock latency in their arcs. A chip that
times them must move each port budget by the latency of the budget's
reference register, late for setup and early for hold, as the wrapper check
does (402.4 ps early and 465.3 ps late for ``core_clk`` at SS, handoff-2).

.. list-table:: Hand-off checks (handoff-2)
   :header-rows: 1

   * - check
     - result
   * - LEF read back alone, against the routed DEF
     - both levels: ``SIZE`` equals the die, every pin present with its
       shapes (200 and 227), obstructions cover the footprint on every
       layer; top: no obstruction shape in the notch
   * - hand-off SDC against the working constraints, same netlist and
       parasitics, every mode and corner
     - slacks within 2.7 ps at the top and 2.9 ps at the partition (shift,
       SS), against a limit of 6 ps; the top's SDC also reads without the
       sign-off command's installation
   * - top's timing views in a wrapper against the top's sign-off port
       slacks
     - inputs within 0.6 ps on the optimistic side (stream inputs' hold,
       TT), against a limit of 5 ps; outputs 19 to 65 ps pessimistic (Top,
       timing views and hand-off)

Metal-only changes
------------------

A late fix on release 2.0 is delivered as a new release of the same views
on release 2.0's base layers: the same cells in the same places, with only
the wires, vias and the connections of the spares that it uses changed
(Specification, Metal-only changes). Its LEF equals release 2.0's, and its
manifest names release 2.0 as its base. A fix in the partition changes all
four partition instances, since they are one cell, and the chip takes the
partition's new GDS, netlist, SPEF and Liberty views with the top's. Where
the fix uses a spare flip-flop, the scan chain that it joins grows by one
stage, and the fix's release notes give the new chain lengths for the
chip's test patterns.

Release 2.1 is the first such change. For the chip it changes the STATS
response's header beat alone: bit 36 is FULL_SEEN and bits 35:32 hold the
design revision, 1 (Interface, Statistics), and a control plane that reads
0 there has an earlier release. Nothing changes at the pins, in the outline
or in either LEF, which ``make signoff`` and ``make handoff`` hold to
release 1.0's. The partition's views are release 2.0's. The top's GDS,
netlist, SPEF and Liberty views are new: the netlist connects 13 spares,
the GDS changes in the masks M2 to M7 and V1 to V6 of the top alone (``make
mask-diff``), and every base layer, M1 and the supply layers M8 and M9 are
release 2.0's, so only those 12 masks are made again. Scan chain 4 grows
from 2,018 to 2,019 flip-flops and changes its inversion at
``scan_out[4]``, which the chip's test patterns must follow. The other
chains, the clock arrivals at the ports and the supply are as in release
2.0.


Release 3.0
-----------

Release 3.0 is the 1.2 GHz grade. For the chip it changes the clock, the
views and the masks, and nothing at the ports or in the function.

What changes:

- ``core_clk`` may run at 833 ps. The port budgets of Clocks and resets
  stand in ns as before, so at 833 ps they leave 353 ps from ``key_*`` to
  the key port's registers and 303 ps from the result registers to
  ``res_*``. ``mgmt_clk``, the scan shift clock and the stream budgets are
  unchanged, and so are the management crossings' bound of one core
  period and the reset lengths of Interface, Resets.
- Both levels are laid out anew, so the GDS, netlists, SPEF and Liberty
  views are new and every mask is made again. The views are timed on the
  sign-off command's extraction of each routed level.
- At 833 ps the top draws 203.3 mW on its workload, with each partition
  counted at the 40.2 mW of its own testbench and the assumed 6 mW a macro
  (t30-signoff-5; 200.6 mW at 1.0 GHz and 190.2 mW in release 2.1). The
  IR-drop limit of 2.5% is shared as 0.5% inside a partition (0.36%
  measured) and 2.0% at the top (1.42% at 833 ps), 1.78% in all.
- The mean register clock arrival behind the clock pins moves with the new
  trees, and the chip's tree must bring the neighbouring registers' clock
  to release 3.0's figures.

.. list-table:: Mean register clock arrival behind the clock pin, release 3.0 (ps, t30-signoff-5 and p30-release-1)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``, top
     - 406.3
     - 284.8
     - 215.7
   * - ``mgmt_clk``, top
     - 246.0
     - 169.9
     - 126.8
   * - ``core_clk``, partition
     - 256.1
     - 178.7
     - 135.5

.. list-table:: Scan chains of release 3.0 (scan shift check of t30-route-5, whose placement t30-route-6 keeps)
   :header-rows: 1

   * - chain
     - flip-flops in all (release 2.1)
   * - 0, 2, 4, 6
     - 2,018, 2,018, 2,017, 2,018 (2,018, 2,017, 2,019, 2,018)
   * - 1, 3, 5, 7
     - 2,016, 2,016, 2,016, 2,016 (2,016, 2,016, 2,015, 2,016)
   * - 8
     - 762 (762)

What does not change: the pins and their places, the outline and notch,
both LEFs (equal to release 1.0's in size, pins and obstructions), the
bump map, the cycle behaviour at every port (a result nine cycles after its
key, one key a cycle), the function and the design revision, 1, in the STATS
header. The chip tells a 1.2 GHz part from a 1.0 GHz one itself.

The partitions' port budgets (300 ps in, 500 ps out of each partition) lie
inside the top and are held by its flow, so the chip sees none of them.
For the outputs the flow's derate allowance counts the top's path as the
500 ps budget less the 30 ps setup uncertainty and the 20 ps setup margin
that the repair works to after the tree and at global route. The ECO stage
repairs to no margin, so there the top's path may be 20 ps longer than
counted and the allowance 1.0 ps short (5% of 20 ps), well inside the
104.4 ps that the outputs keep of their budget on t30-route-6.
At the ports the top's worst setup path is from ``key_valid`` to the key
port's index enables, with 40.7 ps left of the 353 ps after the 450 ps
budget (t30-signoff-5), and the results leave the top with 58.0 ps to
spare at SS (``make path-classes`` on t30-route-6 with sign-off's
extraction). Release 3.0 is signed off at 833 ps and as the 1.0 GHz
part (Release notes, Release 3.0).

Release 4.0, wide-memory derivative
-----------------------------------

The derivative is release 3.0's slice with each partition's four 256x64
bucket macros replaced by one 256x256 macro, for a chip that takes its
partitions' memories from that shape. A slice then holds 8 macros: the
index's four 256x64 at the top and one 256x256 in each partition. The top's
layout, netlist, pins, bumps and scan chains are release 3.0's, and a chip
that takes the derivative changes the partitions' GDS, netlists, SPEF and
timing views, and through them the top's views.

What the chip sees:

- Both abstracts are release 1.0's in size, pins and obstructions, so the
  derivative's partition drops into either top, and the derivative's top
  into the chip, with no change to the floorplan or bump map.
- At 833 ps the derivative's top draws 162.4 mW on its workload, with each
  partition at the 30.0 mW of its own testbench, against 203.3 mW for
  release 3.0 (tw-signoff-2, pw-signoff-3). The macros' power is the
  assumed figure of the specification: 24 mW for each 256x256 and 6 mW for
  each index macro, with each macro's Liberty energy on top.
- The static drop is 0.249% inside a partition (VSS; 0.358% in release
  3.0) and 1.41% at the top, 1.66% together against 2.5% (``make
  ir-share`` on pw-release-1 and tw-release-1 of 64ab093).
- The partition's clock tree is 6.7, 4.7 and 4.1 ps shorter than release
  3.0's at SS, TT and FF, at the midpoint of its view, and the top's taps
  spread 17.8, 12.5 and 11.1 ps (limit 30), both from the release run of
  64ab093. The mean register arrival behind the partition's clock pin is
  248.3 ps at SS (pw-signoff-3; 256.1 ps in p30-release-2).
- The top's ports keep release 3.0's timing: setup +40.7 ps at the key
  port and hold +7.9 ps (tw-signoff-2). Inside the top, the inputs of each
  partition arrive at most 230.3 ps after its clock and its outputs are
  taken at most 393.9 ps before the next edge, against the 300 and 500 ps
  budgets (release run of 64ab093; 223.2 and 395.6 ps with release 3.0's
  partitions, t30-route-6).
- Each partition's four scan chains keep their lengths (677, 677, 677 and
  675), so the top's chains are those of release 3.0.

``make handoff`` collects the derivative beside release 3.0, under
``build/handoff/alpm_partition_wide`` and ``build/handoff/alpm_top_wide``,
with the module's file names (``alpm_partition.lef``,
``alpm_partition_slow.lib`` and so on), once the derivative's top has a
sign-off run.

Reworked update sequencer
-------------------------

Main's top carries the update sequencer of Specification, Command timing.
The ports, the function and the partitions are release 3.0's, and the top,
with the derivative's top built from it, is laid out anew.

What the chip sees:

- The control plane may send one command every 64 core cycles, splits
  included. Each is taken when offered and answered within 68 core cycles
  and 7 ``mgmt_clk`` cycles of its arrival, and lookups keep 921 to 946 in
  a thousand cycles meanwhile (Verification, Sustained rate).
- A management reset can drop the responses of two commands, the one whose
  response is going out and the next, which the sequencer has already taken
  (Interface, Resets). Both take effect, so the recovery of Management
  stream serves them as any other lost response.
- The top's GDS, netlists, SPEF and timing views are new, and so are the
  derivative's top's. The abstracts keep release 1.0's size, pins and
  obstructions.
- At 833 ps the top draws 204.3 mW on its workload (ts-signoff-1; 203.3 mW
  for release 3.0's top) and the derivative's top 163.4 mW
  (tsw-signoff-1). The static drop at the top is 1.50%, 1.86% with the
  partition's share, against 2.5%.
- The mean register clock arrival behind ``core_clk`` is 431.0 ps at SS
  (ts-signoff-1), and the chip's tree must bring the neighbouring
  registers' clock to it. The top's ports keep their timing, with setup
  +41.3 ps and hold +8.1 ps.
