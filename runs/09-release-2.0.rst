Release 2.0: the walk mark and prefetch mark fixes in the RTL, and spare cells
==============================================================================

Release 1.3 was release 1.2's routed layout with the walk mark fix (V3) brought in by a
functional ECO, and its record found that the fix could not have been made in metal alone,
since the block held no spare cells. Release 2.0 builds the block again from new RTL with the
flow, floorplan, constraints, register tree, SRAM spine and hold repair of release 1.2, and
adds spare cells by design. The figures below come from the record run, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ``e0c6116`` with an empty build folder (38
minutes, ``SIGNOFF PASS oleron: 28 passed``, every own check passing), unless a row names
another run.

The RTL change
--------------

The RTL differs from release 1.3's only in ``rtl/oleron_tcache_tags.sv``. Release 1.3's walk
mark patch is applied as it stood (``9eee913``). The prefetch mark fix (``8f6a3fc``) adds one
term to the victim choice of a prefetch::

    sel_mark = sel_mark | ({4{found_valid & alloc_select[found_set]}} & found_way);

``found_valid``, ``found_set`` and ``found_way`` are the registered find of the previous
cycle, which reaches ``walk_mark`` only at the end of this cycle. The term is selected by the
allocation's one-hot set select, which comes from registers, so it adds one gate level beside
the 16-way select that the marks already pass. A first form decoded the mark into all 16 sets
and synthesized to 68,588 cells, 748 more than this one (67,840), so it was replaced before
the layout was built. The other way named in the review, holding a prefetch off in the cycle
after a find, costs a cycle at every find and was not taken.

The prefetch mark test
----------------------

``tests/unit/prefetch_mark_tb.sv`` was written first and committed failing (``81218df``).
Review Y1 to Y3 then made it hold every allocation to a shadow of the replacement rules, count
an offered rather than a taken same-set prefetch, and file the marks of a walk start
correctly (``f2ae96e``). Its trace on release 1.3's RTL, from the fault patch
``found_mark_ignored`` in a scratch copy::

    194: prefetch of tile (4, 0) finds it in set 4 way 0
    195: prefetch of set 4 offered in the cycle after a find of way 0
    195: prefetch of tile (0, 1) allocates in set 4, way 1 by the rules
    196: tile (0, 1) takes set 4 way 0
    FAIL: 196: tile (0, 1) takes set 4 way 0, which holds tile (4, 0) that a prefetch of the last two walks found or filled
    75 finds, 2 same-set prefetches offered in the cycle after a find, 112 allocations held to the rules, 2 errors

On release 2.0's RTL, (0, 1) takes way 1, and the test ends ``78 finds, 2 same-set prefetches
offered in the cycle after a find, 109 allocations held to the rules, 0 errors``. In scratch
copies it also fails on release 1.2's walk marks (at cycle 455, tile (16, 4) takes the way of
(16, 0), marked by the walk that ended as it started) and on the found mark counted for every
set (at cycle 261 a prefetch of set 8 takes way 1 where the rules take way 0), and it passes
on a fix that holds the prefetch off instead. The sign-off's faults check caught all three
faults of ``signoff/oleron.toml`` in the record run: the dropped walk mark fails the bench's
seam run, and the other two fail the test with its own failure line.

Neither Murphi model holds the walk marks (*Oleron-EIS specification*, Tile cache models), so
neither changed.

The equivalence probe
---------------------

The equivalence checker compared release 1.3's resynthesized netlist (the ECO's synthesis of
release 1.2's RTL with the walk mark patch) with release 2.0's synthesized netlist, with the
job of ``make equivalence``. It ended inconclusive, as a difference must, and named three
points (``tools/logs/release_2_0_probe.txt``): ``u_tcache.u_tags.write_way[0]``,
``write_way[1]`` and ``write_valid``. The first two are the victim way. ``write_valid`` is
the found-a-way term: a prefetch whose only free way was the one just found now finds no way
and is dropped. No other point differs, and the walk marks do not, since both netlists hold
the walk mark fix.

Spare cells
-----------

The plan (*Oleron-EIS specification*, Spare cells) was reviewed twice. The first placement
put a gate cluster at the median of each control unit's registers, and review Y5 to Y7 showed
that the tag array's ages and held marks, in SRAM channel 1, had 21 spare gates within 30 um.
The flow now places gate clusters where control registers lack 42 gates. Plan and layout:

==============================================  ==========================  ==========================
item                                            plan                        record run, final DEF
==============================================  ==========================  ==========================
spare cells                                     600 to 1,200                1,154
full clusters (grid and channels)               26, one flop each           26, 26 flops on tree leaves
walk mark clusters                              4, 136 AND-OR gates         4
control clusters                                where registers lack gates  14: tags 5, fill 4,
                                                                            prefetch 1, sequencer 2,
                                                                            writer 2, register port 0
farthest register from a full cluster           30 um                       26.6 um
fewest gates near a walk mark                   200, 130 AND-OR             221, 142 AND-OR
fewest gates near a control register            42                          42
spares moved, resized or buffered after         none                        none (the check's master,
placement                                                                   status and tie rules pass)
spares' power on the workload at TT             small                       0.035 mW (estimate)
==============================================  ==========================  ==========================

The worst clock slew of the block at TT, 53.5 ps against 60 ps, is at the clock pin of the
spare flop ``spare_channel_4_1_flop_0``, whose leaf net reaches it from the register it joins.

The clock tree and power
------------------------

The first record run (``9ed32b0``, the first spare placement) read 91.62 mW on the workload
at TT against release 1.3's 90.70 mW. The sign-off's instance table put 0.89 mW of the
difference in the tree buffers: 594 against 464. A build of the same RTL without spares had
614 clock cells at the tree stage, so the spares did not cause it. A script that runs only
the tree step of ``flow/cts.tcl`` on a placed database and reports the clock group's power
(vectorless, SS) repeated both trees exactly with the same settings:

=========================================  =====================  ==========  ===========
tree step on                               change                 buffers     clock group
=========================================  =====================  ==========  ===========
release 1.2's placement                    none                   464         6.79 mW
first record run's placement               none                   594         7.60 mW
first record run's placement               ``-max_slew 32.6``     512         6.96 mW
first record run's placement               ``-max_slew 32.3``     634         7.20 mW
first record run's placement               BUFx2 added            670         7.04 mW
first record run's placement               ``-no_timing``         588         7.23 mW
first record run's placement               ``-max_skew 30``       594         7.60 mW
final placement (second spare placement)   none                   586         7.06 mW
final placement                            ``-max_slew 32.6``     651         7.28 mW
=========================================  =====================  ==========  ===========

The tree builder derives its leaf slew aim from the libraries, and it read 32.6 ps on release
1.2's netlist and 32.3 ps on release 2.0's. Pinning the aim at release 1.2's 32.6 ps cut the
first layout's tree to 512 buffers, and a full build read 91.16 mW with 947 hold buffers.
Giving the same 32.3 ps explicitly built a tree of 634 buffers, and on the final placement the
pinned aim gave a larger tree than none, so the aim is not what sets the tree's size, and the
change was not taken. Smaller leaf buffers (BUFx2) saved 0.06 mW more than the pinned aim
alone. A tree built without timing raised the insertion delay to 270 to 293 ps, over the 270
ps mean that the clock report allows. A skew bound of 30 ps changed nothing. The tree step
was kept as release 1.2's, and the final layout reads 91.27 mW, 0.37 mW over the 90.9 mW
target. The clock network takes 7.98 mW (7.62 in release 1.3), registers 7.44 (7.35), other
logic 5.66 (5.53) and the SRAMs 70.18 (70.19). The miss stands in ``signoff/pending`` as
``workload-power``. All power figures are estimates, since the SRAM model is typical only.

Before and after
----------------

=================================================  ===============  ====================
figure                                             release 1.3      release 2.0
=================================================  ===============  ====================
verdict                                            SIGNOFF PASS     SIGNOFF PASS
setup, func, SS                                    +42.6 ps         +38.6 ps
hold at FF, func and shift                         +1.1 ps, +1.1    +1.5 ps, +0.3 ps
synthesized cells                                  68,211           67,830
placed cells, without spares                       72,867           73,105
spare cells                                        0                1,154
cell area                                          11,730 um2       11,879 um2
hold buffers (hold trace), on SRAM inputs          830, 600         819, 556
core_clk mean insertion, skew at SS (clock         249.2 ps,        255.1 ps, 37.4 ps
report)                                            29.2 ps
power on the workload at TT (estimate)             90.70 mW         91.27 mW
IR drop, VDD and VSS                               0.99%, 1.36%     0.99%, 1.36%
SLVT share                                         4.8%             7.2%
slices within 2 um                                 1,876 of 1,876   1,876 of 1,876
mutants caught by the main bench, all and control  28 of 30, 19/20  28 of 30, 19 of 20
view models against the block, SS and FF           4.2 ps, 2.2 ps   3.5 ps, 2.1 ps
=================================================  ===============  ====================

Placed cells are the sign-off's count, which leaves out the SRAMs. The SRAM clock targets of
the spine (W5) moved: the rotation cache pair, which release 1.2 left 0.4 ps short, now
reaches its target with two delay buffers, banks 0 and 1 reach theirs, and banks 2 to 7 stop
6.8 to 33.9 ps short. That row stays in ``signoff/pending``.

The outline, the pins and ``doc/pin_order.tsv`` are release 1.3's: ``make pin-order`` on
the final DEF wrote the file byte for byte, and ``make pin-compare`` found the abstract's 529
pins and size equal to those of release 1.3's abstract, built by release 1.3's release run on
a clean checkout of ``e0a5772``, which differs from release 1.3's commit ``2d78da8`` only in
documents.

Worst paths
-----------

From the sign-off's reports of the record run:

=====================  ==========================================  ==================================  ========
check                  start                                       end                                 slack
=====================  ==========================================  ==================================  ========
setup, func, SS        ``u_orient.s2_valid``                       ``u_orient.u_mul.partial[35]``      +38.6 ps
setup, func, SS        ``u_mapper.u_engine1.count[3]``             ``u_mapper.u_engine1.x[13]``        +41.5 ps
hold, func, FF         ``u_tcache.u_fill.bank_wdata[810]``         ``u_bank6.u_macro``                 +1.5 ps
hold, func, FF         ``u_tcache.u_fill.bank_wdata[905]``         ``u_bank7.u_macro``                 +1.6 ps
hold, shift, FF        ``u_regs.clamp_cos[23]``                    ``scan_out[0]``                     +0.3 ps
=====================  ==========================================  ==================================  ========

The hold ends into banks 6 and 7 are the eastern SRAMs of W5, and the setup ends are the
orientation filter's multiplier and the mapper's CORDIC, as in release 1.2. Paths that touch
an SRAM are estimates.

Targets
-------

====================================================  ==================================  ========
target                                                release 2.0                         result
====================================================  ==================================  ========
lock and bench on the RTL and both netlists           lock passes, bench 16 of 16,        met
                                                      gatesim 24 of 24
X2's test fails on release 1.3's RTL, passes now;     as above, faults 3 of 3             met
faults caught
setup at SS within 10 ps of +42.6 ps, hold at FF      +38.6 ps, +0.3 ps                   met
not below 0, both modes, SS, TT and FF
600 to 1,200 spares, registers within 30 um of a      1,154, 26.6 um, 221                 met
full cluster, 200 gates near the walk marks
placed cells without spares at most 73,500            73,105                              met
hold buffers at most 1,000                            819                                 met
power on the workload at TT at most 90.9 mW           91.27 mW                            missed
core_clk mean insertion at most 270 ps, skew at       255.1 ps, 37.4 ps                   met
most 60 ps at SS
IR drop 2%, SLVT 25%, slices 95%                      1.36%, 7.2%, 100%                   met
outline, pins, pin order as release 1.3's             equal                               met
SIGNOFF PASS at the release bars, own checks          release run of ``be36351``:         met
passing                                               SIGNOFF PASS, 29 passed, own
                                                      checks exit 0
====================================================  ==================================  ========

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a clean checkout of ``be36351``,
with an empty build folder, took 39 minutes. Its final DEF is byte for byte that of the record
run. The sign-off command printed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  crossings    7 of 7 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 299 s
    PASS  macros       7 of 7 items passed, 299 s
    PASS  electrical   13 of 13 items passed, 299 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  corners      11 of 11 items passed, 302 s
    PASS  exceptions   3 of 3 items passed, 808 s
    PASS  clocks       16 of 16 items passed, 808 s
    PASS  sdc          21 of 21 items passed, 809 s
    PASS  constrained  19 of 19 items passed, 809 s
    PASS  rtl          7 of 7 items passed, 1176 s
    PASS  routing      6 of 6 items passed, 1471 s
    PASS  power        4 of 4 items passed, 1710 s
    PASS  gatesim      24 of 24 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 1757 s
    PASS  ir           2 of 2 items passed, 1864 s
    PASS  mutants      2 of 2 items passed, 1965 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 32 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS oleron: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The own checks that follow it (mark test, reset state, scan shift, Vt mix, clock report, hold
trace, slices, spare coverage and its bad cases, and the views) all passed, and the run ended
``signoff: oleron: sign-off command and own checks exit 0``. The lock check has nothing to
compare in a checkout that stands elsewhere, and ``signoff lock`` passes in the working
checkout.

What was not checked
--------------------

The prefetch mark test runs in the simulator only, not in the bench's second simulator. No
chip-level run has used release 2.0's views. The review noted that a way is marked used one
cycle after the lookup that hits it, so a prefetch in that cycle might take a way just hit.
No test or trace has shown it, and it is not a finding of the review table. No metal-only
change has been made with the spares yet, so the plan's claim that they serve one rests on
release 1.3's cone counts.
