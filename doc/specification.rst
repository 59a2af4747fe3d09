Specification
=============

Sigiriya-ALPM is one slice of the switch's IPv4 route table. It finds the
longest route that matches a 44-bit key (12-bit VRF and 32-bit destination)
with two SRAM reads, and accepts one key every cycle of ``core_clk``, which
runs at 1.2 GHz from release 3.0 (833 ps) and at 1.0 GHz before. Routes are inserted and deleted by commands on a 64-bit
AXI4-Stream in the 400 MHz ``mgmt_clk`` domain while lookups continue. The
ports, packets, stored formats and table rules are given in Interface, and
this chapter describes how the design carries them out. ``E`` stands for the
parameter ``ENTRIES`` (entries per bucket) and ``M = ceil(E/2)`` for the
number of bucket macros in a partition.

The slice is hardened at two levels. The partition ``alpm_partition`` holds
256 buckets in M macros and is placed four times (``u_partition_0`` to
``u_partition_3``). The top ``alpm_top`` holds the pivot index (1,024 words
in four macros), the key and result ports, the update sequencer with the
free-bucket bitmap, and the management link with the two FIFOs between the
clocks. Every memory is the 256x64 single-port macro ``fakeram_256x64``
behind the ``sram_256x64`` wrapper, so the slice has 4 + 4M macros (20 at
eight entries). Clock gates and synchronizers are used only through their
wrappers (``clock_gate``, ``sync_bit``, ``sync_reset``).

.. list-table:: Units
   :header-rows: 1

   * - level
     - unit
     - modules
   * - top
     - key port and slot insertion
     - ``alpm_key_port``
   * - top
     - pivot index
     - ``alpm_index_memory``
   * - top
     - pivot select and partition steering
     - ``alpm_pivot_select``, ``alpm_pivot_compare``, ``alpm_partition_steer``
   * - top
     - side pipeline and result select
     - ``alpm_side_pipeline``, ``alpm_result_select``
   * - top
     - update and readback buses
     - ``alpm_update_bus``, ``alpm_readback_merge``
   * - top
     - update sequencer
     - ``alpm_sequencer``, ``alpm_command_decode``, ``alpm_split_select``,
       ``alpm_split_pass``, ``alpm_lane_buffer``, ``alpm_bitmap``
   * - top
     - management link
     - ``alpm_mgmt_link``, ``alpm_cfg_framer``, ``alpm_async_fifo``,
       ``alpm_core_port``, ``alpm_rsp_port``, ``alpm_fifo_reset_core``,
       ``alpm_fifo_reset_mgmt``
   * - partition
     - bucket macros, match lanes and select
     - ``alpm_bucket_memory``, ``alpm_match_lane``, ``alpm_match_select``
   * - partition
     - sort network and readback
     - ``alpm_sort_network``, ``alpm_sort_stage``, ``alpm_sort_layer``,
       ``alpm_sort_exchange``, ``alpm_readback``

Lookup pipeline
---------------

Latency is counted in rising edges of ``core_clk``, from the edge that
transfers the key (edge 0) to the edge that launches its result. The design
uses 9 edges against the specification's bound of 10, so one register stage
is kept in reserve.

.. list-table:: Lookup edges
   :header-rows: 1

   * - edge
     - level
     - register loaded at the edge, with the logic ahead of it
   * - 0
     - top
     - key port register, with the index address
       ``idx = dst[31:22] ^ vrf[9:0]`` and the macro enables formed ahead of
       it. A sequencer slot loads the same register instead of a key.
   * - 1
     - top
     - the index macro chosen by ``idx[9:8]`` takes ``idx[7:0]``. The
       request fields move along beside it.
   * - 2
     - top
     - index word register, after the 4:1 select of the macro outputs and
       both pivot compares
   * - 3
     - top
     - the longer matching pivot, the key's suffix shifted left by that
       pivot's extension length, and the partition choice. The steer
       registers drive one lookup bus for partitions 0 and 3 and one for
       partitions 1 and 2, with a valid bit for each partition.
   * - 4
     - partition
     - input port registers
   * - 5
     - partition
     - the M bucket macros take the row address
   * - 6
     - partition
     - row register beside each macro
   * - 7
     - partition
     - E match lanes, a registered hit and route length for each lane
   * - 8
     - partition
     - longest-match select, registered match port
   * - 9
     - top
     - four-way result select, registered result port

The edges follow the RTL. Both pivot compares stand ahead of the index word
register at edge 2, so edge 3 only picks the longer pivot, aligns the suffix
and steers.

The side pipeline carries the key's valid bit, pivot hit, bucket number and
VRF from edge 3 to edge 8 in six registers, level with the partition path.
The result select uses its bucket number to pick the partition and to form
``res_index``, or a miss with the VRF. A key that matches no pivot sends
nothing to any partition and gets its miss from the side pipeline alone.
Because every key has the same depth and one key enters a cycle, results
leave in key order and never meet at the result select.

If placed timing needs the spare stage, it is inserted between the steer
registers and the partition input on both lookup buses, and a seventh
register is added to the side pipeline at the same time. Every key then has
latency 10 and the ordering argument above still holds. Adding it on one
path alone would let two keys launch results at the same edge, and one of
them would be lost, since results have no backpressure.

A slot holds the whole pipeline for one cycle, so each macro access happens
at a fixed edge of its own operation. The index is read and written at
edge 1, and a bucket is read and written at edge 5. A read and a write can
therefore never meet at one single-port macro.

Partition
---------

Every partition input is registered at the boundary and every output comes
from a register. The synchronized core reset from the top is registered once
more at the boundary, so a partition enters and leaves reset one edge after
the top. Lane ``n`` reads its entry from the row register of macro ``n/2``.
The row registers sit beside the macros, so the lanes take their inputs from
registers and never from macro pins.

A lane computes ``r - 10 - plen`` from the entry's route length ``r`` and the
pivot length code. A negative result marks a copy, which matches on valid
alone. Otherwise the first ``r - p`` suffix bits are compared. The select
lets a lane win when no lower lane that hits has a route at least as long
and no higher lane that hits has a longer route. Every pair is compared in
parallel and the one winner is encoded, so there is no priority chain.

The readback port returns to zero after each record stream, so that the
top can merge the four partitions' readback beats with an OR. The match port
is cleared after each result in the same way.

Row data for a write reaches the partition over the update bus. The top
registers each beat once for each pair of partitions, and the partition
registers it again, so a beat driven by the sequencer in cycle ``t`` is in
the partition's staged row after edge ``t + 3``, counting edge ``t`` as the
one that opens cycle ``t``. Beat ``n`` loads the staged word of macro ``n``
through its own clock gate. A write slot in cycle ``s`` writes the staged row
at its edge 5, which is edge ``s + 6``. The beats for that slot can therefore
be driven up to cycle ``s + 2``, and the same partition's beats for another
row from cycle ``s + 3`` on, since a beat that reaches the staged row at the
write edge itself is not written. The new-entry beat is sent to all four
partitions and loads the entry that the sort network ranks with the bucket.

Sort network
------------

A read slot also sorts the row's E entries and the new entry by length. The
E + 1 records pass through an odd-even transposition network of E + 1
layers of compare-exchange cells, two layers to a registered stage, which
makes ``ceil((E + 1)/2)`` stages (5 at eight entries) after an input
register. A record carries its original lane in four bits beside the entry,
and the new entry carries lane 15. Each cell compares ``{valid, length,
inverted lane}``, so valid entries come first, longer routes ahead of
shorter, and on equal length the lower lane, with the bucket's entries ahead
of the new entry. After a given number of layers each position can only
hold lanes from a known set, and lane bits that are equal over that set are
wired as constants rather than registered.

The readback unit sends the sorted records one a cycle, rank 0 first. For a
read given at the partition's input edge ``t``, rank 0 follows edge
``t + 4 + (E + 2)/2`` (integer division), which is ``t + 9`` at eight
entries, and rank E follows E edges later. The network is off the lookup
path, so its depth costs the sequencer time and never latency.

Update sequencer
----------------

The sequencer executes one command at a time from the configuration FIFO,
as set out in Interface, Update commands. It reads and writes the table
only through slots. A slot is one cycle in which ``key_ready`` is low and the
sequencer's operation is loaded into the key register, from where it travels
through the pipeline like a key.

.. list-table:: Slot operations
   :header-rows: 1

   * - operation
     - acts at
     - content
   * - read key
     - edge 1 (index), edge 5 (bucket)
     - reads the word at the route's own index address and the home bucket.
       The route's length limits the pivots that can be chosen, so the home
       is found as a key would find it. The word is returned from the edge-3
       register and the sorted records follow on the readback bus.
   * - read bucket
     - edge 5
     - reads the other pivot's bucket and sorts it
   * - write bucket
     - edge 5
     - writes the staged row
   * - write index
     - edge 1
     - writes one index word
   * - clear index
     - edge 1
     - writes zero into one row of all four index macros (after a core
       reset, 256 slots)

The sequencer keeps the home bucket, and the other or new bucket, in lane
buffers, chooses the split, plans the commit and then writes. Only slots
hold ``key_ready`` low, so the time that the sequencer spends between slots
costs no lookups.

Command timing
~~~~~~~~~~~~~~

Commands that wait back to back must each be served within 64 cycles, so
that one command every 64 cycles builds no backlog. The sequencer therefore
overlaps the end of one command with the start of the next, but the slots of
two commands never interleave.

A read's records are complete in the lane buffers one edge after the last
rank arrives, and the sequencer decides in the next cycle. When the route
covers the other pivot and the home's records show that the other pivot's
bucket must be read, that read slot is taken in the cycle in which the last
record is captured, a cycle ahead of the decision.

A split's pass over the E + 1 records takes two cycles. The first gives each
record its lane in the new bucket and its slot in the response, from the
chosen candidate's member and cover masks taken in sort order. The second
loads the new bucket, clears the moved lanes of the old bucket and writes the
response records, all at once, and drives the new bucket's first beat.

A row is written with its M beats in consecutive cycles, and its write slot
is taken with beat ``M - 3``, so that the last two beats follow the slot
(Partition). A second row follows with no gap, even in the same partition,
so a split's old bucket slot comes M cycles after its new bucket slot. The
index slot of a commit is taken with the last row's beat ``M - 2``, directly
after that row's slot. The first beat of the other pivot's bucket goes out in
the cycle that decides its row.

The response header is loaded in the cycle after the command's last slot, or
after its decision when the command writes nothing, and the other beats
follow one a cycle. The management link offers the next command once the
header has been taken, and the sequencer takes it into its command register
while the rest of the response goes out. It decodes the command, and takes
its first slot, only in the cycle in which the last beat of the previous
response is taken, or later, so a response held back by ``rsp_tready`` still
holds back the commands behind it (Interface, Ordering). The first slot never
comes before the cycle after the previous command's last row beat, so its
new-entry beat never meets a row beat on the update bus.

.. list-table:: Service of commands waiting back to back, eight entries
   :header-rows: 1

   * - command
     - slots
     - cycles from its first slot to the next command's first slot
   * - insert into a free lane, or sent again after SPLIT_PENDING
     - read, write
     - 33
   * - delete that empties its home
     - read, index
     - 32
   * - insert with no home
     - read, new bucket, index
     - 15
   * - insert with no home whose copy goes into the other pivot's bucket
     - read, read, write copy, new bucket, index
     - 45
   * - insert or delete that writes a copy and the home
     - read, read, write copy, write home
     - 62
   * - insert with split
     - read, new bucket, old bucket, index
     - 60 or 61, the more with more response beats, so 62 at most with
       eight records

These are the cycles of the run ``seq-service-1`` (Verilator, 833 ps), in
which the schedules of ``update_streams`` and ``workload`` were sent 24 cycles
apart so that each command waited for the one before. Every other kind takes
fewer cycles, since it has no more reads and writes than one of these.

Nine or ten entries lengthen each read by up to three cycles, the split
search by ``E - 8`` cycles and each row by one beat, so the 64-cycle figure
holds for eight entries or fewer.

Statistics counters
~~~~~~~~~~~~~~~~~~~

The lookup and hit counts of Interface, Statistics came in release 1.1 and
are part of the RTL from release 2.0. Each count is an
``alpm_stats_counter``: a 48-bit counter and a 48-bit snapshot register,
each cut into four slices of twelve flip-flops with a clock gate each. The
lookup count (``u_lookup_count``) is
placed beside the key port and counts the key port's ``stage_key`` register,
which is set at the edge that accepts a key. The hit count (``u_hit_count``)
is placed beside the result select and counts the result select's
``hit_event`` register, which is loaded with ``res_valid`` and ``res_hit``
from the result port's own registers. Both counters therefore see an event
one edge after the event's edge, and both are reset by the synchronized core
reset.

A STATS command takes no slot. At the edge that leaves the decode state
(edge D) the sequencer sets ``stats_sample`` for one cycle, and both snapshot
registers load at edge D + 1, together with the header beat. Since the
counters lag their events by one edge, the snapshot holds every event whose
edge is before D, and an event at D is counted in the next response. Edge D
is therefore the sampling edge of Interface, Statistics. The two count beats
are taken from the snapshots while the counters run on. Because the
snapshots feed only the response beats, the counters' carry chains and the
wires from the key port and the result select to the sequencer each have a
whole cycle. STATS is carried by the status register rather than by a state
of its own.

.. list-table:: Statistics registers
   :header-rows: 1

   * - register
     - bits
     - clock gate enable
     - reset
   * - ``u_lookup_count.count``, ``u_hit_count.count``
     - 48 each, four gates each
     - the counted event
     - 0
   * - ``u_lookup_count.snapshot``, ``u_hit_count.snapshot``
     - 48 each, four gates each
     - ``stats_sample``
     - none, loaded before every read
   * - ``u_result_select.hit_event``
     - 1
     - none
     - 0
   * - ``u_sequencer.stats_sample``
     - 1
     - none
     - 0

Split commit order
~~~~~~~~~~~~~~~~~~

A split writes the new bucket, then the old bucket, then the index word. The
old bucket's slot follows the new bucket's M cycles later, four at eight
entries, because the old bucket's beats follow the new bucket's on the update
bus (Command timing). The index slot directly follows the old bucket's slot,
or the new bucket's when the old bucket is not written. At the ports
``key_ready`` is low for one cycle, high for three and low for two. Let the
new-bucket slot have its edge 0 at edge ``n``. A key whose edge 0 is at edge
``k`` reads the index at ``k + 1`` and its bucket at ``k + 5``.

.. list-table:: Split commit on edge numbers, eight entries
   :header-rows: 1

   * - slot
     - edge 0
     - write edge
   * - new bucket ``b``
     - n
     - n + 5
   * - old bucket ``a``
     - n + 4
     - n + 9
   * - index word
     - n + 5
     - n + 6

A key with ``k <= n + 3`` reads the index by edge ``n + 4`` and its bucket
by edge ``n + 8``, so it sees the old word with the old contents of ``a``.
The keys accepted between the new bucket's slot and the old bucket's slot
are among them, and the old word does not point to ``b``, so the write of
``b`` first is harmless to them. A key with ``k >= n + 6`` reads the index
from edge ``n + 7`` on and its bucket from edge ``n + 11`` on, so it sees
the new word with both new buckets. No key can sit between the old bucket's
slot and the index slot. Had one been allowed there, it would have read the
old word at ``n + 6`` and the rewritten ``a`` at ``n + 10``, and missed the
entries that had moved to ``b``. Without an old bucket write the index slot
has its edge 0 at ``n + 1``, and a key with ``k >= n + 2`` reads ``b`` from
edge ``n + 7`` on, after its write. Delaying the index write until the old
bucket's write edge instead would cost three more slots for every split
(seven in all), which the rate target cannot afford.

A split never gives the new route a lane that the same commit frees. When
the route covers the new pivot but does not fall under it, one lane of the
new bucket is reserved for its copy (the term ``c`` of the split rule), and
the copy is written with the new bucket. The sequencer keeps the route, the
new index word and the copy's index. When the insert is sent again as the
next command and finds that word unchanged, it is placed in its home bucket
with one read slot and one write slot. The worst command therefore takes
five slots and a split with its resend six (Interface, Update commands),
which leaves 58 lookups in 64 cycles (0.906) against the target of 0.9.

Split search
~~~~~~~~~~~~

The candidates are the pivots of lengths /11 to /19 formed from the E + 1
records. The search takes one source record a cycle in sort order and tests
all nine lengths for it at once. For each record and length it forms the
agreement of the leading extension bits with the source, then the member
mask, the covered entries and the term ``c``, and keeps the best allowed
candidate in the rule's order of preference. The E + 1 records take E + 1
cycles plus the search's own pipeline, so 81 candidates are checked in nine
steps at eight entries.

Free-bucket bitmap
------------------

The bitmap holds one bit for each of the 1,024 buckets (1 is free) in 32
words of 32 bits, each word behind its own clock gate. A bit's position is
``{row, partition}``, so the lowest free position is the lowest row and
within it the lowest partition, as Interface, Table rules require. A core
reset sets every bit, because the clock gates open during reset.

The find-first is pipelined in four registered levels, since it is not on
the lookup path:

#. a free flag for each word (OR of its 32 bits),
#. the first word with a free bit, as a one-hot vector,
#. the 32 bits of that word, selected by AND-OR,
#. the first free bit of that word, joined with the word number.

After each take or give the result settles in four edges, and the bitmap
reports ready only then.

Capacity
--------

The table holds 1,024 buckets, so it holds 1,024 routes for each entry of a
bucket at full packing, 8,192 at eight entries. That figure is reached only
when the routes are spread so that splits can separate them. Two limits
decide what one VRF can store.

Each VRF's /10 folds to one index word, and a word holds two pivots, so the
routes of one VRF under one /10 occupy at most two buckets (16 lanes at
eight entries, copies included). Two VRFs whose /10s fold to the same word
share its two pivots. For example, VRF 0's 10.0.0.0/10 and VRF 1's
10.64.0.0/10 both fold to word 0x028, so while both are in use each has one
pivot and one bucket.

A split can only separate routes that differ within their first 19 bits. In
VRF 0, the routes 10.1.0.0/24 to 10.1.8.0/24 share their first 20 bits, so
every candidate pivot up to /19 holds all nine, and the ninth insert returns
NO_SPLIT with 1,023 buckets free. The same holds for 10.1.0.0/16 with
10.1.0.0/24 to 10.1.7.0/24, where the /16 covers every pivot longer than
/16 and needs a copy beside the eight /24s.

When a split does succeed, the word's second pivot is used up. With
10.1.0.0/24 to 10.1.3.0/24 and 10.32.0.0/24 to 10.32.3.0/24 under the /10
pivot, an insert of 10.1.9.0/24 makes the pivot 10.1.0.0/19, moves the four
10.1 routes into a new bucket and places the new route beside them. The /10 bucket then holds the four 10.32 routes
and takes four more. The next route under 10.32.0.0/16 finds the home full
and no free pivot slot, and gets WORD_FULL. At the other extreme, eight
routes in each of VRF 0's 1,024 /10s fill every bucket with no split at all.

Sizing
------

``ENTRIES`` sets the bucket width, the macro count ``M = ceil(E/2)``, the
lane width ``clog2(E)`` and the result index width ``10 + clog2(E)``. The
RTL and the scripts derive all of them from the parameter.

The first synthesis of the partition (ASAP7 SS corner, RVT cells) gave 8,561
cells with 2,706 registers at ``ENTRIES = 8``, and 12,033 cells at
``ENTRIES = 10``, against the estimate of 22,000. Its record is kept in the
run table. ``ENTRIES`` of 9 or 10 would come nearer the estimate, but it
needs five macros a partition (24 macros in the slice against the
requirement's 20) and a 14-bit result index (against the requirement's 13
bits). ``ENTRIES`` therefore stays 8, the largest size that keeps both.
``ENTRIES = 7`` would also keep them, with fewer routes. The cell counts
are synthesis estimates, and the function is built in full at every size.

Clocks and resets
-----------------

``core_clk`` (833 ps, or 1.0 ns in the 1.0 GHz part) clocks the lookup
pipeline, the sequencer and the core sides of the FIFOs. ``mgmt_clk``
(2.5 ns) is asynchronous to it and clocks
only the configuration framer, the response port and the management sides
of the two FIFOs and of their reset handshake. In shift mode both clocks run
at 10 ns. Data crosses only through the two FIFOs (configuration 8 words,
response 16 words, 65 bits each). Their pointers cross in Gray code, and
each pointer bit, each handshake bit and each synchronized reset passes
through a two-stage ``sync_bit`` in the receiving domain.

Each reset pin has a ``sync_reset`` of its own domain with three stages. It
asserts at once and releases at the third edge. Every other register resets
synchronously from a synchronizer's output, since the scan flip-flops have
no asynchronous reset. A register behind a clock gate still sees its reset,
because the gate opens while its domain is in reset.

Both FIFOs are reset together by a handshake between two small state
machines, one on each clock. Either reset makes its own side stop and tell
the other side, and each side clears its pointers only once it sees the
other side stopped. Each step waits for a state that the other side can
only reach after this side's previous step, so a stale synchronizer output
never satisfies two steps.

.. list-table:: FIFO reset handshake states
   :header-rows: 1

   * - side
     - state
     - left when
   * - core
     - RUN
     - the core is reset, or the management side's reset or stop is seen
   * - core
     - REQUEST
     - the management side's acknowledge is seen
   * - core
     - CLEAR (core pointers cleared)
     - the management reset is no longer seen
   * - core
     - RELEASE
     - the acknowledge is withdrawn
   * - management
     - RUN
     - the core's request is seen (to ACKNOWLEDGE), or the management side
       is reset or the core reset is seen (to HALT)
   * - management
     - HALT (stop)
     - the core's request is seen
   * - management
     - ACKNOWLEDGE (management pointers cleared)
     - neither the request nor the core reset is seen
   * - management
     - DONE
     - next edge

A port of the link accepts or offers transfers only in RUN with no reset
seen, so it reopens only after both sides have cleared.

The minimum low time of each reset in Interface, Resets is derived from
these states. A synchronizer output is seen two edges after it changes, and
a state machine moves at the next edge, so each crossing costs three edges
of the receiving clock. A side clears its pointers at the edge after it
enters its clear state. A core reset alone costs the management side one
more edge when it sees the core reset before the request, because it then
passes through HALT.

.. list-table:: Reset length derivation
   :header-rows: 1

   * - reset alone
     - steps
     - edges
     - time
   * - ``core_rst_n``
     - core enters REQUEST, management sees it and acknowledges, core sees
       the acknowledge and clears
     - 1 core, 4 mgmt at most, 4 core
     - about 15 ns
   * - ``mgmt_rst_n``
     - management halts, core sees it and requests, management acknowledges
       and clears, core sees the acknowledge and clears
     - 1 mgmt, 3 core, 3 mgmt, 4 core
     - about 18 ns

The 40 ns of Interface, Resets covers either handshake about twice over. The
rest of what a reset must clear is shorter. The core pipeline clears at the
first core edge of the reset and the partitions at the second, and the
management ports at the first management edge. The index clear of 256
cycles runs after the core reset is released and is not part of its low
time.

In scan mode ``scan_mode`` holds every synchronized reset inactive, so that
shifting never resets a register. The reset synchronizers and the spare
flip-flops (Spare cells) are the only flip-flops outside the scan chains.

Clock gating
------------

Every group of registers with a common enable is clocked through the
``clock_gate`` wrapper, an ``ICGx1`` cell whose test enable is ``scan_en``.
The wrapper opens the gate while its reset input is asserted, so a gated
register group with a reset is reset like any other. Data registers without
a reset tie that input low. Gates are placed by stage in the lookup path
(one for each request and side-pipeline stage, one for each lookup bus and
update bus copy), by macro for the staged words and row registers, by word
in the bitmap and the FIFO storage, by stage in the sort network, and by
twelve-bit slice in each statistics counter and snapshot (16 gates). In
shift mode ``scan_en`` keeps every gate open.

Scan
----

Every flip-flop but the nine reset synchronizer stages is a scan flip-flop.
The flip-flops are swapped for their scan twins (``SDFH``) after the
floorplan, and the chains are stitched by location after the first global
placement, in bands of 16 rows that alternate direction. ``SDFH`` drives
``QN``, so every chain inverts at each stage. A ``sync_bit``'s two stages stay
together in one chain, first stage first.

.. list-table:: Scan chains as built
   :header-rows: 1

   * - level
     - chains
     - content
     - stages
   * - partition
     - 0 to 3
     - the partition's 2,706 flip-flops, cut into four
     - 677, 677, 677, 675
   * - top
     - ``2p``, ``2p + 1``
     - chains 0 and 1 of partition ``p`` for top chain ``2p``, its chains 2
       and 3 for ``2p + 1``, joined in the RTL, then a ``DLLx1`` lockup latch
       just outside the partition's scan output, then a segment of 663 or
       664 ``core_clk`` flip-flops of the top (639 or 640 in release 1.0)
     - 2,015 to 2,018 (1,991 to 1,994 in release 1.0)
   * - top
     - 8
     - the ``mgmt_clk`` flip-flops
     - 762

The lockup latch is placed where a chain leaves a partition for the top's
flip-flops, because the partition's clock insertion delay differs from the
top's. It is open while ``core_clk`` is low, so the partition's last
flip-flop gains half a cycle of hold. In shift mode ``scan_en`` and
``scan_mode`` are held at 1. The figures are those of the stitch and its
structure check in the placement stage of each level (p-spare-3,
t-spare-3). The spare flip-flops are on no chain (Spare cells).

The scan shift simulation loads a random pattern through every chain of the
routed netlist and checks it at ``scan_out``. It passed with 1,026 bits on
the partition (p-route-3) and 3,548 bits on the top with the partitions'
routed netlist inside (Top, first routing). A netlist with one scan input
tied low failed it on the one chain that holds that flip-flop, at each level.

Spare cells
-----------

From release 2.0 each level carries spare cells, so that a late fix can be
made in the metal layers alone. A fix of that kind usually inverts a
condition, adds a term to an enable or a select, compares a few more bits,
or holds a value one more cycle, so the spares are the gates that such a
cone is built from, with a few flip-flops and a clock gate. The kit has no
2:1 multiplexer cell, so ``AO22`` with an inverter for the select's
complement serves as one.

.. list-table:: Spare kinds and sets
   :header-rows: 1

   * - kind
     - cell
     - plain
     - dense
     - compare
   * - inverter
     - ``INVx2`` (RVT)
     - 2
     - 4
     - 4
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1`` (RVT)
     - 2 each
     - 4 each
     - 4 each
   * - NAND3
     - ``NAND3x1`` (RVT)
     - 1
     - 1
     - 2
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1`` (RVT)
     - 1 each
     - 2 each
     - 2 each
   * - XOR2
     - ``XOR2x1`` (RVT)
     - 1
     - 2
     - 6
   * - 2:1 select
     - ``AO22x1`` (RVT)
     - 1
     - 2
     - 2
   * - fast NAND2, fast inverter
     - ``NAND2x2``, ``INVx4`` (SLVT)
     - 1 each
     - 2 and 1
     - 2 and 1
   * - scan flip-flop
     - ``SDFHx1`` (RVT)
     - 1
     - 2
     - 2
   * - clock gate
     - ``ICGx1`` (RVT)
     - 1
     - 1
     - 1
   * - tie
     - ``TIELOx1``, at most 12 inputs each
     - 3
     - 6
     - 6

A plain set (15 spares) holds one fix of about a dozen gates with a new
register, and a dense set (27) two such fixes. A compare set (32) adds the
XOR2 and NAND3 of a 6-bit equality, which a change to the lane select's
rule for one pair of lanes needs (six XOR2, then NOR2, NAND3 and the terms
of both lanes). A change of that rule for every pair of lanes needs about
170 XOR-class cells and new base layers. A metal-only change cannot change
a cell's threshold, so each set holds SLVT gates for a fix on a path that
needed SLVT. They add 0.1 point to each level's SLVT share.

Spares stand in clusters, placed by the data flow. Every cluster holds
every kind, and every logic cell of a level lies within the level's reach
of a cluster's centre. Centres are in die coordinates, and they were
placed so that every free site of the placeable area, not only the cells of
one layout, lies within the reach: within 18.5 um in the partition and
31.8 um at the top.

.. list-table:: Spare clusters
   :header-rows: 1

   * - level
     - clusters
     - reach
     - spares and ties
   * - partition
     - 11: four compare sets over the lanes and the row registers beside
       the macros' read pins (x 31 and 52 um, y 15 and 38 um), four plain
       sets over the sort network (y 60 and 80 um), a compare set at the
       match select (46, 100) and plain sets at the west end of the band
       above the macros (16, 101) and at the port registers (72, 100)
     - 20 um
     - 250 spares and 48 ties, 36.3 um2
   * - top
     - 20: six dense sets over the update sequencer (x 100, 130 and 160 um,
       y 140 and 175 um), three dense sets along the band at y 237 um (x 25,
       60 and 100 um), which holds the management crossing and the response
       path, and plain sets between and above the index macro pairs (105,
       212), (151, 212) and (150, 237), in the result channel between
       partitions 0 and 1 (86, 30) and (86, 85), in the channel between
       partitions 1 and 2 (176, 30) and (176, 85), and in the horizontal
       channel (18, 116), (52, 116), (214, 116) and (246, 116)
     - 35 um
     - 408 spares and 87 ties, 58.0 um2

The spares and ties are 3.2% of the partition's 9,304 placed logic cells
and add 0.4 point to its placed utilization (53.3% without them, 53.7%
with them), and 2.2% of the top's 22,212 (p-spare-3, t-spare-3). They are
counted apart from the logic cells in every size, area and utilization
figure. The partition's starting utilization of 53% is measured on the
synthesized netlist at the floorplan, before the spares exist.

The reach is set from what a fix costs. A spare is joined to the logic it
serves by a wire in and a wire out, each up to 1.4 times the distance from
the farthest spare of the nearest cluster (the reach and the cluster's 4 um
radius) in Manhattan wire. ``make spare-fix-cost`` times a spare NAND2
inserted between two flip-flops at SS with both wires as lumped loads.
With 34 um wires (the partition's 24 um) it costs 128 ps with the RVT
``NAND2x1`` and 94 ps with the SLVT ``NAND2x2``, and with 55 um wires (the
top's 39 um) 183 and 131 ps. The wires' own resistance adds about 6 and
17 ps. At the top 90% of the endpoints keep 232 ps or more at SS, and the
update sequencer's 213 ps, so a one-gate fix from any cluster fits most of
the logic that the clusters serve. In the partition 10% of the endpoints
keep 81 ps or less, nearly all in the sort network, and the lane compare
and the match select keep 76 and 96 ps at the least (p-spare-3, on the
routing stage's extraction). A fix there that adds a gate in series must
use an SLVT spare within about 20 um of wire (69 ps), which the two rows of
compare sets over the lanes and the one at the select provide, or retime
the path. A shorter reach would not change this, since the lanes' slack is
less than the cost of one RVT gate with 10 um of wire (59 ps) and its
setup uncertainty.

At 833 ps the cost of a fix is the same and the slack is less. ``make
endpoint-slack`` times every flip-flop's D pin at SS on sign-off's
extraction and gives each cluster the endpoints nearest it, with how many
keep more slack than a one-gate fix costs at 1.4 times their distance from
the cluster's centre plus its radius. In the partition (p30-signoff-4) 10%
of the endpoints keep 61.2 ps or less, and the four sort clusters can serve
188 to 266 of their 328 to 434 endpoints with an RVT spare and 253 to 313
with an SLVT one. The lane and select clusters serve 79 to 100% with RVT. At
the top (t30-signoff-2) 10% of the endpoints keep 217.9 ps or less, and
every cluster serves 94% or more of its endpoints with an RVT spare, the
thinnest ones in index_1 (59.2 ps, the key port) and the six sequencer
clusters (61.4 ps and more). A fix on the partition's sort network or on
the few tightest endpoints at the top must therefore take an SLVT spare
within about 20 um, or change the base layers.

The spare stage runs after placement, on the placed database. It adds each
cluster as a compact block of rows at its centre, and the legalizer moves
every cell to the nearest free site, so the placed logic cells move by at
most a few sites. A spare is named ``spare_<cluster>_<kind>_<n>`` and a tie
``spare_<cluster>_tie_<n>``, which drives the net
``spare_<cluster>_low_<n>``. Every input of a spare is tied low to a tie of
its own cluster, no output is connected, and the spares, ties and tie nets
are marked dont_touch, so that no repair or resizing removes or changes
them.

A spare flip-flop is on a clock tree from the start: its clock pin joins
the clock's net before the tree is built, so the tree builder balances it
with its neighbours. An ECO that uses it then needs no clock wire of its
own, which would arrive late by its own delay. The flip-flops of the
clusters in the band at y 237 um take ``core_clk`` and ``mgmt_clk`` in
turn, since the band holds the response FIFO's ``core_clk`` storage and the
framer and response port on ``mgmt_clk``. Every other spare flip-flop is on
``core_clk``. Its D, SE and SI are tied low, and it is on no scan chain,
since a chain would connect its output. The reset synchronizers and the
spare flip-flops are therefore the only flip-flops outside the chains.

A fix that holds a value one more cycle uses a spare flip-flop on the
ungated tree with a hold select: ``AO22`` selects between the new value
and the flip-flop's own output (through an inverter, since ``SDFH`` drives
only ``QN``), with the group's clock-gate enable as the select. A fix that
needs a gated clock uses the spare clock gate: its clock pin moves from its
tie to the net at the clock input of a neighbouring clock gate of the same
clock (never to a gate's output, which would put two gates in series), SE
moves to the scan enable net, and the spare flip-flop's clock pin moves
from its leaf to the gate's output. A used spare flip-flop is stitched into
the nearest chain of its clock in metal: the chain is cut between two
neighbouring flip-flops, SI takes the first one's ``QN``, its own ``QN``
goes to the second one's SI, SE joins the scan enable net, and the chain
grows by one stage and changes its inversion at ``scan_out``. A chain of the
partition is part of one of the top's chains in each of the four
partition instances (Scan), so a fix in the partition changes four of the
top's chains.

``make check-spares`` holds each level's placed and routed spares to the
plan (count and mix by cluster, every spare within 4 um of its centre,
every logic cell within the reach, inputs tied within the cluster, each
spare flip-flop on a leaf of its clock's tree, no output connected,
dont_touch, supplies), and runs in CI's placement step and in ``make
signoff``.

Floorplan
---------

Partition
~~~~~~~~~

A partition is a rectangle. Its core holds the cells and the M macros at the
starting utilization of 53%. The floorplan stage counts the synthesized
netlist with each flip-flop at the size of its scan twin, since the scan swap
follows the sizing. The core height holds a column of ``ceil(M/2)`` macros
with the pin cluster above it, and is a whole number of 4.32 um M6 strap
pitches, so that the supply pattern is the same under MX. Macros and the core
corner stand on a 2.16 um grid, which puts the macro pins on M4 tracks.

.. list-table:: Partition outline at eight entries (partition floorplan stage)
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - cells
     - 1,593.5 um²
     - synthesized netlist, flip-flops at scan size
   * - macros
     - 2,809.0 um²
     - 4 x 16.72 x 42.0 um, from the macro view
   * - core area needed
     - 8,306.5 um²
     - the sum divided by 0.53
   * - macro step
     - 43.2 um
     - 42.0 um rounded up to the 2.16 um grid
   * - pin cluster
     - 21.6 um
     - 198 signal pins at every second M4 track (0.096 um) plus 2.16 um,
       rounded up to the grid
   * - core height
     - 108.0 um
     - 2 x 43.2 + 21.6 um, 25 strap pitches
   * - core width
     - 77.328 um
     - 8,306.5 / 108.0 = 76.91 um, rounded up to 0.432 um
   * - utilization
     - 52.7%
     - cells and macros over the 8,351.4 um² core
   * - die
     - 81.648 x 112.32 um
     - the core with a 2.16 um margin on each side, as in the abstract

The macros stand in two columns from the south edge of the core, flush with
its west and east edges, with a halo of 1.08 um. The west column is placed
MY and the east column R0, so that the pins of both face the lanes between
them. The north-east corner above the east column holds the pin cluster and
the port registers. The 198 signal pins stand on M4 at the east edge, from
the north-east corner down, in the order clock, reset, lookup, update,
match, readback and scan.

Top
~~~

The top's bounding box is ``W x H`` with ``W = 3w + 2c`` and
``H = 2(h + c)``, where ``w x h`` is the partition's die and ``c`` the
channel. Partition 3 is mirrored about x, so its M6 straps fall on the M8
pattern of the lower partitions only when ``c`` is twice the strap offset
modulo the 4.32 um pitch. The VDD straps sit on whole pitches of the
partition's die, so ``c`` must be a whole number of pitches, and 8.64 um is
the widest one within the 12 um limit (Top, first placement). It is also a
whole number of rows. The notch at the north-east corner is ``W/3`` wide,
with its edge on the 0.054 um site grid, and ``H/2`` tall, so it starts flush
with the top of the horizontal channel.

.. list-table:: Top outline (top floorplan stage)
   :header-rows: 1

   * - item
     - figure
   * - partition ``w x h``
     - 81.648 x 112.32 um
   * - channel ``c``
     - 8.64 um
   * - box ``W x H``
     - 262.224 x 241.92 um
   * - notch
     - 87.426 x 120.96 um
   * - L area
     - 52,862 um²

The router takes the notch of an L-shaped die for an obstruction. In
t-route-2 it flagged each of the 48 pins on the notch's vertical edge with a
short and an end-of-line space, and no wire could mend them (Top, first
routing). The die is therefore the rectangular box, and the core keeps the
L. The notch is blocked for placement and on every routing layer, 0.2 um
clear of its vertical edge, the rows beside it are cut at its edge, and its
pins stand on that edge as before. This is the fallback that the plan gave
for a die that the tools cannot take. t-route-3 and later routed with no
violation. The core stops one row short of the notch's lower edge, because
the grid drops a rail that lies half outside the L.

.. list-table:: Top regions as built (um)
   :header-rows: 1

   * - region
     - place
     - orientation and content
   * - ``u_partition_0``
     - x 0 to 81.648, y 0 to 112.32
     - R0, pin cluster at the north-east corner
   * - ``u_partition_1``
     - x 90.288 to 171.936, y 0 to 112.32
     - R0, pin cluster at the north-east corner
   * - ``u_partition_2``
     - x 180.576 to 262.224, y 0 to 112.32, under the notch
     - MY, pin cluster at the north-west corner
   * - ``u_partition_3``
     - x 0 to 81.648, y 120.984 to 233.304
     - MX, pin cluster at the south-east corner
   * - top logic region
     - x 81.648 to 174.798, y 120.96 to 241.92
     - the index macros and the top's logic
   * - management band
     - x 0 to 81.648, y 233.28 to 241.92
     - stream port registers and the FIFOs' management sides
   * - channels
     - y 112.32 to 120.96 across the width, x 81.648 to 90.288 and 171.936
       to 180.576 between the lower partitions
     - buffers and repeaters, behind soft blockages
   * - notch
     - x 174.798 to 262.224, y 120.96 to 241.92
     - blocked

Partition 3 stands 24 nm above ``h + c``. Under MX its M4 pins fell half an
M4 pitch off their tracks there, and the router found no access to any of
its 170 pins in t-route-1. The macro placer moves it onto the tracks, which
keeps its straps under the M8 pattern. The south 20 um of the channel
between partitions 0 and 1 is left open for the result select and its port
registers.

Partitions 1 and 2 face each other across the channel at x 171.936 to
180.576 and share one lookup bus and one update bus. Partitions 0 and 3,
whose clusters lie either side of the horizontal channel, share the other
pair. Partition 3 opens straight into the top logic region.

The four index macros stand in one row in the north half of the top logic
region, as two mirrored pairs back to back (MY and R0, x 82.728 to
173.692). The pins of each pair face the 12.042 um lane between its macros,
where the address and read registers sit. The row spans y 191.184 to
233.184, so it ends at the management band's height and the band runs on
above it. In t-place-1 the macros stood against the north edge, the band's
156 wires had to pass them, and global routing overflowed by 628 tracks. It
had no overflow from t-place-2 on (Top, first placement).

.. list-table:: Top pin sides as built
   :header-rows: 1

   * - pins
     - count
     - edge and layer
   * - ``core_clk``, ``core_rst_n``
     - 2
     - the notch's vertical edge (x 174.798) at its inner corner, M4
   * - ``key_*``
     - 46
     - the notch's vertical edge, centred on it, facing the parser, M4 at
       every fourth track
   * - ``res_*``
     - 21 at eight entries
     - south edge, in the channel between partitions 0 and 1 and 0.5 um
       clear of both, M5 and M7
   * - ``cfg_*``, ``rsp_*``, ``mgmt_clk``, ``mgmt_rst_n``, scan
     - 156
     - west edge of the management band, M4 and M6 at every track

The pin placer leaves the notch's edges alone, so the floorplan script
places the 48 pins there on M4 tracks, wholly inside the die. The band's
west edge is 8.64 um tall, which holds 180 M4 and 135 M6 tracks. At every
second track that would be 157 places for 156 pins, so the band's pins take
every track.

Clock trees
-----------

Each partition's tree is built from buffers on M5 with a skew limit of
20 ps. The bucket macros leave the clock net before the tree is built. Each
then joins the nearest net of the ungated tree that arrives at least one
buffer ahead of the registers' mean, through buffers beside its clock pin,
added until the pin lies within half a buffer of that mean. Hung all on the
one leaf that drives registers, the macros stood up to 87 um from it and
missed hold by 180 ps, and on the nearest net alone one macro was clocked
80 ps after the registers. In p-release-1 every register and macro of the
partition is clocked 213.6 to 257.1 ps after its clock pin at SS.

The partition's timing views are written one corner a session from the
routed layout, with the extraction read back into the timer, so that each
view's clock-to-output arcs and clock tree paths include the wires. Their
earliest and latest clock tree paths match the routed tree to within 1.6 ps
(p-release-1).

At the top, the partitions' and the index macros' clock pins leave the
``core_clk`` net, and the tree builder balances the top's registers alone.
That tree takes the partition's RVT buffers on M5, so that the top's
registers and the partitions' keep their balance at every corner. A trunk
starts at a root buffer beside the clock pin at the L's inner corner and has
six taps: one beside each partition's clock pin, one above the index macros
between the two pairs, and one at the head of the register tree. Each tap
has a branch of its own from the root, repeated every 40 um, which holds the
slew at the taps to 34 ps at SS.

A partition's registers are taken to arrive at its clock pin's arrival plus
the latency of its timing view, midway between the view's earliest and
latest. Buffers are added at the register tap until the top's registers are
no earlier than the latest partition's at SS. Each partition tap then gets
buffers for as long as one more brings its registers nearer the top's at
both corners. Each index macro hangs on the macro tap through a chain of its
own beside its clock pin, balanced the same way. ``mgmt_clk`` has a tree of
its own.

The tree stage reads its arrivals on placement estimates, with every clock
wire on M5. The trunk branches are routed mostly on M6 and M7 and come out
up to 48 ps earlier, so the top's ECO stage sizes the buffer that drives
each partition's and each index macro's clock pin on the routed wires, to
the size that brings it nearest the top's registers at both corners.

.. list-table:: Taps of the routed top, without on-chip variation, t-release-1 (ps)
   :header-rows: 1

   * - tap
     - SS
     - TT
     - FF
   * - partitions, clock pin and view midpoint
     - 433.4 to 437.8
     - 305.4 to 310.2
     - 231.7 to 236.4
   * - index macros, mean
     - 436.2
     - 303.1
     - 227.4
   * - top registers, mean
     - 433.3
     - 303.1
     - 229.1
   * - spread
     - 4.5
     - 7.1
     - 9.0

Power plan
----------

A partition routes signals on M1 to M6 and has its own grid. The standard
cell rails are on M1 and M2. M5 straps (0.12 um every 2.16 um) run
vertically across the core and the macros, whose M4 supply straps they join.
M6 straps (0.288 um every 4.32 um a net) run horizontally and form the
partition's supply pins. VSS lies on both core edges and VDD half a pitch
from it, and the core height is a whole number of pitches, so the mirror
maps every VDD strap onto a VDD strap and every VSS strap onto a VSS strap.
The grid stage fails if the M6 pattern of either net is not symmetric
under MX.

The top routes signals on M1 to M7 and carries its mesh on M8 and M9.

.. list-table:: Top grid as built
   :header-rows: 1

   * - layer
     - straps
     - joins
   * - M1, M2
     - rails under the rows
     - M5
   * - M5
     - 0.12 um every 10.8 um, and 0.12 um every 2.16 um over the index
       macros
     - the index macros' M4 supply, M8
   * - M8
     - 1.152 um at the partitions' 4.32 um pitch, from their lowest strap
       of either net
     - the partitions' M6 straps through M7 straps, M9
   * - M9
     - 3.2 um every 10.8 um a net
     - the micro-bumps

Over each partition, seven VSS and VDD pairs of 0.16 um M7 straps, 0.56 um
apart and every 10.8 um, cross both the partition's M6 supply pins and the
M8 straps, so every connection steps one layer at a time. One pair stands on
the middle of the partition's pins. The M5 to M8 stacks elsewhere are held to
seven rows of cuts, so that no M6 or M7 pad exceeds the layers' width limit
(Top, power grid via stacks, t-route-9).

The M8 pattern joins all 25 VDD and 26 VSS M6 straps of each partition,
partition 3 included, and both nets pass the grid check (Top, first
placement). M9 has a high sheet resistance, so its straps are wide and
close. The index macros draw 24 mW in about 90 x 42 um, and 1.6 um straps
every 21.6 um dropped 5.35% there in t-route-4.

The supply enters through micro-bumps on a 43.2 um grid, VDD and VSS
alternating as on a checkerboard. The grid is centred on the index macro
row, with a VDD bump over its middle, and stands a quarter strap pitch off
the M9 straps, so that each 16 um pad covers two straps of its net. A pad
feeds each strap that it covers at three points, level with its centre and
6 um above and below. ``scripts/bump_sources.py`` prints these points from
the routed DEF, and they stand as the feed points of the top's sign-off
configuration.

The static IR-drop limit of 2.5% per rail is shared out as 1.0% inside a
partition and 1.5% at the top, because the drops of the two levels add. The
analysis assumes 6 mW for each SRAM macro, which is 24 mW in each partition
and at the top, 120 mW over the slice.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - limit
     - worst drop
     - run
   * - partition
     - 1.0%
     - 0.24% (1.7 mV)
     - p-signoff-1
   * - top
     - 1.5%
     - 1.32% VDD, 1.33% VSS, at the index macros
     - t-route-9

The drop rests on the macros' assumed power and the partition's views, so it
is an estimate.

Budgets
-------

``core_clk`` is timed at 1.0 ns (833 ps from release 3.0, whose budgets
inside the partition are given in Release 3.0 timing plan) at SS, 0.63 V,
100 C, with 5% OCV derate on cells and nets, a setup uncertainty of 30 ps and a hold uncertainty of 10
ps. Hold is also met at FF. ``mgmt_clk`` is timed at 2.5 ns with 80 ps setup
and 10 ps hold uncertainty. Paths between the clocks are bounded in delay
and excluded from hold.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - external delay
     - left inside the slice
   * - ``key_*`` in
     - 450 ps
     - 520 ps to the key port register at the notch edge
   * - ``res_*`` out
     - 500 ps
     - 470 ps from the result register, down the channel to the south edge
   * - ``cfg_*`` in, ``rsp_tready`` in
     - 1.0 ns
     - 1.42 ns to the framer and response port registers
   * - ``rsp_*`` out, ``cfg_tready`` out
     - 1.1 ns
     - 1.32 ns

The figures left inside are the period less the external delay and the
setup uncertainty. Every path across a partition boundary runs from a
register to a register, so the channel wire shares one cycle between the two
levels' constraints.

SLVT cells must be at most 25% of the cells at each level, and
``make check-slvt`` holds the placed layout of a level to it. The routed partition has 40 SLVT
cells of 10,790 (0.4%, p-route-3) and the routed top 18 of 24,184 (0.1%,
t-route-4).

The SRAM macros have a typical view only (``tt_1.0_25.0``, 218 ps from
clock to read data and 50 ps setup). Their timing carries a 10% derate, and
every figure through a macro is an estimate. The tightest such paths are the
index read into the word register at edge 2, through the 4:1 select and both
pivot compares (+157.7 ps in t-place-3), and the bucket read into the row
registers at edge 6. The path from the pivot select across about 150 um
to partition 0's input met by 566.0 ps in t-place-3, so the spare stage is
not used.

RTL freeze
----------

Release 1.0's RTL was frozen at commit d0e5adf. Release 1.1 added the STATS
command as a functional ECO on that release's routed top, with its RTL,
model, case and testbench changes as patches applied to a copy of the
checkout. Release 2.0 is the base of the next tape-out, and a base must be
built from its own sources, so the signed-off ECO's patches are taken into
``rtl/``, ``model/``, ``tests/cases`` and ``tb/`` as they were signed off
(commit 1bd2133). The only edit is that the reply beat is no longer kept as
a net of its own through synthesis, since it served only the ECO's plan. The
partition's RTL does not change. The RTL is frozen again at commit 1bd2133
for release 2.0, and a later change to ``rtl/`` needs a reason from a
report, a review or a failing test, given in its commit.

Release 2.1 lifts the freeze for one change alone. The control plane must
learn that the table ran out of room without parsing every response, and
must tell a design that reports it from one that does not, so the STATS
header gains FULL_SEEN and the design revision (Interface, Statistics). The
change is made in metal on release 2.0's routed top (Release 2.1 metal-only
change below). At release 2.1's commit 4ac83dc its RTL, model, testbench
and case changes are patches in ``eco/`` that make applies to a copy of the
sources, so ``rtl/`` and the rest still build release 2.0's routed top,
which is the change's start. Release 3.0 holds release 2.1's function in
the sources and lays both levels out anew at 833 ps, and its RTL is frozen
again, with the testbench and cases of release 2.1.

Functional ECO of release 1.1
-----------------------------

Release 1.1 added the STATS command as a functional ECO on release 1.0's
routed top. Its stage took the cones that the patched netlist changed,
proved each reused net equal to one of the routed top, added 799 cells,
removed 33 and moved or resized none, and routed 1,190 nets again
(s-eco-18). That stage, its patches and its sign-off configuration stay in
the release commit ab729da, from which release 1.1 is rebuilt (Release
notes, Rebuilding a release). From release 2.0 the function is in the
sources, and the top is laid out anew with it.

Metal-only changes
------------------

A late fix on release 2.0 is made in the metal layers alone, on release
2.0's routed database. Its stage takes spares by name from the clusters
nearest the logic it changes, moves their inputs from the ties to the nets
they need and connects their outputs, and routes the changed nets again. No
cell is added, removed or moved, so the base layers stay as released. The
fix has a sign-off configuration of its own with the same limits and a
``[frozen]`` table that keeps the base layers, the pins, the pin order and
the outline of release 2.0 and lists the spares it uses as the only changed
cells. A used spare flip-flop is stitched into its chain as Spare cells
describes, and the scan shift check is run on the changed chain lengths. A
fix in the partition is also checked at the top: the top's scan shift
simulation and flat timing are run again with the fixed partition's
netlist inside, since four of the top's chains pass through it.

Release 2.1 metal-only change
-----------------------------

The sequencer gains one register, ``full_seen``. It is set while the status
register holds WORD_FULL, TABLE_FULL or NO_SPLIT, and cleared by the
synchronous core reset and while the status register holds STATS. The
status register takes STATS at the edge that enters the reply state, and
the reply state lasts one cycle. The response register is loaded through its
clock gate at the edge that leaves it, the same edge at which the flag
clears, so a STATS header takes the flag's value from before the clear and
is never loaded again while the response waits in the send state. Bit 36
of the header is ``stats_reply && full_seen`` and bits 35:32 are 1 in a STATS
header, and both are 0 in every other header.

.. list-table:: Register of release 2.1
   :header-rows: 1

   * - register
     - bits
     - clock
     - reset
   * - ``u_sequencer.full_seen``
     - 1
     - ``core_clk``, ungated
     - 0, by the synchronous core reset

The register is written with its hold as logic and a synchronous reset,
because the spare ``SDFHx1`` that carries it has neither an enable nor a
reset pin. The status codes 5, 6 and 9 are the only ones that the sequencer
sets with bit 3 unequal to bit 2 and bit 1 unequal to bit 0 (CUT, 10, is set
by the response port alone), so the full decode is two XOR2 and a NAND2. With
``s`` the status register, ``f`` the flag and ``QN`` the spare flop's output
(``QN = !f``), the gates are:

- ``next = !((QN & !full) | core_reset | stats_reply)``, one AOI21 behind a
  NAND2 of ``!core_reset`` and ``!stats_reply``;
- ``header = stats_reply & !send``, where ``send`` is the sequencer's SEND
  state, so that the count beats keep their bits;
- bit 32's D is the start's D OR ``header``, and bit 36's D is the start's D
  OR ``header & f``, each as a NOR2 and an inverter behind the start's last
  gate, which keeps its cell and drives the NOR2 in place of the flop.

Every net that the gates read is already in release 2.0's top: the status
register's outputs, ``stats_reply`` and its complement, the complement of
the SEND state and the complement of the core reset, each found by its
function. The register's D pin and the two header bits then equal those of
the changed RTL in every state.

.. list-table:: Spare map of release 2.1
   :header-rows: 1

   * - spare
     - cluster
     - function
     - inputs
     - output
   * - ``xor2_0``
     - sequencer_4
     - status bits 3 and 2 unequal
     - ``status[3]``, ``status[2]`` (QN)
     - ``eco_status_high_differ``
   * - ``xor2_1``
     - sequencer_4
     - status bits 1 and 0 unequal
     - ``status[1]``, ``status[0]`` (QN)
     - ``eco_status_low_differ``
   * - ``nand2_0``
     - sequencer_4
     - no full answer
     - both of the above
     - ``eco_not_full_answer``
   * - ``nand2_1``
     - sequencer_4
     - the flag's clear
     - ``!core_reset`` (``net3930``), ``!stats_reply`` (``_15813_``)
     - ``eco_full_seen_clear``
   * - ``aoi21_0``
     - sequencer_4
     - the flag's next value
     - ``eco_full_seen_n``, ``eco_not_full_answer``, ``eco_full_seen_clear``
     - ``eco_full_seen_next``
   * - ``flop_0``
     - sequencer_4
     - ``full_seen``, on ``clknet_leaf_97_core_clk``
     - D ``eco_full_seen_next``, SE ``net314``, SI the QN of
       ``u_sequencer.other_target[8]``
     - ``eco_full_seen_n`` (QN), also to the SI of
       ``u_sequencer.slot_bucket[0]``
   * - ``nand2_2``
     - sequencer_4
     - not a STATS header
     - ``stats_reply`` (``_15802_``), ``!send`` (``_07694_``)
     - ``eco_stats_header_n``
   * - ``inv_0``
     - sequencer_4
     - a STATS header
     - ``eco_stats_header_n``
     - ``eco_stats_header``
   * - ``nor2_0``
     - sequencer_4
     - a STATS header with the flag set
     - ``eco_stats_header_n``, ``eco_full_seen_n``
     - ``eco_full_seen_header``
   * - ``nor2_0``
     - sequencer_3
     - header bit 32, inverted
     - the start's D of ``rsp_data[32]`` (``_15946_``), ``eco_stats_header``
     - ``eco_header_32_n``
   * - ``inv_0``
     - sequencer_3
     - header bit 32
     - ``eco_header_32_n``
     - D of ``u_sequencer.rsp_data[32]``
   * - ``nor2_1``
     - sequencer_3
     - header bit 36, inverted
     - the start's D of ``rsp_data[36]`` (``_15958_``), ``eco_full_seen_header``
     - ``eco_header_36_n``
   * - ``inv_1``
     - sequencer_3
     - header bit 36
     - ``eco_header_36_n``
     - D of ``u_sequencer.rsp_data[36]``

The spares' full names are ``spare_<cluster>_<kind>_<n>``. sequencer_4
(130, 175) is the cluster nearest the status register at about (122, 167),
11 um away, and sequencer_3 (100, 175) the sequencer cluster nearest the
response register's bits 32 and 36 at (114, 187) and (108, 200), 18 and
26 um away. The plain set index_0 at (105, 212) is nearer bit 36 (12 um),
but holds only two NOR2 and two inverters for the index path beside it,
and bit 36's path through sequencer_3 keeps 126 ps at SS on the stage's
extraction, so both bits take their gates from sequencer_3. The map is ``flow/top/spare_map_2_1.tcl`` at commit 4ac83dc,
which names each net of the start by the driver pin that it has in release
2.0, and the stage and the spare check both read it. The change uses 13 of
the 54 spares of the two clusters, and leaves each cluster's tie cells in
place with fewer loads.

The flag's flop is stitched into chain 4 between ``other_target[8]`` and
``slot_bucket[0]``, both on the flop's own clock leaf, so the shift path
into it and out of it has no skew of its own. Chain 4 grows from 664 to 665
of the top's flops and changes its inversion at ``scan_out[4]``. The scan
shift check takes the top's segment lengths from the stage's chain report
and the partition chains' lengths from the partition's netlist, and
expects each chain's output inverted when its whole length is odd.

The stage moves the 25 inputs of the 13 spares from their ties to nets,
connects their 13 outputs, moves three pins of the start (the two header
flops' D and ``slot_bucket[0]``'s SI), and routes 32 nets again: 13 new nets, 12 nets of the start whose pins changed and the 7 tie
nets of the used spares. These are the only nets whose wires change, and the
sign-off configuration's goal holds the rerouted nets to that count.

Release 3.0 timing plan
-----------------------

Release 3.0 is the 1.2 GHz grade of the slice. ``core_clk`` is timed at
833 ps at the same corners, derates and uncertainties as before, with
release 2.1's function, cycle behaviour, outline and pins, so a layout
that closes at 833 ps also serves the 1.0 GHz part. The functional SDC of
each level reads the period from its mode's ``PERIOD`` (in ps), which the
flow and the sign-off configuration set alike.

Both levels were first synthesized and placed at 833 ps with release
2.1's flow, changed only in the period (p30-place-1, t30-place-1), and
each class of paths was timed there by ``make path-classes``. Placed
figures rest on ideal clocks and placement estimates. The 1.0 GHz column
is the same script on release 2.0's routed layouts, with the router's
extraction and the built trees.

.. list-table:: Path classes at 1.0 GHz and at 833 ps placed (ps)
   :header-rows: 1

   * - class
     - 1.0 GHz, routed
     - 833 ps, placed
     - cause
     - fix
   * - partition sort network stages
     - +56.6
     - +62.5
     - two compare-exchange layers a stage, each an 11-bit compare of
       valid, length and lane that steers a 36-bit record
     - synthesis at 833 ps, setup repair to a 20 ps margin
   * - partition lane compare
     - +75.6
     - +56.4
     - the 256-bit row fans out to eight lanes, each with
       ``r - 10 - plen`` and a masked 22-bit suffix compare
     - as above
   * - partition longest-match select
     - +95.9
     - +75.1
     - every pair of the eight lanes' lengths compared, then one winner
       encoded
     - as above
   * - partition bucket read from four macros
     - +628.0
     - +518.7
     - macro clock to data (218 ps typical, 10% derate) into the row
       registers beside the macros
     - none needed
   * - partition port budgets
     - +531.7 in, +458.4 out
     - +526.9 in, +246.5 out
     - every port is registered on both sides
     - budgets split again for 833 ps (below)
   * - top 48-bit count carries
     - +63.6
     - +8.8
     - a 48-bit increment in one cycle
     - setup repair after the tree, RVT and LVT first, then SLVT
   * - top sequencer next state
     - +82.1
     - +58.3
     - the next state decodes lane buffer lengths and the index word read
     - as above
   * - top split select
     - +118.6
     - -2.9
     - score compares between the search's registered stages
     - as above
   * - top key port index enables
     - +103.1
     - +98.3
     - ``key_*`` arrive 450 ps after the clock, so about 350 ps remain for
       the decode into the index enables and the stage registers at the
       notch edge
     - as above
   * - top pivot compares
     - +125.0
     - +77.6
     - index macro read (218 ps typical, 10% derate), the 4:1 word select
       and both pivot compares into the match registers
     - as above
   * - top index to the farthest partition
     - +484.2
     - +384.4
     - the steer registers drive about 150 um across the L to partition 0
     - none needed
   * - top result select into ``res_*``
     - +182.1 from the partitions, +186.6 at ``res_*``
     - -110.4 from the partitions, +78.0 at ``res_*``
     - the partition's view gives its outputs the partition's own tree
       (about 270 ps at SS), which ideal clocks at the top do not offset
     - the built tree offsets it; the partition taps are balanced to the
       top's registers (Clock trees)

Only two classes read negative placed. The split select misses by 2.9 ps,
and the paths from the partitions miss by 110.4 ps, which is the partition's
clock latency against the top's ideal clock and vanishes once the tree is
built, since the top's register tree is balanced to the partitions'
registers (below). The count carries keep 8.8 ps. No class needs an RTL
change. Every fix lies in threshold voltage and sizing, in this order:

- Synthesis maps for 833 ps, which takes LVT and SLVT cells into the
  sort, lane and select cones (partition SLVT from 0.9% to 2.6% in the
  first routed run, p30-route-1).
- At both levels setup repair after the tree and at global route works to
  a 20 ps margin.
- At the top, SLVT stays out of placement and the tree, and the setup
  repair after the tree and at global route first runs with RVT and LVT
  alone. A second pass may then use SLVT for the endpoints still short of
  the margin. Hold buffers never use SLVT. The partition has used every
  flavour in repair since release 1.0.

The top's thinnest classes after the first routed run with the flow as
it was (t30-route-2, sign-off extraction) were the sequencer's next state
(+22.7 ps), the pivot compares (+26.5 ps) and the key port (+30.4 ps), so
the margin and the SLVT pass are aimed at them. The margin is set by what
the repair cannot see. The partition view may differ from its routed tree
by up to 10 ps, and the router's extraction differs from sign-off's. On
t30-route-2's worst path sign-off read 8.2 ps more slack than the router,
so the extraction costs nothing there, but no bound holds for every path.
The tap spread is seen by the repair, which runs on the built tree. Figures
through the SRAM macros (the bucket read and the pivot compares) rest on
their typical-only view and are estimates.

At 833 ps the key and result budgets, counted from the mean clock arrival
at the port registers, leave 353 ps from ``key_*`` to the key port's
registers and 303 ps from the result registers to ``res_*``, against 520
and 470 ps at 1.0 GHz. The streams keep their 1.42 and 1.32 ns on
``mgmt_clk``.

The partition's port budgets follow from the routed top. The top times each
partition through its view, and ``make clock-tree`` measures at SS, without
on-chip variation, when each input arrives after the partition's registers'
clock and how long before the next edge the top must have each output. On
t30-route-4 the inputs arrived at most 271 ps after the clock (partition 0's
``lookup_suffix``, through the steer registers and about 150 um of wire)
and the top needed up to 468 ps for the outputs (partition 1's
``match_hit``, through the four-way result select, its setup and the
uncertainty). The budgets are 300 ps in and 500 ps out, which leave about
5% above those figures for on-chip variation. Inside the partition every
port is registered, so the inputs keep over 500 ps, and the outputs must
leave a register within 303 ps of the clock. Release 2.0's budgets of
170 and 250 ps, carried over at first, were not kept by the top, which
flat timing did not show, because it compared each level's worst path
alone. ``make flat-timing`` now also compares the paths into and out of the
partitions on their own, and ``make partition-budgets`` holds each
partition's arrivals to the budgets.

The top's flow holds its side of these budgets. Each view carries the
partition's real arcs, which ask less than the budgets, so after the tree
is built, at global route and in the ECO stage the flow replaces them at
SS. Each input's setup check is set so that the pin must be reached within
300 ps of the partition's tap (its clock pin plus the view's mean latency),
and each clock-to-output arc is set to the time that leaves the top 500 ps
before the next edge. The budget check leaves on-chip variation out and the
flow keeps it in, so both values allow for the 5% derates and the 30 ps
uncertainty. For the outputs the allowance takes the top's path as the rest
of the budget and its capture registers at the partition's tap. On the
routed t30-route-5 the flow's reading of every boundary endpoint lay within
8 ps of the check's. The repair's 20 ps margin then covers these estimates.
The sign-off constraints and views do not change. On the final top
(t30-route-6) the inputs arrive at most 223.2 ps after the tap (partition
0's ``lookup_suffix``) and the top takes at most 395.6 ps for the outputs
(partition 2's ``match_hit``), against 332.7 and 498.2 ps before. The
budgets themselves are unchanged.

The clock trees keep release 2.0's structure. The top's register tree is
balanced to the partitions' registers, so their own tree of about 270 ps
at SS is offset in full, and the ECO stage sizes each partition's and each
index macro's tap on the routed wires. The tap spread may be at most 30 ps.
The paths across the partition boundary absorb it, since both keep well
over 30 ps of slack. The partition's view must match its routed tree to
within 10 ps, so that the top balances its taps against the real arrival,
and the views are timed on sign-off's extraction of the routed partition.

At the top the management crossings and both reset inputs are bounded by
a maximum delay of one core period, which is now 833 ps. The Gray-coded
pointers need their bits to arrive less than one source period apart. With
a bound of 833 ps and no lower bound, two bits could in principle arrive
up to 833 ps apart, against 803 ps after the setup uncertainty, so the
measured delays are given in the release notes. ``mgmt_clk``, the scan
shift clock and the stream budgets do not change.

A late fix on release 3.0 uses release 2.0's spare plan at both levels.
Its cost on the routed wires is recomputed at 833 ps (Spare cells).

Wide-memory derivative
----------------------

Release 4.0 adds a derivative of the slice for a chip that takes its
partitions' memories from the 256-word by 256-bit single-port macro
``fakeram7_256x256``. Each partition holds its buckets in one such macro in
place of four ``fakeram_256x64``, so a slice has 8 macros in place of 20.
The function, ports, outline, abstract, latency and rates are release
3.0's, and the partition is closed against release 3.0's budgets, so that
it drops into the standard slice's routed top as it stands, now the top of
the reworked sequencer (Command timing). The standard partition keeps
release 3.0's layout.

The macro
~~~~~~~~~

.. list-table:: The 256x256 macro, from its Liberty and LEF
   :header-rows: 1

   * - item
     - figure
   * - size
     - 33.25 x 84.0 um; 2,752 um² in its Liberty, against 4 x 688 um² for
       the 256x64
   * - clock to read data
     - 218 ps, typical view only, as the 256x64
   * - setup and hold of address, data and controls
     - as the 256x64
   * - energy of a clock edge
     - as one 256x64
   * - bit mask
     - none, so every write replaces a whole row
   * - signal pins
     - all on the west edge in R0, on M4: 256 read bits over y 0.05 to
       36.8 um at a 0.144 um pitch (half the 256x64's), 256 write bits over
       y 39.7 to 76.5 um, then address, ``we_in``, ``ce_in`` and ``clk`` up
       to y 83.7 um
   * - supply
     - M4 rails across the whole width, VDD and VSS alternating every
       0.384 um; obstructions on M1 to M4
   * - supply current
     - not given; taken as 24 mW at the partition's workload, the 6 mW of
       a 256x64 for each 64 bits of width

The macro draws about the same power for each unit of area as the 256x64,
but in one place. The limits of the derivative's partition carry the
24 mW.

Bucket memory
~~~~~~~~~~~~~

Bucket ``b`` of a partition is row ``b`` of its macro, and quarter ``q`` of
the bucket (entries ``2q`` and ``2q+1``) is bits ``64q+63`` to ``64q``. This
is the standard slice's mapping, with the four macros side by side: row
``b`` of macro ``q`` there is the same 64 bits. The bucket memory keeps its
ports and cycle behaviour. Beat ``n`` loads the staged word of quarter
``n`` through its own clock gate, as before. A write slot writes the four
staged words as one row at its edge 5, which the standard slice also does,
since its four macros share one write enable and address. A quarter whose
beat was not sent for the slot is written with whatever its staged word
still holds from an earlier slot, in both slices alike, so every write
slot must be sent all four beats (Partition). A read captures
the row in four 64-bit row registers, one a quarter, placed beside the
macro's read pins. Lane ``n`` reads its entry from the row register of
quarter ``n/2``.

The benches model the macro by a model of the project's own, written from
the Liberty and LEF, with the 256x64 model's behaviour: a write replaces the
row, and the read data is registered, holds while ``ce_in`` is low, and is
the old row on a write cycle.

The index stays on four 256x64 macros at the top. Its writes are single
64-bit words, and on a row without a bit mask each would need a
read-modify-write, which takes a lookup slot from the key port.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The die, pins and supply pins are release 1.0's, so the abstract is
unchanged and the tops of both slices can take either partition. The macro
stands against the west edge of the core from its south corner, placed MY,
so that its pin edge faces the logic. Its read pins then lie over the south
37 um, the write pins above them, and the address and controls at the north
end, nearest the partition's pins in the north-east corner.

.. list-table:: Derivative partition outline (floorplan stage, pw-route-1)
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - cells
     - 1,592.0 um²
     - synthesized netlist, flip-flops at scan size
   * - macro
     - 2,793.0 um²
     - 33.25 x 84.0 um
   * - core
     - 77.328 x 108.0 um
     - release 1.0's die less a 2.16 um margin on each side
   * - utilization
     - 52.5%
     - cells and macro over the 8,351.4 um² core
   * - halo
     - 2.16 um on the pin edge, 1.08 um on the north edge
     - a full grid step where the macro's 523 signal pins leave it on M4

The row registers and the staged words are placed at the pin edge, beside
the read and write pins, and each M4 pin leaves eastwards on its own track.
The match lanes stand east of the row registers, the sort network above
them, and the port registers at the pins. The placer leaves the band above
the macro empty of logic (pw-route-1), since nothing there is wired to it.
The scan chains are stitched by location, as in the standard partition. The
scan flip-flops are release 3.0's 2,706, so the four chains keep their
lengths (677, 677, 677 and 675) and their inversion at ``scan_out``, which
the top's chains, built through every partition instance, depend on.

.. list-table:: Derivative spare clusters
   :header-rows: 1

   * - cluster
     - centre (um)
     - set
     - serves
   * - ``lane_0`` to ``lane_3``
     - x 46 and 66, y 15 and 42
     - compare
     - row registers and match lanes
   * - ``sort_0`` to ``sort_3``
     - x 46 and 66, y 69 and 96
     - plain
     - sort network
   * - ``select``
     - (76, 55)
     - compare
     - match select and match port registers
   * - ``band``
     - (18, 99)
     - plain
     - cells that the tree or repair may place above the macro
   * - ``port``
     - (74, 104)
     - plain
     - lookup and update port registers

The counts are the standard partition's: 250 spares and 48 ties in 11
clusters, within a reach of 20 um and a radius of 4 um. The standard
centres at x 31 um would lie inside the macro.

Derivative power plan
~~~~~~~~~~~~~~~~~~~~~

The M6 straps are the supply pins and stay exactly as release 1.0's: 25
VDD and 26 VSS straps, 0.288 um wide at a 4.32 um pitch, symmetric under
MX. An added M6 strap would change the abstract. The capacity for the
macro's 24 mW is added on M5 alone: over the macro, thirty VDD and VSS
pairs of 0.12 um straps stand every 1.08 um, midway between the core's
straps, each with vias to every M4 rail of its net that it crosses and to
the M6 straps above. The last strap stands 0.59 um inside the pin edge. A
strap nearer than that puts its M4 via enclosures within the 40 nm M4
spacing of the pin wires, at the ends of the macro's supply rails. The
partition's IR drop limit stays 0.5%, with the sum of both levels at most
2.5%.

What stays equal
~~~~~~~~~~~~~~~~

.. list-table:: The derivative against release 3.0
   :header-rows: 1

   * - item
     - rule
     - check
   * - ports and abstract
     - release 1.0's LEF in size, pins and obstructions
     - ``make lef-equal``
   * - clock latency
     - the view's midpoint within 10 ps of release 3.0's at SS, TT and FF
     - ``make view-latency``
   * - port budgets
     - inputs within 300 ps of the partition's tap, outputs taken within
       500 ps of the next edge, at SS on the routed top
     - ``make partition-budgets``
   * - scan
     - four chains, stitched by location, the same scan ports
     - ``make scan-shift``
   * - spares
     - 250 spares and 48 ties in 11 clusters
     - ``make check-spares``
   * - latency and rates
     - 9 cycles, one key a cycle, and at least 0.9 lookups a cycle while
       inserts arrive every 64 cycles
     - the top's bench on ``alpm_top_wide``

The top's taps are balanced to release 3.0's partition latency, about
270 ps at SS, within a 30 ps spread, and the routed top uses 17.6, 16.5 and
15.1 ps of it at SS, TT and FF (t30-route-6). The budgets are measured from the
partition's own tap, so they cannot see a change in its latency, which
therefore has a limit of its own.

Configurations
~~~~~~~~~~~~~~

The memory shape is chosen by the design files alone, never by a parameter
or a testbench. The derivative's two files stand in ``rtl/wide`` and
replace ``rtl/alpm_bucket_memory.sv`` in the derivative's file lists, and
``rtl/sram_256x64.sv`` in its partition's, while the derivative's top keeps
the latter for the index. The standard top's list takes the files directly
in ``rtl``, not those of its subfolders, so it does not change.

.. list-table:: Sign-off levels
   :header-rows: 1

   * - level
     - design
     - built by
   * - ``alpm_partition_1200``
     - ``alpm_partition`` with four 256x64
     - ``make LEVEL=alpm_partition``, into ``build/alpm_partition``
   * - ``alpm_top_1200``
     - ``alpm_top`` with the standard partitions
     - ``make LEVEL=alpm_top``
   * - ``alpm_partition_wide``
     - ``alpm_partition`` with one 256x256
     - ``make VARIANT=wide``, into ``build/alpm_partition_wide``
   * - ``alpm_top_wide``
     - ``alpm_top`` with the derivative's partitions
     - the standard routed top, merged with the derivative's partition
       GDS and timed through its views, into ``build/alpm_top_wide``

The top's netlist is the standard top's, since the partitions are blocks
to it.
The derivative's top takes a layout of its own only if a report shows a
fault that is the top's.
