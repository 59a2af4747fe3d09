Release 2.1, FULL_SEEN in metal with spares
===========================================

Release 2.1 adds FULL_SEEN and the design revision to the STATS header
(Interface, Statistics) as a metal-only change on release 2.0's routed top.
The metal-only stage (``flow/common/metal_fix.tcl``) read release 2.0's
routed database, which make rebuilds from ``rtl/`` and holds to the DEF hash
of t-spare-3 (263e20d6...), rewired 13 spares of sequencer_4 and sequencer_3
by the map (Specification, Release 2.1 metal-only change), moved three pins
of the start, and routed the 32 changed nets again. All runs used four
threads, except the stage itself at eight.

.. image:: release_2_1_metal.png
   :width: 600

The picture shows the cells on the change's nets and the wires of the 32
rerouted nets over x 93 to 159 um and y 155 to 205 um, with the index
macros above. sequencer_3 is the group at the left, sequencer_4 the group
in the middle, and the status and response registers lie between them and
above. The long wires are the whole of the two rewired nets with the most
loads, the scan enable branch ``net314`` and the core reset branch
``net3930``, which were routed again as a whole.

The stage and its first sign-off
--------------------------------

t21-metal-1 placed nothing and legalized nothing. The router reported 0
violations in one second, and a comparison of release 2.0's and the
change's DEFs found exactly the 32 planned nets changed, none removed, and
every other net's wiring the same byte for byte. The first trace of the
chain that the used flop joins followed a functional buffer on a QN net and
stopped there::

    Error: metal_fix.tcl, 170 metal fix: the chain after spare_sequencer_4_flop_0 ends on net1983

The search now follows buffers only as far as they lead to a scan input,
and finds chain 4. The sign-off command then ran on the layout in two parts
(t21-check-1). The logic group passed with the frozen figures of the plan::

    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  frozen       8 of 8 items passed, 48 s
    PASS  rtl          6 of 6 items passed, 57 s
            fail nets_rerouted: 32 (at most 0)

The goal had been written before the count was known. It is now 32 at
least and at most, the plan's count. The timing, layout and deck groups
passed every check but power and IR drop, which failed only because
release 2.0's testbench, which the power run uses for its workload, rejects
the new header bits::

    PASS  slack        42 of 42 items passed, 238 s
    PASS  routing      6 of 6 items passed, 313 s
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  lvs          7 of 7 items passed, 165 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR 9159.100 ns: response header 0xca22000100000000 has reserved bits set

The testbench, model and cases of release 2.1 came next, as patches in
``eco/``.

Setup and hold against release 2.0
----------------------------------

``make r21-timing`` times every endpoint behind a rerouted net (583 in
functional mode, 94 in shift mode) on the sign-off run's netlist and
extraction of the change and of release 2.0, one corner a session.

.. list-table:: Endpoints behind the change (t21-check-1 against t-release-4, functional mode)
   :header-rows: 1

   * - endpoint
     - setup at SS, 2.0
     - setup at SS, 2.1
     - hold at FF, 2.1
   * - ``u_sequencer.rsp_data[32]`` D
     - +239.3 ps
     - +127.4 ps
     - met
   * - ``u_sequencer.rsp_data[36]`` D
     - +220.5 ps
     - +130.7 ps
     - met
   * - other ``rsp_data`` bits, whose selects read the rewired
       ``stats_reply`` and SEND nets
     - +219 to +226 ps
     - 43 to 45 ps less at most (``rsp_data[2]`` +176.8 ps)
     - within 0.2 ps of 2.0
   * - ``spare_sequencer_4_flop_0`` D (new)
     - untimed
     - +555.4 ps
     - +37.4 ps
   * - ``spare_sequencer_4_flop_0`` SI (new)
     - untimed
     - +848.3 ps
     - +19.6 ps
   * - worst endpoint behind the change (``u_sequencer.state[0]`` D)
     - +90.4 ps
     - +90.4 ps
     - 

The top's worst setup and hold are those of release 2.0 (+73.8 ps and
+7.9 ps in t21-check-1), on paths that the change does not touch.

The fix costs 112 ps on bit 32 and 90 ps on bit 36 at SS on routed wires,
for two gates (NOR2 and inverter) and wires of 25 um into sequencer_3 and
26 and 33 um back to the flops. Spare cells prices a one-gate fix from
lumped loads at 128 ps with 34 um wires and 183 ps with 55 um, so the
measured cost lies below the lumped figure for the same wire, as the lumped
loads are pessimistic.

What was not checked
--------------------

- No gated group uses a spare flop yet: the flag is on the ungated tree,
  so the spare clock gate stays tied.
- The top's flat timing, clock tree, IR share and bench figures on the
  change are run by ``make signoff`` (``r21-checks``) and are recorded
  with the release run.
