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

Carry-save bit
--------------

Mutant 3 inverts bit 1 of the third input of the third carry-save step in lane 5. That bit of
``level_sum[1]`` is always 0, because its three terms are shifted left by at least 2, so the
inversion changes the sum output of the step and not its carry. No other term of the filter
sum has bit 1 set or carries into bit 2 from there, so the sum differs in bit 1 alone, which
the rounding to bits 21 to 12 drops. The mutant is therefore equivalent to the RTL, and a
proof shows it::

  verif/mutants/prove_lane.sh build/mutants/lane

The script applies ``verif/mutants/lane_sum_bit.patch`` to a copy of ``rtl/oleron_lane.sv``
and proves the copy equal to the RTL with Yosys, ``LANES`` = 6 and ``LANE`` = 5. The
registers ``c11_sum`` and ``c11_carry`` are turned into wires in both copies. They load
together under ``en_dn`` and only the rounding adder reads them, so equal rounded sums from
every C10 state give equal outputs in every cycle. Every other register becomes a port shared
by the two copies, and a SAT proof over the miter shows that the outputs and the next state
agree from every state (``SAT proof finished - no model found: SUCCESS``, 9 minutes). A second
argument inverts another bit of the same sum instead. Bit 2 changes the rounded output, and
the script fails on it with a counterexample in 13 s. The mutant stays in the draw.

Bank monitor
------------

A monitor bound to the macro model ``fakeram_256x128`` was written to check the tile cache at
the bank pins, since the mutants check flattens the mutated RTL and leaves only the macros as
modules. It followed each taken read beat to the bank write that stored it and checked four
rules of the specification (Tile cache, Fills and replacement): every bank write equals its
read beat in all 128 bits, a tile is never fetched again while a slot of the same frame holds
it, a set with a way not filled since frame start takes the lowest such way, and a demand fill
never takes a way that was surely touched after another valid way was last touched. All twelve
runs passed without a mutant, and it caught these mutants in the workload run.

======  ==========================================  ========================================================
mutant  change                                      first failing line
======  ==========================================  ========================================================
14      bank 1 write data bit 52 inverted           ``bank 1 write at 0x10 of tile 0 at 0x1000007ea0 beat 1
                                                    has ...56d0..., the read port gave ...56c0...``
21      valid bit of the last allocated way held    ``tile 107 at 0x10000005a0 fetched again into slot 54
        cleared                                     while slot 54 holds it``
8       ages never incremented                      ``tile 535 at 0x11000404c0 replaced way 2 of set 6,
                                                    touched at cycle 37979, while way 1 was last touched by
                                                    cycle 32325``
91      age bit of set 4, way 3 cleared (control)   ``tile 216 at 0x1100047e00 replaced way 0 of set 4,
                                                    touched at cycle 23466, while way 3 was last touched by
                                                    cycle 16563``
======  ==========================================  ========================================================

Mutants 25 and 30 passed the workload run, because 4,857 of its 5,028 fills are prefetches,
whose walk and used marks cannot be seen at the pins, and only 21 fills could be judged.

The sign-off command's design check rejects a bind in the main bench::

  FAIL  design       13 of 14 items passed, 2 s
          fail bench/inside: 1 places where the bench reaches inside the design: tb/tb_bank_monitor.sv:74 bind fakeram_256x128

The monitor therefore runs in a second build of the same bench, declared as an extra bench
in ``signoff/oleron.toml`` with the workload, identity, pole and roll runs, together with the
lane latency monitor, which is bound to the RTL's own modules. The sign-off command counts
that build for coverage and mutants, but not at a release, where the main bench alone must
reach the bars, and the gate-level runs use the main bench alone. Because the mutants check
flattens the mutated RTL, the latency monitor sees no mutant; the bank monitor, bound to the
macro model, sees them all. On the read address channel, a check that no tile is fetched twice
without another fill of its set between was tried in the main bench. It passed every run
without a mutant and caught none of 8, 21 and 91, because a single fill of the set can take
the tile's way when the other ways are pending or marked, and it was dropped.

Prefetch box monitor
--------------------

``tb/tb_prefetch_monitor.sv`` checks the tile fills against the geometry of the frame. It sees
only the read address, read data, write address and register ports, so it runs in the same way
on the RTL, on the flattened mutants and on the gate-level netlists (three random starts and
all ones), and it judges nothing while ``core_rst_n`` is low or in the four cycles after it
rises. At each START that finds the read port idle, it computes the grid points of the frame
from the correction matrix of the loaded case, with the steps of the specification (Grid
mapper), and from them the tap box of every block (Fills and replacement). The first two
bursts of a tile give its plane, column and row, folded tiles included. Every tile must lie in
the tap box of a block of its plane from 3 blocks before to 4 blocks after the last block seen
on the write address channel. The box is taken before its clip to 16 x 4 tiles, because demand
fills near a pole lie outside the clipped box. In block row 0 of the workload, block 11 needs
tile (9, 0), which is beyond the 16 tiles from the western tile of its box. The window of
blocks is a tolerance for the fill queue and the write buffer and is not a rule of the
specification.

The bench top must instantiate the monitor on its ports and copy the nine matrix entries of
each case that it loads into ``frame_matrix`` of ``tb_pkg``. The figures below come from a
build of the mutants check's bench with those two additions.

========================  ==============  ===============================================================
mutant                    runs failing    first failing line (workload, else identity)
========================  ==============  ===============================================================
none                      0 of 12         (5,028 tiles checked in the workload run)
13, prefetch corner row   12 of 12        ``tile (53, 4) of plane 0 fetched outside the boxes of blocks
                                          -3 to 4``
103, lookahead scan end   3 of 4 tried    ``tile (0, 0) of plane 0 fetched outside the boxes of blocks
(control draw)                            -3 to 4``
========================  ==============  ===============================================================

Mutants 8, 14, 21, 25, 30, 91, 102 and 106 pass the workload, identity, pole and roll runs with
the monitor.

Still surviving
---------------

With the prefetch box monitor in the main bench, the draw over all modules reached 27 of 30 with
the bank monitor's build in the recorded full run, and 25 of 30 with the main bench alone in the
release run, below the bar of 26. The bank
write bit (14) does not reach the ports. The replacement-order mutants (8, 21, 25, 30) show
there only as a different order and timing of fetches, and no rule of the specification that
can be checked from the ports was found to separate them; 25 and 30 also pass the bank monitor,
because most fills are prefetches whose choice it cannot judge. In the control draw, the
rotation cache write collision (102) needs a mapper write in the cycle of a corner read, which
no run makes reliably, and the reset of the lookahead flag (106) only stops some lookahead
requests. The figures of the full run are in ``06-closure.rst``.
