Closure
=======

The final layout of the frozen RTL (``0413b00``) ended its full sign-off with 26 checks
passed, DRC and mutants open and the record missing (``05-final.rst``). This record covers the
work from there to the recorded full run. The RTL did not change.

DRC at the SRAMs
----------------

All 262 markers (188 of M4.S.2 and 74 of M4.W.5) lay inside the ten SRAMs. The kit has no
layout for ``fakeram_256x128``, and the GDS merge streamed the macro's LEF abstract in its
place, whose 24 nm signal pins sit 24 nm from the M4 supply bars. The merge now writes each
SRAM as an empty cell of the macro's name, which chip assembly replaces with the macro's own
GDS, and fails if a cell other than a via or that macro has no drawn layout. On the unchanged
layout, ``signoff run signoff/oleron.toml --only drc,lvs`` then gave::

  PASS  lvs          7 of 7 items passed, 349 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
  FAIL  drc          3 of 5 items passed, 2251 s
          fail pending/rule/M4.S.2: nothing fails under the pending row oleron:drc:rule/M4.S.2: remove the row
          fail pending/rule/M4.W.5: nothing fails under the pending row oleron:drc:rule/M4.W.5: remove the row
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128

Both pending rows were removed.

Where the added cells come from
-------------------------------

Synthesis gives 68,019 cells, and the final layout had 87,417 placed. The table counts the
routed DEF's instances by name against the synthesized netlist, with
``scripts/cell_breakdown.py build/oleron/1_synth.v build/oleron/6_route.def``; taps and fill
are left out, and "before" is the final layout of ``05-final.rst``. "Synthesized" counts the netlist's own instances that remain after repair
removed or replaced some of its buffers.

===========================  ==================  ==================
kind                         before              after (run C1)
===========================  ==================  ==================
synthesized, remaining       67,255              67,045
clock tree                   535                 545
port buffers                 413                 414
scan-out gates and buffers   24                  24
lockup latches               1                   1
electrical repair            102                 109
setup repair                 3,955               4,113
hold repair                  14,289              8,687
total                        86,574              80,938
===========================  ==================  ==================

Hold repair is most of the growth. The flow repairs hold three times, each with the SS and FF
corners loaded, and every miss it repairs is at FF:

================================  ==============  ==============
repair                            before          after
================================  ==============  ==============
after the tree, func mode         12,134          6,544
after the tree, shift mode        111             140
after global routing, func mode   2,044           2,003
================================  ==============  ==============

Tracing each hold buffer chain to its endpoint on the routed DEF showed where they went.
Before the change, about 10,100 buffers (8 a bit) fed the SRAM write-data inputs, 3,060 the
scan inputs of the chains (1.2 an endpoint) and 720 other flop data inputs. Scan paths do not
dominate. The SRAM inputs do, for two reasons. The macro's Liberty view asks for 50 ps of hold
at every corner, against 29 ps of clock-to-output of a fill unit flop at FF (sign-off's hold
report), and the
SRAM clock pins hung on the nearest leaf net of the register tree, with a buffer of their own
and a long wire up the channel, so that they arrived 35 to 130 ps after the registers' mean at
SS (``sram clock ... late`` in the tree stage's log).

Trials that hung every SRAM a fixed number of levels higher cut the buffers after the tree
from 12,134 to between 4,012 and 10,079, with no order in the level, because the tree's
depth above each leaf differs. The clock-tree script was then changed to move each SRAM's
feed up one level at a time until the SRAM clock arrives 50 ps, the macro's hold time,
ahead of the registers' mean at SS, or the root is reached. Four versions were run to the
tree, three of them to the end of the flow:

====  ==============================================  ===========  ==========  ===========
run   version                                         hold, tree   setup,      mean
                                                      stage        tree stage  insertion
====  ==============================================  ===========  ==========  ===========
A1    the SRAM's buffer fed from higher nets, target  6,353        +10.4 ps
      at the registers' mean
A2    as A1, target 50 ps ahead of the mean           5,839        +7.0 ps     361.9 ps
B1    as A2, the buffer moved beside the bypassed     11,945       -6.9 ps
      tree buffer, target taken again each round
C1    as A2 with a tap buffer beside the bypassed     6,544        +26.7 ps    303.9 ps
      tree buffer, target taken again each round
====  ==============================================  ===========  ==========  ===========

A2 met sign-off timing (``--only slack,electrical,clocks``: setup +37.7 ps, hold +5.4 ps),
but its long wires from the SRAMs' buffers up to trunk nets loaded the trunk, and the
registers' mean insertion delay at SS rose from 292.6 to 361.9 ps, over the 350 ps of the
project's clock report (``clock-report: FAIL, core_clk at ss: mean insertion 361.9 ps over
350``). In B1 the single buffer beside the tree drove the whole wire to the SRAM pin, and
the eastern banks were clocked at 470 to 582 ps, so it was stopped after the tree. C1 puts a
tap buffer beside the bypassed tree buffer, which drives the long wire to the SRAM's own
buffer, so that each higher net gains one short load. Its mean insertion is 303.9 ps, its
SRAM clocks arrive at 181 to 254 ps at SS, and the eastern banks stop above the target
because the trunk from the west pin reaches them late.

After routing, C1's SRAM write-data inputs take about 4,780 hold buffers, the scan inputs
2,830, other flop inputs about 850, and the read paths from the SRAMs none.

=========================  ===========  ===========
flow figure                before       C1
=========================  ===========  ===========
setup after the tree       +11.0 ps     +26.7 ps
setup after routing        +17.6 ps     +24.0 ps
hold after routing         +5.5 ps      +5.8 ps
hold buffers               14,289       8,687
placed cells               86,574       80,938
core_clk mean insertion    292.6 ps     303.9 ps
=========================  ===========  ===========

Mutants
-------

The main bench now checks every tile read request against the tap boxes of the blocks
around the block being written, and a second build of the bench, declared as an extra bench,
adds the bank monitor and the lane latency monitor (``04-mutants.rst``). In the full run below
the draw over all modules reached 27 of 30 and the control draw 18 of 20:

=======  =====================================  ============================================
mutant   change                                 caught by
=======  =====================================  ============================================
13       prefetcher corner row bit 6            main bench, pole run (tap-box check)
103      end of the lookahead scan (control)    main bench, seam run (tap-box check)
8        LRU ages never incremented             second build, workload run (bank monitor)
14       bank 1 write data bit 52               second build, pole run (bank monitor)
21       valid bit write inverted               second build, workload run (bank monitor)
91       one age bit stuck at 0 (control)       second build, workload run (bank monitor)
=======  =====================================  ============================================

Still surviving: 3 (the lane's carry-save bit, proved equal to the design by
``verif/mutants/prove_lane.sh``), 25 and 30 (replacement order), and in control logic 102
(rotation cache write collision) and 106 (reset of the lookahead flag). At a release the
second build does not count, and the main bench alone gave 25 of 30 in the release run below,
below the bar of 26.

The recorded full run
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``d472211`` with an empty build
folder rebuilt the layout (the flow's DEFs equal those of run C1) and took 85 minutes::

  PASS  rtl          7 of 7 items passed, 1961 s
  PASS  slack        36 of 36 items passed, 2058 s
  PASS  ir           2 of 2 items passed, 2548 s
  PASS  clocks       16 of 16 items passed, 3105 s
  PASS  gatesim      24 of 24 items passed, 3708 s
  PASS  drc          3 of 3 items passed, 4172 s
  PASS  mutants      2 of 2 items passed, 4410 s
  N/A   record       28 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS oleron: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed: xcheck (no control output unknown), scan-sim (12
chains of 1,182 or 1,183 flops), vt-mix (SLVT 2.9%), the clock report (core_clk skew 31.7 ps,
mean insertion 303.9 ps at SS), the slice figure (1,876 of 1,876 within 2 um) and the view
read-back checks (models within 2.9 ps at SS and 1.0 ps at FF).

Worst five setup paths, func mode, SS::

  +43.9 ps  u_tcache.remaining[0] -> u_tcache.c5_set_row[109]
  +44.1 ps  u_tcache.remaining[0] -> u_tcache.c5_set_row[106]
  +44.4 ps  u_tcache.remaining[0] -> u_tcache.c5_set_row[110]
  +44.6 ps  g_lane[3].u_lane.c9_fx[2] -> g_lane[3].u_lane.c10_h1[14]
  +44.6 ps  u_mapper.state[2] -> u_mapper.column_angle[30]

Worst three hold paths at FF, func and shift mode alike (each a scan input)::

  +5.9 ps   g_lane[5].u_lane.c2_x[28] -> g_lane[5].u_lane.c2_x[27]/SI
  +5.9 ps   u_tcache.held_row_high[12] -> u_tcache.miss_row_high[12]/SI
  +6.7 ps   u_orient.s4_ctl[1] -> u_orient.wb_ctl[6]/SI

The register names drop the synthesis suffixes (``$_DFFE_PP_`` and the like).

==========================  ================  ================
figure                      final layout      recorded run
                            (``05-final``)
==========================  ================  ================
setup, func, SS             +32.9 ps          +43.9 ps
hold, FF                    +5.9 ps           +5.9 ps
placed cells                87,417            80,928
cell area                   13,016 um2        12,432 um2
power (workload, TT)        90.9 mW           90.8 mW
DRC markers                 262               0
mutants, all modules        23 of 30          27 of 30
mutants, control            16 of 20          18 of 20
==========================  ================  ================

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` ran on a clean checkout of
``9fddeaa`` while the recorded run was ending, and ``runs/signoff.csv`` of ``0acc655``, which
changes nothing else, was added to its checkout before its record check ran. It took 115
minutes, with the same layout::

  PASS  gatesim      24 of 24 items passed, 5128 s
  PASS  drc          3 of 3 items passed, 6107 s
  FAIL  mutants      1 of 2 items passed, 6381 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF FAIL oleron (not signed off): 28 passed; failed: mutants

At a release the extra bench does not count, so the bank monitor's catches (8, 14, 21 and 91)
survive, and the main bench catches 25 of 30 over all modules and 17 of 20 in control logic.
The mutant numbered 30 in this run's draw was caught, where the recorded run drew a
replacement-order mutant under that number. Every own check of ``make signoff`` passed, and
the record check found the run's figures within 2% of ``runs/signoff.csv``.

What was not run: the lane latency monitor and the bank monitor are not in the gate-level
runs, which use the main bench alone, and no chip-level run has used the views.

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran twice on clean checkouts with an empty build
folder and six jobs: on ``e47f01f`` (the fetch-once check), in about 52 minutes, and on
``19b5575`` (the replacement check added), in about 54 minutes. Both ended SIGNOFF PASS. The
RTL, constraints and flow are those of the release run above, and both final DEFs came out
byte for byte equal to that of the recorded run; only the bench and the documents differ.
Excerpt of the log of ``19b5575``::

  PASS  bench        16 of 16 items passed, 80 s
  PASS  slack        36 of 36 items passed, 610 s
  PASS  gatesim      24 of 24 items passed, 2526 s
  PASS  drc          3 of 3 items passed, 2706 s
  PASS  mutants      2 of 2 items passed, 2926 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS oleron: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: sign-off command and own checks exit 0

The mutants check, by the main bench alone, caught 28 of 30 over all modules (93.333%, at
least 85) in both runs, and 18 of 20 (90%) on ``e47f01f`` and 19 of 20 (95%, at least 70) on
``19b5575`` in control logic, with one equivalent mutant proved in each draw. The survivors
were 3, 14, 91 and 106 on ``e47f01f``, and 3, 14 and 106 on ``19b5575``, whose replacement
check caught 91 in the reset_reg run (``04-mutants.rst``). The record check found the figures
within the limits of ``runs/signoff.csv``, so that file was not renewed: setup +43.9 ps, hold
+5.9 ps, 90.8 mW, 2,948 samples per 1,000 cycles, as in the recorded run. Every own check of
``make signoff`` passed in both runs, with the same figures as the recorded run (SLVT 2.9%,
slices 1,876 of 1,876, core_clk skew 31.7 ps at SS).
