Clock trees against the partition's views
=========================================

After t-signoff-3 and p-signoff-2 the project's clock-tree check failed at both levels, and flat
timing read 63 ps less setup slack and 7 ps less hold slack than the top's own sign-off. The three
findings had one cause: the partition's timing views did not describe the partition as built.

Cause
-----

The views were written from the routed partition with its extraction run but never given to the
timer, which reads extracted wires only once they are written and read back as SPEF. Every arc of
the view was therefore computed without wires. On the layout of p-signoff-2, at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - view without wires
     - view with wires
     - the partition timed alone on sign-off's SPEF
   * - ``core_clk`` to ``match_lane[1]``, zero slew and load
     - 253.1 ps
     - 365.6 ps
     - 443.7 ps at its 4 fF load
   * - earliest clock arrival (min clock tree path)
     - 153.8 ps
     - 214.9 ps
     - 213.9 ps
   * - latest clock arrival (max clock tree path)
     - 260.7 ps
     - 313.0 ps
     - 312.6 ps

The top read the partition's outputs 110 to 170 ps early. Its worst flat path, from
``u_partition_2/match_lane[1]`` to ``u_result_select.res_index[1]``, arrived at 1,262.3 ps flat
(36.8 ps of slack) and at 1,083.7 ps through the view (215.3 ps), and its tree balanced the
partitions' taps to a latency 60 ps short. The views now read the extraction back as SPEF (Flow,
abstracts), and the views of the rebuilt partition match its tree to within 1.6 ps.

The latest arrival of 313 ps was a bucket macro, not a register: the tree stage hung each macro on
the nearest tree net, and macro 3's nearest net was already too late for one buffer (367.9 ps
against the registers' 286.9 ps at placement). A macro now joins the nearest net that arrives at
least one buffer ahead of the registers' mean, and every sink of the rebuilt partition lies within
213.6 to 257.1 ps at SS.

The check
---------

The check compared the view with the flip-flops alone, on arrivals with on-chip variation, while
the view states the earliest and latest arrival over every register and macro without it. It now
measures the tree as the view states it: every register and macro clock pin, with the derates
removed. At the top, a partition's tap was its clock pin plus the view's latest latency, while the
tree stage balances the taps to the midpoint of the view; the tap is now the pin plus that
midpoint, and all taps are read without derates. Flat timing now also compares its ``core_clk``
slack with each level's own sign-off figure where that level times the paths exactly: the paths
that start or end in the top against the top's figure, and the paths inside the partitions against
the partition's own, within the clock-tree check's 10 ps. The partition's figure is left out where
its worst path meets one of its port budgets (hold at SS, where ``scan_in[1]`` meets the 30 ps
minimum input delay), and the check says so.

Each change was seen to fail on a bad input:

- The p-signoff-2 layout with its old views fails the partition's check by 35.0 to 60.1 ps.
- The rebuilt partition with a buffer planted at its clock root fails by 11.3 and 12.4 ps at SS.
- The t-signoff-3 top with two buffers planted before ``u_partition_0``'s clock pin fails the tap
  spread at every corner (74.0, 52.5 and 39.0 ps).
- Flat timing on t-signoff-3 and p-signoff-2 fails the comparison with the top: setup at SS reads
  36.8 ps flat against 99.7 ps through the views, and hold at SS 7.6 against 35.3 ps.

With the new definition and the old views, the t-signoff-3 top reads a tap spread of 27.1 ps, so
the tap check alone would not have found the fault; the partition's comparison and flat timing do.

The routed taps
---------------

The first top built on the corrected views (t-signoff-4) passed sign-off, but its taps spread 40.5
ps at SS. The tree stage balances the taps on placement estimates with every clock wire on M5. The
trunk branches were routed mostly on M6 and M7 (88% of their 366 um), and came out up to 48 ps
earlier than estimated, the register tree 27 ps earlier. Global-route estimates were still 3 to 14
ps off. The ECO stage of the top now sizes the buffer that drives each partition's and index
macro's clock pin on the routed wires, taking the size that the timer reads nearest the top's
registers at both corners::

    eco: u_partition_0 driver clock_delay_u_partition_04627 from BUFx4 to BUFx6f, slow +26.9 ps, fast +14.1 ps against the registers, then +3.2, +3.3
    eco: u_index_memory.g_macro[1].u_index.u_macro driver macro_clock4641 from BUFx4 to BUFx2, slow -28.6 ps, fast -15.4 ps against the registers, then +1.5, -4.9

Whole buffers were tried first and were too coarse: a buffer beside a partition's pin drives its
long clock wire and takes 35 to 53 ps at SS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - p-signoff-2, t-signoff-3
     - p-signoff-3, t-signoff-4
     - after the tap ECO (p-signoff-4, t-signoff-6)
   * - partition view against tree, SS min and max
     - +60.1, +52.0
     - -1.6, -0.9
     - (same partition)
   * - partition view against tree, FF min and max
     - +35.8, +35.0
     - -0.5, -0.1
     - (same partition)
   * - top tap spread, SS, TT, FF
     - 64.8, 44.4, 32.5 (old definition)
     - 40.5, 32.5, 26.3
     - 4.5, 7.1, 9.0
   * - flat against the top alone, between registers, setup SS and FF
     - -48.8, -49.1
     - not run
     - 0.0, +3.5
   * - flat against the top alone, between registers, hold SS and FF
     - 0.0, 0.0
     - not run
     - 0.0, 0.0
   * - flat against the partition alone, between registers, setup SS
     - 0.0
     - not run
     - +0.1
   * - flat worst slack, setup SS and hold FF
     - 36.8, 0.6
     - 51.0, 7.3
     - 51.1, 9.4

The tap spread after the ECO was first read on the flow's own extraction of the routed top (3.2,
6.2 and 8.3 ps); the column gives the clean run's figures (t-signoff-6, p-signoff-4), read on
sign-off's parasitics, and the release run (t-release-1) gave the same. The comparisons between
registers were made with the flat timing check as it now stands, which was not run on t-signoff-4.
