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

A full sign-off of the rebuilt layout (``signoff run signoff/oleron.toml``) was started on
it; its verdict is not part of this record yet. A partial run on the same scripts passed
equiv, slack and electrical: setup +32.9 ps at SS and hold +5.9 ps at FF in func, and the
shift-mode hold at ``scan_out[0]`` +60 ps at FF after the port buffers and the shift-mode hold
repair.
