Release 3.3: the register-port mend in metal on release 3.1's block
===================================================================

Release 3.3 is release 3.2's RTL, unchanged (``09770cf``), on release 3.1's routed block, with the
mend of the register side made in metal. Release 3.2 had laid the block out again from RTL, and
that layout was worse than release 3.1's on both of the targets that the project lists as
missed. The figures come from the record run described under Sign-off unless a section names
another run.

Why not release 3.2's layout
----------------------------

==========================================  ==========================  ==========================
figure                                      release 3.1                 release 3.2
==========================================  ==========================  ==========================
core_clk mean insertion, skew at SS (clock  275.1 ps, 51.6 ps           280.2 ps, 48.8 ps
report)
registers' mean arrival at SS (sign-off)    257.9 ps                    261.4 ps
W5 at the tree stage, short of the 12 ps    banks 4 to 7: 6.9, 11.9,    banks 0, 1: 1.8, 0.5;
hold target at FF                           6.2, 2.6 ps                 banks 4 to 7: 9.5, 11.6,
                                                                        12.0, 7.8 ps
hold buffers: all, SRAM, scan inputs        439, 14, 155                406, 17, 203
==========================================  ==========================  ==========================

Release 3.2's W5 figures per bank come from its tree stage rebuilt on this machine from
``1a3ea4f``'s flow (``make cts``), whose placement is release 3.2's. On bank 5 alone release 3.2
stops 0.3 ps nearer the target than release 3.1; on every other SRAM it is as near or further.

The mend of the register side is two gates of logic, and release 3.1's block holds spare cells for
such changes, so release 3.3 takes release 3.1's block and changes it in metal. Its clock tree,
placement and flip-flops are release 3.1's.

Release 3.1's block rebuilt
---------------------------

``make eco-base`` extracts commit ``076182c`` (release 3.1's release run) into ``build/base/src``
and runs its own flow to the final database, at eight threads. On this machine its clock report
read what release 3.1's record gives: core_clk's mean insertion 275.1 ps and skew 51.6 ps at SS,
174.8 and 30.9 ps at FF, and the SRAM clocks 189.4 to 218.8 ps at SS and 126.2 to 145.3 ps at FF.
Its tree stage gave the W5 table of ``12-release-3.1.rst`` to 0.1 ps, and the hold trace 439
hold buffers, 14 on SRAM inputs.

The change
----------

``scripts/eco_compare.py`` evaluates two gate netlists from the cells' Liberty functions on
random patterns, with every register, input and macro output free and ``scan_en`` at 0, and
compares each register's next state. Release 3.1's synthesized netlist against release 3.2's
differs at three registers, found on 262,144 random patterns for the first two and on 65,536
patterns that read STATUS for the third: ``u_regs.status[4]`` (ABORTED), ``u_regs.busy_prev``
and ``u_regs.csr_rdata[0]``. A core reset that the register side sees blocks any command, so the
OR of the abort into BUSY reaches no other register.

In release 3.1's final netlist the abort term is one NAND2, ``busy_prev | handshake_busy`` from
the two registers' inverted outputs, which feeds only ABORTED's set logic, and the inverse of
BUSY is one OA21, which feeds only ``busy_prev``'s next state and the read data's bit 0
(``make eco-cones`` prints such cones). The change table, ``eco/busy_abort/change.tsv``, takes the
OR2, the first NAND2 and the first OA21 of ``spare_register_port_0``, about 5 um away, and moves
13 pins: the OR2 makes ``~(busy_prev & ~done_seen)`` and the NAND2's input takes it, so the NAND2
gives the RTL's abort term; the spare NAND2 and OA21 make ``~(abort | BUSY)`` from it, the core
reset synchronizer and the old inverse of BUSY; and ``busy_prev``'s NOR2 and the read data's
OA332 take that. On the changed netlist the comparison finds no difference from release 3.2's
synthesized netlist, and on release 3.1's netlist it finds exactly the three registers
(``make eco-compare``, which holds both).

``flow/eco_route.tcl`` routed the ten touched nets on M2 to M4 with every other net held fixed,
``scripts/eco_splice.py`` took their 7 changed and 3 new entries into release 3.1's final DEF,
and ``flow/eco_finish.tcl`` wrote the final database. No wire on V4 or above changed, so the
frozen table's exceptions are empty. ``make eco`` takes about 25 seconds after the base, and
``make eco-picture`` draws the change (``doc/eco_busy_abort.png``: 3 spares, 3 moved cells and 62
new wire segments in 15 by 13 um). The spare check with the change table passes and prints the
change's loss: the register side's registers now see 39 spare gates within 30 um, three under
the bound of 42, and 1,151 spares stay.

The flow in the repository keeps release 3.2's clock tree and spare steps (the root buffer half
way along the trunk, and control clusters counted again after the tree), which a layout built
again from RTL takes. The released block predates them.

Sign-off
--------

The record run is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on ``3c15f73``, with
release 3.1's block rebuilt and the change made before it. It took 38 minutes, ended ``SIGNOFF
PASS oleron: 30 passed`` and wrote ``runs/signoff.csv``. ``make eco-compare`` found no difference
from the synthesized RTL over 14,134 registers, and the three registers on release 3.1's
netlist. The bench passed 16 of 16 on the RTL and ``gatesim`` 24 of 24 on both netlists,
``equiv`` and ``rtl`` passed (862 of 44,051 compare points rest on random runs), the faults check
caught 11 of 11, and the main bench alone caught 93.3% of the mutants and 95% in control logic
(survivors 4 and 107, as in release 3.2). Lines of the report::

    PASS  slack        36 of 36 items passed, 293 s
    PASS  frozen       17 of 17 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 824 s
    PASS  equiv        6 of 6 items passed, 845 s
    PASS  rtl          7 of 7 items passed, 1635 s
    PASS  faults       11 of 11 items passed, 83 s
    SIGNOFF PASS oleron: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: synth_cells=67725 power_mw=69.743 setup_slack_ns=0.050056 hold_slack_ns=0.002596

The frozen check counted no cell added, removed, resized or moved and 10 nets routed again. Its
own checks all passed but the clock report::

    clock-report: FAIL, core_clk at ss: mean insertion 275.1 ps over 270

The spare check passed with the change table and printed the change's loss at the register
side (39 gates within 30 um of ``u_regs.cmd_ack_core``, under 42). ``make pin-compare`` against
release 3.1's abstract, rebuilt from ``076182c``, found its 529 pins and its size equal.
``doc/layout.png`` and ``doc/congestion.png``, drawn again by ``make picture`` from the released
layout and release 3.1's placement, are byte for byte release 3.1's.

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a clean clone of
``041f438`` with an empty build folder. It rebuilt release 3.1's block from ``076182c``, made the
change and signed off in 49 minutes, and ended ``SIGNOFF PASS oleron: 30 passed`` with the record
check at 30 of 30. Its final DEF is byte for byte the record run's, and its own checks gave the
record run's results: all passed but the clock report at 275.1 ps, with the models within 0.58,
0.42 and 0.25 ps of the block.

Before and after
----------------

==================================================  ===============  ===============  ===============
figure                                              release 3.1      release 3.2      release 3.3
==================================================  ===============  ===============  ===============
core_clk mean insertion and skew at SS (clock       275.1, 51.6 ps   280.2, 48.8 ps   275.1, 51.6 ps
report)
core_clk mean insertion and skew at FF              174.8, 30.9 ps   176.2, 32.7 ps   174.8, 30.9 ps
registers' mean arrival at SS (sign-off)            257.9 ps         261.4 ps         258.1 ps
W5 shortfall at the tree stage: banks 0, 1          at target        1.8, 0.5 ps      at target
W5 shortfall: banks 4, 5, 6, 7                      6.9, 11.9, 6.2,  9.5, 11.6, 12.0, 6.9, 11.9, 6.2,
                                                    2.6 ps           7.8 ps           2.6 ps
hold buffers: all, SRAM inputs, scan inputs         439, 14, 155     406, 17, 203     439, 14, 155
setup at SS, hold at FF                             +50.1, +2.5 ps   +47.5, +5.2 ps   +50.1, +2.6 ps
power on the workload at TT (estimate)              69.74 mW         69.98 mW         69.74 mW
IR drop, VDD and VSS                                0.99%, 1.14%     0.90%, 1.10%     0.99%, 1.14%
SLVT share, slices within 2 um                      3.6%, 100%       6.0%, 100%       3.6%, 100%
spare cells, farthest register                      1,154, 26.4 um   1,108, 26.8 um   1,154 (3 taken),
                                                                                      26.4 um
models against the block (SS, TT, FF), ports        0.41, 0.32,      0.56, 0.43,      0.58, 0.42,
                                                    0.24 ps at 16    0.36 ps at 498   0.25 ps at 498
==================================================  ===============  ===============  ===============

Release 3.1's and 3.2's figures are from their records. Release 3.1's record read the registers'
mean arrival at 257.9 ps, and this run reads 258.1 ps on the same tree, whose own clock report is
unchanged to 0.1 ps; the cause of the 0.2 ps was not looked into. Power by part on the workload at TT (``make power-breakdown``):
the SRAMs 49.28 mW (40 mW fixed and 9.28 mW of their Liberty power), the gates 0.05 mW, the clock
network 7.66 mW, registers 7.20 mW and other logic 5.55 mW.

The model writer's fault
------------------------

The missing FAx1 arc from CON to SN was tried again with the same layout tool version, on a
block of one adder whose CON drives eight inverters and whose SN feeds a flop, with ideal input
edges and no wires: the block's worst setup path from the adder's input takes 84.0 ps through CON
with a setup time of 15.0 ps, 99.0 ps in all, and the model's setup constraint at that input is
58.2 ps. The fault stands (``view-model-arcs``).

What was not checked
--------------------

* W5: banks 4 to 7 stop 6.9, 11.9, 6.2 and 2.6 ps short of the SRAM hold target at the tree
  stage, as on release 3.1.
* core_clk's mean insertion delay at SS is 275.1 ps, over the bound of 270 ps, as on release 3.1.
* ``make eco-compare`` rests on random patterns; the sign-off command's ``equiv`` and ``rtl``
  checks are the proof.
* The port test runs on the RTL, not on the changed netlist; the sign-off's gate-level
  simulation runs the bench on both netlists.
* The port test runs only in the project's simulator, and its simulator resolves the
  synchronizers ideally, so no metastable outcome is tried. A register reset together with a
  core reset inside a START's handshake, and an RD_ERR or WR_ERR crossing that meets a core
  reset, are not run.
* The extra bench's bank monitor still runs the project's copy clocked from the bench's core
  clock (``bank-monitor-clock``).
