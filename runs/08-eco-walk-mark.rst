Release 1.3: the walk mark fix as a functional ECO
==================================================

Release 1.2 was signed off and handed off with the fault V3 of *Oleron-EIS design review* in
its RTL: a walk mark that arrives in the cycle in which the next walk starts is dropped, so the
next prefetch may take that way and the tile is fetched again for a block that taps it. Release
1.3 fixes it on release 1.2's routed database. The RTL, the flow, the constraints and
``signoff/oleron.toml`` stay as they were, and ``make`` still rebuilds release 1.2's final DEF
byte for byte. The fix is a patch in ``eco/walk_mark/``, which ``make eco`` applies to a copy
under ``build/eco/src`` together with the bench's patch.

The change
----------

The RTL patch moves the two mark updates of ``oleron_tcache_tags`` out of the ``else`` arm of the
walk start, so that a found or filled mark in the walk start's cycle lands in the bank of the
walk that ends, which the start does not clear. A mark of the new walk cannot arrive in that
cycle, since the prefetcher offers the first tile of a walk at least nine cycles after it starts.

The bench patch adds four frames to the seam run, after its four frames at the bench's 150-cycle
read latency: yaw256a at 2 cycles, yaw256b at 30, seam256 at 250, and seam256 at a random
latency of 20 to 400 cycles with 30% gaps on the read address and data channels. The fetch-once
and replacement checks run on all eight frames, and the run fails unless they did. Every other
run and check is unchanged. In the recorded sign-off run the seam run took 2.2 s against 1.6 s
in release 1.2's release run, the twelve runs 10.9 s together against 11.9 s, and the seam run
on the final netlist 170 s against 95 s. Each new frame was run alone in a scratch copy of the
patched bench, on release 1.2's RTL and on the patched RTL:

======================================  ===============================================  ==========
frame                                   release 1.2's RTL                                patched
======================================  ===============================================  ==========
yaw256a, 2 cycles                       ``tile (14, 6) of plane 0 fetched again in the   passes
                                        pass of block row 2, which taps it``
yaw256b, 30 cycles                      ``tile (13, 6) ... block row 2``                 passes
seam256, 250 cycles                     ``tile (15, 4) ... block row 1``                 passes
seam256, 20 to 400 cycles, stream 2     ``tile (15, 4) ... block row 1``                 passes
======================================  ===============================================  ==========

The random frame first read on the stream that the bench seeds once at the start of a run, and
at the seam run's seed it passed on release 1.2's RTL, so it could not catch V3 (X1 in
*Oleron-EIS design review*). The source now takes a new seed when the bench gives one,
and the frame reads on stream 2 of the seed. Streams 2 and 4 fail alone on release 1.2's RTL,
and 1, 3, 5 and 6 do not.

The [[fault]] ``walk_mark_dropped`` of ``signoff/oleron-eco.toml`` puts release 1.2's
``oleron_tcache_tags.sv`` back into the patched copy. The sign-off command's faults check saw
the seam run fail on it, at the first new frame.

The changed cone
----------------

The patched copy is synthesized by ``tools/synth.tcl`` unchanged (13 s). The resynthesized
netlist has 68,211 cells against 68,009, and its structure differs far beyond the fix: 8,832 of
its 17,416 register, clock-gate, macro and port inputs have cones of another shape than in
release 1.2's netlist, with gate kinds and drive strengths set aside. The ECO therefore pairs
the two netlists by function, not by structure.

``scripts/eco_cone.py`` reads release 1.2's final netlist and the resynthesized one, pairs their
registers, clock gates, macros and ports by name, and simulates both on 8,192 random patterns of
the register outputs, macro outputs and inputs, with ``scan_en`` held at 0. An endpoint whose
patterns differ has changed. Those of the changed RTL's registers (``u_tcache.u_tags.walk_*``)
whose patterns agree are proved with z3, since the walk start is rare under random patterns: of
the 129, the 128 walk mark inputs differ and ``walk_bank`` is proved unchanged. An equivalence
probe between the two synthesized netlists named the same 128 points and no other
(``tools/logs/eco_walk_mark.txt``).

==========================================  ===========
cone of the 128 walk mark inputs            size
==========================================  ===========
registers whose next state changed           128
cells in the resynthesized cones             575
nets in the resynthesized cones              727
cells added, after reuse of layout nets      451
nets of the layout reused as cone inputs     196
cells of the start left without loads        465
==========================================  ===========

For each changed input the script walks back through the new cone and stops at every net whose
function some net of the layout already carries, proved by z3 on both cones down to registers,
macros and ports. Only gates above those cuts are added. The 465 swept cells are 442 synthesis
gates of the old cones and 23 buffers and inverters of release 1.2's setup repair, and no hold
buffer. The script writes the new cells, their connections and the changed inputs as a Tcl list,
which ``eco/walk_mark/eco.tcl`` reads.

The layout script
-----------------

``eco/walk_mark/eco.tcl`` runs on release 1.2's final database:

1. It records every cell and its placement status, and the name, place and source of every
   filler, then opens an incremental global route and removes the fillers.
2. It creates the new cells and nets, moves each changed register input to its new cone, and
   sweeps back from the old inputs every cell left without loads.
3. Each new cell starts at the mean place of the registers that it reaches through the new
   cones, where the old cones stood. The start's cells are locked and dont_touch, and so are
   its nets, but for the nets that the edits touched. detailed_placement then moves only the
   new cells.
4. The wires of the nets whose pins changed are removed, and electrical repair, setup repair
   and hold repair of the misses run on global routes, as in the routing stage, followed by an
   incremental global route and detailed routing.
5. The hold repair on extracted wires with a 5 ps margin (the routing stage's hook) runs on the
   new logic, and timing is reported.
6. The start's fillers go back under their own names wherever no new cell stands, new fillers
   fill the rest, the start's cells get their placement status back, and the database, DEF,
   netlist, SPEF and abstract are written.

The whole ECO took about two minutes on 8 threads: synthesis 13 s, the cone script 45 s, the
layout script 50 s, of which detailed routing took 2 s. The hand-off views and the GDS took
another 80 s.

The first placement set each new cell at the mean of all the cells that it connects. Some cone
inputs come from far away (the core reset's logic, for one), and cells landed up to 116 um
from their registers. Setup then missed by 147 ps at the walk mark inputs, repair added 116
buffers and resized 331 cells, and a repair buffer's wire ran 80 um along the SRAM clock spine
on M6. That coupling (5.3 fF) delayed the spine, and sign-off read hold at FF of -2.1 ps at
``u_bank6`` (``wd_in[31]``, 5 endpoints), which release 1.2 met by 1.2 ps. With the cells at
their registers, setup held +28 ps at global route with no timing repair, and electrical
repair added 19 buffers on source nets whose new loads broke slew limits.

Before and after
----------------

From the sign-off runs of release 1.2 (the release run of ``85befad``) and of the ECO's
configuration (the ``--record`` run of ``0aa95d0``, SIGNOFF PASS ``oleron-eco: 30 passed`` in
49 minutes, which wrote the ECO's rows of ``runs/signoff.csv``):

============================================  =============  ==============
figure                                        release 1.2    release 1.3
============================================  =============  ==============
setup slack, func, SS                         +42.6 ps       +42.6 ps
hold slack, func and shift, FF                +1.2 ps        +1.1 ps
cells (placed, without fill and taps)         72,862         72,867
cell area                                     11,732 um2     11,730 um2
wire length                                   647,702 um     649,460 um
power on the workload at TT (estimate)        90.70 mW       90.70 mW
core_clk mean insertion, SS (clock report)    249.1 ps       249.2 ps
core_clk skew, SS (clock report)              28.5 ps        29.2 ps
hold buffers (trace)                          830            830
SLVT share                                    4.8%           4.8%
slices within 2 um                            1,876          1,876
============================================  =============  ==============

The sign-off command's [frozen] table compares the ECO's final DEF with release 1.2's: ports,
pins, pin order, outline, clock tree and placement pass, with the 465 removed cells listed
under except (``signoff/oleron-eco-removed.toml``, written by ``make eco-except``).

============================  ======
frozen figure                 value
============================  ======
cells_added                   470
cells_removed                 465
cells_resized                 0
cells_moved                   0
nets_rerouted                 1,188
============================  ======

The 1,188 rerouted nets are the 470 nets of new cells, the 465 nets of removed cells and 253
nets of the start, 220 of which changed pins. The other 33 kept their pins and were routed
again by the router around the new wires, among them two clock nets
(``clknet_leaf_277_core_clk``, which clocks the walk marks, and ``clknet_leaf_3_core_clk``) and
a scan enable net. 99 of the 484 clock nets read other extracted capacitance, by up to 20% on a
leaf net. The sign-off command's clocks and slack checks pass on the ECO'd layout, and the
clock report moved by under 1 ps.

The release run of ``e0a5772`` (``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a clean
checkout with an empty build folder, 68 minutes) rebuilt release 1.2's final DEF byte for byte and
the ECO's as in the recorded run, and ended::

    SIGNOFF PASS oleron: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: oleron: sign-off command and own checks exit 0
    SIGNOFF PASS oleron-eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: oleron-eco: sign-off command and own checks exit 0
    signoff: both configurations exit 0

Its record checks passed 30 of 30 figures for each configuration. The main bench alone caught 28
of 30 mutants and 19 of 20 in control logic on the patched RTL, with 3, 14 and 106 surviving as in
release 1.2, and mutant 102, the rotation cache collision, was caught by the wide run.

Paths through the new cells
---------------------------

``make eco-paths`` reports the worst paths through the added cells on the sign-off's extracted
parasitics of the recorded run (``build/eco/paths.rpt``), timed by the layout tool. The worst
setup path at SS starts at ``walk_bank``, whose output now passes a repair buffer with 31 loads,
and ends at ``walk_mark[78]`` with 157.0 ps to spare::

     31   26.8402   85.7314   62.9259  375.8492 v load_slew9099/Y (BUFx3_ASAP7_75t_L)
     ...
     13   15.4595   81.0328   80.1154  823.2343 v eco_walk_mark_cell_44/Y (OA211x2_ASAP7_75t_L)
     20   19.3147   96.9965   61.8411  885.0753 ^ eco_walk_mark_cell_80/Y (INVx3_ASAP7_75t_L)
      1    0.5583   22.9315   60.6676  945.7429 ^ eco_walk_mark_cell_374/Y (AO332x1_ASAP7_75t_L)
      1    0.5693   13.7144   24.3285  970.0714 ^ eco_walk_mark_cell_375/Y (AND2x2_ASAP7_75t_L)
                                        157.0273   slack (MET)

The worst hold path at FF is a mark's own loop, from ``walk_mark[105]`` through two new cells
back to its input, with 36.4 ps to spare. No path through a new cell is near a limit, and the
ECO added no hold buffer.

Targets
-------

=====================================================  ==============================  =========
target                                                 figure                          result
=====================================================  ==============================  =========
fetch-once check at 2, 30, 150, 250 and random         passes on the ECO'd RTL and     met
latencies                                              both netlists, fails on
                                                       release 1.2's RTL
equiv and rtl                                          pass                            met
[frozen] ports, pins, pin order, outline, clock        pass, cells_moved 0             met
tree, placement
cells added, at most 300                               470 (cone 575)                  missed
cells removed, at most 300                             465                             missed
nets rerouted, at most 1,500                           1,188                           met
setup and hold, both modes, SS, TT, FF                 +42.6 ps, +1.1 ps               met
release 1.2's limits, bars and own checks              all pass                        met
pin order file                                         unchanged                       met
=====================================================  ==============================  =========

Cells added and removed. The resynthesized next-state logic of the 128 marks shares almost
nothing with the old one, since the old logic folds the walk start into every term. Three
attempts were made:

1. Cuts at nets of the layout that carry the same function, proved by z3: 453 cells.
2. Cuts also at nets that carry the complement, through one inverter: 451 cells.
3. A patch at each register input of the form D = D_old OR X, where the resynthesized cone
   holds X. The old input implies the new one (proved for ``walk_mark[60]``), so such a patch
   exists. But of the 72 nets of that register's resynthesized cone, only the new input itself
   lies between the new states and the new input, so the cone offers no smaller X.

The least patch is one gate a register, D_old OR (walk start in that bank AND the hit of that set
and way), with two bank terms and 64 hit terms that the old logic holds only with the walk start
folded in. That is about 200 cells by count, and it would have to be written by hand, not taken
from the resynthesized cones, so it was not built. Both targets stay in ``signoff/pending``.

Metal alone and spare cells
---------------------------

The change could not have been made in metal alone. Every one of the 128 registers needs at
least one new gate, and the block holds no spare cells. A derivative that wants such changes
in metal would need spare gates near each register array of its control logic. For this change
that is about 130 two-level AND-OR gates (AO21 or AO22) and some 70 two- and three-input gates
(AND2, AND3, OR2, NOR2) with a few inverters beside the tags, or, to take the resynthesized cones
as this ECO does, the 451 cells of 16 kinds in ``build/eco/cone.txt``, mostly AND2 (69), INV
(91), NOR2 (58), AO332 (60), OA332 (55) and AO32 (34).

What was not checked
--------------------

The cone script proves only the endpoints of the changed RTL's registers. Every other endpoint
rests on the 8,192 patterns, and the sign-off command's equivalence check of the final netlist
against the resynthesized one covers them all. The rebuffered source nets put 14 input pins of
the start's cells behind new buffers, among them the scan input of ``walk_mark[71]`` and a load
of the core reset synchronizer. The [frozen] table does not see such rewiring, nor the 33 nets
routed again with their pins unchanged. Equivalence, the shift simulation and timing pass on the
result. The finding X2 of *Oleron-EIS design review*, a found mark that comes one cycle too late
for a prefetch of the same set in the next cycle, is release 1.2's and is not fixed here.