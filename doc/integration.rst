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

Each domain has its own active-low reset, ``core_rst_n`` and ``reg_rst_n``, with no
timing relation to any clock and no sequence between the two. The rule for the pins,
their minimum pulse and the effect of each reset alone are given in *Oleron-EIS
interface*, Resets.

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
``scan_in[11:0]`` and ``scan_out[11:0]``. The final layout has 14,134 scan flops. Chains 0
to 9 hold 1,178 flops and the other two 1,177, so one load takes 1,178 shift cycles
(11.78 us at 100 MHz). In func mode ``scan_en`` must be held at 0, and ``scan_out`` is then
0. In shift mode ``scan_en`` is 1, and core_clk and reg_clk both run at 100 MHz from their
own ports. The two clocks are timed as one synchronous pair in shift mode, so the chip must
drive them from one test clock with balanced delay. Chain 0 ends in the register port's
reg_clk flops and passes into them through a lockup latch, the only one in the block. The
chains are stitched again after the clock tree, in the order of its leaves, so the order of
the flops in a chain follows the layout and is given by the routed netlist, not by the
RTL. The scan ports are timed with 4 ns of input and output delay in shift mode.

Two parts of a scan test are timed in neither mode. The paths between core_clk and
reg_clk registers carry a bound of one core cycle and no hold check in both modes,
and ``scan_en`` is held constant in each mode, so neither a capture cycle that pulses
both clocks nor the change of ``scan_en`` between shift and capture is timed. The
reg_clk tree is about 120 ps shorter than the core_clk tree at FF, so in a capture
cycle that pulses both clocks the core_clk registers that take reg_clk data (the
configuration copy, the command bits and the first stages of the synchronizers into
core_clk) can capture the new value. The test program must therefore pulse only one
of the two clocks in a capture cycle, or mask those registers, and must let
``scan_en`` settle for a whole shift period (10 ns) before the next clock edge.

Pins and power
--------------

The outline is a rectangle of width to height 1.6:1 with the long side south,
275.184 x 171.99 um, fixed at RTL freeze. Signals use M7 and below. Both AXI ports are
on the south edge on M5, in the adapter's order from west to east (AR, R, AW, W, B), with
data bits ascending by byte lane, so the adapter can abut the block without crossing
wires. The west edge carries the scan ports, the gyro stream, the clocks and resets, and
the register port with the interrupt on M4, from south to north, below the SRAM row. The
north and east edges have no signal pins. Every pin stands on a routing track, so
neighbouring south pins are 0.72 um apart (0.672 um where the track grid rounds) and west
pins 0.384 or 0.432 um, with a gap of about five steps between groups.

========  =====  =====  ================================================
edge      layer  pins   groups in order
========  =====  =====  ================================================
south     M5     352    AR, R, AW, W, B (west to east)
west      M4     175    scan, gyro stream, clocks and resets, register
                        port and ``irq`` (south to north)
========  =====  =====  ================================================

The pin order file ``doc/pin_order.tsv`` gives every signal pin with its edge, layer and
position, west to east on the south edge and then south to north on the west edge. The
position is the centre of the pin's shape along its edge, in um from the die's south-west
corner. ``scripts/checks/pin_order.py`` writes the file from the final layout
(``make pin-order``), and its header line names the DEF that it was written from. The
floorplan check of CI (``make check-floorplan``) fails when a placed pin differs from the
file, and the LEF check fails when the abstract does.

The abstract closes M1 to M7 over the whole outline, so a pin can be reached only where
it stands on a routing track of the chip. The block must be placed in R0 with its origin
on a multiple of 0.048 um in both directions. A small test block with the same full
obstruction routed with its origin on that grid, and its router found no access point to
a pin once the block was moved 0.016 um off it.

The supply pins are the M9 straps of the block's power mesh, ``VDD`` and ``VSS``, and
M8 and M9 inside the block carry no signals.

The block's static IR drop is at most 2% of the supply on each rail, measured from
its M9 supply pins, with 4 mW for each SRAM macro and the logic power from the
workload activity. The drop of the chip's grid up to those pins adds to the block's
own, so the chip's IR budget must allot 2% of each rail to the block and hold the
drop of its own grid to the block's pins within the remainder.

SRAM macros in the GDS
----------------------

The kit supplies the ``fakeram_256x128`` macro as an abstract and a timing model only, so
the hand-off GDS carries each of the ten macros as an empty cell named
``fakeram_256x128``, placed and oriented as in the layout. Chip assembly must replace that
cell by name with the macro's own GDS before DRC, LVS or tape-out. The kit holds no GDS of
this macro, so a real memory with the same footprint, pins and timing is needed first.
Its Liberty view is typical only (0.7 V, 25 C) and is used unchanged at SS and FF, with a
10% derate on its delays, so every timing figure of a path that starts or ends at an
SRAM is an estimate until that memory's own views are read.

Hand-off views
--------------

``make views`` builds every view from the final layout and collects them in
``build/views/``. The timing models are written one corner a session, from the routed
database with its extracted parasitics and the func-mode constraints without a driving
cell, since the model would otherwise count the driver into every arc. ``make
check-views`` reads each view back. ``make test-checks`` shows every one of these checks
failing on a bad input in ``tests/cases/`` (``views_bad_*``).

=========================  ================================  ===============================================
file                       content                           checked against
=========================  ================================  ===============================================
``oleron.gds``             routed layout, SRAMs as empty     the frozen outline, one top cell, ten instances
                           cells                             of an empty ``fakeram_256x128`` and no other
                                                             empty cell (the sign-off command's DRC and LVS
                                                             read the same file)
``oleron.lef``             abstract with pins, M9 supply     the frozen outline, the specification's pin
                           straps and obstructions           order and layers, the pin order file, 1.6 um
                                                             straps at a 16.2 um pitch for each of VDD and
                                                             VSS over the full core height, and an
                                                             obstruction over the whole outline on each of
                                                             M1 to M7
``oleron_ss.lib``          timing model at SS (0.63 V,       the block's own timing at the same corner from
                           100 C)                            the routed database and ``oleron.spef``, at
                                                             every port of the AXI, gyro and
                                                             register interfaces
``oleron_ff.lib``          timing model at FF                as ``oleron_ss.lib``, at FF
``oleron.v``               routed netlist, scan stitched     the DEF that the sign-off configuration names
                                                             as the layout: the same cells with the same
                                                             masters, every cell pin on the same net
``oleron.spef``            parasitics of the routed layout   used as the block's parasitics in the model
                                                             check
``oleron_func.sdc``,       constraints for func mode and     read by OpenSTA with ``oleron.v`` and
``oleron_shift.sdc``       shift mode, written from the      ``oleron.spef``, with no warning or error in
                           routed database                   either mode
=========================  ================================  ===============================================

The netlist is written from the same database as the DEF that the sign-off command reads,
and it holds the same cells, fill and taps included, with the same connections. The
sign-off command proves the netlist that it extracts from that DEF equal to the
synthesized netlist, and the synthesized netlist equal to the RTL. The netlist check also
fails unless the last sign-off report read the DEF as it stands (by its SHA-256) and its
equivalence check passed. It reads ``build/signoff/oleron/report.json`` unless
``VIEW_SIGNOFF_REPORT`` names another run.

The model check instantiates the block once in a wrapper, reads the model in OpenSTA and
compares, at each of the 498 ports of the AXI, gyro and register interfaces, the setup and
hold required times of an input and the latest and earliest arrival at an output with the
block's own timing at that corner. A port that has no timed path in the block must have none
in the model either; eight have none in both (``src_axi_araddr[4:0]``, ``src_axi_rlast`` and
``csr_addr[1:0]``).
Both sides count from the clock edge at the block's clock pin, with the same clocks,
uncertainties, 2 fF loads and ideal input slews, and both time a gate's inputs that carry
one signal one by one, as the sign-off's timing does. The tolerance is 5 ps, which stays
under the hold uncertainty of 8 ps. The worst difference on the final layout is 0.58 ps at
SS, 0.42 ps at TT and 0.25 ps at FF.

The model writer leaves out the arcs of the kit's ``FAx1`` full adder from its CON output to
its SN output. A port whose worst setup path takes such an arc therefore gets a setup
constraint that is too loose: on an earlier layout of this RTL the SS model of
``dst_axi_wready`` was 6.7 ps looser than the block, and on a test block of one adder
14.5 ps, and a block of one adder whose carry drives eight inverters 41.5 ps (40.8 ps when tried
again for release 3.3). The model check
covers every interface port, so it fails on a layout where a port's worst path takes such an
arc. On the final layout none does, and the models of each release must pass it before they
are used.

The models hold the block's 5% OCV in their setup and hold constraints, but their
clock-to-output arcs are nominal. The chip's analysis must therefore apply its own 5%
derate to cell delays, which reaches the models' arcs, and its own clock uncertainty,
which the models leave out. The model check applies the same derate and uncertainties in
the wrapper. The clock latency inside the block is part of the models' arcs, so the chip
times the block's clock pin as a sink of its own tree. The models leave out the
exceptions that the constraints give with -through or -to points. These bound the lockup
latch and the clock-domain crossings, which run between registers inside the block, so
no port arc depends on them.

The SDC files are written by the timing tool from the routed database with the mode's
constraints, so every procedure that the constraints in ``constraints/`` use is resolved
to plain commands. Each port budget is referenced to the clock pin of one register whose
arrival is the mean of the block's registers, with ``-reference_pin``.

The port budgets count from the clock edge at the block's registers, not at its clock
pin. The registers' mean insertion delay from each clock pin, which the sign-off reads on
the released layout, and the farthest that a register on a port path stands from it are:

=========  ======  ========  ===========================
clock      corner  mean      port registers, farthest
=========  ======  ========  ===========================
core_clk   SS      258.1 ps  33.1 ps (of 1,404)
core_clk   TT      198.2 ps  27.4 ps
core_clk   FF      165.4 ps  23.7 ps
reg_clk    SS      79.8 ps   1.4 ps (of 333)
reg_clk    TT      60.3 ps   1.5 ps
reg_clk    FF      49.5 ps   1.6 ps
=========  ======  ========  ===========================

The farthest core_clk port registers are the fill unit's write data registers of banks 1 to 7,
whose write port is clocked later so that the SRAM inputs meet hold with fewer buffers, within
5% of the period. The chip's tree must reach the block's clock pin that much earlier than the NoC
adapter's and the gyro bridge's registers, or their budgets lose the difference. The models'
arcs hold the insertion delay, so the chip's analysis with the models shows any such loss.
The SRAMs are clocked from a branch of their own, one buffer stage ahead of the registers
(126.2 to 145.3 ps at FF and 189.4 to 218.8 ps at SS in the project's clock report), and no
port path ends at an SRAM.

Release 1.3
-----------

Release 1.3 is release 1.2's routed block with one functional ECO in the tile cache's tags: a
walk mark that arrives in the cycle in which the next walk starts now lands in the bank of the
walk that ends (V3 in *Oleron-EIS design review*). No register or port behaves otherwise than
*Oleron-EIS interface* specifies. At the ports the fix shows only in the source read port's
address stream, where a tile that release 1.2 fetched a second time for a block that taps it
is no longer fetched again. The output data are the same.

The ports, pins, pin order file, outline, power grid, clock tree cells and the placement of
every cell of release 1.2 are unchanged. 470 cells were added and 465 removed beside the tags,
under the SRAM row, and the wires of 253 of release 1.2's nets changed. The registers' mean
arrival and the port registers' spread that the sign-off reads on the ECO'd layout are:

=========  ======  ========  ===========================
clock      corner  mean      port registers, farthest
=========  ======  ========  ===========================
core_clk   SS      232.8 ps  12.7 ps (of 1,401)
core_clk   TT      178.7 ps  13.8 ps
core_clk   FF      149.0 ps  14.6 ps
reg_clk    SS      79.4 ps   1.9 ps (of 332)
reg_clk    TT      60.1 ps   1.7 ps
reg_clk    FF      49.4 ps   1.8 ps
=========  ======  ========  ===========================

These are release 1.2's figures to 0.1 ps, so the chip's tree and the port budgets need no
change.

The hand-off views of release 1.3 are built from the ECO's database into ``build/views-eco/``
by the same rules (``make eco-signoff`` builds and checks them), and the view checks read
them back. The models lie within 4.2 ps (SS) and 2.2 ps (FF) of the ECO'd block at the 16
ports, the netlist holds the cells and connections of the DEF that the ECO's sign-off read, and
both modes' SDC read without a warning. The pin order file is byte for byte release 1.2's. The
netlist and GDS of release 1.2 must not be mixed with the views of release 1.3.

Release 2.0
-----------

Release 2.0 is the block built again from RTL that holds release 1.3's walk mark fix and a fix
of the prefetch victim choice (X2 in *Oleron-EIS design review*): a way that a prefetch finds
present is kept from a prefetch of the same set in the next cycle, while its mark is still on
its way to the walk marks. Both fixes change only which tiles the source read port fetches. A
tile that an earlier release fetched a second time for a block that taps it, or that a
back-to-back prefetch replaced, is no longer fetched again. The output data, the registers and
every other port behave as *Oleron-EIS interface* specifies, and as in release 1.3.

The outline, the pins, the pin order file, the constraints and the power grid are release
1.3's, and the abstract's pins and size equal release 1.3's (``make pin-compare``). The layout
is new, so the registers' mean arrival and the port registers' spread that the sign-off reads
on it are:

=========  ======  ========  ===========================
clock      corner  mean      port registers, farthest
=========  ======  ========  ===========================
core_clk   SS      238.2 ps  18.2 ps (of 1,405)
core_clk   TT      183.3 ps  16.3 ps
core_clk   FF      153.0 ps  15.5 ps
reg_clk    SS      92.3 ps   1.2 ps (of 332)
reg_clk    TT      69.3 ps   1.3 ps
reg_clk    FF      56.6 ps   1.4 ps
=========  ======  ========  ===========================

core_clk arrives 5.4 ps later at SS and 4.0 ps later at FF than in release 1.3, and reg_clk 13
ps and 7 ps later. The chip's tree must allow for that against the NoC adapter's, the gyro
bridge's and the register network's registers. The models' arcs hold these delays, so the
chip's analysis with release 2.0's views shows it.

The block holds 1,154 spare cells in 44 clusters (*Oleron-EIS specification*, Spare cells).
Every register lies within 30 um of a full cluster, which holds each of the kinds AO21, AO22,
OA21, OA22, NAND2, NOR2, AND2, OR2, XOR2, INV, BUF and a spare flop, and every control
register has at least 42 spare gates within 30 um. A fix of control logic is then made in
the metal and via layers alone: the fix is synthesized and mapped onto these kinds, the
spares nearest the changed registers are taken, their inputs leave their cluster's tie net
for the new logic's nets, the replaced gates are disconnected, and the nets whose pins
changed are routed again. A spare flop's clock pin is already on a leaf of core_clk's tree,
and its D is tied low, so a new state bit needs only its D and its output connected. The
spares are dont_touch in the database, their names start with ``spare_``, and the netlist and
the GDS hold them as ordinary cells with tied inputs and open outputs. An ECO's equivalence
check must take the used spares as part of the new logic.

The hand-off views are built from release 2.0's database by the same rules and read back by
``make check-views``: the models lie within 3.5 ps (SS) and 2.1 ps (FF) of the block at the
16 ports checked, the netlist holds the cells and connections of the DEF that the sign-off
read, and both modes' SDC read without a warning. The views of releases 1.2 and 1.3 must not
be mixed with release 2.0's, since the netlist, the timing and the GDS differ.

Release 2.1
-----------

Release 2.1 is release 2.0's routed block with a fix of the tag array's victim choice made in
metal alone (Z1 in *Oleron-EIS design review*): a prefetch in the cycle after a lookup no longer
takes a way that the lookup hit for the first time in the block. Like the fixes of release 2.0,
it changes only which tiles the source read port fetches, and on the testbench's frames it
changes none. The output data, the registers and every other port behave as in release 2.0.

No cell is added, removed, moved or resized, so the cell layers, the fill, the placement, the
clock tree and the power grid are release 2.0's. The change moves pins of 33 spare cells, 28
select gates of the tag array and one inverter, and routes again the 184 nets whose pins
moved, with new wires on M2 to M4. 33 of those nets had wires on M5 to M7, which went when they
were routed again below; no wire was added above M4. The outline, the pins, the pin order file,
the constraints and the port timing are release 2.0's: ``doc/pin_order.tsv`` is unchanged and
the abstract's pins and size equal release 2.0's (``make pin-compare-eco``). The registers'
mean arrival and the port registers' spread are release 2.0's: the sign-off reads core_clk's
mean at 238.3 ps at SS with the farthest port register 18.1 ps off, and the clock report gives
255.1 ps of mean insertion and 37.3 ps of skew at SS (release 2.0: 255.1 and 37.4).

The views of release 2.1 replace all of release 2.0's: the GDS, the netlist and the SPEF differ
in the changed nets and the spares' connections, and the timing models, which now come at SS,
TT and FF, are built from the changed database. The abstract LEF holds release 2.0's lines,
with the supply pins first. They are
built from the ECO's database by the same rules into ``build/views-eco`` and read back by
``make check-views`` in the ECO's configuration: the models lie within 3.5 ps (SS), 2.5 ps (TT)
and 2.1 ps (FF) of the block at the 16 ports checked, the netlist holds the cells and
connections of the DEF that the sign-off read, and both modes' SDC read without a warning. The
held mark registers of release 2.0 stay in the netlist and in the scan chains, which keep
their lengths and order, and nothing else reads them. In the netlist the spares that the
change took are ordinary cells with the new nets; the others keep their tied inputs. The
change took 33 spares near the tag array, and its control registers now have 22 spare gates
within 30 um, under the 42 that release 2.0 placed for them; a later change there must take
spares from farther off.

Release 3.0
-----------

Release 3.0 is the block built again from new RTL, frozen at ``9274d73``. It holds release 2.1's
used mark fix in the RTL and a clock gate in front of each SRAM macro, which clocks the macro
only in the cycles in which it is read or written (*Oleron-EIS specification*, SRAM clock
gating). Nothing changes at the ports: the testbench's cycles, fills and samples per 1,000
cycles on the workload equal release 2.1's (``make used-cost``), and the outline, the pins, the
pin order file, the constraints and the port budgets are release 2.1's. ``doc/pin_order.tsv`` is
unchanged, and the abstract's 529 pins and its size equal release 2.1's abstract, built from
``feaedea`` (``make pin-compare``). In shift mode every gate is open, so the SRAMs see the shift
clock as before; their contents are not part of scan.

Power on the workload at TT is 70.15 mW against release 2.1's 91.28 mW, of which the SRAMs take
49.28 mW: the specification's fixed 40 mW and 9.28 mW of their own Liberty power, 1.11 to 1.14 mW
for each bank and 0.14 mW for each rotation cache macro. These are estimates, since the SRAM
model is typical only. The SRAM clock pins now arrive at 110.8 to 146.1 ps at FF and 166.6 to
206.0 ps at SS. The registers' mean insertion is 266.5 ps at SS, with 59.4 ps of skew, against
release 2.1's 255.1 and 37.4 ps: the fill unit's write data and write address registers of banks
2 to 7 are clocked later than the rest, so that the SRAM inputs meet hold with fewer buffers, and
the farthest port register lies 34.8 ps from their mean at SS (release 2.1: 18.1 ps), within 5% of
the period.

The views of release 3.0 replace all of release 2.1's and are read back by ``make check-views``:
the models lie within 0.5 ps (SS), 0.5 ps (TT) and 0.3 ps (FF) of the block at the 16 ports
checked, the netlist holds the cells and connections of the DEF that the sign-off read, and both
modes' SDC read without a warning. In the netlist each SRAM's clock pin is driven by its gate,
``u_bankN.u_gate.u_cell`` or ``u_rcacheN.u_gate.u_cell``, whose test enable is ``scan_en``. The
held mark registers of release 2.0 and 2.1 are gone from the netlist and the scan chains.

Release 3.1
-----------

Release 3.1 is the block built again from RTL with four mends at the ports (AB1 to AB3 and AB5
in *Oleron-EIS design review*). A frame keeps the width captured at its START when an
ORIENT_RESET in mid-frame reloads the core's configuration copy, where release 3.0's writer
could send bursts outside the frame or never finish it. A reset of both domains leaves STATUS
at 0, where release 3.0 could set ABORTED when the core pin fell just before the register pin
rose. BUSY falls at the reg_clk edge that sets DONE, after the frame's other events, where
release 3.0 could show BUSY low with DONE clear for a few reg_clk cycles. *Oleron-EIS
interface* gives the rules, among them which pairs of resets count as both. A driver that
polls BUSY and then reads DONE, or that takes ``irq`` and writes the next START at once, works
on release 3.1 and could fail on release 3.0. Every other port, the registers and the output
data behave as in release 3.0, and the testbench's cycles, fills and samples per 1,000 cycles
on the workload are unchanged.

The outline, the pins, the pin order file, the constraints and the power grid are release
3.0's. The layout is new. The register tree now hangs one buffer below the clock pin, so its
mean insertion delay at SS rose from 248.9 to 257.9 ps in the sign-off's reading (the table
under Clocks, resets and port timing), and the chip's tree must allow for the 9 ps. The
views of release 3.1 replace all of release 3.0's.

Release 3.2
-----------

Release 3.2 is the block built again from RTL with one mend at the register port (AC1 and AC2
in *Oleron-EIS design review*). After a core reset in mid-frame, STATUS could show BUSY low with
ABORTED clear for one reg_clk cycle. ABORTED is now set at the edge at which BUSY falls, and a
core reset that the register side sees once DONE is set leaves DONE alone. A driver that polls
BUSY and then reads DONE and ABORTED always finds one of them after a frame. Every other port,
the registers and the output data behave as in release 3.1, and the testbench's cycles, fills
and samples per 1,000 cycles on the workload are unchanged.

The outline, the pins, the pin order file, the constraints and the power grid are release
3.1's. The layout is new. The register tree's root buffer now stands half way along the trunk
from the clock pin's feed buffer, and the registers' mean insertion delay at SS is 261.4 ps in
the sign-off's reading, against 257.9 ps on release 3.1, so the chip's tree must allow for 3.5
ps more. The model check now covers every port of the interfaces. The views of release 3.2
replace all of release 3.1's.

Release 3.3
-----------

Release 3.3 is release 3.1's routed block with release 3.2's mend of the register port made in
metal (``eco/busy_abort``). At the ports it behaves as release 3.2: ABORTED is set at the edge at
which BUSY falls after a core reset in mid-frame, and a core reset that the register side sees
once DONE is set leaves DONE alone. Three spare gates of the register port's cluster and the pins
of three gates of the register side changed, and ten nets were routed again on M2 to M4; every
cell, the clock tree and every wire on M5 and above are release 3.1's. The outline, the pins,
the pin order file, the constraints and the power grid are release 3.1's.

The clock tree and the scan chains are therefore release 3.1's. The registers' mean insertion
delay at SS reads 258.1 ps in this release's sign-off (the table under Clocks, resets and port
timing), 3.3 ps less than on release 3.2's layout, so the chip's tree may reach the block's clock
pin that much later than for release 3.2. The views of release 3.3 replace all of release 3.2's;
the abstract's 529 pins and its size equal those of release 3.1's abstract, rebuilt from
``076182c`` (``make pin-compare``).

Slice placement
---------------

The slice-placement script, ``flow/slices.tcl``, is handed over with the views. It places
the 1,876 registers of the bank read register (640), the column gathers (480), the row
gathers (240), the horizontal (192) and vertical (264) interpolation and the output
registers (60) of the six lanes in bit-ordered slices under the bank row, centred on the
core. Each group of registers forms one block of slices. A word's bits stand in one column,
bit j in band j (two rows a band), and the words of a block stand side by side at a pitch
of at most 1.62 um, so that a block is at most 104 um wide. The blocks stack southwards
from 3 um below the SRAMs, 1.08 um apart. A register that would overlap a cell already
placed in its row moves east to the next free site. Every slice register is then fixed
(FIRM), so global and detailed placement leave it where it is.

The script finds the registers by query. It matches the instance names of the netlist
against one pattern a block (for example ``brr_data[N]`` for the bank read register and
``lane N ... c8_colK[N]`` for a column gather), and takes the lane, the word and the bit
from the match. A block whose pattern matches no register stops the placement with an
error. On a changed netlist the script needs no edit as long as synthesis keeps these
register names and widths. A word of another width needs its width in the script's table
of blocks (``slice_blocks``) to follow, since the bit index is taken modulo that width. It runs inside the placement step (``make place``), which reruns when the
script or the netlist changes. It writes each register's site to ``slices.tsv`` beside the
database.

After routing, ``flow/checks/slice_figure.py`` reads the routed DEF and the table of
sites, and counts the registers whose origin lies within 2 um of its site. It fails below
95% or on an empty table. On the final layout (``make check-slices
SLICE_DESIGN=build/oleron/7_final.def``) all 1,876 registers lie within 2 um, and the
farthest is 0.00 um from its site.
