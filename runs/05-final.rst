Frozen RTL to GDS
=================

The RTL was frozen at commit ``0413b00``. Its synthesis gave 68,019 cells with 14,186
registers and 23,970.2 um2 including the SRAMs, so 9,925.2 um2 of cells; at 52% the core needs
(9,925.2 + 14,045) / 0.52 = 46,096 um2, and the 1.6:1 die with its 1.35 um inset was taken as
275.184 x 171.99 um (core 272.484 x 169.29 um, 51.96%). The flow placed 87,417 cells besides
taps and fill, in 12 scan chains of 1,182 or 1,183 flops.

A clock pin on a gated branch
-----------------------------

The first full sign-off of this layout failed equivalence and every gate-level run of the
final netlist::

  equiv, rtl: u_rcache1.u_macro/clk differs
  gatesim: read outside the source planes (12 of 12 final-netlist runs)

The clock-tree script hangs each SRAM clock pin on the nearest leaf buffer of the register
tree, and the leaf buffers behind clock gates carry the same kind of name, so ``u_rcache1``
was clocked through ``clockgate$_1318`` and stopped whenever that gate closed. The script now
takes a leaf only if tree buffers alone lead to it from the clock root. The same run also
showed the M6 width markers of the power grid's via stacks over the SRAMs, which the grid now
avoids by limiting each via array to five rows. That run was stopped before its end and left
no report.

The rebuilt layout
------------------

=======================  ==========================================
stage                    figure (the flow's own timing)
=======================  ==========================================
clock tree               hold +4.8 ps after repair
routing                  no router violation; setup +17.6 ps, hold +5.5 ps
=======================  ==========================================

The full sign-off of the rebuilt layout (``signoff run signoff/oleron.toml -j 6``, 69 minutes)
ended::

  SIGNOFF FAIL oleron (not signed off): 26 passed; failed: record; open: mutants, drc

======================  ===================================================================
check                   result
======================  ===================================================================
slack                   36 of 36: core_clk setup +32.9 ps at SS, hold +5.9 ps at FF (func),
                        +6.3 ps at FF (shift); reg_clk setup +1,766 ps
power, ir               90.9 mW on the workload; static drop VDD 0.99%, VSS 1.36%
gatesim, rtl, equiv     24 of 24 netlist runs, rtl 7 of 7, equiv 6 of 6
drc                     open: 188 M4.S.2 and 74 M4.W.5 markers, all at SRAM pin edges
mutants                 open: 23 of 30 over all modules, 16 of 20 in control logic
record                  error: ``runs/signoff.csv`` had no row yet
======================  ===================================================================

Every other check passed: lock, design, bench, size, placement, structure, grid, coverage,
macros, crossings, lvs, electrical, parasitics, corners, exceptions, clocks, sdc,
constrained, routing and goals (2,948 samples per 1,000 cycles, 14,045 um2 of macros). The
run also gave 13,016 um2 of placed cell area on a 46,129 um2 core and 644,470 um of signal
wire.

The DRC markers lie in the kit's abstract of the SRAM, which the GDS keeps for want of a
drawn macro: each signal pin is a 24 nm square 24 nm from an M4 supply bar wherever a pin row
meets a bar. The flow cannot change them, so both rules stand in ``signoff/pending``. The
record row is there too, until a full run writes ``runs/signoff.csv`` with ``--record``. The
M6 width markers of the first pass are gone.

The clock tree starts at the west clock pin rather than at the core's centre, because a trunk
from the centre gave 210 ps of skew on a trial; its skew is 35.9 ps with a mean insertion of
292.6 ps at SS. The SRAM clock pins hang on the register tree but arrive 264 to 358 ps after
the root against the registers' mean of 292 ps, not early: the tightest SRAM margin is setup
into the SRAM inputs (+83 ps), which an early offset would spend, and hold into them passes at
FF.
