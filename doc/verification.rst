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
       ``cases``, ``workload``, ``random`` (seeds 1 and 2), ``directed``,
       ``resets``, ``reset_sweep``, ``backpressure``, ``partitions``,
       ``stats`` and ``full_seen``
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
   * - ``alpm_scan_shift_tb``
     - routed netlist
     - a shift through every scan chain
     - ``make scan-shift``, in Verilator
   * - ``alpm_reset_phase_tb``
     - ``alpm_top``
     - the ports' reset rules with each reset placed at every phase of both
       clocks (below)
     - ``make reset-phase``, in the simulator and in Verilator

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

The testbench's own ``reset_sweep`` run meets the same fault. Its reset task
waits until a start that has been moved clear of the sampling points, and
where nothing is moved that wait is a ``#0``. At 833 ps the run stops in
Verilator 5.046 with ``cfg_tready`` high under a core reset at 25,119.1 ns,
where ``core_rst_n`` fell 250 ps before a ``mgmt_clk`` edge and the bench's
sampling point was the next event. The testbench is locked, so this is
recorded and not mended here.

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

Testbench faults at 833 ps
--------------------------

At 833 ps the testbench ``alpm_tb`` fails four of its eleven runs, and
every failure lies in the testbench or in Verilator, not in the RTL. The
testbench is locked, so the runs are recorded as misses and not mended.

The STATS check takes the two counts that a STATS response returns and
looks for one edge, from the edge after the command was taken to the edge
that loaded its header, at which the testbench's own counts equal them. The
testbench records its counts at each ``core_tick``, 20 ps before a rising
edge of ``core_clk``, and only while a STATS response is awaited. A command
is taken at a rising edge of ``mgmt_clk``. When that edge falls in the 20 ps
between a ``core_tick`` and its ``core_clk`` edge, the command's first
candidate edge comes before the first recorded one, and the check fails
with "STATS edges A to B lie outside the bench's count history (A + 1 to
C)" before it looks for the counts. The design's own snapshot edge lies
several edges later, behind the management link's synchronizers. At 1.0 ns
every ``mgmt_clk`` edge lies at 0 or 500 ps of a ``core_clk`` cycle and
never in that window. At 833 ps the two clocks drift by 1 ps every
``mgmt_clk`` cycle, so a run with many STATS commands meets it.

.. list-table:: Runs of ``alpm_tb`` at 833 ps in the sign-off's bench check (t30-signoff-1)
   :header-rows: 1

   * - run
     - errors in Verilator 5.046
     - errors in the simulator
   * - ``workload``
     - 1, STATS window
     - none
   * - ``random``, seed 1
     - 1, STATS window
     - 1, STATS window
   * - ``reset_sweep``
     - 1, STATS window; 1, ``cfg_tready`` high under a core reset (25,119.1 ns)
     - 1, STATS window
   * - ``full_seen``
     - 3, STATS window; 2, ``cfg_tready`` high under a core reset
       (28,921.6 and 31,266.6 ns)
     - 3, STATS window
   * - the seven other runs
     - none
     - not run

The ``cfg_tready`` errors are the zero-delay fault of Verilator 5.046
(Reset phase bench), which the simulator does not show. Each failing run
goes on to its end, and the workload run still measures latency 9, 1,000
lookups per thousand cycles alone, 940 with updates and 18 splits, as at
1.0 ns. The gate-level runs meet the STATS window fault in the same runs and
in ``random`` seed 2, whose commands land on other phases on the netlists.
Coverage, the mutant draw and power need every run to pass, so they are
measured on the same RTL and layout at 1.0 ns by the 1.0 GHz configuration.

The statistics wrap bench ``alpm_stats_wrap_tb`` is locked too, and fails
at every period. It compares each STATS header with release 2.0's, whose
bits 35:32 were 0, and the function of release 2.1, which release 3.0 holds
in its sources, sets the design revision 1 there (Interface, Statistics).
The bench reports ``preloaded: response of 3 beats, header
0xc102000100000000`` and returns before it compares the counts, so the
counts' wrap across 48 bits is not checked in release 3.0.
