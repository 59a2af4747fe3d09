Verification
============

The design is verified at its ports by the testbenches in ``tb/``. Each runs
on the RTL in ``rtl/`` with the SRAM model ``tb/fakeram_256x64.sv`` and the
clock-gate cell's model from the kit, but the scan shift, which runs on the
routed netlist.

.. list-table::
   :header-rows: 1

   * - testbench
     - level
     - what it checks
     - run by
   * - ``alpm_tb``
     - ``alpm_top``
     - every result and response against its own model of the table, in the runs
       ``cases``, ``workload``, ``update_streams``, ``random`` (seeds 1 and
       2), ``directed``, ``resets``, ``reset_sweep``, ``backpressure``,
       ``partitions``, ``stats`` and ``full_seen``, and the sustained rate
       with its late bounds (below)
     - the sign-off command's bench check, in Verilator
   * - ``alpm_partition_tb``
     - ``alpm_partition``
     - lookups, updates, readback and the sort order against its own table
       model (seeds 1 to 3)
     - the sign-off command's bench check, in Verilator
   * - ``alpm_xcheck_tb``
     - ``alpm_top``
     - no control output unknown after reset, from an unknown start and
       from random two-state starts
     - ``make ci``, in the simulator
   * - ``alpm_stats_wrap_tb``
     - ``alpm_top``
     - both statistics counts across the 48-bit wrap
     - ``make stats-wrap``, in Verilator
   * - ``alpm_bucket_memory_compare_tb``
     - ``alpm_bucket_memory``
     - the wide-memory derivative's bucket memory against the standard one,
       cycle by cycle (below)
     - ``make bucket-compare``, in Verilator
   * - ``alpm_scan_shift_tb``
     - routed netlist
     - a shift through every scan chain
     - ``make scan-shift``, in Verilator
   * - ``alpm_reset_phase_tb``
     - ``alpm_top``
     - the ports' reset rules with each reset placed at every phase of both
       clocks (below)
     - ``make reset-phase``, in the simulator and in Verilator

Sustained rate
--------------

The rate target is one lookup a cycle, and at least 0.9 a cycle while one
command arrives every 64 cycles of ``core_clk``, splits included. Every
command counts as one arrival (Interface, Update commands). The runs
``workload`` and ``update_streams`` of ``alpm_tb`` measure it with a key
offered in every cycle and ``rsp_tready`` held high. Their commands follow a
schedule in which each command has a due cycle, 64 edges of ``core_clk``
after the one before. A command is put on the configuration port at the first
``mgmt_clk`` edge after its due cycle, whether or not the responses before it
have come, and is held there until it is taken. The rate of a schedule is the
number of keys accepted from its first due cycle until its last response,
divided by the cycles in that time.

A slice that serves commands more slowly than they arrive builds a queue that
grows with every command, while the keys still flow between its slots, so the
rate alone does not show it. Every command of a schedule is therefore held to
two bounds, and a command taken or answered later fails the run.

.. list-table:: Late bounds
   :header-rows: 1

   * - event
     - latest, after the due cycle
     - at 833 ps
     - at 1.0 ns
   * - the command's beat taken
     - the second ``mgmt_clk`` edge
     - 2 edges
     - 2 edges
   * - the response's header beat taken
     - 68 ``core_clk`` cycles and 7 ``mgmt_clk`` cycles
     - 89.0 cycles
     - 85.5 cycles

The first ``mgmt_clk`` edge after the due cycle puts the beat on the port and
the second takes it, because ``cfg_tready`` is low only while a last beat
waits for room in the command FIFO (Interface, Configuration packets), and a
slice that finishes each command before the next one is due holds no more
than two. The response bound adds up the longest time of each step from the
due cycle to the take of the header. The crossings are counted as in
Specification, Clocks and resets, where a synchronizer's output is seen two
edges after it changes and acted on at the next edge. The sequencer's share
is the 64 cycles between arrivals. A command that takes longer delays every
command behind it, and a stream of such commands is answered later and later
without limit.

.. list-table:: Response bound
   :header-rows: 1

   * - step
     - ``core_clk`` cycles
     - ``mgmt_clk`` cycles
   * - the beat put on the port and taken
     -
     - 2
   * - the beat written into the command FIFO
     -
     - 1
   * - the write pointer seen and the command loaded from the FIFO
     - 3
     -
   * - the command accepted by the sequencer
     - 1
     -
   * - the sequencer's work, up to the edge that writes the header into the
       response FIFO
     - 64
     -
   * - the write pointer seen and the header loaded into the response port
     -
     - 3
   * - the header taken
     -
     - 1
   * - total
     - 68
     - 7

In a schedule, as in every other run, each result and response is checked
against the testbench's model. Each command's status is checked as well, and
so is the number of cycles with ``key_ready`` low over the schedule, which
must equal the sum of its commands' slots (Interface, Update commands, Slots
taken). Each schedule prints its commands, the cycles from its first due
cycle to its last response, the latest take and the latest response against
their due cycles with the bounds, the number taken late and answered late,
and the keys accepted over the cycles.

``workload`` fills 18 words of one VRF, each with a full bucket in one of
three shapes: an insert that joins four moved routes under the
new /19 pivot, a /11 that covers the new pivot, so that its split commits
without it (SPLIT_PENDING), and an insert whose split moves a /11's copy with
the routes. After 2,048 cycles of lookups alone, which give
``lookup_rate_permille``, and one STATS command, its schedule holds the 18
inserts, each of which splits its bucket, with each of the six inserts left
pending sent again as the next command. That is 24 commands and 84 slots. The
run prints ``latency_cycles``, ``lookup_rate_permille``,
``update_rate_permille`` (the schedule's rate) and ``split_count``, and fails
on a latency over 10 cycles, a rate below 1,000 permille alone or 900 with
updates, or fewer than 16 splits. A STATS command after the schedule must
return the counts seen at the ports.

``update_streams`` fills 48 words (``+stream_words`` sets another number).
Word ``t`` belongs to VRF ``t mod 5`` and lies in index word ``i = (600 + 7t)
mod 1024``. With ``base = (i XOR VRF) << 22``, its /10 bucket is filled by the
eight /24 routes ``base | g << 16 | m << 8`` for ``g`` of 1 and 2 and ``m``
from 0 to 3. Four schedules follow, each with one command for every word in
turn.

.. list-table:: Schedules of ``update_streams``
   :header-rows: 1

   * - schedule
     - command for word ``t``
     - outcome
     - slots
   * - splits
     - insert ``base | 1 << 16 | 9 << 8``/24
     - INSERTED, with a /19 pivot and a new bucket that holds four moved
       routes and the new one
     - read, new bucket, old bucket, index
   * - copies
     - insert ``base``/12
     - INSERTED in the /10 bucket, with a copy in the /19 bucket
     - read, read, write copy, write home
   * - covering deletes
     - delete ``base``/12
     - DELETED, with its copy
     - read, read, write copy, write home
   * - inserts without a home
     - insert ``base``/12, once the four routes with ``g`` of 2 are deleted
       outside the schedules, which empties the /10 bucket and removes its
       pivot
     - INSERTED, with a new /10 pivot and bucket, and a copy in the /19
       bucket
     - read, read, write copy, new bucket, index

The splits schedule also fails unless every insert splits. Each schedule
fails on a rate below 900 permille.

Results
~~~~~~~

Both runs pass on the RTL of commit 4dbb94d (Verilator 5.046), with every
command taken at the second ``mgmt_clk`` edge. The backlog that they showed
on the sequencer before its rework, and the planted faults that check their
late checks, are in the run record Sequencer command timing.

.. list-table:: ``workload`` and ``update_streams`` at 4dbb94d
   :header-rows: 1

   * - schedule
     - commands
     - rate at 833 ps (permille)
     - latest response at 833 ps (cycles, bound 89.0)
     - rate at 1.0 ns (permille)
     - latest response at 1.0 ns (cycles, bound 85.5)
   * - ``workload``
     - 24
     - 946
     - 80.8
     - 946
     - 77.1
   * - splits
     - 48
     - 937
     - 81.0
     - 937
     - 77.1
   * - copies
     - 48
     - 937
     - 84.0
     - 937
     - 79.6
   * - covering deletes
     - 48
     - 937
     - 84.0
     - 937
     - 79.6
   * - inserts without a home
     - 48
     - 921
     - 66.0
     - 921
     - 64.6

Reset phase bench
-----------------

The reset phase bench asserts ``core_rst_n`` alone, ``mgmt_rst_n`` alone and
both together at a grid of phases against both clocks, each for the 40 ns
minimum of Interface, Resets. A point places the reset's fall a given time
after a rising edge of ``core_clk`` and a given time after a rising edge of
``mgmt_clk``. The ``core_clk`` offsets are 1, 83, 167, 250, 333, 416, 418,
500, 583, 666, 750 and 832 ps, and the ``mgmt_clk`` offsets are 1, 100 to
1,200 in steps of 100, 1,249, 1,251, 1,300 to 2,400 in steps of 100 and
2,499 ps. That gives 336 points a kind and 1,008 in all, none closer than
1 ps to an edge of either clock. The phase is set by lengthening one low
phase of ``mgmt_clk`` before each point, so no cycle is ever shortened.
Because 40 ns is 16 ``mgmt_clk`` cycles and 48 ``core_clk`` cycles plus
16 ps, each release lands at the fall's ``mgmt_clk`` phase and 16 ps later in
the ``core_clk`` phase, so the releases are swept as well.

Traffic runs through every point. A key is offered in every cycle, and since
the table stays empty each result is a miss that returns the key's VRF. The
configuration stream carries epoch commands, one every fourth ``mgmt_clk``
cycle, and from just before a point's fall a beat is held on the port until
it is taken after the release. ``rsp_tready`` stays high. An epoch response
returns the register's value before its own command, so the order in which
the commands ran across a reset can be read back.

.. list-table:: Checks of the reset phase bench
   :header-rows: 1

   * - rule
     - checked
   * - ``key_ready`` low while ``core_rst_n`` is low
     - at both edges of both clocks
   * - ``cfg_tready`` low while either reset pin is low
     - at both edges of both clocks
   * - ``rsp_tvalid`` low while ``mgmt_rst_n`` is low
     - at both edges of both clocks
   * - no key and no configuration beat taken with its reset pin low
     - at each rising edge of the port's clock
   * - one result exactly 9 edges after each key, none for a key that a
       core reset cut, and each result a miss with the key's VRF
     - at each rising edge of ``core_clk``
   * - an EPOCH response returns the value of the command before it; after
       a core reset the first returns 0, and after a management reset alone
       it returns the last answered value or that of a command the reset cut
     - at each response beat
   * - before CORE_RESET only commands taken before the core reset answer,
       and every core reset gives exactly one CORE_RESET
     - at each response beat
   * - a beat is taken within 100 ns of the release, and its command is
       answered
     - once a point
   * - the first key after a core reset is taken 256 to 280 edges after
       the release (the index clear)
     - once a point
   * - no unknown on ``key_ready``, ``cfg_tready``, ``rsp_tvalid`` and
       ``res_valid``
     - at both edges of both clocks

A point that breaks any rule is missed. The bench writes the reset pins in
one of two styles. In the timed style a pin is written when a delay ends. With
``+zero_delay`` the pin is written after a ``#0``, as a bench does that first
moves a reset clear of its sampling points and finds nothing to move. A
correct simulator gives the same answer in both styles. ``+kind``,
``+core_offset`` and ``+mgmt_offset`` run one point, and ``+dump=FILE``
writes a VCD file of it.

``make reset-phase`` runs the sweep in both styles in the simulator and in the
timed style in Verilator, and fails on any miss. It also runs Verilator in
the zero-delay style and the minimal case of its fault, and logs those
without judging them (below). ``make reset-phase-fault`` plants two faults in
a copy of the RTL, each of which must fail the sweep. ``make
reset-phase-wave`` dumps one point at the timing of release 2.1's known
limit (Release notes, Release 2.1) from both simulators. Each writes to
``build/reset_phase/``.

Results
~~~~~~~

The figures are those of the run record Reset phase sweep.

.. list-table:: Reset phase sweep at 833 ps and 2.5 ns, 40 ns resets
   :header-rows: 1

   * - simulator, pin writes
     - core alone
     - management alone
     - both
     - missed
   * - the simulator, timed
     - 336 passed
     - 336 passed
     - 336 passed
     - 0 of 1,008
   * - the simulator, after ``#0``
     - 336 passed
     - 336 passed
     - 336 passed
     - 0 of 1,008
   * - Verilator 5.046, timed
     - 336 passed
     - 336 passed
     - 336 passed
     - 0 of 1,008
   * - Verilator 5.046, after ``#0`` (not judged)
     - 0 passed
     - 336 passed
     - 336 passed
     - 336 of 1,008

In every passing run the configuration port took its first beat at most
15.8 ns after a core reset's release and 20.0 ns after the release of a
management reset, alone or with the core reset, and the first key came 260
edges after a core reset's release. Each run took 59,020 keys and checked
52,962 results. The rest were cut by a core reset or were still in flight at
the end.

The RTL clears the intake reset synchronizer of the management link at once
on either pin. The miss of release 2.1's known limit is a fault of Verilator
5.046 and is met only when a reset pin is written after a ``#0``. Verilator
does not evaluate the link's ``intake_reset_n = core_rst_n && mgmt_rst_n``
again in that time step, so the synchronizer's clear and the fall of ``cfg_tready``
wait for the next event of the simulation. In the zero-delay style every
core-alone point is missed at the first clock edge after the fall, where
``cfg_tready`` is still high. At 32 points that edge is the rising edge of
``mgmt_clk`` and the port takes a beat under reset. They are the points with
no edge of ``core_clk`` between the fall and that edge, 8 of the 12 at the
timing of that known limit (``core_rst_n`` falling 100 ps before a
``mgmt_clk`` edge). A management reset is seen in time even then, because
``mgmt_reset`` comes from a synchronizer that ``mgmt_rst_n`` clears directly,
and ``cfg_tready`` falls through the handshake's ``active``.

.. list-table:: One point in the zero-delay style, ``core_rst_n`` 167 ps after a ``core_clk`` edge and 100 ps before a ``mgmt_clk`` edge (``make reset-phase-wave``)
   :header-rows: 1

   * - time from the fall
     - the simulator
     - Verilator 5.046
   * - 0 ps
     - ``intake_reset_n`` 0, synchronizer stages 000, ``cfg_tready`` 0
     - ``intake_reset_n`` traced 0, stages and ``cfg_tready`` unchanged
   * - 100 ps, ``mgmt_clk`` rises
     - no beat taken
     - stages 000 and ``cfg_tready`` 0 only now, and the beat on the port is
       taken (``beat_loaded`` 1)

The minimal case ``tests/simulator/zero_delay_clear.sv`` holds the same
structure in 69 lines: two pins ANDed in one module clear a stage in another,
and one pin falls after a ``#0``, 100 ps before a clock edge. The simulator,
Icarus Verilog 13.0 and Verilator 5.032 give ``ready`` 0 at that edge, and
Verilator 5.046 gives 1. Without the ``#0`` Verilator 5.046 gives 0 too.
Verilator 5.046's release notes list its new scheduling of ``#0`` delays,
and with ``--no-sched-zero-delay`` a ``#0`` at run time is an error.

Release 2.1's testbench met the same fault in its ``reset_sweep`` run at
833 ps, where its reset task's wait was a ``#0``, and stopped in Verilator
5.046 with ``cfg_tready`` high under a core reset at 25,119.1 ns. The
testbench now writes its reset pins only after a positive delay (Testbench
faults at 833 ps), and the zero-delay style stays covered here.

.. list-table:: Planted faults (``make reset-phase-fault``, the simulator, timed writes)
   :header-rows: 1

   * - fault in a copy of the RTL
     - points missed
     - rules broken
   * - the intake reset without its ``core_rst_n`` term
     - 336 of 1,008, every core-alone point
     - ``cfg_tready`` high under reset, beat taken under reset
   * - ``sync_reset`` cleared on the clock only
     - 1,008 of 1,008
     - all port rules, results, the epoch order and the first command
       after release

With the first fault, ``make reset-phase`` fails in each judged run with 336
of 1,008 points missed. The sweep was not run on a netlist, at other clock
periods or with resets longer than the minimum, and a fall in the same time
step as a clock edge is left out, since the RTL cannot define which comes
first.

Commands in flight at a management reset
----------------------------------------

The management link offers the next command once the header of a response
has been taken, so a management reset can meet two commands at the core,
the one whose response is going out and the next one, which the sequencer
has already taken. Both must finish, and both responses must be dropped
whole (Interface, Resets). The ``resets`` run of ``alpm_tb`` meets this case
twice, each time with a 40 ns management reset alone.

While ``rsp_tready`` is low, the response FIFO's 16 words and the beat
offered at the port hold 17 beats. The run holds ``rsp_tready`` low and sends
EPOCH commands, whose responses have one beat, then an insert of a new /16,
whose response has two, and a delete of a /12 that covers the /19 pivot of
its word and has a copy in that pivot's bucket. The delete takes read, read,
write copy and write home, which makes it one of the longest commands. The
reset falls 200 ps before a ``mgmt_clk`` edge, where it is released soonest.

.. list-table:: Two commands in flight at a management reset
   :header-rows: 1

   * - EPOCH commands ahead
     - state at the reset
     - slots before the reset
   * - 16
     - the insert's header has been taken and its record beat waits, and the
       delete waits in the sequencer's command register
     - 3
   * - 15
     - the insert's response is in the response FIFO, and the delete has
       taken its slots and its header waits
     - 7

Before the reset the run counts the cycles with ``key_ready`` low, which
must equal the slots in the table. After it ``rsp_tready`` is high, and a
response beat in the next 200 cycles fails the run. Both commands must have
run, since the reset emptied the command FIFO behind them. The model takes
the delete as its lost response would have given it, and an insert of the
/16 must then return DUPLICATE and an insert of the /12 INSERTED with its
copy. The next EPOCH command must return the value of the last one ahead of
the insert, and the keys that follow are checked against the model.

In the first case the delete starts when the reset frees the insert's record
beat, and its header comes 60 cycles later. The core side of the link stays
stopped for 68 cycles at 833 ps and for 56 at 1.0 ns. At 833 ps the header
therefore falls inside the stop, where the FIFO reset drops it. At 1.0 ns it
comes 4 cycles after the core side has reopened, and only the core port's
own drop of the command in flight keeps it off the stream. These cycles come
from a copy of the testbench that prints the core port's state, on the RTL
of commit 26be845.

.. list-table:: The twelve runs of ``alpm_tb`` with this case (Verilator 5.046)
   :header-rows: 1

   * - RTL
     - 833 ps
     - 1.0 ns
   * - 26be845
     - all pass
     - all pass
   * - 26be845 with a core port that never marks the command in flight to
       drop
     - all pass
     - ``resets`` fails in the first case, where the delete's DELETED
       response comes after the reset with no command outstanding
   * - 26be845 with the core port of cacde3c, which offers a command only
       after the whole previous response
     - ``resets`` fails in the first case, where the delete is lost and the
       /12 is still present
     - ``resets`` fails in the same way

Routes with no home
-------------------

An insert or a delete of a route with no home takes the word's other pivot
as the one whose bucket may hold the route's copy (Interface, Update
commands). Every new pivot takes the lower free slot, so a word whose only
pivot stands in the lower slot is met only after the upper slot has been
freed. The ``directed`` run builds one in the word of its /19 pivot in the
lower slot. Once the /18 under the /10 of the upper slot is deleted, the two
routes left in the /10 bucket are deleted, which removes that pivot. A /12
of the same VRF that covers the /19 then has no home. Its insert must take
five slots and give a new /10 bucket and a copy in the /19 bucket, and keys
under the /19 that match none of its routes must hit the copy. Its delete
must take four slots, and a second delete must read the /19 bucket and
return NOT_FOUND in two slots.

The ``full_seen`` run puts a /10 of VRF 0 into every index word, so all
1,024 buckets are in use. An insert of another VRF's /10 then has no home
and a free pivot slot, and must return TABLE_FULL in one slot. A key under
every /10 and keys under the refused route are then checked against the
model, one /10 is deleted, and the same insert must take the freed bucket
in three slots.

Each case was run on copies of the RTL of commit e1fec0a with one change in
``alpm_sequencer``, in Verilator 5.046 at 833 ps and 1.0 ns. Every copy gave
the same results at both periods.

.. list-table:: The twelve runs of ``alpm_tb`` on changed copies of the RTL
   :header-rows: 1

   * - change
     - testbench of e1fec0a
     - testbench with these cases
   * - none
     - all pass
     - all pass
   * - ``other_high`` taken as 1 for a route with no home, so the upper
       slot is read as the other pivot (mutant 1 of the mutant draw of
       ``alpm_top_1200``)
     - all pass
     - ``directed`` fails with 12 errors: the insert takes three slots and
       writes no copy, eight keys under the /19 miss, the delete takes three
       slots and the second delete one
   * - ``free_found`` taken as 1 in the TABLE_FULL test of an insert with
       no home, so the insert takes a bucket that is in use
     - ``cases`` fails with 17 errors and ``full_seen`` with 10
     - ``cases`` fails with 17 errors and ``full_seen`` with 47, among them
       keys under the refused route that hit
   * - ``home_target`` alone loaded from ``free_bucket`` at TABLE_FULL, as
       mutant 107 of the draw changes it
     - all pass
     - all pass

Mutant 107 changes only ``home_target``, which selects the bucket that the
home row is written to. Every command that reaches the home row's write
loads ``home_target`` on its way there (in DECIDE or PASS_END), so the value
left by TABLE_FULL is never used for a write and no port shows it. The proof
``home_target`` of ``make mutant-proofs`` shows that it changes no port.

Split responses
---------------

The testbench keeps the pivot of every bucket in use, a /10 for a bucket
made by an insert with no home and the chosen candidate for a split's new
bucket. For an insert whose home bucket is full it applies the split rule of
Interface, Table rules to the bucket's eight entries and the new route. From
the rule it predicts the status (WORD_FULL, NO_SPLIT, TABLE_FULL, INSERTED
or SPLIT_PENDING), the new bucket, the number of record beats in the header
and every record, with its kind and both indexes, in the order of Interface,
Response packets. The model then moves the routes and places the copies as
predicted. A response that splits a home with a free lane fails the run. So
does a probe after a management reset that finds its route in a bucket that
the model does not hold, unless the split rule places it there. The
testbench of 0207101 took the kinds and indexes of a split's records from
the response and checked only their order in the new bucket, so a moved
route given as a copy, or an allowed candidate other than the rule's, was
not seen at the split.

Each change below was made in a copy of the RTL of 0207101, and the twelve
runs were made in Verilator 5.046 at 833 ps and 1.0 ns. On the RTL itself
all twelve pass at both periods with this testbench.

.. list-table:: The twelve runs on changed copies of the RTL
   :header-rows: 1

   * - change in the copy
     - testbench of 0207101
     - this testbench
   * - ``cover_here`` inverted in ``alpm_split_pass`` for every response
       slot and home lane, so that moved routes are given as copies
     - nine runs fail, all but ``backpressure``, ``reset_sweep`` and
       ``full_seen``. ``directed`` passes its first four splits and fails
       at the fifth.
     - the same nine runs fail, each first at a split's own response
   * - the same for response slot 0 and home lane 1 only (mutant 4 of the
       mutant draw of ``alpm_top_1200``)
     - passes in the mutant draw, at 833 ps
     - all pass
   * - the split search's score ranks the member count above the new
       route's membership
     - ``cases`` fails
     - ``cases`` fails, and ``random`` seed 2 at 833 ps and seed 1 at
       1.0 ns, with the status of a split that leaves the route out
   * - a tie between sources kept by the later one
     - ``cases`` fails
     - ``cases`` fails

Mutant 4 cannot be seen at the ports, because slot 0 of a split's records
always holds the new route's record or its copy's, which replace what the
pass gives that slot. A split that places neither cannot occur. Let L be the
shorter of the new route's length and 19. If the candidate made of the
route's first L bits is allowed, the chosen candidate holds the route. If it
is refused, the bucket's eight entries all lie under it or cover it. An
entry that covers it is a prefix of the route, so every candidate formed
from that entry holds the route. A candidate without the route is therefore
formed from an entry under it and is longer than L, so L is the route's
length and the route covers the candidate. A route of the home pivot's own
length is never a member and covers every candidate. No proof of this has
been run.

Testbench faults at 833 ps
--------------------------

Release 2.1's testbench ``alpm_tb`` (commit ef194c8) failed four of its
eleven runs at 833 ps in Verilator 5.046 and three in the simulator, on two
faults of its own, and passed every run at 1.0 ns. Both faults are mended,
and every run now passes at both periods in the sign-off command's bench
check and in the simulator. The RTL was not changed.

The STATS check takes the two counts that a STATS response returns and
looks for one edge, from the edge after the command was taken to the edge
at which its header was taken, at which the testbench's own counts equal
both. That edge must not come before the edge found for the previous
response. The testbench records the counts for an edge at its
``core_tick``, 20 ps before the edge. Release 2.1's testbench recorded them
only while a STATS response was awaited, so a command taken at a
``mgmt_clk`` edge that fell between a ``core_tick`` and its ``core_clk``
edge found the first edge of its window unrecorded, and the check failed
with "STATS edges A to B lie outside the bench's count history (A + 1 to
C)". At 1.0 ns every ``mgmt_clk`` edge lies at 0 or 500 ps of a
``core_clk`` cycle, while at 833 ps the two clocks drift through that 20 ps
by 1 ps every ``mgmt_clk`` cycle. The counts are now recorded at every
``core_tick``, and the last four edges are kept while no STATS response is
awaited, so the first edge of each window is held whatever the phase at
which the command is taken. A core reset empties the history as it clears
the counts. The window and both rules are those of release 2.1.

The reset task moves each reset edge clear of the clocks' sampling points
and then waits until it. Where nothing had to be moved, that wait was a
``#0``, and Verilator 5.046 then evaluates the management link's intake
reset only at the next event (Reset phase bench), so ``cfg_tready`` was
seen high under a core reset in ``reset_sweep`` and ``full_seen``. The
reset pins are now written only when a positive delay ends. A test that
waits before a reset passes its wait to the reset task, which adds it to
the start before moving the start clear of the edges, so each reset edge
falls where it fell before. The task fails the run when a write would
follow a zero delay. The zero-delay style stays covered by the reset phase
bench, whose ``+zero_delay`` runs are not changed. ``+reset_log`` prints
each reset edge with its time after the last rising edge of each clock.

.. list-table:: Runs of ``alpm_tb`` at 833 ps (run record Testbench at 833 ps)
   :header-rows: 1

   * - run
     - ef194c8, Verilator 5.046
     - ef194c8, the simulator
     - mended, both
   * - ``workload``
     - 1 error, STATS window
     - passed
     - passed
   * - ``random``, seed 1
     - 1 error, STATS window
     - 1 error, STATS window
     - passed
   * - ``reset_sweep``
     - 2 errors, STATS window and ``cfg_tready`` high under a core reset
     - passed
     - passed
   * - ``stats``
     - passed
     - 1 error, STATS window
     - passed
   * - ``full_seen``
     - 5 errors, STATS window (3) and ``cfg_tready`` high under a core
       reset (2)
     - 3 errors, STATS window
     - passed
   * - the six other runs
     - passed
     - passed
     - passed

The two simulators meet the STATS window in different runs, because their
random numbers differ, and so do the phases at which commands are taken.
The mended testbench prints the workload run's figures as before: latency
9, 1,000 lookups per thousand cycles alone and 940 with updates, and 18
splits. With it, coverage and the mutant draw of ``alpm_top_1200`` pass at
833 ps on the sources, with 99.4% of lines and 98.5% of branches covered
and 27 of 30 and 18 of 20 control mutants caught.

The STATS check still fails on a wrong count. ``make check-faults
FAULT_CASES=bench-stats`` patches each fault below into a copy of ``rtl/``,
builds the testbench on it in Verilator and runs ``stats`` and
``full_seen`` at 833 ps (``make bench-faults``). The copy without a fault
passes.

.. list-table:: Planted STATS faults
   :header-rows: 1

   * - fault in a copy of the RTL
     - first error of the STATS check
   * - the lookup count's beat one above its snapshot
     - ``STATS gave 1 lookups and 0 hits; no edge from 579 to 599 has them``
   * - the hit count's snapshot taken one edge after the lookup count's
     - ``STATS gave 60 lookups and 28 hits; no edge from 693 to 713 has them``
   * - both snapshots taken one edge after the header is loaded, so that the
       lookup beat takes the previous response's snapshot
     - ``STATS gave 0 lookups and 28 hits; no edge from 693 to 713 has them``

Reset sweep phases
~~~~~~~~~~~~~~~~~~

``reset_sweep`` takes an insert command and then asserts one reset a delay
after the ``mgmt_clk`` edge that took it, at 14 points for each reset at
833 ps and 16 at 1.0 ns. The delay of point *n* is 2.5 ns times *n* plus a
tenth of (3\ *n* mod 10), and the reset task then moves the edge 60 ps on
while it lies within 5 ps after or 40 ps before a rising edge of either
clock. Each reset is released 40 ns later, with the same moves. The table
gives each fall in ps after the last rising edge of ``core_clk`` and of
``mgmt_clk``, from ``+reset_log`` in Verilator 5.046, in release 2.1's
testbench (with the same print added to a copy) and in the mended one.
Both give the same 57 reset edges at the same times at 833 ps, and the
same 65 at 1.0 ns, and so do the simulator's runs, whose traffic and
hence times differ from Verilator's. Every release falls 16 ps later
than its fall in the ``core_clk`` cycle and at the same ``mgmt_clk``
phase.

.. list-table:: ``reset_sweep`` reset falls at 833 ps, ps after ``core_clk`` and ``mgmt_clk``
   :header-rows: 1

   * - point
     - delay (ns)
     - ``core_rst_n``, ef194c8
     - ``core_rst_n``, mended
     - ``mgmt_rst_n``, ef194c8
     - ``mgmt_rst_n``, mended
   * - 0
     - 0.00
     - 613, 60
     - 613, 60
     - 153, 60
     - 153, 60
   * - 1
     - 3.25
     - 193, 750
     - 193, 750
     - 88, 750
     - 88, 750
   * - 2
     - 6.50
     - 361, 1500
     - 361, 1500
     - 89, 1500
     - 89, 1500
   * - 3
     - 9.75
     - 45, 2310
     - 45, 2310
     - 91, 2250
     - 91, 2250
   * - 4
     - 10.50
     - 505, 500
     - 505, 500
     - 93, 500
     - 93, 500
   * - 5
     - 13.75
     - 660, 1250
     - 660, 1250
     - 97, 1250
     - 97, 1250
   * - 6
     - 17.00
     - 61, 2000
     - 61, 2000
     - 102, 2000
     - 102, 2000
   * - 7
     - 17.75
     - 197, 250
     - 197, 250
     - 107, 250
     - 107, 250
   * - 8
     - 21.00
     - 738, 1000
     - 738, 1000
     - 114, 1000
     - 114, 1000
   * - 9
     - 24.25
     - 143, 1750
     - 143, 1750
     - 122, 1750
     - 122, 1750
   * - 10
     - 25.00
     - 372, 60
     - 372, 60
     - 190, 60
     - 190, 60
   * - 11
     - 28.25
     - 172, 750
     - 172, 750
     - 140, 750
     - 140, 750
   * - 12
     - 31.50
     - 31, 1500
     - 31, 1500
     - 132, 1500
     - 132, 1500
   * - 13
     - 34.75
     - 172, 2250
     - 172, 2250
     - 125, 2250
     - 125, 2250

The other runs that assert resets (``cases``, ``resets``, ``partitions``,
``stats`` and ``full_seen``) also give every reset edge at the same time as
before, in both simulators and at both periods.

The statistics wrap bench ``alpm_stats_wrap_tb`` forces both counts inside
the top to five events below 2^48 and takes three STATS responses: at the
preloaded counts, after three keys, and after nine more keys, the last
ones across the wrap. Every third key misses the one /16 in the table. Each
header must be as Interface, Statistics gives it, with status 12, the
command's tag, N = 2, design revision 1 and every other bit 0. FULL_SEEN
must follow the bench's own record of the answers before it, which gives 0
here, since the bench causes no full answer. The counts must be 2^48 - 5,
2^48 - 2 and 7 lookups and 2^48 - 5, 2^48 - 3 and 3 hits, and the hits seen
at the result port must match. Release 2.1's bench expected release 2.0's
header, without the design revision, and stopped at the first header. Two
planted counter faults in a copy of the RTL (``STATS_WRAP_RTL``), a count
that wraps at 47 bits and one that saturates at 2^48 - 1, fail it at the
count check after the wrap (``make check-faults FAULT_CASES=stats-wrap``).

Derivative clock latency
------------------------

The top's taps are balanced to release 3.0's partition latency, so the
wide-memory derivative's partition must keep it within 10 ps at SS, TT and
FF (Specification, What stays equal). ``make view-latency`` reads the
``core_clk`` clock tree paths of each timing view, ``min_clock_tree_path``
and ``max_clock_tree_path`` (rise), in ``build/alpm_partition_wide`` and in
release 3.0's ``build/alpm_partition``, and takes each view's midpoint of
the two. Both views are read at the slew that the routed top gives each of
the four partition clock pins, because the taps were balanced at that slew.
The slews come from ``build/alpm_top/final.odb`` with its sign-off run's
extraction, timed through release 3.0's views without derates (30.9 ps at
``u_partition_0`` and 21.2 ps at ``u_partition_3`` at SS). Each table is
interpolated linearly in slew. At each corner the check prints the clock
pin where the two midpoints lie furthest apart, and it fails where they
differ by more than 10 ps. A missing view, table or index, or a table entry
that is not a number, also fails it.

The first row reads release 3.0's views against themselves (``make
view-latency LATENCY_VIEWS=build/alpm_partition``). ``make check-faults
FAULT_CASES=view-latency`` runs the next four on copies of release 3.0's
views in place of the derivative's. The last row is the derivative's views
of its present layout (routed DEF 424a1699).

.. list-table:: View midpoints against release 3.0's (ps)
   :header-rows: 1

   * - views read as the derivative's
     - SS
     - TT
     - FF
     - result
   * - release 3.0's
     - +0.0
     - +0.0
     - +0.0
     - PASS
   * - release 3.0's, every table 5 ps later (clean copy)
     - +5.0
     - +5.0
     - +5.0
     - PASS
   * - release 3.0's, every table 15 ps later
     - +15.0
     - +15.0
     - +15.0
     - FAIL
   * - 5 ps later, the typical view without its ``max_clock_tree_path``
     - +5.0
     - none
     - not read
     - FAIL
   * - 5 ps later, the fast view left out
     - not read
     - not read
     - not read
     - FAIL
   * - the derivative's, ``build/alpm_partition_wide``
     - -7.0
     - -4.9
     - -4.2
     - PASS

Derivative bucket memory
------------------------

The wide-memory derivative's bucket memory must give the same row registers
as the standard one at every edge (Specification, Wide-memory derivative,
Bucket memory). The testbench ``alpm_bucket_memory_compare_tb`` drives both
from the same inputs and compares their ``row`` outputs, quarter by quarter,
at every falling edge from the end of the first reset. The standard memory
runs on ``tb/fakeram_256x64.sv`` and the derivative's on
``tb/wide/fakeram7_256x256.sv``, a model written from the macro's Liberty
and LEF with their pin names and widths and the 256x64 model's behaviour. It
is also the macro model of the derivative's netlist simulations. Both
modules are named ``alpm_bucket_memory``, so ``make bucket-compare``
compiles the derivative's from a copy renamed ``alpm_bucket_memory_wide``,
taken from ``rtl/wide`` or from the folder that ``BUCKET_COMPARE_WIDE``
names. Both designs start from zeros in Verilator, so a row that was never
written reads as zeros in both.

After four cycles of reset the testbench runs these sequences:

* every row written from four staged words that carry its number and
  quarter, then read back with a read and a capture at each edge
* one row written again while the others hold data, then read with its
  neighbours and four random rows
* a row written after only some quarters were staged, with four beats from
  4 to 7 among the staged ones, which must load no quarter
* a write and a read of the same row at adjacent edges, in both orders, so
  that a capture takes the old row from the write's own read
* reads with ``capture`` low, after which the row registers must still hold
  the row captured before them

Then, until the cycle count is reached, one pick in four runs one of the
last four sequences on a random row and the others run 20 random cycles. A
random cycle asserts ``reset`` with a probability of 0.3%, ``test_enable``
1%, ``access`` 60%, ``write`` 35%, ``stage_valid`` 50% and ``capture``
65%, with a random beat from 0 to 7 and random staged data. At one cycle in
four the address is the row held or one of the three above it, so that
rows are used again soon. The run fails at the first difference, with the
cycle, the row held and the quarter, and it also fails when a row was never
written or never captured.

.. list-table:: ``make bucket-compare`` at commit f84b382, a million cycles a seed
   :header-rows: 1

   * - seed
     - cycles compared
     - writes
     - reads
     - captures
     - reset cycles
     - test-enable cycles
     - result
   * - 1
     - 1,000,013
     - 190,268
     - 376,664
     - 596,086
     - 2,550
     - 8,530
     - PASS
   * - 2
     - 999,999
     - 189,885
     - 375,875
     - 595,691
     - 2,552
     - 8,393
     - PASS
   * - 3
     - 1,000,005
     - 190,315
     - 375,167
     - 595,277
     - 2,529
     - 8,532
     - PASS
   * - 4
     - 1,000,014
     - 189,517
     - 375,266
     - 594,230
     - 2,585
     - 8,603
     - PASS
   * - 5
     - 999,998
     - 190,199
     - 375,003
     - 595,493
     - 2,564
     - 8,427
     - PASS

Every seed wrote and captured all 256 rows. Each seed ran in 0.9 s, and
the target took 20 s with the compilation on two threads.

``make check-faults FAULT_CASES=bucket-compare`` patches each fault below
into a copy of ``rtl/wide`` (the patches are in ``tb/wide/faults``) and runs
``make bucket-compare`` on it. Each fault fails all five seeds, and the
copy without a fault passes.

.. list-table:: Planted faults of the derivative's bucket memory (seed 1)
   :header-rows: 1

   * - fault in a copy of the derivative's bucket memory
     - first difference
   * - quarter 2 written one row up, through a second macro that takes
       quarter 2 with its own address
     - cycle 1,286, row 0, quarter 2 (row 255's word)
   * - quarters 1 and 2 swapped in the row write
     - cycle 1,286, row 0, quarter 1 (quarter 2's word)
   * - quarter 3's row register loaded from quarter 0's read bits
     - cycle 1,286, row 0, quarter 3
   * - quarter 1's staged word loaded by beat 5 in place of beat 1
     - cycle 1,286, row 0, quarter 1
   * - the beat's top bit ignored, so beats 4 to 7 load quarters 0 to 3
     - cycle 1,569, row 16, quarter 0
   * - quarter 0's row register loaded at every edge, whatever ``capture``
     - cycle 1,547, row 255, quarter 0

The first four are found at the first read-back of the filled rows, the
fifth by the partial staging and the sixth by the reads with ``capture``
low. In a copy of the testbench without the directed sequences, the random
cycles alone found every fault within 114 cycles on each of the five seeds.
With the wrong-beat fault left unplanted
(``FAULT_INERT=bucket-compare:wrong_beat``) the harness reports that case as
passing on its fault and fails. A copy of the testbench that filled half the
rows and ran no random cycles failed its row count, with 129 of 256 rows
written. The testbench was not run in the simulator or on a netlist, and the
macro model was not compared with the Liberty's timing.
