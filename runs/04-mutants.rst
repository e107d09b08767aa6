Mutants
=======

The sign-off command's function group was run on the RTL with all twelve bench runs passing::

  signoff run signoff/oleron.toml --only lock,design,bench,coverage,mutants -j 6

======================  =============  ===============  =====
check                   first run      after new tests  bar
======================  =============  ===============  =====
bench                   16 of 16       16 of 16
coverage                pass           pass             90%
mutants, all            24 of 30       24 of 30         26
mutants, control        16 of 20       18 of 20         14
======================  =============  ===============  =====

Two control survivors got tests. One inverted the fill unit's configuration latch, so that a
configuration arriving with a command during a frame would redirect the frame's reads. The
errors run now issues an orientation reset with a new configuration while a frame runs, and
the frame must stay on the copy taken at its START (``read 0x10000041a0 outside the source
planes`` with the mutant). The other made a mapper write land in the same cycle as a corner
read of the rotation cache. The identity run now adds a 1,024-wide unrotated frame, where the
mapper rewrites grid rows while the sequencer reads corners (64 rows differ with the mutant).
That catch rests on one collision in block row 12 of that frame, so a change of the tile
cache's timing can let the mutant survive again.

Six survivors of the draw over all modules remain, and no bench run can catch them:

- A sum bit of a lane's carry-save adder whose input is always 0, so its inversion only
  toggles bit 1 of the filter sum, which the rounding never carries. A check of the model over
  every bench case and 200 random rotations found no output that differs.
- Bit 52 of one bank's write data, a low bit of a sample that the bank read register drops.
- Four mutants of the replacement order (LRU ages and the choice of way). They never change
  the data, and over 156 random frames at W = 128 and 256 they moved the cycle count by
  -2.6% to +2.8%, often faster than the unchanged RTL, so no honest cycle budget separates
  them.

The RTL was not changed to remove a mutant.

On the frozen RTL (commit ``0413b00``) the same command in CI drew again: 23 of 30 over all
modules (76.7%) and 16 of 20 in control logic. The survivors are the carry-save bit and the
bank write bit above, four replacement-order mutants, one bit of the prefetcher's corner row
(a box one row off, which changes only which tiles are prefetched), and in control logic the
rotation cache write collision again (the tile cache's new timing moved the one collision that
the 1,024-wide frame had), the end of the lookahead scan and the reset of the lookahead flag,
both of which change only which tiles are requested early. The all-modules bar stays unmet
and is listed in ``signoff/pending``.
