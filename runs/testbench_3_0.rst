Testbench at 833 ps
===================

Release 2.1's testbench ``alpm_tb`` (commit ef194c8) failed four of its
eleven runs at 833 ps in the sign-off command's bench check, which kept
``alpm_top_1200`` open (Verification, Testbench faults at 833 ps). The
runs below were made from the checkout with the mended testbench of commit
653d094, on the RTL of ``rtl/`` as it stands at ef194c8, at four threads.

Release 2.1's testbench in Verilator 5.046, built with the options of
``make bench-faults`` and run by hand with each plusarg set of
``designs/alpm_top.json``, gave::

    workload:     ERROR 32466.600 ns: STATS edges 38862 to 38970 lie outside the bench's count history (38863 to 38976)
    random 1:     ERROR 15749.100 ns: STATS edges 18880 to 18900 lie outside the bench's count history (18881 to 18907)
    reset_sweep:  ERROR 5316.600 ns: STATS edges 6356 to 6376 lie outside the bench's count history (6357 to 6382)
    reset_sweep:  ERROR 25119.100 ns: cfg_tready high while a reset is asserted
    full_seen:    ERROR 21989.100 ns: STATS edges 26371 to 26391 lie outside the bench's count history (26372 to 26398)
    full_seen:    ERROR 28921.600 ns: cfg_tready high while a reset is asserted

with two more STATS errors and one more ``cfg_tready`` error in
``full_seen``. These are the errors of t30-signoff-1. In the simulator the
same testbench failed ``random`` seed 1 (15,799.1 ns), ``stats``
(22,196.6 ns) and ``full_seen`` (the same three STATS errors), each on the
STATS window alone, and passed ``workload`` and ``reset_sweep``. The run
record Reset phase sweep gives a STATS error in the simulator's
``reset_sweep``, which this run did not show.

Cause and fix
-------------

The testbench kept its count history only while a STATS response was
awaited. A command taken at a ``mgmt_clk`` edge in the 20 ps between a
``core_tick`` and its ``core_clk`` edge has that edge first in its window,
but the history began one edge later. In the workload run the command was
taken at edge 38861 and the history began at 38863. The history is now
written at every ``core_tick``, and the last four edges are kept while no
STATS response is awaited. The check itself is unchanged.

The ``cfg_tready`` errors are Verilator 5.046's fault with a pin written
after a ``#0`` (run record Reset phase sweep). In ``reset_sweep``
``core_rst_n`` fell at 25,118.87 ns, 172 ps after a ``core_clk`` edge and
250 ps before a ``mgmt_clk`` edge, where no move was needed, so the reset
task's wait was a ``#0``. Every reset write now ends a positive delay, and
the tests that waited before calling the reset task pass that wait to it.

.. list-table:: Hunks of ``tb/alpm_tb.sv``, ef194c8 against 653d094
   :header-rows: 1

   * - hunk
     - change
     - reason
     - shown by
   * - ``HISTORY_IDLE``
     - new constant, 4
     - edges kept while no STATS response is awaited
     - the bench runs below
   * - ``reset_log``, ``core_rise_time``, ``mgmt_rise_time``, ``log_reset``
     - ``+reset_log`` prints each reset edge and its time after the last
       rising edge of each clock
     - to compare the reset phases before and after
     - the phase comparison below
   * - ``core_sample``
     - the counts are pushed at every tick, and trimmed to
       ``HISTORY_IDLE`` edges while ``stats_open`` is 0
     - the STATS window fault
     - the bench runs; the planted faults
   * - ``negedge core_rst_n``
     - the history is emptied with the counts
     - counts from before a core reset must not enter a window after it
     - ``stats`` and ``full_seen``, whose STATS commands wait through
       core resets
   * - ``on_grid``, ``pulse_reset``
     - the fall's start is the caller's delay plus the moves, on the 1 ps
       grid; the run fails if the wait would be zero; both edges are logged
     - Verilator's zero-delay fault
     - the bench runs; the zero-delay check below
   * - ``test_resets``, overlapped resets
     - the management reset passes its 13.3 ns to ``pulse_reset``
     - after its own 13.3 ns wait the task's wait was zero wherever that
       time was clear of the edges
     - the phase comparison
   * - ``test_reset_sweep``
     - both kinds pass the point's delay to ``pulse_reset``
     - the sweep's ``#(offset)`` was followed by a zero wait at 12 of 14
       core reset points in the simulator
     - the phase comparison
   * - ``test_full_seen``, core reset sweep
     - the quarter cycle is passed to ``pulse_reset``
     - as above
     - the phase comparison
   * - ``power_up``
     - the writes of 0 at time 0 are dropped, since both pins start at 0;
       the release is logged
     - no write without a delay before it
     - the bench runs
   * - plusargs
     - ``+reset_log`` is read
     -
     -

Runs
----

``signoff run signoff/alpm_top_1200.toml --only lock,design,bench -j 4``
passed lock and design, and every run of the bench at 833 ps. The check
failed only on the four pending rows that no longer match a failure::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    FAIL  bench        15 of 19 items passed, 221 s
            fail pending/run/test=workload,*: nothing fails under the pending row alpm_top_1200:bench:run/test=workload,*: remove the row
    figures: bench_workload_updates_start_ns=32102 bench_workload_updates_end_ns=33694 bench_latency_cycles=9 bench_lookup_rate_permille=1000 bench_update_rate_permille=940 bench_split_count=18

``signoff run signoff/alpm_top.toml --only lock,design,bench -j 4`` gave
``PASS  bench  15 of 15 items passed, 214 s`` at 1.0 ns, with the same
figures. Each plusarg set of ``designs/alpm_top.json`` and
``designs/alpm_top_1000.json`` was also run by hand on the mended
testbench, in Verilator 5.046 and in the simulator (seed 1), and all 44
runs ended ``BENCH PASS`` with no error.

``signoff run signoff/alpm_top_1200.toml --only design,bench,coverage,mutants
-j 4`` then passed all four checks in 15 minutes::

    PASS  bench        15 of 15 items passed, 429 s
    PASS  coverage     3 of 3 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 898 s
    coverage lines pass 99.387 % (at least 90), 1135 of 1142 covered
    coverage branches pass 98.544 % (at least 90), 406 of 412 covered
    mutants all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    mutants control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)

The four testbench rows were gone from the pending list when this run
read it, so the bench check had no row left to fail on.

.. list-table:: Runs of ``alpm_tb`` at 833 ps, errors
   :header-rows: 1

   * - run
     - ef194c8, Verilator
     - ef194c8, the simulator
     - 653d094, Verilator (sign-off)
     - 653d094, the simulator
   * - ``workload``
     - 1
     - 0
     - 0
     - 0
   * - ``random``, seed 1
     - 1
     - 1
     - 0
     - 0
   * - ``reset_sweep``
     - 2
     - 0
     - 0
     - 0
   * - ``stats``
     - 0
     - 1
     - 0
     - 0
   * - ``full_seen``
     - 5
     - 3
     - 0
     - 0
   * - six others
     - 0
     - 0
     - 0
     - 0

Reset phases
------------

Both testbenches were run with ``+reset_log`` (added by hand to a copy of
ef194c8's testbench) on all eleven plusarg sets at 833 ps and at 1.0 ns, in
Verilator and in the simulator. In each of the 44 pairs the list of reset
edges, with its times and phases, is the same line for line. In
``reset_sweep`` that is 57 edges at 833 ps (the power-up release and 14
points of each reset) and 65 at 1.0 ns (16 points), and in ``full_seen``
87 and 83. Verification, Reset sweep phases lists the sweep's falls.
Every release lies 40 ns after its fall, 16 ps later in the ``core_clk``
cycle at 833 ps and at the same phase at 1.0 ns, and at the same
``mgmt_clk`` phase.

The zero-delay check was shown to fail on a copy of the mended testbench
in which ``reset_sweep`` waits each core reset point's delay itself and
then calls ``pulse_reset`` without one, as release 2.1's testbench did, run
in the simulator at 833 ps. Twelve of the 14 core reset points were
caught, and the other two lie on a ``mgmt_clk`` edge, where the reset task
moves the fall 60 ps on::

    ERROR 1119.870 ns: reset pins written after a zero delay at 1119.870 ns
    12 errors
    BENCH FAIL

Planted faults
--------------

Three faults of the STATS counts were written as patches of ``rtl/``
(``tests/faults/stats_*.patch``) and run by the fault harness, ``make
check-faults FAULT_CASES=bench-stats``, with its output in a build folder of
its own. Each case copies ``rtl/`` and ``tb/``, applies its patch and runs
``make bench-faults`` on the copy, which builds the testbench in Verilator
and runs ``stats`` and ``full_seen`` at 833 ps. A case takes about 4 minutes
and the check is marked slow, so it runs only when it is named::

    plant_faults: bench-stats clean: clean copy; passes in 250 s: bench-faults: full_seen at 0.833 ns PASS PASS
    plant_faults: bench-stats lookup_plus_one: tests/faults/stats_lookup_plus_one.patch applied; fails (exit 2) in 255 s: ERROR 504.100 ns: STATS gave 1 lookups and 0 hits; no edge from 579 to 599 has them PASS
    plant_faults: bench-stats hit_late: tests/faults/stats_hit_late.patch applied; fails (exit 2) in 256 s: ERROR 599.100 ns: STATS gave 60 lookups and 28 hits; no edge from 693 to 713 has them PASS
    plant_faults: bench-stats snapshot_late: tests/faults/stats_snapshot_late.patch applied; fails (exit 2) in 253 s: ERROR 599.100 ns: STATS gave 0 lookups and 28 hits; no edge from 693 to 713 has them PASS
    plant_faults: 3 faults caught, 0 runs wrong PASS

.. list-table:: Planted STATS faults, errors of the two runs
   :header-rows: 1

   * - case
     - patch
     - ``stats``
     - ``full_seen``
   * - ``lookup_plus_one``
     - the sequencer sends the lookup snapshot plus one
     - 28
     - 19
   * - ``hit_late``
     - the hit counter's ``sample`` passes through one more register in
       ``alpm_top``
     - 12
     - 3
   * - ``snapshot_late``
     - ``stats_sample`` is set in the sequencer's REPLY state, which loads
       the header, instead of in DECODE
     - 36
     - 35

Each fault fails the window check first. The lookup count off by one is
also caught by the exact counts of ``stats`` where no key is offered, and
the late snapshot by those and by the counts after a management reset. The hit count
taken late can only be seen where a hit falls on the sampling edge, so it
is caught less often, 15 times in the two runs.

Not run
-------

These runs did not take in the gate-level runs, power, IR drop or the
testbench goals of ``alpm_top_1200``, since they need the top's layout,
which was being rebuilt in the build folder at the time. Commit 54ed473,
which took their rows off the pending list, gives them as passed in
t30-signoff-4. The simulator's runs were made by hand and are not judged
by the sign-off command, and no run was made at a period other than
833 ps and 1.0 ns.
