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
13, prefetch corner row   12 of 12        ``tile (53, 4) of plane 0 fetched outside the boxes of
                                          blocks -3 to 4``
103 (control), scan end   3 of 4 tried    ``tile (0, 0) of plane 0 fetched outside the boxes of
                                          blocks -3 to 4`` (the lookahead scan's end)
========================  ==============  ===============================================================

Mutants 8, 14, 21, 25, 30, 91, 102 and 106 pass the workload, identity, pole and roll runs with
the monitor.

Fetch-once check
----------------

A clean ``make signoff`` of ``ded7c31`` drew 24 of 30 over all modules with the main bench
alone. Its survivors there were the carry-save bit (3), the bank write bit (14) and four
mutants of ``rtl/oleron_tcache_tags.sv``: 8 (the constant of the age increment), 21
(``write_valid`` inverted in the valid update of one set), 25 (an age register bit stuck at
1) and 30 (a bit of the victim choice's age stuck at 0). Each changes only which tiles are
fetched and how often. The attempts below were each run on the mutated RTL of that run: the
main bench, with the changed bench files, was built against its flattened mutated design
with the command of ``mutants/bench0/build.log.cmd``, and each mutant's run was repeated
with the arguments of its ``.cmd`` file (``+verilator+seed+1 +verilator+rand+reset+1
+test=... +period_ns=0.941 +signoff_mutant=N``).

==  =============================================================  ===================================================
    attempt                                                        result
==  =============================================================  ===================================================
1   count the fetches of a whole unrotated frame at W = 128,       no frame of W = 128 fetches every tile once: the
    where one block row's tiles fit the cache                      cache holds 64 of identity128's 80 tiles, and at
                                                                   the seam the rules themselves evict a tile of the
                                                                   shared row (luma tile (3, 1), fetched twice in
                                                                   every run); mutant 8 adds two fetches, the others
                                                                   none
2   a tile is not fetched again unless a tile of the other plane   passes the RTL at 0 to 47 degrees of yaw at
    was fetched into its set in between, on pure yaw frames at     W = 256, catches 8, 25 and 30; fails the RTL
    W = 256                                                        at 90 and 135 degrees, where a box tile that the
                                                                   first block does not tap waits untouched for the
                                                                   last block and is evicted; dropped
3   a pass fetches each tile that it taps once, excusing every     passes the RTL at all eight angles, catches only
    tile first fetched before the pass's first write               25: the tag mutants' extra fetches are of tiles
                                                                   that the pass's first block taps
4   as 3, excusing only early tiles that the first block does      passes the RTL at all eight angles (0, 5, 11, 20,
    not tap (the rule now in the bench)                            33, 47, 90, 135 degrees) at the 150-cycle latency;
                                                                   catches 25 at 0 to 20 degrees, 8 at 33 and 135,
                                                                   30 at 33 and 47; 21 at none
5   4 with the write port held off for 400 or 500 cycles after     passes the RTL and catches 21 at 5, 11 and 20
    every 56, 64 or 72 beats                                       degrees in all six settings; at 300 cycles after
                                                                   every 56 or 72 beats 21 survives
==  =============================================================  ===================================================

Mutant 21 clears the valid bit of the last allocated way of its set while no allocation is
being written, so the fill of that way is lost only when it completes before the next
allocation. In a free-running frame the next block's walk always comes first; when the write
port stops the lanes, the walk stops too and the last prefetched tile's fill completes alone.

The check as it stands in ``tb/tb_prefetch_monitor.sv`` is attempt 4. The seam run holds
seam256 (20 degrees), yaw256a (33), yaw256b (47) and yaw256c (11, with the stalls of attempt
5 at 450 cycles after every 64 beats), and it takes 2.2 s. The first failing lines of the
repeated runs:

======  ==============================================================================
mutant  first failing line of the seam run
======  ==============================================================================
8       ``tile (14, 6) of plane 0 fetched again in the pass of block row 2, which taps it``
21      ``tile (13, 4) of plane 0 fetched again in the pass of block row 1, which taps it``
25      ``tile (15, 2) of plane 0 fetched again in the pass of block row 1, which taps it``
30      ``tile (14, 3) of plane 0 fetched again in the pass of block row 1, which taps it``
======  ==============================================================================

The unchanged RTL passes all twelve runs, and the mutants 3 and 14 pass the seam run. A probe
of the same check at other timings found a fault of the RTL. At fixed read latencies of 2 and
30 cycles, and at a random latency of 20 to 400 cycles with gaps, the check fails on the
unchanged RTL at 5 to 47 degrees (``tile (15, 4) of plane 0 fetched again in the pass of
block row 1``), and with the write port held off 300 cycles after every 40 beats at 20 and 90
degrees. A trace of the tags showed the cause: the walk of block 7 finds tile (15, 4) present
in the cycle before the next walk starts, and the RTL drops that found mark, so the next
pass's prefetch takes its way although the Fills and replacement rules forbid a way marked by
the last two walks. It costs one fetch and changes no data. The RTL stays that of release
1.0, so the fault is listed as V3 in ``doc/design_review.rst`` and the seam run keeps the
bench's 150-cycle latency, at which the check passes the RTL.

Rotation cache collision
------------------------

The control mutant 102 holds the rotation cache write enable up while the sequencer reads, so
a mapper write in the cycle of a corner read lands at the read address. No run made that
meeting after the tile cache changes T1 to T3. A probe outside the bench counted, on the RTL,
the cycles in which a corner read and a write to macro 0 meet: none in any of the twelve runs,
at most three in identity frames of W = 384 to 960 at read latencies of 60 to 260 cycles
(most had none), and in the wide run one or two at every read latency of the form 4k + 2
from 62 to 126 cycles and none at multiples of 4. The wide run now reads at a fixed latency
of 94 cycles, with two meetings. Mutant 102 then fails the wide run with
``tile (30, 0) of plane 0 fetched outside the boxes of blocks 8 to 15``, since the overwritten
corner word moves a later block's box. The meetings rest on the mapper's and the lanes'
timing, which the bench cannot see, so a change of either can move them.

Replacement check
-----------------

The release run of ``e47f01f`` (``06-closure.rst``) left one tag mutant alive in the control
draw: 91 holds bit 0 of one way's age at 0 in the increment (set 4, way 3). A probe that
printed every tile fill of the seam run, on that run's mutated RTL with the bench of
``e47f01f``, found 1,359 fetches of tapped tiles with the mutant against 1,363 without. The
only difference is luma tile (12, 2): without the mutant it is fetched twice in each of the
four frames, with it once. Way 3 of set 4 takes that tile as the fourth fill of its set in
block row 0; its age then stays 0, so it is never replaced, and when block row 1 taps the tile
again it still hits, where the rules have replaced it four fills earlier. The mutant saves
fetches, so no bound on the number of fetches can see it.

The replacement check (attempt 6) follows each set's fills at the read address port and
requires a tile that the fills show replaced to be fetched again by the next block that taps
it; its bounds are given in the Verification section of the plan and beside the check in
``tb/tb_prefetch_monitor.sv``. The bench was built against the mutated RTL of the release run
as before, and each mutant's run repeated with its ``.cmd`` arguments:

========================================  ================================================
run                                       result
========================================  ================================================
RTL, all twelve runs                      pass; seam run 1,255 tiles found replaced, 605
                                          fetched again; reset_reg run 614 and 292
mutant 91, seam and reset_reg runs        fail: ``tile (12, 2) of plane 0, tapped by block
                                          22, was not fetched again after four fills of its
                                          set had replaced it``
mutant 8, seam run                        fail: ``tile (2, 1) of plane 0, tapped by block
                                          17, was not fetched again ...``
the other 50 mutants of that draw, seam   no other mutant fails with this check's line
and reset_reg runs
RTL, seam run with a fixed read latency   pass at every setting. The fetch-once check,
of 2, 30, 60, 94 or 250 cycles, a         whose failures this probe printed instead of
random latency of 20 to 400 with gaps     ending the run, fails on the RTL (V3) at 2 and 30
(bench seeds 1, 5 and 9), or write gaps   cycles (three lines each), and at 250 cycles and
of 50%                                    in the random run of seed 5 (one line each, tile
                                          (15, 4) of block row 1)
mutant 91, seam run at a fixed latency    fail with the same line
of 2 and at a random latency
========================================  ================================================

The seam run also fails if the two checks did not run on its four frames or found no tile
fetched again after a replacement. That guard was seen to fail once, with the wanted number
of frames set to 5 in a scratch copy of the bench:
``fetch-once and replacement checks ran on 4 frames, with 605 tiles fetched again after
replacement; 4 frames and some tiles wanted``.

Still surviving
---------------

The sign-off command's function group on commit ``8b38748`` (the bench with the fetch-once
check and the wide run's latency; RTL unchanged)::

  signoff run signoff/oleron.toml --only lock,design,bench,coverage,mutants -j 12

passed all five groups in 6 min 43 s. Its draw differed from the clean run's in one mutant:
30 was now a stuck enable in the sequencer's row bookkeeping (caught by the tap-box check in
the pole run). By the main bench alone it caught 28 of 30 over all modules (93.3%) and 18 of
20 in control logic (90.0%); with the second bench build 29 of 30 and 19 of 20. Mutants 8
and 21 failed the seam run, 25 the reset_reg run (its seam256 frame), 102 the wide run. The
release run of ``e47f01f`` drew the same mutants and gave the same figures.

The same group on commit ``f7c4f07`` (the replacement check added) passed all five groups in
5 min 37 s. Its draw took a tag mutant as 30 again (bit 2 of the victim choice's age stuck at
0, caught by the seam run). By the main bench alone it caught 28 of 30 over all modules
(93.3%) and 19 of 20 in control logic (95.0%); with the second bench build 29 of 30 and 19 of
20. Mutants 8, 21 and 30 failed the seam run, 25 and 91 the reset_reg run, 102 the wide run.

=======  ============  =========================================================================
mutant   draw          why it survives the main bench
=======  ============  =========================================================================
3        all           the lane's carry-save bit, proved equal to the design (above)
14       all           a bank write bit that the bank read register drops; only the bank
                       monitor of the second build sees it
106      control       the reset of the lookahead flag, which only stops some lookahead requests
=======  ============  =========================================================================

The figures of the full runs are in ``06-closure.rst`` and in the README.
