Reset phase sweep
=================

The reset phase bench (Verification, Reset phase bench) was run at commit
951e897 through ``make reset-phase``, ``make reset-phase-fault`` and ``make
reset-phase-wave``, in the simulator, Verilator 5.046 and Icarus Verilog
13.0, on the RTL of ``rtl/`` at ``core_clk`` 833 ps and ``mgmt_clk`` 2.5 ns
with four threads. The sweep took 39 seconds with its Verilator build, the planted faults
16 seconds and the waveform one second.

Every judged run passed. The miss of release 2.1's known limit was met again,
in Verilator alone and only where a reset pin is written after a ``#0``::

    reset-phase: simulator, timed writes: 1008 passed, 0 failed
    reset-phase: simulator, writes after #0: 1008 passed, 0 failed
    reset-phase: Verilator 5.046, timed writes: 1008 passed, 0 failed
    reset-phase: verilator, writes after #0, not judged: 672 passed, 336 failed
    reset-phase: minimal case, simulator: ZERO DELAY CLEAR PASS: ready 0 at the clock edge 100 ps after first_n fell
    reset-phase: minimal case, Icarus Verilog version 13.0: ZERO DELAY CLEAR PASS: ready 0 at the clock edge 100 ps after first_n fell
    reset-phase: minimal case, Verilator 5.046, not judged: ZERO DELAY CLEAR FAIL: ready 1 at the clock edge 100 ps after first_n fell

Verilator's run with writes after ``#0`` missed every core-alone point and
no other::

    reset phase: core alone, 336 points, 0 passed, 336 missed, port reopened within 15800 ps, first key 260 to 260 edges after release
    reset phase: mgmt alone, 336 points, 336 passed, 0 missed, port reopened within 19999 ps
    reset phase: both together, 336 points, 336 passed, 0 missed, port reopened within 19999 ps, first key 260 to 260 edges after release
    reset phase: rule 'cfg_tready high under reset' missed 342 times
    reset phase: rule 'configuration beat taken under reset' missed 32 times

Cause
-----

The waveform of one point in the zero-delay style, ``core_rst_n`` falling
167 ps after a ``core_clk`` edge and 100 ps before a ``mgmt_clk`` edge, shows
the cause (``make reset-phase-wave``, read from each simulator's VCD file by
``scripts/vcd_changes.py``). In the simulator the intake synchronizer's
stages and ``cfg_tready`` fall with the pin. In Verilator they hold until the
``mgmt_clk`` edge, and the port register takes the waiting beat at that edge::

    verilator       ps  from fall     signal = value
              272974            +0  core_rst_n = 0
              272974            +0  dut.u_mgmt_link.intake_reset_n = 0
              273074          +100  dut.u_mgmt_link.u_cfg_framer.beat_loaded = 1
              273074          +100  cfg_tready = 0
              273074          +100  mgmt_clk = 1
              273074          +100  dut.u_mgmt_link.u_intake_reset_sync.stages = 000

Verilator's trace shows ``intake_reset_n`` low at the fall, but a display
process on that net, in a copy of the testbench's ``reset_sweep`` run that was
not kept, saw it fall only at the next event. The RTL is right. ``sync_reset`` clears on the fall of its
``reset_n``, ``intake_reset_n`` is ``core_rst_n && mgmt_rst_n``, and
``cfg_tready`` is gated by the synchronizer's output. The fault needs a
process that resumes from a ``#0`` and then writes an input of a continuous
assignment, whose output is an edge-sensitive input in another module. The
minimal case ``tests/simulator/zero_delay_clear.sv`` has just that, and fails
in Verilator 5.046 alone. It passes without the ``#0``, and it passes in the
Debian package's Verilator 5.032 (``/usr/bin/verilator``, run by hand).
Verilator 5.046's release notes list its new scheduling of ``#0`` delays.
No RTL change is needed. The RTL was not changed, and no netlist was run.

The testbench
-------------

The testbench's ``reset_sweep`` run was also run by hand at 833 ps in both
simulators from a build folder (``+test=reset_sweep +period_ns=0.833``,
seed 1). It fails in both, and passes at 1.0 ns in both::

    Verilator: ERROR 5316.600 ns: STATS edges 6356 to 6376 lie outside the bench's count history (6357 to 6382)
    Verilator: ERROR 25119.100 ns: cfg_tready high while a reset is asserted
    the simulator: ERROR 36574.100 ns: STATS edges 43883 to 43900 lie outside the bench's count history (43884 to 43907)

The ``cfg_tready`` error is this fault. ``core_rst_n`` fell at 25,118.87 ns
after a wait that was a ``#0``, 250 ps before a ``mgmt_clk`` edge, and the
intake reset fell only at the bench's next sampling point, 25,119.1 ns. In a
copy whose reset task skips a zero wait the error is gone, and the STATS
error stays. The STATS errors come from the bench's count history. In the
simulator's failing case the STATS command was taken 8 ps after the bench's
``core_clk`` sampling point and before the edge that follows it, so the
history starts one edge late. At 833 ps the two clocks drift 1 ps a
``mgmt_clk`` cycle against each other, so that window is met, while at
1.0 ns it never is. Neither has been mended, because the testbench is locked.

Planted faults
--------------

``make reset-phase-fault`` planted each fault in a copy of ``rtl/`` and ran
the timed sweep in the simulator::

    reset-phase: fault intake_term caught: 672 passed, 336 failed
    reset phase: rule 'cfg_tready high under reset' missed 4211 times
    reset phase: rule 'configuration beat taken under reset' missed 672 times
    reset-phase: fault sync_clear caught: 0 passed, 1008 failed

``make reset-phase RESET_PHASE_RTL=build/reset_phase/intake_term/rtl
RESET_PHASE_BUILD=build/reset_phase/planted``, on the copy without the
intake reset's ``core_rst_n`` term, failed with exit 2::

    reset-phase: simulator, timed writes FAILED (exit 1, 672 passed, 336 failed), see build/reset_phase/planted/simulator_timed.log
    reset-phase: simulator, writes after #0 FAILED (exit 1, 672 passed, 336 failed), see build/reset_phase/planted/simulator_zero_delay.log
    reset-phase: Verilator 5.046, timed writes FAILED (exit 1, 672 passed, 336 failed), see build/reset_phase/planted/verilator_timed.log

.. list-table::
   :header-rows: 1

   * - run
     - missed points
   * - the simulator, both styles, and Verilator, timed, on ``rtl/``
     - 0 of 1,008
   * - Verilator, after ``#0``, on ``rtl/`` (not judged)
     - 336 of 1,008
   * - intake reset without its ``core_rst_n`` term
     - 336 of 1,008 in each judged run
   * - ``sync_reset`` cleared on the clock only
     - 1,008 of 1,008

Not run: a netlist, other clock periods, resets longer than 40 ns, a fall in
the same time step as a clock edge, and a random start state.
