Interface
=========

Sigiriya-ALPM is seen through four interfaces at the top level (keys, results,
the configuration stream and the response stream), two clocks with their
resets, and the scan ports. Each partition is seen through the lookup, match,
update and readback interfaces. This chapter gives every port, packet field,
stored format and ordering rule that is needed to verify the design from the
outside. ``E`` is the parameter ``ENTRIES`` (entries per bucket, 8 in this
build), ``M = ceil(E/2)`` is the number of bucket macros in a partition, and
``L = clog2(E)`` is the width of a lane number.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - lookup clock, 1.2 GHz (833 ps), or 1.0 GHz in the 1.0 GHz part
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 400 MHz, asynchronous to ``core_clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management reset, active low
   * - ``key_valid``
     - in
     - 1
     - core
     - a key is offered
   * - ``key_ready``
     - out
     - 1
     - core
     - a key is accepted at the next edge when both are high
   * - ``key_vrf``
     - in
     - 12
     - core
     - VRF of the key
   * - ``key_dst``
     - in
     - 32
     - core
     - IPv4 destination of the key
   * - ``res_valid``
     - out
     - 1
     - core
     - one result per accepted key, no backpressure
   * - ``res_hit``
     - out
     - 1
     - core
     - a route matched
   * - ``res_index``
     - out
     - 10+L
     - core
     - result index on a hit, the key's VRF on a miss
   * - ``res_length``
     - out
     - 6
     - core
     - length of the matching route, 0 on a miss
   * - ``cfg_tvalid``, ``cfg_tready``, ``cfg_tdata[63:0]``, ``cfg_tlast``
     - in, out, in, in
     -
     - mgmt
     - configuration stream, AXI4-Stream
   * - ``rsp_tvalid``, ``rsp_tready``, ``rsp_tdata[63:0]``, ``rsp_tlast``
     - out, in, out, out
     -
     - mgmt
     - response stream, AXI4-Stream
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - chains 0 to 7 on ``core_clk``, chain 8 on ``mgmt_clk``

``scan_en`` and ``scan_mode`` are held at 0 in functional mode.

Lookups
-------

A key is transferred at a rising edge of ``core_clk`` at which ``key_valid``
and ``key_ready`` are both high. Its result is launched exactly 9 edges later
(``res_valid`` high for one cycle), so results leave in key order and at most
one result leaves per cycle. The latency bound of the specification is 10.

``key_ready`` is low while the core is in reset, during the index clear that
follows a core reset (256 cycles), and for one cycle for each slot that the
update sequencer takes. It does not depend on ``key_valid``. The key link has
no stability rule: ``key_valid`` may fall and the key may change at any edge
without a transfer.

The index address is ``idx = key_dst[31:22] ^ key_vrf[9:0]``. The index word
at ``idx`` holds two pivots. A key matches a valid pivot when the pivot's VRF
equals ``key_vrf`` and the pivot's extension bits equal the key's bits
following ``key_dst[22]``. The longer matching pivot wins. With no matching
pivot the result is a miss. Otherwise the winning pivot's bucket is read, each
lane whose entry matches the key is a candidate, and the candidate with the
longest route wins (lower lane on a tie, which a consistent table never has).
An entry of route length ``r`` under a pivot of length ``p`` matches when it
is valid and its first ``max(0, r - p)`` stored suffix bits equal the key's
bits following the pivot.

.. list-table:: Result fields
   :header-rows: 1

   * - case
     - ``res_hit``
     - ``res_index``
     - ``res_length``
   * - hit
     - 1
     - ``{partition[1:0], row[7:0], lane[L-1:0]}``
     - route length, 10 to 32
   * - miss
     - 0
     - ``{0..., key_vrf[11:0]}``
     - 0

On a miss the key's VRF is returned so that the associated-data block can apply
that VRF's default route.

Configuration packets
---------------------

Every command is one beat with ``cfg_tlast`` high.

.. list-table:: Command beat
   :header-rows: 1

   * - bits
     - field
     - values
   * - 63:60
     - opcode
     - 1 insert, 2 delete, 3 epoch, 4 stats (from release 1.1)
   * - 59:52
     - tag
     - returned in the response
   * - 51:50
     - reserved
     - 0
   * - 49:44
     - length
     - 10 to 32
   * - 43:32
     - VRF
     -
   * - 31:0
     - prefix
     - bits below the length are 0

An epoch command carries a 16-bit value in bits 15:0, and its bits 51:16 are
0. It stores the value in the core's epoch register and returns the value
that the register held before. The register is 0 after a core reset, so a
control plane that keeps a nonzero epoch there learns after a management reset
whether the core was reset too, even where the CORE_RESET response was lost
with the management reset.

A stats command carries only its opcode and tag, and its bits 51:0 are 0.
It returns the core's lookup and hit counts (Statistics below).

A packet is malformed, and gets one MALFORMED response with its first beat's
tag and no change to the table, when it has more than one beat (its beats are
taken up to and including the one with ``cfg_tlast``) or an unknown opcode,
and an insert or delete is malformed when it has a length outside 10 to 32, a
reserved bit set, or a prefix bit set below the length. An epoch command with any of bits 51:16 set is malformed too, and
so is a stats command with any of bits 51:0 set.

Commands are executed one at a time in arrival order, and each command's
response is complete on the response stream before the next command's
response starts.

The configuration port holds one beat, and only one kind of beat waits in
it: the last beat of a packet that is to be queued, while the command FIFO
(8 commands) is full. ``cfg_tready`` is low while such a beat waits and high
otherwise, so it is high in the cycle after a beat without ``cfg_tlast`` is
taken. This holds from 100 ns after both reset pins are high. Before that the
port may still be stopped by a reset or by the FIFO reset handshake that
follows it (Resets below).

Response packets
----------------

A response is a header beat followed by N record beats. ``rsp_tlast`` is high
on the last beat.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - status
   * - 59:52
     - tag of the command
   * - 51:48
     - N, the number of record beats
   * - 47
     - a new bucket was allocated
   * - 46:37
     - the new bucket's number ``{partition, row}``, else 0
   * - 36
     - FULL_SEEN (STATS, from release 2.1), else 0
   * - 35:32
     - the design revision (STATS, from release 2.1), else 0
   * - 31:16
     - 0
   * - 15:0
     - the epoch register's previous value (EPOCH), else 0

A record beat holds two 32-bit records, the first in bits 31:0 and the second
in bits 63:32. An unused record is 0.

.. list-table:: Record
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - kind: 1 route, 2 copy, 3 moved
   * - 29:16
     - index A
   * - 15:14
     - 0
   * - 13:0
     - index B

.. list-table:: Record kinds
   :header-rows: 1

   * - kind
     - index A
     - index B
   * - 1 route
     - the route's own index
     - 0
   * - 2 copy
     - the route's own index, or ``14'h3FFF`` for a route that is not placed yet
     - the index of its copy
   * - 3 moved
     - the index that the route had
     - the index that it has now

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
     - records
   * - 0
     - INSERTED
     - the route is in the table
     - route, its copy, then moved routes and copies of a split
   * - 1
     - DUPLICATE
     - the route was already in the table, nothing changed
     - route
   * - 2
     - SPLIT_PENDING
     - a split committed without the new route, which must be sent again
     - the new route's copy if any, then moved routes and copies
   * - 3
     - DELETED
     - the route was removed
     - route, its copy
   * - 4
     - NOT_FOUND
     - no such route, nothing changed
     - none
   * - 5
     - WORD_FULL
     - a third pivot would be needed, or the covered pivot's bucket has no
       free lane for the copy; nothing changed
     - none
   * - 6
     - TABLE_FULL
     - no free bucket, nothing changed
     - none
   * - 7
     - CORE_RESET
     - the core was reset and the table is empty; tag 0
     - none
   * - 8
     - MALFORMED
     - the packet was malformed, nothing changed
     - none
   * - 9
     - NO_SPLIT
     - the bucket is full and no candidate pivot up to /19 fits its moved
       entries and copies into one bucket; nothing changed
     - none
   * - 10
     - CUT
     - closes a response that a core reset cut short
     - none
   * - 11
     - EPOCH
     - the epoch register was written
     - none
   * - 12
     - STATS
     - the lookup and hit counts (from release 1.1)
     - two count beats

A CUT beat is ``64'hAFFF_FFFF_FFFF_FFFF``. It takes the place of the beats
that the reset removed and carries ``rsp_tlast``. No header or record beat
can equal it, because record beats have bits 15:14 and 47:46 at 0 and count
beats have bits 63:48 at 0.

Where several outcomes apply to one command, the first in this order is
returned: MALFORMED; for a delete, NOT_FOUND; DUPLICATE; WORD_FULL for want of
a free pivot slot; NO_SPLIT; TABLE_FULL; WORD_FULL for want of a free lane in
the covered pivot's bucket.

Indices are ``10 + L`` bits wide, zero-extended to 14 bits in a record. A
DUPLICATE response lists the route's own index only, since the copy's bucket
is not read. Records are listed in this order: the command's route (kind 1), the route's
copy (kind 2), then for a split each moved route (kind 3) and each copy of a
staying route (kind 2) in the order of their lanes in the new bucket.

Statistics
----------

The design counts two events of the core domain from the last core reset
(from release 1.1).

.. list-table:: Counts
   :header-rows: 1

   * - count
     - event
     - the event's edge
   * - lookups
     - a key is accepted
     - the ``core_clk`` edge at which ``key_valid`` and ``key_ready`` are
       both high
   * - hits
     - a result is returned with ``res_valid`` and ``res_hit`` high
     - the ``core_clk`` edge that ends the result's cycle on the port (the
       edge after the one that launches it)

Each count is 48 bits wide, runs free and is never cleared by a read. It
wraps from ``2^48 - 1`` to 0, which takes 65 hours at one event a cycle at
1.2 GHz (78 hours at 1.0 GHz), so the control plane takes differences modulo
``2^48`` and must read the counts at least once every 65 hours. A core reset
sets both counts to 0, so a difference across a CORE_RESET response (or an
epoch that reads back as 0) is void. A management reset leaves the counts as they are.

A STATS response samples both counts at one ``core_clk`` edge, its sampling
edge, so the two counts in one response belong to the same instant. Each
count includes every event whose edge comes before the sampling edge. An
event whose edge is the sampling edge is not in this response and is in the
next one, so across successive responses every event is counted exactly
once. The sampling edge is the edge at which the sequencer takes up the
command after its decode (Specification, Statistics counters). The sampling edge falls after the command is accepted on the
configuration stream and before its header beat is offered. Lookups in flight
do not wait for it, and a result still in the pipeline at the sampling edge
counts in a later response.

.. list-table:: STATS response
   :header-rows: 1

   * - beat
     - bits 63:48
     - bits 47:0
   * - header
     - status 12, the command's tag, N = 2
     - FULL_SEEN in bit 36 and the design revision in bits 35:32 (from
       release 2.1), all other bits 0
   * - count beat 1
     - 0
     - the lookup count
   * - count beat 2 (``rsp_tlast``)
     - 0
     - the hit count

FULL_SEEN tells the control plane that the table ran out of room, without
its having to parse every response. It is 1 when the sequencer answered at
least one command WORD_FULL, TABLE_FULL or NO_SPLIT after the previous STATS
header was formed, or after the last core reset if no STATS header has been
formed since. Forming a STATS header clears the flag, so the next STATS
response reports only the full answers that came after it. The design
revision is 1 from release 2.1, and 0 in every earlier release, whose header
has 0 in bits 35:32, so a control plane can tell whether FULL_SEEN exists.
Neither field changes any other header, record or count beat, or any port.

.. list-table:: FULL_SEEN at the edges where its events meet
   :header-rows: 1

   * - case
     - outcome
   * - a full answer, then a STATS command as the next command
     - the STATS response has FULL_SEEN 1, and the STATS response after it 0
       unless a full answer came between them
   * - a STATS command, then a full answer, then a STATS command
     - the first response reports what came before it, the second has
       FULL_SEEN 1
   * - a core reset, at any edge, also the one at which a full answer is
       decided
     - FULL_SEEN is 0 after the reset, as the counts are, whatever full
       answers came before the reset
   * - a management reset
     - FULL_SEEN keeps its value, as the counts keep theirs
   * - a STATS response that a core reset cuts short (CUT)
     - the flag that its header carried is lost, and the flag is 0 after the
       reset
   * - a STATS response that a management reset discards from the response
       FIFO
     - the flag that its header carried is lost, since forming the header
       cleared it; the next STATS response reports only later full answers
   * - a STATS command that is MALFORMED (any of bits 51:0 set)
     - it is answered MALFORMED, clears nothing, and its header has 0 in
       bits 36:32
   * - two full answers with no STATS command between them
     - one STATS response with FULL_SEEN 1; the flag does not count

A STATS command takes no slot, so ``key_ready``, the latency and the lookup
rate are the same with or without it. It is executed in arrival order like
any other command and answered once the responses before it are complete. A
core reset during its response cuts the response as it cuts any other (a CUT
beat closes it).

No key can be accepted, and no result is returned, from the edge at which a
core reset is sampled until the index clear that follows it ends, and lookups
in flight at the reset are dropped uncounted. A STATS command given in the
first cycle after a core reset is therefore answered after the CORE_RESET
response, and its counts hold only the keys accepted and hits returned after
the index clear, up to its sampling edge (both 0 where no key was offered). A
STATS command given in the first cycle after a management reset alone is
answered with the counts as they run, since a management reset does not touch
them.

Stored formats
--------------

The index is 1,024 words in four 256x64 macros: ``idx[9:8]`` selects the
macro and ``idx[7:0]`` the row. Pivot slot 0 is bits 31:0 and slot 1 bits
63:32.

.. list-table:: Pivot
   :header-rows: 1

   * - bits
     - field
   * - 31:22
     - code: 0 for an unused slot; else the extension bits followed by a 1
   * - 21:10
     - VRF
   * - 9:0
     - bucket ``{partition[1:0], row[7:0]}``

A pivot of length ``p`` (10 to 19) has ``p - 10`` extension bits, which are
``dst[21:32-p]`` of the routes below it. Its code holds them in code bits
9 down to ``20 - p``, then a 1 at bit ``19 - p``, then zeros. A /10 pivot has
code ``10'b1000000000`` and a /19 pivot ``{dst[21:13], 1'b1}``.

A bucket is one row of the M macros of a partition. Lane ``n`` is bits
``32(n mod 2) + 31 : 32(n mod 2)`` of macro ``n/2``.

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:25
     - route length, 10 to 32
   * - 24:3
     - the 22 destination bits that follow the bucket's pivot, left-aligned;
       bits beyond the route length are 0
   * - 2:0
     - 0

An entry whose route is shorter than the bucket's pivot is a copy. A copy
stores a zero suffix and matches on valid alone. An unused lane is all zero.

Table rules
-----------

A route R (VRF v, prefix, length r) *falls under* a pivot P (length p) when P
has VRF v, ``p <= r`` and R's first p bits equal P's. R *covers* P when P has
VRF v, ``r < p`` and P's first r bits equal R's. R's *home* is the longest
valid pivot of its word that R falls under, and R itself lives in the home's
bucket. Where the word's two pivots are nested, every route in the shorter
pivot's bucket that covers the longer pivot has a copy in the longer pivot's
bucket. Two pivots of one VRF in one word are always nested.

A bucket counts as empty when it holds no entry other than copies.

Free buckets are taken lowest row first, and among equal rows lowest
partition first. A new pivot takes the lower free slot of its word. A new
route takes the lowest free lane of its bucket, and so does a copy.

Update commands
---------------

The update sequencer takes slots from the lookup pipeline. A slot is one cycle
with ``key_ready`` low in which the sequencer's operation travels through the
pipeline in place of a key. A slot reads (the index word and one bucket, with
the bucket's entries and the new route sorted by length), writes one bucket
row, or writes one index word.

Insert of R:

#. Read the home. If R has no home: if the word has a free slot, a new /10
   pivot of VRF v is made with a new bucket that holds R in lane 0; where the
   other pivot is of VRF v and R covers it, R's copy is also written into that
   pivot's bucket, and with no free lane there the status is WORD_FULL. With
   no free slot, WORD_FULL; with no free bucket, TABLE_FULL.
#. If R is in the home bucket, DUPLICATE.
#. If the home bucket has a free lane, R is placed there. Where the other
   pivot is nested below the home and R covers it, R's copy goes into that
   pivot's bucket; with no free lane there, WORD_FULL.
#. Else the home bucket is split (below), if the word has a free slot; else
   WORD_FULL.

Split of the home bucket ``a`` (pivot H of length h). The candidates are the
pivots Q of length q, ``h < q <= 19``, formed from the first q bits of one of
the E + 1 records (the bucket's E entries and R) whose length is at least q.
For each candidate, M is the set of records of length at least q whose first q
bits equal Q's, C the set of entries of ``a`` that cover Q, and c is 1 when R
is not in M and R covers Q. A candidate is allowed when
``|M| + |C| + c <= E``. The chosen candidate is the first allowed one in this
order of preference: R in M; then larger ``|M|``; then larger q; then the
record that gives Q comes earlier in the sort order. With no allowed
candidate the status is NO_SPLIT, and with no free bucket TABLE_FULL.

The sort order is by length, longest first; among equal lengths by lane,
lowest first, with R after the bucket's entries.

The new bucket ``b`` holds, from lane 0 up: the records of M in sort order,
then copies of the entries of C in sort order, then R's copy when c is 1. The
moved entries' lanes in ``a`` become unused, and the entries that stay keep
their lanes. R is placed only when it is in M, since a lane that the same
commit frees still serves the moved route for every lookup ahead of the
commit. Otherwise the status is SPLIT_PENDING, and the control plane sends the
insert again once it has moved the associated data.

When a SPLIT_PENDING response lists a copy of R, R is visible from the
split's index slot to keys under Q, through its copy, and to other keys only
once the insert has been sent again. The control plane therefore writes R's
associated data at the copy's index, which the placement rule gives, before
it sends the insert. The sequencer keeps R and the copy's index. If the next
command is an insert of the same R, R is placed in its home bucket without
reading or writing the copy's bucket.

The control plane sends such an insert again, or deletes the route, before
it deletes the routes left in the old bucket. Otherwise the old pivot can be
removed while the copy stands, and a later split of the new pivot's bucket
carries the copy along as if it were a route.

Copies are never doubled. An insert of R that covers the other pivot, whose
bucket already holds a copy of R's length, keeps that copy (such a copy can
only be R's) and writes only the home bucket. A delete of R that is not in
its home bucket, but whose copy stands in the other pivot's bucket (a route
left by SPLIT_PENDING and not sent again), removes the copy and returns
DELETED with the copy's record.

Delete of R: read the home, and where R covers the other pivot read that
pivot's bucket too. R is removed from its home bucket, and its copy from the
other pivot's bucket. A route that has no home, or is missing from its home,
but whose copy stands in the other pivot's bucket, loses the copy and the
status is DELETED. With neither, the status is NOT_FOUND. A bucket that becomes empty is not written: its pivot is
removed from the index word and the bucket returns to the free list.

.. list-table:: Slots taken
   :header-rows: 1

   * - command
     - slots, in commit order
   * - insert, free lane
     - read, write
   * - insert that covers the other pivot
     - read, read, write copy, write home
   * - insert with no home and a free slot
     - read, [read, write copy], new bucket, index
   * - insert with split
     - read, new bucket, old bucket, index
   * - insert sent again after SPLIT_PENDING with a copy, as the next command
     - read, write
   * - insert that covers the other pivot, whose copy is already there
     - read, read, write home
   * - delete of a route whose copy alone is left
     - read, read, write copy
   * - epoch, stats, MALFORMED
     - none
   * - delete
     - read, [read, write copy], write home or index
   * - DUPLICATE, NOT_FOUND, WORD_FULL, TABLE_FULL, NO_SPLIT
     - read; a second read only for NOT_FOUND of a route that covers the
       other pivot, and for WORD_FULL when the covered pivot's bucket has no
       free lane. DUPLICATE, WORD_FULL for want of a pivot slot, TABLE_FULL
       and NO_SPLIT take one read

The old bucket's write is left out of a split that moves no entry. The index
slot of a split directly follows the old bucket's slot.

Every command counts as one arriving command against the sustained-rate
target, a command sent again included. The most slots that one command takes
is five (an insert with no home whose copy goes into the other pivot's
bucket), which leaves 59 lookups in 64 cycles (0.922) with one command every
64 cycles. A split and its resend sent as the next command take six slots
between them (58 in 64, 0.906).

Ordering
--------

A lookup sees the table as it stood at its own slot. A split's new bucket,
old bucket and index word are written so that a key accepted before the
new-bucket slot sees the old word and old buckets, and a key accepted after
the index slot sees the new word and new buckets. Between the copy write and
the home write of an insert or delete, keys under the longer pivot already see
the change and keys under the shorter pivot do not. A lookup of a route that
is being inserted misses it (or finds a shorter route) up to its slot and hits
it after. Which of two keys in one cycle would see an update is never in
question, since one key is accepted a cycle.

The response to a command is written only after its last slot. A command
whose response cannot be written because ``rsp_tready`` is held low waits, and
so do the commands behind it; lookups continue.

Resets
------

Each reset goes through a synchronizer of its own domain that asserts at once
and releases at the third edge of its clock. Each reset also reaches the other
domain through a plain two-stage synchronizer, so a management reset never
reaches running core logic between two core_clk edges. Both FIFOs between the
clocks are reset as one unit by either reset: each side stops, tells the other
side, and clears its pointers only once it sees the other side stopped too.
The management side of the configuration FIFO stops, and ``cfg_tready``
falls, at once on either reset, through a synchronizer that asserts at once
and is fed by both reset pins, so no command is accepted after a core reset
has begun.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n`` alone
     - 40 ns
     - lookups in flight are dropped; the table is cleared; both FIFOs are
       emptied; a response cut short is closed with a CUT beat; after release
       the index is cleared in 256 cycles, then a CORE_RESET response is sent;
       commands accepted before the reset and not answered are void
   * - ``mgmt_rst_n`` alone
     - 40 ns
     - table and lookups are untouched; both FIFOs are emptied; the commands
       in flight at the core finish and their responses are dropped whole
       (at most two: one whose response is going out and the next)
   * - both
     - 40 ns each
     - as a core reset, with the response stream also reset

40 ns covers the FIFO reset handshake about twice over. Counting up to four
receiving edges for each crossing, a core reset alone takes about 15 ns
before both sides have stopped and cleared, and a management reset alone
about 18 ns. Specification, Resets derives both figures. No port accepts or offers a transfer while the
logic behind it is in reset: ``key_ready`` is low from the edge at which
``core_rst_n`` is sampled low, and ``cfg_tready`` is low while the
configuration FIFO is in reset. The response port is reset by
``mgmt_rst_n`` alone: after a core reset it keeps offering a beat that it had
offered until the beat is taken, and then closes a cut response with a CUT
beat. A configuration packet that a core reset cuts is dropped up to its
last beat. The configuration source is reset with ``mgmt_rst_n``, so after a
management reset the first beat taken starts a new packet.

The CORE_RESET response is written to the response FIFO at the edge at which
the index clear ends. A management reset drops it when that reset, or the
FIFO reset handshake that follows it, is still under way at that edge, and
also when the management reset comes after that edge but before the response
is taken. A management reset that has ended, with its handshake, before the
clear ends leaves the response to be sent.

Partition interface
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low, synchronous
   * - ``lookup_valid``
     - in
     - 1
     - an operation for this partition
   * - ``lookup_op``
     - in
     - 2
     - 0 lookup, 1 read, 2 write
   * - ``lookup_row``
     - in
     - 8
     - bucket row
   * - ``lookup_suffix``
     - in
     - 22
     - key bits following the pivot, left-aligned
   * - ``lookup_plen``
     - in
     - 4
     - pivot length minus 10
   * - ``match_valid``
     - out
     - 1
     - result of a lookup or read
   * - ``match_hit``
     - out
     - 1
     -
   * - ``match_lane``
     - out
     - L
     -
   * - ``match_length``
     - out
     - 6
     -
   * - ``update_valid``
     - in
     - 1
     - a beat for this partition
   * - ``update_op``
     - in
     - 1
     - 0 row beat, 1 new entry
   * - ``update_beat``
     - in
     - 3
     - row beat number, 0 to M-1
   * - ``update_data``
     - in
     - 64
     - macro word (row beat) or entry in bits 31:0 (new entry)
   * - ``readback_valid``
     - out
     - 1
     -
   * - ``readback_beat``
     - out
     - 4
     - rank of the record, 0 to E
   * - ``readback_data``
     - out
     - 64
     - bits 35:32 lane (15 for the new entry), bits 31:0 entry
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four chains

Every input is registered at the partition's edge, and every output comes
from a register. A lookup or read given at edge t has its row address taken by
the macros at t+1, the row registered at t+2, lane results at t+3 and
``match_*`` valid after edge t+4. A write given at edge t writes the staged
row at t+1. Row beats load the staged row, beat n into macro n's word, and
must arrive before the write is given. A read also sorts the row's E entries
and the new entry by length and returns the E + 1 records on
``readback_*``, rank 0 (longest) first, one a cycle, starting a fixed number
of cycles after the read. Invalid entries sort last. The entry sorted is that
of the last new-entry beat given no later than the edge after the read. A
read given fewer than E + 1 edges after the previous read restarts the record
stream at rank 0, and the previous read's stream ends with the records already
sent.

``match_lane`` and ``match_length`` are 0 whenever ``match_hit`` is 0, and
bits 63:36 of ``readback_data`` are always 0.

An operation given at the edge at which ``core_rst_n`` is first sampled low
is taken: a write still writes its row, but a lookup or a read gives no
result. Operations given while the partition is in reset are ignored, and
neither the staged row nor the new entry is kept over a reset.
