Top, timing views and hand-off (handoff-1, handoff-2)
=====================================================

The top's LEF and its three timing views were written from the routed layout of t-signoff-3
(commit 55daf72), and ``make handoff`` collected both levels' views, with the partition's from
p-signoff-2. The layouts and sign-off outputs were copied into a scratch build folder, so that
neither signed-off database was touched. Every timing figure through a macro rests on the
memories' typical-only view and is an estimate.

Views
-----

``make abstract`` at the top wrote one Liberty view a corner, each in a session of its own, from
the top's constraints without ``set_driving_cell`` and with the extraction read back as SPEF.
Each view was then read in a wrapper that instantiates ``alpm_top``, under the hand-off SDC at the
wrapper's ports (``scripts/check_top_views.tcl``). Outside the view each port delay is moved by
its reference register's latency at that corner, late for setup and early for hold, since the
budgets count from that register. The slacks are set against the top's own sign-off figures at
each corner (``timing/func/CORNER/sta.tsv`` of t-signoff-3), worst per port group::

    check_top_views: SS key_inputs setup view 0.1473 sign-off 0.1537 difference -6.4 ps PASS
    check_top_views: SS key_inputs hold view 0.0563 sign-off 0.0551 difference +1.2 ps PASS
    check_top_views: SS result_outputs hold view 0.0626 sign-off 0.1230 difference -60.4 ps PASS
    check_top_views: SS stream_inputs hold view 0.0422 sign-off 0.0380 difference +4.2 ps PASS

.. list-table:: View against sign-off, slack difference (ps, negative where the view is pessimistic)
   :header-rows: 1

   * - port group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - key inputs
     - -6.4
     - +1.2
     - -5.2
     - +0.4
     - -3.9
     - -0.2
   * - result outputs and ``key_ready``
     - -53.6
     - -60.4
     - -34.9
     - -41.3
     - -27.4
     - -31.1
   * - stream inputs
     - -19.1
     - +4.2
     - -12.7
     - +3.1
     - -9.1
     - +1.9
   * - stream outputs
     - -51.3
     - -30.3
     - -34.9
     - -24.1
     - -25.1
     - -17.7

The views are optimistic by at most 4.2 ps, on the stream inputs' hold at SS, and the check allows
5 ps. The outputs read 17 to 60 ps pessimistic. Their clock-to-output arcs came out the same with
and without the derates in the writing session, so the top's 5% derate applies to them in the
wrapper on top of the path, which sign-off derates only once. The input arcs carry the derate.
That is on the safe side for the chip, and it is left as it is.

A first comparison used the registers' mean arrival for both checks, and the inputs read up to
30 ps optimistic in hold at SS. Sign-off takes the reference register's late arrival for setup
and its early one for hold (343.4 and 400.7 ps at SS for ``core_clk``), and once the wrapper did
the same the inputs agreed. A view written from constraints without the derates, taken as a bad
input, failed the check::

    check_top_views: SS key_inputs setup view 0.1781 sign-off 0.1537 difference +24.4 ps FAIL
    check_top_views: SS stream_inputs setup view 0.6064 sign-off 0.5773 difference +29.2 ps FAIL

Hand-off SDC
------------

The hand-off SDC is the working constraints evaluated on the routed layout with every corner
loaded and written out by the timer. The first version was written in the router's session. In
the partition's shift mode it named a reference register (``u_sort.entries_q[191]``) at which the
sign-off timer found no clock, and that timer then left every port unconstrained
(``input_setup none``). The two timers differ at clock gates whose test enable is held at 1, which
the sign-off timer passes no clock through. The SDC is now written by the sign-off timer from the
sign-off run's DEF and parasitics.

Each level's netlist and parasitics were then timed at every corner and mode, once under the
working constraints with the sign-off command's SDC procedures and once under the hand-off SDC
alone (``scripts/check_handoff_timing.sh``):

.. list-table:: Largest slack difference, hand-off SDC against working constraints (ps)
   :header-rows: 1

   * - level
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - partition
     - 0.7
     - 0.1
     - 0.5
     - 5.0
     - 3.1
     - 2.0
   * - top
     - 0.9
     - 0.6
     - 0.5
     - 1.2
     - 0.5
     - 0.5

The check allows 6 ps. The hand-off keeps one reference register for all three corners, while the
working constraints take the one nearest each corner's mean. The 5.0 ps in the partition's shift
mode at SS is in hold (29.1 against 34.1 ps), on the pessimistic side. In functional mode the
working constraints give sign-off's own slacks (top: setup 99.7 ps at SS, hold 7.6 ps at FF;
partition: 52.7 and 12.1 ps). In shift mode this timer, unlike sign-off, passes no clock through
a clock gate whose test enable is held at 1, so both sessions time only the ungated registers
there, and the partition's shift hold reads 34.1 ps against sign-off's 16.1 ps.

In a session whose mount namespace hid ``/opt/signoff``, the top's hand-off SDC read cleanly and
gave the same slacks (setup 99.7, hold 35.3 ps at SS), while the working constraints stopped at
``couldn't read file "/opt/signoff/sdc.tcl"``. The hand-off SDC with its reference pins removed,
taken as a bad input, moved the port slacks by up to 399.9 ps at SS (input hold -287.1 against
+38.0 ps), far beyond the limit.

LEF and notch
-------------

``flow/top/abstract_lef.tcl`` cuts the obstructions of the top's abstract to the L and keeps each
routed shape in the notch as an obstruction of its own. Read back alone against the routed DEF::

    check_abstract_lef: alpm_top SIZE 262.224 x 241.920, die 262.224 x 241.920
    check_abstract_lef: 227 pins, DEF 227
    check_abstract_lef: notch 87.426 x 120.960 um at (174.798, 120.960), footprint 52862.2 um2, 6 obstruction shapes in the notch, deepest 0.101 um
    check_abstract_lef: alpm_top obstructions on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad PASS

The LEF that the router writes, with every layer blocked over the whole box, failed it on each
layer (16 obstructions in the notch, ten of them inside the DEF's routing blockage).

``make notch`` found six shapes of the routed top in the notch, in both the DEF and the GDS. Two
nets, ``net3870`` (partition 2's ``scan_in[2]``) and ``_06781_`` (``update_data[24]``), run on M4
and M5 in the 0.2 um strip that the floorplan leaves between the notch edge and its routing
obstruction, up to 0.101 um past the edge between y 120.96 and 126.0 um. A copy of the DEF and GDS
with one M3 wire added at (200, 200) gave seven of each, one with an inverter placed there was
caught by its outline and pins, and a copy with the six shapes removed passed:

.. list-table:: Notch check
   :header-rows: 1

   * - layout
     - DEF shapes
     - GDS shapes
     - result
   * - t-signoff-3
     - 6
     - 6
     - FAIL
   * - with one M3 wire added
     - 7
     - 7
     - FAIL
   * - with the six shapes removed and an inverter placed at (200.016, 200.07)
     - 10
     - 52
     - FAIL
   * - with the six shapes removed
     - 0
     - 0
     - PASS

The shapes stay in the pending list until a sign-off run of the top routed from the floorplan of
commit b6fd773, which blocks the notch from its edge and M4 0.072 um clear of it. That layout was
not part of this run.

Release views (handoff-2)
-------------------------

The release run built both levels from a fresh clone of commit 9aa0043 with ``make signoff
SIGNOFF_FLAGS=--release`` (p-release-1, t-release-1), and ``make handoff`` collected the views from
that build (handoff-2). Since handoff-1 the partition's views are written from its extracted wires,
the top's clock taps are sized in its ECO stage, and the notch is blocked from its edge. The top's
LEF and timing views were written by ``make signoff`` in the same build as the layout that
t-release-1 passed, where handoff-1's were written in a scratch copy of t-signoff-3's layout. Lines
of the checks that ``make handoff`` printed::

    check_abstract_lef: alpm_top SIZE 262.224 x 241.920, die 262.224 x 241.920
    check_abstract_lef: 227 pins, DEF 227
    check_abstract_lef: notch 87.426 x 120.960 um at (174.798, 120.960), footprint 52862.2 um2, 0 obstruction shapes in the notch, deepest 0.000 um
    check_abstract_lef: alpm_top obstructions on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad PASS
    check_handoff_timing: func SS working/hand-off (ps) setup 119.8/121.0 hold 33.4/33.4 input_setup 119.8/121.0 input_hold 60.3/59.0 output_setup 153.7/152.5 output_hold 131.9/130.5, largest difference 1.4 ps PASS
    check_top_views: SS key_inputs hold view 0.0747 sign-off 0.0792 difference -4.5 ps PASS
    check_top_views: SS result_outputs setup view 0.0887 sign-off 0.1535 difference -64.8 ps PASS
    check_top_views: TT stream_inputs hold view 0.0336 sign-off 0.0330 difference +0.6 ps PASS

The top's LEF has no obstruction shape in the notch, where handoff-1's had six, and ``make notch``
found no shape in t-release-1's DEF or GDS. The partition's LEF read back with 200 pins, as before.

The top's timing views, read in the wrapper against t-release-1's port slacks:

.. list-table:: View against sign-off, slack difference (ps, handoff-2, negative where the view is pessimistic)
   :header-rows: 1

   * - port group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - key inputs
     - -2.0
     - -4.5
     - -0.7
     - -0.7
     - -0.6
     - -0.5
   * - result outputs and ``key_ready``
     - -64.8
     - -63.8
     - -44.3
     - -43.8
     - -32.6
     - -32.7
   * - stream inputs
     - -16.4
     - -0.1
     - -9.2
     - +0.6
     - -5.9
     - -0.3
   * - stream outputs
     - -52.6
     - -37.6
     - -36.5
     - -26.5
     - -27.1
     - -19.0

In a session whose mount namespace hid ``/opt/signoff``, the top's functional hand-off SDC of
handoff-2 read cleanly and gave the slacks of the table's hand-off column at SS (setup 121.0 ps,
hold 33.4 ps).

The budgets' reference registers changed with the top's tree. In the functional SDC of handoff-2
the ``core_clk`` budgets count from ``u_sequencer.u_record_buffer.g_lane[3].value[6]``, whose clock
arrives at 402.4 ps early and 465.3 ps late at SS (343.4 and 400.7 ps for handoff-1's reference
register).

The hand-off SDC against the working constraints, on each level's hand-off netlist and parasitics:

.. list-table:: Largest slack difference, hand-off SDC against working constraints (ps, handoff-2)
   :header-rows: 1

   * - level
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - partition
     - 0.8
     - 0.4
     - 0.0
     - 2.9
     - 1.4
     - 0.2
   * - top
     - 1.4
     - 0.6
     - 0.6
     - 2.7
     - 0.9
     - 1.6

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - handoff-1 (t-signoff-3, p-signoff-2)
     - handoff-2 (t-release-1, p-release-1)
   * - top's views, most optimistic input (limit 5 ps)
     - +4.2 ps, stream inputs' hold at SS
     - +0.6 ps, stream inputs' hold at TT
   * - top's views, outputs
     - 17.7 to 60.4 ps pessimistic
     - 19.0 to 64.8 ps pessimistic
   * - hand-off SDC, largest difference at the top (limit 6 ps)
     - 1.2 ps, shift SS
     - 2.7 ps, shift SS
   * - hand-off SDC, largest difference at the partition (limit 6 ps)
     - 5.0 ps, shift SS
     - 2.9 ps, shift SS
   * - top's LEF, obstruction shapes in the notch
     - 6, at most 0.101 um deep
     - 0
   * - ``make notch``, DEF and GDS shapes
     - 6 and 6, FAIL
     - 0 and 0, PASS

The views are now optimistic by at most 0.6 ps, on the stream inputs' hold at TT. The outputs read
a few picoseconds more pessimistic than in handoff-1. The cause of that pessimism was not looked
into again, since it lies on the safe side for the chip.

Not run
-------

The first hand-off (handoff-1) ran on copies of the signed-off layouts, not after a whole ``make
signoff`` from a clean checkout, while handoff-2 ran after one. The chip-level use of the views (a
placement with the neighbouring block in the notch) was not tried with either.
