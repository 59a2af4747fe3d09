Design review
=============

The plan was reviewed before design work began, and again after the changes
that the interface brought in. Each row below is a fault shown by a worked
case, with its severity, the fix that the design now carries, and the test
or run that covers it. A case is a directed case file in ``tests/cases``,
written by the reference model's case generator and replayed by the top's
testbench in its ``cases`` run. The other runs named below (``workload``,
``random``, ``directed``, ``resets``, ``reset_sweep``, ``backpressure`` and
``partitions``) are runs of the same testbench, which checks every result
and response in all of them, and the ready signals during every reset. Runs of
the flow are named as in the run table, with the title of their record. A
cover marked planned has not been run.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - A word holds 10.0.0.0/10 (bucket ``a``) and 10.16.0.0/12 (bucket
       ``b``), and 10.0.0.0/11 lives in ``a`` with a copy in ``b``. A delete
       that reads only ``a`` leaves the copy, so key 10.20.1.1 still hits the
       deleted route and ``b`` never empties.
     - high
     - A delete of a route that covers the other pivot reads both buckets
       and removes the copy too. A bucket of copies alone counts as empty.
       Every response lists every index that the route occupies.
     - case copies (delete of a covering route, longer pivot emptied),
       ``directed`` run (delete of a covering route in four slots, then keys
       under both pivots)
   * - The copy of the /11 under the /12 pivot has compare width -1, which a
       6-bit field reads as 63, so all 22 suffix bits are compared against
       stored zeros and the copy never hits.
     - high
     - The compare width is ``max(0, r - p)``. A lane marks a negative width
       as a copy, which matches on valid alone.
     - case copies (key whose only match is a copy), case lanes (a copy in
       each lane of a bucket in partition 0 as the only match of its key),
       ``directed`` run (keys whose only match is a copy), partition
       testbench (copies under random pivot lengths at the partition's ports)
   * - Five commands have passed the configuration FIFO. A management reset
       alone clears the write pointer while the read side keeps 5, so the
       core replays old commands. A core reset alone likewise replays
       commands into the cleared index, and a synchronously reset ready is
       still high at the first edge of the reset.
     - high
     - Both FIFOs are reset together by either reset through the reset
       handshake. The synchronizers assert at once, and ``key_ready``,
       ``cfg_tready`` and ``rsp_tvalid`` are gated by the synchronized
       resets. A core reset ends with a CORE_RESET response. The minimum
       reset lengths cover both synchronizers and the handshake.
     - ``resets`` run (each reset alone in mid-traffic with commands in
       flight, both together, both overlapping), ``reset_sweep`` run (each
       reset alone, asserted in each ``mgmt_clk`` cycle of a command's round
       trip, 16 points a reset over 32.5 ns), ``partitions`` run (keys and
       commands offered through a core reset are taken in its first cycles
       after). Every reset is 40 ns long. A reset from a random start state
       is run only in the four-state check, which judges the control outputs
       alone.
   * - The FIFO's write pointer sits behind a clock gate enabled by a push.
       During the management reset no push happens, so the gated clock never
       runs and the pointer keeps its power-up value.
     - high
     - The clock-gate wrapper opens the gate while its domain is in reset.
     - four-state check of the top (``tools/xcheck.sh``) from an unknown
       start and from three random two-state starts, with an injected
       unknown that it catches
   * - A full bucket is split by an insert of a /10 that no longer pivot can
       hold. The new route takes a lane that the split frees, whose index
       still serves the moved route for every lookup ahead of the commit, so
       no order of associated-data writes is right.
     - medium
     - A split never gives the new route a lane that the same commit frees.
       The split commits without it and returns SPLIT_PENDING, and the
       control plane sends the insert again.
     - case splits (worst case, /10 route over a full /10 bucket),
       ``workload`` run (update rate 940 permille with 18 splits)
   * - The spare stage is added on the path to partition 2 alone. A key to
       partition 2 at edge ``t`` and a key to partition 0 at ``t + 1`` launch
       their results at the same edge, and one is lost.
     - medium
     - The spare stage, if used, goes on both lookup buses and in the side
       pipeline at once.
     - result check on every key, launched exactly 9 edges after it, in
       every run. ``directed`` run (one key a cycle to every partition in
       turn).
   * - A key whose VRF has no route in its /10 matches no pivot and nothing
       produces its miss. A hit needs the bucket row in ``res_index``, which
       the match port does not carry.
     - medium
     - The side pipeline carries valid, pivot hit, bucket number and VRF at
       the partition path's depth, and the result select forms the index or
       the miss from it.
     - case basic (empty table), result index check on every hit
   * - With ten entries the result index needs 14 bits, a partition needs
       five macros whose column of three does not fit a 108 um partition, and
       half of nine entries is not a whole number of macros.
     - medium
     - ``M = ceil(E/2)``, the index is ``10 + clog2(E)`` bits, and the
       partition outline is derived from the cell area with its height set by
       the macro column. ``ENTRIES`` stays 8 (Specification, Sizing).
     - p-synth-1 at eight and ten entries (Partition, first synthesis)
   * - With ``H = 2S + c`` the notch starts 6 um into the channel above
       partition 2, where 227 pins meet 218 tracks on M4 and M6.
     - high
     - ``H = 2(h + c)``, so the notch starts flush with the top of the
       horizontal channel.
     - t-place-1 to t-place-3 (Top, first placement), with the channel at
       y 112.32 to 120.96 and no overflow from t-place-2 on. t-route-3 and
       later routed with no violation (Top, first routing).
   * - The west ports (156) and the interfaces of partitions 0 and 3 (227
       pins each) all pass the 12 um channel beside partition 0, about 610
       wires against 437 tracks on M4 and M6.
     - high
     - Partition pins stand on the east edge near the north-east corner.
       Partitions 1 and 2 face each other across a vertical channel,
       partition 3 opens into the top logic region, and the streams and scan
       enter through a 12 um band above partition 3.
     - t-place-1 to t-place-3 (Top, first placement). Global routing
       overflowed by 628 tracks at the band's end in t-place-1, and by none
       once the index macros ended at the band's height.
   * - M6 and M8 are both horizontal. Under MX, partition 3's VDD and VSS
       straps land at other offsets and in the other order, so one M8
       pattern misses its VSS straps.
     - medium
     - The partition's M6 pattern is symmetric under MX, so one M8 pattern
       lands on all four instances.
     - t-place-1 to t-place-3 (Top, first placement), where M8 joins all
       25 VDD and 26 VSS M6 straps of each partition, partition 3 included,
       and both nets pass the grid check. t-route-7 (Top, first routing)
       with a static drop of 1.20% on each rail.

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - In VRF 1, word 0x029, the 10.0.0.0/10 bucket holds 10.1.0.0/24 to
       10.1.5.0/24 and 10.8.0.0/24 to 10.8.1.0/24. An insert of 10.0.0.0/12
       splits it under 10.1.0.0/19 and leaves a copy of the /12 in the new
       bucket before the route is placed. A delete before the resend returns
       NOT_FOUND and leaves the copy, another command in between makes the
       resend write a second copy, and a full copy bucket gives WORD_FULL
       for ever.
     - high
     - The copy's early visibility is stated, and the control plane writes
       the route's associated data at the copy's index first. A copy is never
       doubled, since an existing copy of the route's length is kept. A delete
       of a route whose copy alone is left removes the copy and returns
       DELETED.
     - cases orphan_resend and orphan_delete, ``directed`` run (the
       pending route deleted, and sent again after another command)
   * - The rate target did not say whether it counts commands or routes. A
       split and its resend with other commands between take eight slots.
     - medium
     - Every command counts as one arriving command. The worst command takes
       five slots (59 lookups in 64 cycles), and a split with its resend as
       the next command six (58 in 64).
     - ``workload`` run (an insert every 64 cycles, each one splitting),
       ``directed`` run (slots counted, five for an insert with no home
       whose copy goes into the other pivot's bucket)
   * - ``cfg_tready`` stays high for up to three management cycles after
       ``core_rst_n`` falls, because the core reset reaches the management
       side through a plain synchronizer, and the commands taken then are
       lost.
     - medium
     - The management side of the configuration FIFO stops and ``cfg_tready``
       falls at once, through a synchronizer that asserts at once and is fed
       by both reset pins.
     - check at every ``mgmt_clk`` edge of every run that ``cfg_tready`` is
       low while either reset is asserted, ``resets`` and ``reset_sweep``
       runs
   * - A CORE_RESET response is lost when a management reset follows before
       it is taken, and the control plane cannot tell that the table is
       empty.
     - medium
     - An epoch command (opcode 3) writes a register that a core reset
       clears and returns its previous value.
     - case epoch, ``resets`` run (the register read back after every
       reset). Planned: a management reset that drops a waiting CORE_RESET
       response.
   * - Capacity depends on how routes spread. In VRF 0, 10.1.0.0/16 with
       10.1.0.0/24 to 10.1.7.0/24 gets NO_SPLIT with 1,023 buckets free, and
       the NO_SPLIT text left out that copies can block a split.
     - medium
     - The NO_SPLIT text counts copies, and the capacity conditions are
       stated in Specification, Capacity and in Integration, Routes and
       results.
     - case limits (no pivot up to /19 separates the bucket), case
       tablefull (a /10's copy blocks the split of 10.0.1.0/24 to
       10.0.8.0/24)
   * - The order of outcomes was undefined where several apply, such as an
       insert with no home, a full copy bucket and no free bucket.
     - low
     - One fixed order of outcomes (Interface, Response packets).
     - cases precedence and tablefull, which return each outcome ahead of
       the next in the order
   * - At nine or ten entries a record beat can equal the CUT beat.
     - low
     - The CUT beat is ``64'hAFFF_FFFF_FFFF_FFFF``, which no header or record
       beat can equal.
     - ``resets`` run (a core reset cuts a five-beat response, which ends
       in one CUT beat of this value). Nine or ten entries are not built.

Further cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - A management reset that reaches running core logic asynchronously can
       change the FIFO's valid in the sequencer's setup window and corrupt
       the table.
     - high
     - Each reset reaches the other domain through a plain two-stage
       synchronizer. The FIFOs are reset by the handshake, in which each side
       stops, tells the other side, and clears once the other side is
       stopped.
     - ``resets`` run (each reset alone in mid-traffic and mid-command),
       ``reset_sweep`` run (each ``mgmt_clk`` cycle of a command's round
       trip)
   * - A core reset alone broke AXI4-Stream on the management ports.
       ``rsp_tvalid`` fell without a handshake, a cut response ended without
       ``rsp_tlast``, and the rest of a cut configuration packet was read as
       new commands.
     - high
     - The stream ports and their framing are reset by ``mgmt_rst_n`` alone.
       A beat offered is held until it is taken, a cut response is closed
       with a CUT beat, and a cut configuration packet is dropped up to its
       ``cfg_tlast``.
     - ``resets`` run (a core reset during a response and during a
       four-beat configuration packet), and in every run a check that an
       offered beat is held until it is taken
   * - The worst insert (a split without the new route, whose new route
       covers the new pivot, then sent again) took eight slots.
     - medium
     - The new route's copy is written during the split into a reserved lane,
       and the resend as the next command takes a read and a write only, six
       slots in all. Every command counts as one arriving command, and none
       takes more than five slots.
     - case splits (resend, read and write only), ``directed`` run (the
       resend in two slots), ``workload`` run
   * - A miss carried no VRF, so the associated-data block could not apply
       the right default route.
     - medium
     - A miss returns the key's VRF in ``res_index[11:0]``.
     - case basic (empty table)
   * - A ninth /24 in one /16 could not be stored, and the split had no
       defined outcome.
     - medium
     - The pivot field is a 10-bit code (the extension bits, then a 1), which
       allows pivots up to /19. A full bucket that no candidate pivot can
       split returns NO_SPLIT and changes nothing. 10.1.0.0/24 to
       10.1.8.0/24 still get NO_SPLIT, since they share their first 20 bits.
     - case limits, ``directed`` run (no pivot separates nine routes under
       one /19), ``partitions`` run (a ninth /32 under one /19)

Review of release 1.1 (STATS)
-----------------------------

The STATS command of release 1.1 and its functional ECO were reviewed against
the requirements and the changed plan before the ECO was built. The rows give
each fault shown by a worked case. The cases that held were the CUT
collision (a count beat has bits 63:48 at 0), the consistency of the two
counts, a core reset in mid-response, STATS after a management reset,
latency and rates, ordering behind a split, and the flip-flop count.

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - A key accepted at the edge D at which the sequencer leaves the decode
       state is not in the snapshot that loads at D + 1, because both
       counters lag their events by one edge, while the plan named D + 1 the
       sampling edge and so promised that key.
     - medium
     - Edge D is the sampling edge. Interface, Statistics and the
       specification say so.
     - ``stats`` run and every run with STATS (each response must equal the
       bench's own counts at one edge between the command and its header);
       the edge itself is not visible at the ports
   * - One ``ICGx1`` clocking 48 flip-flops with no tree below it gives about
       310 ps of clock slew at SS before any wire, against the library's
       320 ps, and its delay was not allowed for.
     - high
     - Each counter and snapshot is cut into slices of twelve flip-flops with
       a gate each. A new gate is clocked from the net of the nearest core
       clock gate, which the tree balanced with a gate's delay included.
     - the ECO configuration's ``clocks`` and ``electrical`` checks on
       s-eco-16 and s-eco-18, which pass; with ICGx1 they failed at 120 ps of clock slew at
       TT (s-eco-8), so new gates are ICGx4
   * - The stitch rule let a group join chain 8 (``mgmt_clk``, no lockup
       latch) or split a synchronizer's two stages.
     - medium
     - A group joins only a top ``core_clk`` flip-flop that feeds another
       scan flip-flop directly, outside the management link, the partitions
       and the synchronizers.
     - the ECO stage's chain report and the scan shift simulation of
       s-eco-16 and s-eco-18 (chains 0 to 7 take 24 or 25 flip-flops each, behind lockup
       latches; shift passes)
   * - The ECO's estimates came from the RTL, not from a comparison of the
       cones, so a re-encoded state register could have changed many more
       cones than planned.
     - medium
     - The state codes stay as in release 1.0, and STATS is carried by the
       status register. The ECO stage proves every register and gate input
       of the two synthesized netlists equal or different before it copies
       any cone.
     - the ECO's plan step (patch_plan), and the ``frozen`` figures
   * - The general malformed rule (length 10 to 32) made every STATS command,
       and every epoch command, malformed.
     - low
     - The length, reserved-bit and prefix checks apply to insert and delete
       only.
     - case stats (a well-formed and a malformed STATS), ``stats`` run
   * - A STATS accepted during the index clear after a core reset was both
       void (not answered before CORE_RESET) and answered after CORE_RESET.
     - low
     - Only commands accepted before the reset and not answered are void.
     - ``stats`` run (STATS in the first cycle after each reset)
   * - A difference of counts across a core reset, or across more than 78
       hours at full rate, is wrong without any sign.
     - low
     - The interface states both rules for the control plane.
     - ``make stats-wrap`` (counts across the wrap); the 78-hour rule is the
       control plane's and is not tested here

Review of release 2.0 (STATS in the base, spare cells)
------------------------------------------------------

Release 2.0's plan, with STATS in the RTL and spare cells at both levels,
was reviewed against the requirements and the changed specification and
interface before its layouts were made. The cases worked were a late fix in
the sequencer and one in the lane select, a fix that needs a new
flip-flop, the spares against the scan chains, the SLVT share, the
partition's utilization and the IR drop, and STATS in the base. The cases
that held were the spare counts and areas, the tie fanout, the utilization
with and without the spares (52.7% and 53.0% at the floorplan's sizes), the
SLVT share, the IR drop of the ties and the spare flip-flops' clock pins,
scan shift with a clocked spare flip-flop whose inputs are tied, a
sequencer fix of about ten cells in one dense set, and the STATS sampling
edges and wrap.

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - A fix in the response port must hold ``rsp_tlast`` one more
       ``mgmt_clk`` cycle. Every spare flip-flop was on ``core_clk``, so the
       management clusters' flip-flops could serve it only with a new
       clock wire and a new crossing.
     - high
     - The clusters in the band take ``core_clk`` and ``mgmt_clk`` for
       their flip-flops in turn, and the spare check holds each spare
       flip-flop to its cluster's clock.
     - ``make check-spares`` (flip-flop clocks by cluster); a trial fix is
       planned
   * - The reach was priced at the wire's RC alone (2 and 7 ps). A spare
       NAND2x1 with its wires in and out costs about 90 to 190 ps at SS,
       because the wires load an x1 driver, and a spare may stand away
       from its centre.
     - high
     - The reach is set from the cost of a one-gate fix from the farthest
       spare, timed by ``make spare-fix-cost``, against the slack of the
       paths that the clusters serve, and each set holds SLVT gates. The
       partition's lanes and select keep less slack than one RVT gate, and
       the specification says so.
     - ``make spare-fix-cost``; the endpoint slack of p-spare-3 and
       t-spare-3 (Spare cells); a trial fix is planned
   * - The clusters covered release 1.0's cells, not the placeable area. A
       row register beside the lowest read pin of the south-west macro
       would stand 23.9 um from a centre, and at the top the channel
       between partitions 1 and 2 below y 50 um and the ends of the
       horizontal channel were out of reach (repair buffers there failed
       the check in a placement of t-spare-2).
     - medium
     - The partition has eleven clusters and the top twenty, placed so
       that every free site lies within 18.5 um and 31.8 um of a centre,
       in die coordinates.
     - ``make check-spares`` at placement and on the routed layout, in CI
       and ``make signoff``
   * - The plan said that the reset synchronizers are the only flip-flops
       off the chains, and a partition fix that stitches a spare changes
       four of the top's chains, which the plan did not check.
     - medium
     - The specification names the spare flip-flops as off the chains, the
       scan check lists them apart, and a partition fix reruns the top's
       scan shift simulation and flat timing.
     - ``make check-floorplan`` (spare flip-flops off every chain), ``make
       check-spares`` (no output connected)
   * - A change of the lane select's tie rule for one pair needs a 6-bit
       equality (six XOR2), and the select's cluster held two.
     - medium
     - The lane and select clusters of the partition hold compare sets
       (six XOR2 and two NAND3). A change for every pair needs base
       layers, and the specification says so.
     - ``make check-spares`` (mix by cluster)
   * - A fix in a gated register group was not described: the spare
       flip-flop is on the ungated tree, and joining the spare clock gate
       to a neighbouring gate's output would put two gates in series
       (about 60 ps at SS) and leave its SE tied low in shift.
     - medium
     - The specification gives the hold select for the ungated flip-flop
       and the three steps for a gated one (gate clock from the
       neighbouring gate's clock input, SE to the scan enable, flip-flop
       clock to the gate's output).
     - planned: a trial fix on a copy of the routed top
   * - Every spare was RVT, so a fix on a path that needed SLVT could not
       be made in metal.
     - low
     - Each set holds an SLVT NAND2x2 and INVx4 (one or two each). The
       SLVT share moves by 0.1 point.
     - ``make check-slvt`` (share with and without the spares)
   * - The 48-bit counters' carry rested on no figure, and a plain
       mapping of a 48-bit increment missed 1.0 GHz by 119 ps.
     - low
     - The base's synthesis meets it: the hit count's carry is the top's
       worst setup path at SS after routing, with +63.6 ps in t-spare-3
       (sign-off figures in the release record).
     - the top's sign-off slack; ``make stats-wrap`` (the 48-bit wrap)
   * - Figures and labels did not recompute: the top's spare area, the
       percentages' bases, the distance between the macro columns, the
       logic region's size, the band's extent and the release tags of
       STATS in the interface.
     - low
     - The specification gives each figure with its base and run, and the
       interface marks STATS as present from release 1.1.
     - reading

Review of release 2.1 (FULL_SEEN in metal)
------------------------------------------

Release 2.1's plan was reviewed from the requirements, the new rows of
Interface, Response packets and Statistics, and the Specification's
sections on spare cells and the metal-only change, with the RTL patch, the
spare map, the stage's net list and chain report, the used spares' places
and the stage's own setup and hold paths. The review did not read the rest
of the RTL or the testbench. The cases that held were a full answer of each
kind just before a STATS command, a core reset in the cycle the flag is set
and in the cycle a STATS header is loaded, a management reset with a STATS
response in the response FIFO, a MALFORMED STATS command and an EPOCH
command, the flag across scan shift and capture, the reach of every used
spare (all within 2.2 um of their centres, every served cell within 26.3 um
of its cluster), and the fix's setup cost against the lumped figure.

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - If the sequencer could wait in its reply state with STATS in the
       status register, the flag would clear at the first edge and a
       reloaded header would carry 0, losing the full answer.
     - high, if the reply state could wait
     - It cannot: the reply state moves to the send state at the next edge
       in every case, and the response register loads only through its
       clock gate (the reply state, and an accepted send beat), so a
       waiting response is never reloaded. The plan now says so.
     - the RTL's reply state, read; ``+test=full_seen`` (a STATS response
       held in the response FIFO, and a core reset at each of 33 edges
       around a WORD_FULL answer); equiv and rtl on the change
       (t21-check-1)
   * - The full decode takes status 10 (CUT) for a full answer.
     - low
     - Every assignment to the sequencer's status register is one of the
       codes 0 to 9, 11 and 12 (read in the RTL), so 10, 13, 14 and 15 are
       unreachable after a core reset. After scan shift the register holds
       shift data until the core reset that must follow a test.
     - reading; no assertion
   * - The nets that the map takes by their driver pin might not carry the
       functions claimed, and the plan did not say how the equivalence
       check matches the spare flop with ``full_seen``.
     - medium
     - Each net was found by its function over the status, state and reset
       registers before the map was written. The sign-off command's equiv
       and rtl checks prove the changed netlist's registers, the spare flop
       among them, equal to the changed RTL's.
     - equiv and rtl PASS (t21-check-1)
   * - The chain report holds no inversion or partition length, so a
       scan shift check reading the parity from it alone would be wrong.
     - medium
     - The scan shift check takes the top's segment lengths from the
       report, the partition chains' lengths from the partition's netlist,
       and expects an odd chain to invert; it counts a spare flop as
       chained once its SI leaves its tie.
     - ``make r21-scan-shift`` (PASS, 3,578 bits); the fault case with
       release 2.0's chain report
   * - Hold on the new flop's SI and on the next flop's SI was not in the
       stage's report, nor anything in shift mode.
     - medium
     - ``make r21-timing`` times every endpoint behind the rerouted nets in
       both modes at both corners against release 2.0.
     - ``make r21-timing``: +19.6 ps at the new flop's SI at FF, the
       others within 0.9 ps of release 2.0
   * - The stage's report covered new nets only, not the other loads of
       the 12 rewired start nets.
     - low
     - The same endpoint comparison covers them: the response bits whose
       selects read ``stats_reply`` and the SEND state lose up to 45 ps at
       SS and keep 176.8 ps or more.
     - ``make r21-timing``
   * - The plan called sequencer_3 the cluster nearest bit 36, where the
       plain set index_0 is nearer.
     - low
     - The plan gives the distances and the reason for sequencer_3.
     - reading
   * - The counts of moved spare pins and of the clusters' spares were
       wrong, and Spare cells said that a partition chain is part of two
       of the top's chains.
     - low
     - The plan gives 25 inputs and 13 outputs of 13 spares out of 54, and
       a partition chain in one top chain for each of the four instances.
     - reading; the spare check's used-pin count (38 of 38)
   * - The plan named no test change, and release 2.0's bench rejects the
       new header bits.
     - medium
     - The testbench, model and cases of release 2.1 are patches in
       ``eco/`` beside the RTL's, with a directed test of each row of
       Interface's table.
     - ``+test=full_seen``; the bench, coverage and mutants of
       ``alpm_top-2_1``

Review of release 3.0 (1.2 GHz)
-------------------------------

Release 3.0's timing plan was reviewed from the requirements, the
Specification's Release 3.0 timing plan and the 1.2 GHz limits, with no
other document, RTL or layout. The review worked each path class at 833 ps
against its 1.0 GHz and placed figures, the key and result budgets from the
mean clock arrival, the index path to the farthest partition, hold at FF
with LVT and SLVT cells, the IR-drop split, the partition budgets against
flat timing, the management crossings' bound, scan shift and a late fix's
cost. The cases that held were the key budget (353 ps inside, and the key
port at +30.4 ps on t30-route-2), the bucket read, the index path alone, the
IR split scaled by 1.2 (0.29% and 1.61% against 0.5% and 2.0%), the
stream budgets, scan shift at 10 ns, the SLVT shares and the limits files
against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - The paths from the partitions to the result select used 787.9 ps at
       1.0 GHz and would keep 15.1 ps at 833 ps unless the partitions'
       clock latency of about 270 ps is offset, and the plan gave no
       figure for that offset.
     - high
     - The top's register tree is balanced to the partitions' registers,
       so the offset is the partitions' whole latency. The plan says so, and
       the ECO stage's tap figures and the paths out of the partitions are
       measured.
     - ``make clock-tree`` (taps within 15.9 ps at SS); flat timing out
       of the partitions +149.5 ps at SS on the final layouts (t30-route-5)
   * - The partition's budgets of 170 ps in and 250 ps out did not follow
       from the plan's own figures, and flat timing compared each level's
       worst path alone, so a wrong budget on a port path with much slack
       would pass.
     - medium
     - Measured on the routed top at SS, inputs arrived up to 271 ps after
       the partition's registers' clock and the top needed up to 468 ps for
       the outputs, so the budgets are 300 and 500 ps. ``make
       partition-budgets`` holds every partition's arrivals to them, and
       ``make flat-timing`` compares the paths into and out of the
       partitions on their own. That comparison found the partition's view
       11.2 ps slow at the outputs (the router's extraction, now replaced by
       sign-off's) and the top's steer registers counted as a partition's.
       A top routed without a budget in its flow delivered partition 0's
       inputs at 332.7 ps, so the top's flow now holds its side of the
       budgets at SS (Specification, Release 3.0 timing plan).
     - ``make partition-budgets`` (inputs within 223.2 ps and outputs
       within 395.6 ps on t30-release-2) and ``make flat-timing``, which
       also compares each partition bus alone; their planted faults
       (Planted faults in the project's own checks)
   * - No routed 833 ps figure was given for the partition's classes, the
       split select or the count carries, whose projections from 1.0 GHz
       are negative.
     - medium
     - ``make path-classes`` times every class on the routed layouts with
       sign-off's extraction, and the release notes give each class before
       and after.
     - ``make path-classes`` on p30-route-5 and t30-route-5
   * - ``res_*`` would keep 19.6 ps at 833 ps if its 1.0 GHz path were
       unchanged, below the 20 ps margin.
     - medium
     - The result registers stand at the south edge, and the measured
       figure is given; no fix was needed.
     - the ``res_ports`` class and the sign-off port budget check
   * - A one-gate spare fix costs 90 to 112 ps, more than every logic
       class keeps at 833 ps, and the sequencer could not take one even at
       1.0 GHz.
     - high
     - Spare cells gives, for each cluster, how many of the endpoints that
       it serves keep more slack than a one-gate fix costs at their wire
       length, and says that a fix on the thinnest logic needs an SLVT
       spare near the path or new base layers.
     - ``make endpoint-slack`` on both routed levels
   * - The 20 ps margin was said to cover both the extraction difference
       and the tap spread, which may reach 30 ps.
     - low
     - The repair runs on the built tree and sees the spread, so the
       margin covers the view's error and the extraction difference. The
       plan says so, with the difference measured on t30-route-2.
     - reading; ``make clock-tree`` (view within 10 ps)
   * - Hold buffers could land on D pins with little setup slack and take
       the margin, and the plan gave no order of repair.
     - medium
     - Setup is repaired first and hold after, with no SLVT hold buffers,
       and sign-off times setup after every repair.
     - sign-off slack at SS and FF in both modes
   * - A Gray pointer's bits could arrive up to 833 ps apart under a bound
       of one core period, against 803 ps after the uncertainty.
     - low
     - The measured delays of the crossing paths are given against the
       bound, far below it.
     - sign-off constrained and slack (the bounded paths' slack)
   * - The figures through the SRAM macros rest on a typical-only view.
     - low
     - The plan marks the bucket read and the pivot compares as
       estimates.
     - none until the memories have a slow-corner view

Review of release 4.0 (wide-memory derivative)
----------------------------------------------

Release 4.0's plan for the wide-memory derivative was reviewed twice: once
as a plan, which found the first four faults below, and again from the
requirements, the Specification's Wide-memory derivative section, the
partition, spare and 3.0 timing sections, and the macro's Liberty and LEF
alone. The second review worked a bucket through the row mapping, the pin
pitch against the M4 tracks, the spare reach from every corner of the
placeable area, the supply current through the grid, the latency rule
against the top's tap spread and the read path at 833 ps. The cases that
held were the macro's facts against its views, the pins on M4 tracks (the
0.144 um pitch is three tracks), the row mapping (bucket 165, lane 5), the
read path (about 520 ps of slack), the spare reach (19.7 um at the worst
free point), the utilization, the M6 symmetry and the index's stay on the
256x64.

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - An M6 strap added over the macro for its 24 mW would change the
       partition's supply pins, so its LEF would differ from release 1.0's
       and the grid stage's MX symmetry check would fail.
     - high
     - The M6 straps stay release 1.0's (25 VDD, 26 VSS). The capacity is
       added on M5 alone, 0.12 um straps every 1.08 um a pair over the
       macro.
     - ``make lef-equal`` on the derivative's LEF, the grid stage's symmetry
       check, and the IR drop of pw-signoff-2 (0.24% VDD, 0.25% VSS)
   * - The partition budgets are measured from the partition's own tap, so
       a derivative whose tree were 15 ps later would pass them while the
       top's taps, balanced to release 3.0's latency, stood 15 ps apart.
     - high
     - The view's midpoint must lie within 10 ps of release 3.0's at SS,
       TT and FF, by a check of the project's own.
     - ``make view-latency`` (-7.0, -4.9 and -4.2 ps on pw-route-1) and its
       fault case, a view 15 ps later, which fails
   * - The standard spare centres at x 31 um lie inside the macro, which
       would swallow four clusters (with the macro on the east side,
       ``lane_1``, ``lane_3``, ``sort_1`` and ``sort_3``).
     - high
     - New centres from the derivative's data flow, with the same counts
       (Specification, Wide-memory derivative).
     - ``make check-spares`` on the placed and routed derivative (pw-route-1: 9,132
       logic cells within 20 um, worst 18.4 um)
   * - A memory shape chosen by a parameter or a testbench would change
       release 3.0's synthesis inputs, and wide files in ``rtl`` would
       join the standard top's file list, so release 3.0 would no longer
       rebuild as signed off.
     - high
     - The shape is chosen by the file lists alone, and the derivative's
       files stand in ``rtl/wide``. Release 3.0 is rebuilt from the same
       checkout and its DEFs compared byte for byte.
     - the release run's DEF hashes against 5bd0725's
   * - The derivative is not among the requirements, which fix each
       partition at four 256x64 macros and the slice at 20.
     - high
     - The standard slice remains the design of the requirements, with its
       20 macros, and keeps release 3.0's layouts. The derivative is the
       same design built from another memory's files for a chip that takes
       that shape, with limits of its own, and the README and release
       notes give its macro count apart.
     - reading; README targets table
   * - Neither level's IR analysis counts the drop along an M6 strap
       between the top's feeds: the partition's analysis takes each whole
       M6 strap as a source, and the top sees the partition as a block.
       Fed only at the macro's edges, a strap over the macro would drop
       11 mV (1.7%).
     - medium
     - The top's M7 pairs cross every M6 pin every 10.8 um (Power plan), so
       no point of a strap is more than 5.4 um from a feed. At 27.4 mW
       over 19 VDD straps the run between feeds adds about 1.2 mV (0.17%),
       which would bring the partition's share to about 0.42% against
       0.5%. The standard partition carries the same current density.
     - estimate by hand; not analysed by either level's run
   * - The derivative's file lists would drop ``rtl/sram_256x64.sv``, which
       the top's index still needs, so the derivative's top could not be
       elaborated.
     - medium
     - Only the partition's list drops it. The derivative's top keeps it
       and adds ``rtl/wide``. The standard top takes the files directly in
       ``rtl``, not its subfolders.
     - the bench and gate-level runs of alpm_top_wide
   * - The top's chains run through every partition instance, and
       ``SDFH`` drives only ``QN``, so a restitched partition with other
       chain lengths would change the top's chains and their inversion.
     - medium
     - The derivative has release 3.0's 2,706 scan flip-flops, so its four
       chains keep the lengths 677, 677, 677 and 675.
     - ``make scan-shift`` on the derivative's partition and ``make
       top-scan-shift`` on alpm_top_wide
   * - The 10 ps latency rule and the view's 10 ps match to its own tree
       add up to 20 ps, more than the 12.4 ps left of the top's 30 ps
       spread at SS.
     - low
     - The spread is judged directly on alpm_top_wide, through the
       derivative's views, and the views are held to the derivative's
       routed tree within 10 ps as before.
     - ``make clock-tree`` on both derivative levels
   * - A write slot with only some quarters restaged was not defined.
     - low
     - Both slices write all four staged words, so a quarter without a new
       beat is written with its old staged word. The Specification says
       so, and every write slot must be sent all four beats.
     - ``make bucket-compare`` (quarters staged in part before a write)
   * - The halo row counted 512 pins where the macro has 523 signal pins,
       nothing showed the band above the macro empty, and the table of what
       stays equal left out the update rate.
     - low
     - Corrected in the Specification; the empty band is that of the
       placed pw-route-1.
     - reading

Review of the sequencer's command timing
----------------------------------------

The sequencer once ran every step of a command in series and took the next
command only after the last beat of the previous response. A splitting
insert then took 78 cycles and an insert that writes a copy into the other
pivot's bucket 74, so commands arriving every 64 cycles, as the rate target
has them, built a backlog without bound. The plan of Specification, Command
timing was reviewed from the requirements, the Specification and Interface
sections it touches and the RTL of the partition, the update bus, the key
port and the readback merge. The review worked the row writes against the
staged row at six, eight and ten entries, the split's commit against keys in
every cycle around it, the copy and home writes, responses held back by
``rsp_tready``, STATS sampling, resets of either domain during an
overlapped command, the bitmap's take and give, a resend after
SPLIT_PENDING as the next command and each command kind's service time. The
cases that held were the row timing at M of 3, 4 and 5 (a beat driven in
cycle ``t`` reaches the staged row at edge ``t + 3``, so beats up to two
cycles after the slot arrive in time and the next row may start three cycles
after it), the split order with keys at every edge from ``n`` to
``n + 7``, the copy and home writes with three keys between them, the
response after the last slot, STATS and EPOCH headers, a core reset in the
middle of a write, the bitmap, the resend and the readback restart rule.

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - Commands every 64 cycles, each a split or each an insert that writes
       a copy, are served in 78 and 74 cycles, so the configuration FIFO
       fills after about 37 splits and the responses fall ever further
       behind their commands.
     - high
     - Specification, Command timing: trailing beats with no gap between
       rows, the second read a cycle ahead of the decision, the split's
       pass in two steps and one load, and the next command taken while
       the response goes out.
     - the ``update_streams`` and ``workload`` runs of ``alpm_tb``, which
       fail on a command taken late or answered late
   * - The management link offers a command only once the whole response
       to the one before has been taken, so the next command could not be
       taken while a response went out, and an insert that writes a copy
       or a split with eight records would still take 65 cycles. Dropping
       that wait alone would let a management reset meet two commands with
       only one response marked to drop.
     - high
     - The link counts a command in flight only until its response's
       first beat is taken, then offers the next. A management reset drops
       the rest of the response going out and the whole response of the
       command in flight (Interface, Resets).
     - the ``resets`` and ``reset_sweep`` runs and the reset phase bench
   * - The plan's service estimates left out the response beats, and the
       figure for the covering kinds held only if the second read's slot
       came in the decision cycle, while ``slot_valid`` must stay a
       register for the key port's output budget.
     - medium
     - The second read's slot is taken when the home's last record is
       captured, a cycle ahead of the decision, from the lane buffer's
       valid bits. The service of each kind is measured and given with the
       response beats.
     - the ``update_streams`` run's figures
   * - At ten entries (M = 5) an old bucket slot four cycles after the new
       bucket's would put two beats on the bus in one cycle and load the
       next row's first word before the new bucket's write.
     - low
     - The slot is taken with beat ``M - 3`` and rows follow each other,
       so the spacing is M cycles. The 64-cycle figure is claimed for eight
       entries or fewer.
     - reading; the RTL derives the slot's beat from M
   * - A read slot could follow an insert's write slot by two cycles, so
       its new-entry beat would meet that row's last beat on the update
       bus.
     - low
     - The next command is decoded only once the previous command's last
       beat has gone, so its first slot and new-entry beat come after it.
     - reading of the RTL; every run of ``alpm_tb``
   * - The Partition rule ("no later than the slot's own cycle", "four
       cycles after"), the split's slot table and the header's timing for
       commands that write nothing no longer matched the design.
     - low
     - Rewritten in Specification, Partition, Command timing and Split
       commit order.
     - reading
