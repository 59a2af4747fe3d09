Release 2.1, FULL_SEEN in metal with spares
===========================================

Release 2.1 adds FULL_SEEN and the design revision to the STATS header
(Interface, Statistics) as a metal-only change on release 2.0's routed top.
The metal-only stage (``flow/common/metal_fix.tcl``) read release 2.0's
routed database, which make rebuilds from ``rtl/`` and holds to the DEF hash
of t-spare-3 (263e20d6...), rewired 13 spares of sequencer_4 and sequencer_3
by the map (Specification, Release 2.1 metal-only change), moved three pins
of the start, and routed the 32 changed nets again. The stage of
t21-metal-1 is that of commit 29f3ce4, and t21-check-1 ran on its layout
before the testbench's patch landed (e13b2c4). All runs used four threads,
except the stage itself at eight.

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

The release run
---------------

One ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
4ac83dc, with an empty ``build/``, took 2 hours 26 minutes and exited 0. It
rebuilt release 2.0's partition and top, whose DEFs are byte for byte those
of p-spare-3 and t-spare-3 (the top's 263e20d6...), and release 2.1's
change on that top, whose DEF is byte for byte t21-metal-1's (e93fcced...).
The partition's GDS differs from release 2.0's only in its structures' date
stamps::

    SIGNOFF PASS alpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_top-2_1: 31 passed; not applicable: antenna, rebuilt, faults

Every project check passed, those of release 2.1 among them::

    scan shift: chain 4, 2019 flip-flops, 256 bits out
    scan shift: PASS, 3578 bits checked
    PASS used spares and moved pins by the map: 13 spares in the plan, 3 moved pins on their nets
    check_lef_equal: equal; alpm_top, size 262.224 BY 241.92, 227 pins with 569 shapes, 32 obstruction shapes PASS
    check_clock_tree: alpm_top slow tap spread 23.1 ps (limit 30) PASS
    check_ir_share: drop/VSS partition and top 1.572% (limit 2.5%) PASS
    compare_change_timing: func slow loss 111.9 ps at u_sequencer.rsp_data[32]$_DFF_P_/D: 239.3 -> 127.4
    compare_change_timing: func fast worst 19.6 ps at spare_sequencer_4_flop_0/SI (new)
    compare_masks: changed masks M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; 49 layers compared PASS

The figures of t21-release-1 equal t21-check-1's. Flat timing with the
partitions reads +63.5 ps of setup at SS and +7.9 ps of hold at FF, and the
top's registers within 3.7 ps of the top timed alone. Power is 190.2 mW at
the top, the same as release 2.0 to 0.1 mW.

.. list-table:: Release 2.0 against 2.1 (t-release-5, t21-release-1)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at SS, top's worst
     - +73.9 ps
     - +73.8 ps
   * - hold at FF, top's worst
     - +7.9 ps
     - +7.9 ps
   * - header bits 32 and 36, setup at SS
     - +239.3 and +220.5 ps
     - +127.4 and +130.7 ps
   * - the new flop's D and SI, hold at FF
     - untimed (tied)
     - +37.4 and +19.6 ps
   * - scan chain 4
     - 2,018 flip-flops
     - 2,019 flip-flops, inversion changed
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 32, the plan's count
   * - masks changed
     -
     - 12 (M2 to M7, V1 to V6)

What was not checked
--------------------

- No gated group uses a spare flop yet: the flag is on the ungated tree,
  so the spare clock gate stays tied.
- The mutant draw put no mutant on the changed lines; the hand-made
  mutations of those lines are listed in Release notes, Release 2.1.
- CI: ``.ci/run`` with an empty HOME passed its 15 steps in 30 minutes at
  4ac83dc while the release run shared the machine, and in 22 minutes 25
  seconds at 843f80a on an idle machine, 2.5 minutes over the 20-minute
  aim. Release 2.1's steps (its model, its function checks and its routed
  top with the spare check) take most of the rise from release 2.0's 10
  minutes.
