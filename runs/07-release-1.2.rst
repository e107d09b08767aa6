Release 1.2: clock tree, scan order and hold repair
===================================================

Release 1.1 was signed off with 80,928 placed cells, of which 8,687 were hold buffers, and
a core_clk mean insertion delay of 303.9 ps at SS (``06-closure.rst``). This record covers the
work on its clock tree, scan order and hold repair. The RTL (``0413b00``), the constraints,
the outline, the pins and the pin order file are those of release 1.1. The mean insertion delays and skews are the project's clock report on the flow's own
extraction, and the hold buffers are counted by ``scripts/hold_trace.py`` on the final DEF.
Every trial ran the clock-tree, routing and finishing stages from release 1.1's placement,
or from the placement of the flow under trial, in a build folder of its own.

What release 1.1's layout showed
--------------------------------

``scripts/hold_trace.py`` follows every hold buffer of a DEF through buffers, inverters and
logic gates to the endpoints that it delays. On release 1.1's final DEF it gives 4,675 hold
buffers on SRAM inputs, 2,732 on scan inputs, 980 on other flop inputs and 300 elsewhere.

SRAMs. Each bank's write data comes from 128 flops (``bank_wdata``) that stand in the bank's
channel, behind 17 clock gates of seven or eight flops each, and the rotation cache pair is
written from 128 mapper flops. The macro asks 50 ps of hold at every corner. With the
clock report at FF, bank 0's clock arrived at 115 ps (late) against 148 to 165 ps (early)
at its launch flops, and bank 7's at 165 ps against 159 to 169 ps. The hold buffers per
macro grew from west to east: 44 and 32 on the rotation cache, 161 on bank 0 and 913 on
bank 7. The SRAM taps had been moved up the tree from the west pin, and for the eastern
banks that ended on the clock port's own net: the port net drove the tree's root and ten
taps (15 fF, a 56 ps slew at SS), which also slowed every register by about 15 ps.

Scan. 6,217 of the 13,884 flop-to-flop hops launched and captured on one clock net and took
no buffer. Of the 7,679 hops between different nets, 2,332 took hold buffers, because the
chains were stitched by location before the tree existed.

Hold repair. The repair was given ``-hold_margin 0.010``, which is 0.01 ps in the libraries'
time unit, not 10 ps. What padded the ends was the repair's own rule for crosstalk, which
pads ends that meet hold narrowly (1,200 ends after global routing alone) and which no check
of this block asks for. Only the HB cells are hold cells in the kit, and the dont-use list
kept them out, so every fix was a chain of ordinary buffers.

Tree. The tree's root buffer stood 60 um east of the pin, and a typical register's clock
passed seven buffers and a clock gate, at 35 to 45 ps each at SS.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers, tree stage
     - hold buffers, final
     - placed cells
     - mean insertion at SS (ps)
   * - C1
     - release 1.1
     - 6,684
     - 8,687
     - 80,938
     - 303.9
   * - T0
     - SLVT clock buffers, release 1.1's SRAM taps
     - 7,118
     - not run
     -
     - 251.5 to 277.8 (tree builder)
   * - D1
     - SRAM spine from a root buffer at the pin, a buffer at each channel mouth in a row, drivers at the clock pins
     - 2,639
     - not run
     -
     -
   * - D2
     - as D1, a repeater on the way east, and the chains stitched again in leaf order after the tree
     - 1,445
     - not run
     -
     -
   * - D3
     - D2 to the end, release 1.1's hold margins
     - 1,445
     - 2,231
     - 74,265
     - 257.9
   * - D4 to D7
     - launch flops' clock gates on the SRAM branch, behind a launch buffer (not taken)
     - 115 to 578
     - 423 to 1,705
     - 72,447 to 73,835
     -
   * - D8
     - D3 with hold repaired at the misses alone, the routed repair on extracted wires, and scan-out repeaters
     - not kept
     - 1,179
     - 73,210
     - 257.1
   * - D9
     - D8 with the review's fixes (W1 to W6) and a routed margin of 5 ps
     - 598
     - 904
     - 72,908
     - 249.5
   * - D10
     - D9 with BUFx12 drivers at the SRAM clock pins: the released layout
     - 455
     - 830
     - 72,872
     - 249.1

T0 moved the tree to SLVT clock buffers and cut its insertion by about 35 ps, but with
release 1.1's taps on the port net the SRAMs stayed late and the hold buffers grew.

D1 gave the SRAMs a branch of their own: a root buffer beside the clock pin, one load on the
port net, and a spine buffer at each channel mouth. With each SRAM's driver beside its clock
pin the eastern banks arrived at 300 ps at SS (late), 43 to 50 ps short of hold at their
inputs. Moving the drivers down to the mouths was worse: the pin's 25 fF at the end of an
85 um wire took 72 ps at FF, so the drivers stayed at the pins. D2 fed the eastern channels
through a repeater from the root, which brought banks 6 and 7 to 177 ps at FF, and stitched
the chains again after the tree in leaf order, which took the scan hold buffers at the tree
stage from 1,136 to 201.

D4 to D7 hung the clock gates of each SRAM's launch flops on the SRAM branch behind a launch
buffer, so that the flops would launch a buffer and a clock gate after the macro's edge and
the write inputs meet hold by construction. Hold at the SRAM inputs then came to 64 buffers
(D5). The launch flops of the bank write data are port registers of ``src_axi_rdata``, and
on the branch they stood too late: in D5 bank 7's stood 69 ps past the registers' mean at
SS, and the clock report read a core_clk skew of 105.7 ps at SS against its bound of 60 ps.
Taking the gates off the tree after it was built also left leaves lightly loaded, whose
registers then arrived 36 ps early. A tree of their own behind the launch buffer (D7) kept
each group within 30 ps, but banks 6 and 7, whose branch reaches their channel 12 ps after
the registers' mean at FF, stood 72 to 91 ps past it. The approach was not taken.

D8 kept the structure of D3. The hold repair mends only the ends that miss: at 0 ps on the
placement after the tree, in each mode, at 5 ps on global routes, and on extracted wires
after detailed routing, where the changed nets are routed again in place. A partial sign-off
of D5's layout had failed hold by 1.4 ps at four SRAM address pins, because that last repair
had extracted most nets only roughly; it now extracts every net exactly. The same run failed
the slew of two scan-out buffers that drove wires of about 250 um to the west edge, so each
chain's end now reaches its pin through repeaters.

D9 took the review's findings (``doc/design_review.rst``, W1 to W6) and set the routed
margin to 5 ps from the comparison below. Its recorded run passed, but read 90.81 mW on the
workload, not under the 90.8 mW of release 1.1: the hold buffers had come down by 0.34 mW,
while the SRAM branch took 0.20 mW more, 0.18 mW of it the internal power of the ten BUFx24
drivers at the SRAM clock pins. D10 drives each pin with a BUFx12, which is enough for the
pin and a short stub, and which also loads the spine less, so the eastern pairs come 3 to
4 ps earlier.

Hold margins
------------

The repair's timing was compared, endpoint by endpoint at FF in func mode, with the
sign-off's hold slack on the same layout. The estimate on global routes was compared on
release 1.1's layout, the flow's extraction on D9's layout routed with a 3 ps margin. The worst
difference is the sign-off's slack less the flow's.

=========================  ==============  =========  ==========  ===========
flow's timing              flow's slack    endpoints  worst       first
                                                      difference  percentile
=========================  ==============  =========  ==========  ===========
global routes (1.1)        5 to 10 ps      325        -2.1 ps     -1.9 ps
global routes (1.1)        10 to 15 ps     2,425      -4.4 ps     -2.1 ps
extracted wires (D9)       3 to 6 ps       122        -3.7 ps     -3.6 ps
extracted wires (D9)       6 to 10 ps      395        -4.1 ps     -3.6 ps
=========================  ==============  =========  ==========  ===========

The global-route margin is 5 ps. With a routed margin of 3 ps the sign-off's worst hold on
D9's layout was +0.5 ps, and with 5 ps it was +2.4 ps. On the released layout (D10) the SRAM
pairs read, at the tree stage:

===========  =============  ======  =====================  =====================
SRAM pair    delay buffers  clock   input hold slack at    hold buffers on
             from the       at FF   FF, tree stage         the inputs, final
             spine          (flow)  (target 12 ps)
===========  =============  ======  =====================  =====================
rcache0/1    2              128 ps  15.2 / 11.6 ps         0
bank0/1      0              119 ps  15.0 / 15.5 ps         0
bank2/3      0              135 ps  5.4 / 3.7 ps           22 / 24
bank4/5      0              145 ps  -7.2 / -6.7 ps         130 / 127
bank6/7      0              168 ps  -25.6 / -18.2 ps       161 / 136
===========  =============  ======  =====================  =====================

Banks 2 to 7 stop short of the target, by 8 to 38 ps, and the rotation cache pair by 0.4 ps,
since its second delay buffer overshot. The spine's path to the banks runs 260 to 370 um
from the west clock pin to the tops of their channels, and with the launch flops on the
register tree at its mean the target asks for their clocks earlier than that path gives.

The kit's hold buffers (HB1xp67 to HB4xp67) are free for hold repair alone, and the rest of
the flow keeps the stock dont-use list. They routed without a marker from D3 on, and the DRC
deck passed them in both recorded runs. In the released layout 773 of the 830 hold buffers are HB
cells (262, 209, 200 and 102 of the four sizes), and 57 are BUFx2 and BUFx4 cells that the
repair chose.

Before and after
----------------

Figures of the released layout (D10), from the flow's own extraction and
``scripts/cell_breakdown.py``; the sign-off's figures are in the recorded run below.

===============================================  ===========  ==========
figure                                           release 1.1  release 1.2
===============================================  ===========  ==========
hold buffers                                     8,687        830
on SRAM inputs                                   4,675        600
on scan inputs                                   2,732        119
placed cells (``cell_breakdown.py``)             80,938       72,872
clock-tree cells                                 545          483
setup repair cells                               4,113        4,053
core_clk mean insertion at SS (clock report)     303.9 ps     249.1 ps
core_clk skew at SS (clock report)               31.7 ps      28.5 ps
scan hops on one clock net                       6,217        12,156
SLVT share                                       2.9%         4.8%
===============================================  ===========  ==========

The recorded run
----------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``4f82f3a`` with an empty build
folder rebuilt the layout (its final DEF equals D10's byte for byte) and took 52 minutes::

  PASS  slack        36 of 36 items passed, 888 s
  PASS  power        4 of 4 items passed, 1298 s
  PASS  clocks       16 of 16 items passed, 2149 s
  PASS  drc          3 of 3 items passed, 2576 s
  PASS  mutants      2 of 2 items passed, 2827 s
  N/A   record       28 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS oleron: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: sign-off command and own checks exit 0

Worst three setup paths, func mode, SS::

  +42.6 ps  u_writer.stride[0] -> u_writer.aw_row[29]
  +47.0 ps  u_writer.stride[0] -> u_writer.aw_row[33]
  +47.5 ps  u_mapper.u_mac.b_q[18] -> u_mapper.u_mac.product_middle_high[25]

Worst three hold paths at FF, func and shift mode alike, all on eastern SRAM inputs::

  +1.2 ps   u_tcache.u_fill.bank_wdata[799] -> u_bank6.u_macro/wd_in[31]
  +2.4 ps   u_tcache.u_fill.bank_waddr[50] -> u_bank6.u_macro/addr_in[2]
  +2.7 ps   u_tcache.u_fill.bank_waddr[59] -> u_bank7.u_macro/addr_in[3]

The power report on the workload at TT gave 90.70 mW (estimate): clock network 7.62 mW
(7.47 in release 1.1), registers 7.35 (7.30), other logic 5.54 (5.89) and SRAMs 70.19
(70.19). The earlier recorded run of D9 (``30db15f``) also passed, with 90.81 mW. Other
figures of the recorded run: 72,862 placed cells, 11,732 um2 of cells, 56.2% utilisation,
IR drop 0.99% (VDD) and 1.36% (VSS), port register skew 12.7 ps at SS and 14.6 ps at FF,
and the view read-back within 4.2 ps (SS) and 2.2 ps (FF).

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a clean checkout of ``85befad``, which
adds ``runs/signoff.csv`` and the documents to ``4f82f3a``, with an empty build folder, took 42
minutes, while ``make ci`` ran beside it for its first ten. Its final DEF equals that of the
recorded run byte for byte::

  PASS  gatesim      24 of 24 items passed, 1993 s
  PASS  drc          3 of 3 items passed, 2023 s
  PASS  mutants      2 of 2 items passed, 2207 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS oleron: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: sign-off command and own checks exit 0

The main bench alone caught 28 of 30 mutants over all modules (93.3%) and 19 of 20 in control
logic (95%); the survivors were 3, 14 and 106.

What was not run: no trial was routed with HB cells kept out, so their effect on the count
alone is not measured; the launch-flop branch (D4 to D7) was not taken to a full sign-off;
no chip-level run has used the views.
