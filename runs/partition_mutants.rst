Partition, mutants and its design bench
=======================================

At a release only a level's design bench counts for mutants. The partition's design file named the
chip bench, through ``u_partition_0``, and it caught 25 of the 30 mutants of the release draw
(83.3%, against 85%), in p-signoff-2 and again in a run of the mutants check alone before the bench was changed.

The five survivors were read one by one:

- Three (all-draw 3, 13 and 15) invert or tie a tie-break bit of an exchange in the sort network.
  A wrong decision at such an early comparator is always undone by a later layer, so the sorted
  order never changes. A C model of the network tried all 9^9 assignments of lengths to the nine
  records, which covers every order of their keys, and found no difference for any of the three.
  The partition's mutated netlist, driven at its ports with 3,000 random reads full of ties, gave
  bit-identical readback. The prover ran out of time on them, so they count as survivors.
- All-draw 0 resets the sort network's valid bit to 1, which sends a spurious readback stream about
  8 cycles after each reset. The sequencer is then in its 256-cycle index clear with capture off.
- All-draw 14 adds one zero beat after rank 8. The sequencer stops capturing at rank 8, and its next
  read comes at least 3 cycles later.

No bench at the chip's ports can see any of the five, so the chip bench was strengthened only where
it could be: a directed case file (``lanes.hex``: copies in every lane, /32 routes with alternating
low bits, nested routes in every pair of lanes) and the cases run in the partition's bench list.
In review draws this raised the design bench alone from 80.0 to 83.3% (``--seed 3``) and from 83.3
to 86.7% (``--seed 6``); the release draw stayed at 25.

The partition is handed over as a block of its own, so its design file now names its own bench,
which drives its ports with three seeds (commit 669138e). With it alone the release draw catches 27
of 30 (90%) and the control draw 20 of 20, coverage is 100% of lines and branches, and gate-level
simulation and power pass (p-signoff-4). The chip bench still covers the partition's modules in the
top's own mutants check. The three sort-network survivors remain, as no bench can catch them.

Release 3.0's draw on ``signoff/alpm_partition_1200.toml`` at 833 ps
(``build/signoff/mutants_3_0_partition``, 73 s at four jobs) gives the same figures and the same
three survivors, each a tie-break bit of an exchange. Mutant 6, the reset term of the lookup
port's clock gate held at 0, was set aside by the command's rule and redrawn::

    90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
