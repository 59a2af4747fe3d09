Release notes
=============

Release 1.0
-----------

Release 1.0 is the slice at commit 9aa0043, signed off by ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh checkout (runs p-release-1 and t-release-1), and handed over
by ``make handoff`` from the same build. The RTL is that of commit d0e5adf.

It contains:

- the RTL of ``alpm_top`` and ``alpm_partition`` at eight entries a bucket, with its testbenches,
  reference model and directed cases;
- the constraints of both levels in functional and shift modes;
- the flow that builds both levels from the checkout, and the sign-off configuration;
- the hand-off views of each level under ``build/handoff/<level>/``: GDS, LEF, Liberty at SS, TT
  and FF, routed netlists with and without supply pins, SPEF at each corner, and a stand-alone SDC
  a mode (Integration, Hand-off views).

.. list-table:: Release figures (p-release-1, t-release-1)
   :header-rows: 1

   * - figure
     - ``alpm_partition``
     - ``alpm_top``
   * - setup slack at SS, functional mode
     - +55.4 ps
     - +120.0 ps
   * - hold slack at FF
     - +11.7 ps
     - +9.4 ps
   * - static IR drop
     - 0.24%
     - 1.33%, 1.57% with the partition's
   * - logic cells
     - 8,677
     - 17,471
   * - die
     - 81.648 x 112.32 um
     - 262.224 x 241.92 um bounding box, L-shaped core

Known limits
------------

- The ``fakeram_256x64`` macros have a typical timing view only, which stands in at every corner
  with a 10% derate, and an assumed power of 6 mW each. Timing, power and IR drop through the
  macros are therefore estimates, and their GDS cell is empty, to be filled at chip assembly.
- The top's die is the bounding rectangle with the notch blocked on every layer, since the router
  takes the notch of an L-shaped die for an obstruction. The top's LEF describes the L with
  obstructions, because the kit's technology LEF has no OVERLAP layer, so a placer that reads only
  the LEF's SIZE reports a block in the notch as an overlap.
- The slice has 52,179 logic cells over all levels (8,677 in each of the four partitions and 17,471
  in the top), against the original estimate of about 104,000. The function is built in full at eight entries a bucket, the
  largest size that keeps 20 macros and a 13-bit result index.
- Three mutants of the sort network (tie-break bits of its exchanges) survive every bench, since no
  order of keys shows them (Partition, mutants and its design bench). At the top, five survivors of
  the release draws change nothing that the ports show under the interface's rules, among them a
  reset handshake that only a reset shorter than the 40 ns minimum reveals (Top, mutants that survive its design bench).
- Port budgets count from a reference register at the mean clock arrival, which the top picks among
  its own registers. Flat timing of the chip, which picks among every register, reads the top's
  output ports up to 33 ps apart (Clock trees against the partition's views).
