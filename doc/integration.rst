Oleron-EIS integration notes
============================

``oleron`` is one flat ASAP7 block with ten SRAM macros, instantiated once in the
camera SoC. Its AXI ports face the NoC adapter, which abuts the block on the south
edge. The gyro stream comes from a bridge across the die, and the register port and
interrupt connect to the SoC's register network on reg_clk. The ports and registers
are specified in *Oleron-EIS interface*.

NoC adapter
-----------

AXI fields that would be constant are not ports of the block. The adapter must tie
them as follows.

=============================  ==========  ==============================
field                          value       meaning
=============================  ==========  ==============================
ARID, RID, AWID, BID           0           one ID for each port
ARLEN                          1           2 beats
AWLEN                          3           4 beats
ARSIZE, AWSIZE                 4           16 bytes a beat
ARBURST, AWBURST               INCR
ARCACHE, AWCACHE               0011        normal, non-cacheable, bufferable
ARPROT, AWPROT                 000
ARQOS, AWQOS                   0
ARLOCK, AWLOCK                 0           normal access
WSTRB                          all ones
=============================  ==========  ==============================

The adapter must accept 64 outstanding read bursts on the source read port and
return their data in request order. The block's read bandwidth at a 150-cycle
latency rests on this figure (*Oleron-EIS specification*, Sizes and margins). Up to
128 write bursts can be outstanding. A read or write error response is
reported to software and does not stop the frame.

A core reset abandons every outstanding AXI transaction, so the adapter must be reset
with the block's core domain, from the same reset as ``core_rst_n``. The block issues
no AXI transfer after a core reset until software starts a frame, so the adapter
needs only to be out of reset by then.

Clocks, resets and port timing
------------------------------

=========  ==========  =====================================================
clock      frequency   ports
=========  ==========  =====================================================
core_clk   1.0625 GHz  AXI ports and gyro stream
reg_clk    200 MHz     register port and interrupt, asynchronous to core_clk
=========  ==========  =====================================================

Each domain has its own active-low reset, ``core_rst_n`` and ``reg_rst_n``, which may
be asserted asynchronously and must be released synchronously to its clock. The
minimum pulse and the effect of each reset alone are given in *Oleron-EIS
interface*, Resets. The two resets need no sequence between them.

The block is timed with the following external delays, each used as input delay and
as output delay. Every port is driven by a ``BUFx4`` cell and loaded with 2 fF in
the block's analysis.

============================  ========  ======
interface                     clock     delay
============================  ========  ======
source read and output write  core_clk  330 ps
gyro stream                   core_clk  420 ps
register port and irq         reg_clk   2.5 ns
============================  ========  ======

The gyro bridge and the register master are not reset with the block. Every
handshake output of the block changes only on its clock edge, so neither sees an
asynchronous edge from a block reset.

Scan
----

The block has full scan in 12 chains, balanced to within one flop, between
``scan_in[11:0]`` and ``scan_out[11:0]``. The 14,042 flops of the present
synthesis give chains of 1,170 or 1,171 flops, so one load takes 1,171 shift cycles
(11.7 us at 100 MHz). In func mode ``scan_en`` must be held at 0,
and ``scan_out`` is then 0. In shift mode ``scan_en`` is 1, and core_clk and reg_clk
both run at 100 MHz from their own ports. The two clocks are timed as one synchronous
pair in shift mode, so the chip must drive them from one test clock with balanced
delay. The chains pass between the domains through lockup latches. The scan ports
are timed with 4 ns of input and output delay in shift mode.

Pins and power
--------------

The outline is a rectangle of width to height 1.6:1 with the long side south,
275.184 x 171.99 um, fixed at RTL freeze, and the LEF gives it exactly. Signals use M7 and below. Both AXI ports are on the south
edge, in the adapter's order from west to east (AR, R, AW, W, B), with data bits
ascending by byte lane, so the adapter can abut the block without crossing wires. The
gyro stream, register port, interrupt, clocks, resets and scan are on the west edge,
and the north and east edges have no signal pins. The order and layers are given in *Oleron-EIS specification*, Floorplan. The
pin placement is written by ``flow/floorplan.tcl`` from that description, and the LEF
carries the result.

The supply pins are the M9 straps of the block's power mesh, ``VDD`` and ``VSS``, and
M8 and M9 inside the block carry no signals.

The block's static IR drop is at most 2% of the supply on each rail, measured from
its M9 supply pins, with 4 mW for each SRAM macro and the logic power from the
workload activity. The drop of the chip's grid up to those pins adds to the block's
own, so the chip's IR budget must allot 2% of each rail to the block and hold the
drop of its own grid to the block's pins within the remainder.

Hand-off views
--------------

``make views`` builds every view from the checkout and collects them in
``build/views/``. No view has been built yet.

====================  ===============================================================
file                  content
====================  ===============================================================
``oleron.gds``        routed layout, with the SRAM macros merged
``oleron.lef``        abstract with pins, obstructions and the M9 supply straps
``oleron_ss.lib``     timing model at the SS corner (0.63 V, 100 C)
``oleron_ff.lib``     timing model at the FF corner
``7_final.v``         routed gate-level netlist, scan stitched
``7_final.spef``      parasitics extracted from the routed layout
``func.sdc``,         constraints for func mode and for shift mode, both of which read
``shift.sdc``,        ``common.sdc``
``common.sdc``
====================  ===============================================================

The pin order is part of the LEF, and the slice-placement script (``flow/slices.tcl``)
is handed over with the views.
