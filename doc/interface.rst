Oleron-EIS interface
====================

This document specifies what is seen at the ports and registers of ``oleron``. The
function behind them, with every format and rounding step, is given in
*Oleron-EIS specification*.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every output is driven
from a register (a handshake output through an AND with its domain's synchronized
reset), so outputs change only on clock edges and no output depends combinationally
on an input.

===================  ===  =====  ========  ==================================================
port                 dir  width  clock     function
===================  ===  =====  ========  ==================================================
core_clk             in   1                core clock, 1.0625 GHz
core_rst_n           in   1      async     core reset, synchronized inside the block
reg_clk              in   1                register clock, 200 MHz, asynchronous to core_clk
reg_rst_n            in   1      async     register reset, synchronized inside the block
gyro_valid           in   1      core_clk  gyro sample valid
gyro_ready           out  1      core_clk  gyro sample accepted when both are high
gyro_data            in   64     core_clk  [15:0] rate_x, [31:16] rate_y, [47:32] rate_z,
                                           [63:48] dt
csr_req              in   1      reg_clk   register access request
csr_we               in   1      reg_clk   1 for a write
csr_addr             in   12     reg_clk   byte address, bits [1:0] ignored
csr_wdata            in   32     reg_clk   write data
csr_ack              out  1      reg_clk   access done
csr_rdata            out  32     reg_clk   read data, valid while csr_ack is high
irq                  out  1      reg_clk   interrupt
scan_en              in   1                0 in func mode, 1 in shift mode
scan_in              in   12               scan chain inputs
scan_out             out  12               scan chain outputs, 0 while scan_en is 0
src_axi_arvalid      out  1      core_clk  source read address channel
src_axi_arready      in   1      core_clk
src_axi_araddr       out  40     core_clk
src_axi_rvalid       in   1      core_clk  source read data channel
src_axi_rready       out  1      core_clk
src_axi_rdata        in   128    core_clk
src_axi_rresp        in   2      core_clk
src_axi_rlast        in   1      core_clk
dst_axi_awvalid      out  1      core_clk  output write address channel
dst_axi_awready      in   1      core_clk
dst_axi_awaddr       out  40     core_clk
dst_axi_wvalid       out  1      core_clk  output write data channel
dst_axi_wready       in   1      core_clk
dst_axi_wdata        out  128    core_clk
dst_axi_wlast        out  1      core_clk
dst_axi_bvalid       in   1      core_clk  output write response channel
dst_axi_bready       out  1      core_clk
dst_axi_bresp        in   2      core_clk
===================  ===  =====  ========  ==================================================

Gyro stream
-----------

A sample is transferred on a rising edge of core_clk at which ``gyro_valid`` and
``gyro_ready`` are both high. The source must hold ``gyro_data`` stable while
``gyro_valid`` is high and ``gyro_ready`` is low. After a transfer ``gyro_ready``
stays low for 224 core cycles while the orientation filter updates, or 396 when the
clamp acts, so samples offered back to back are taken 225 or 397 cycles apart.
``gyro_ready`` is high only when the filter is idle, the core is out of reset and no
ORIENT_RESET is pending, so behind a pending ORIENT_RESET it stays low until the reset
is applied. The stream is paced by ``gyro_ready`` alone, so the source may offer a sample
in any cycle, at any rate. The rates and time step are interpreted as given in
*Oleron-EIS specification*, Orientation filter. The stream is accepted at the same
rate whether or not a frame is running.

Register port
-------------

An access is a four-phase handshake on reg_clk. The master drives ``csr_addr``,
``csr_we`` and ``csr_wdata`` and raises ``csr_req``, and holds them stable while
``csr_req`` is high. The block performs the access at the first reg_clk edge at which
``csr_req`` is high and ``csr_ack`` is low, and raises ``csr_ack`` at that edge, with
``csr_rdata`` valid for a read. The master then drops ``csr_req``, and the block
drops ``csr_ack`` at the first edge at which ``csr_req`` is low. The master raises
``csr_req`` again only after ``csr_ack`` has fallen. ``csr_rdata`` holds the last
value read until the next read, and a register reset clears it to 0. A configuration
write held by a command handshake and a CTRL write that issues a command are
acknowledged later, as given under Commands.

Registers are 32 bits at byte addresses. An unmapped address reads 0, ignores a write
and is acknowledged like any other. A write to a read-only register is ignored.

=======  ==========  ======  ==========  ================================================
address  name        access  reset       fields
=======  ==========  ======  ==========  ================================================
0x000    ID          RO      0x4F4C0001  identification
0x004    CTRL        WO      0           bit 0 START, bit 1 ORIENT_RESET, reads 0
0x008    STATUS      mixed   0           bit 0 BUSY (RO), bits 1 to 6 sticky events
                                         (write 1 to clear), see below
0x00C    IRQ_EN      RW      0           bits 1 to 6 enable the STATUS bit of the same
                                         number
0x010    WIDTH       RW      0           [12:0] frame width W
0x014    SRC_Y_LO    RW      0           [31:6] luma source address bits 31:6, [5:0]
                                         read 0
0x018    SRC_Y_HI    RW      0           [7:0] luma source address bits 39:32
0x01C    SRC_C_LO    RW      0           chroma source, as SRC_Y_LO
0x020    SRC_C_HI    RW      0           chroma source, as SRC_Y_HI
0x024    DST_Y_LO    RW      0           luma output, as SRC_Y_LO
0x028    DST_Y_HI    RW      0           luma output, as SRC_Y_HI
0x02C    DST_C_LO    RW      0           chroma output, as SRC_Y_LO
0x030    DST_C_HI    RW      0           chroma output, as SRC_Y_HI
0x034    SRC_STRIDE  RW      0           [23:6] bytes between source rows (both planes)
0x038    DST_STRIDE  RW      0           [23:6] bytes between output rows (both planes)
0x03C    FILTER_K    RW      0           Q1.30 path-filter gain, 0 to 0x40000000
                                         (0 to 1.0)
0x040    CLAMP_SIN   RW      0x40000000  Q1.30 sine of half the clamp angle, 0 to
                                         0x40000000 (angle 0 to 180 degrees)
0x044    CLAMP_COS   RW      0           Q1.30 cosine of half the clamp angle, 0 to
                                         0x40000000
=======  ==========  ======  ==========  ================================================

Bits not listed read 0 and ignore writes. The registers from WIDTH to CLAMP_COS are
the configuration registers. Values of FILTER_K, CLAMP_SIN and CLAMP_COS outside the
ranges given are not supported.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

===  ===========  ==================================================================
bit  name         set when
===  ===========  ==================================================================
0    BUSY         a command handshake is in progress, or a frame runs or its events
                  are crossing to STATUS (a level, not sticky); a pending
                  ORIENT_RESET does not set it
1    DONE         a frame is done
2    RD_ERR       a source read returned a response other than OKAY
3    WR_ERR       an output write returned a response other than OKAY
4    ABORTED      a frame or command was abandoned by a core reset, or START was
                  written while the core was in reset
5    BAD_WIDTH    START was written with an illegal WIDTH
6    OVERRUN      a command was written while BUSY
===  ===========  ==================================================================

Bits 1 to 6 stay set until software writes 1 to them. ``irq`` is the OR over bits 1
to 6 of STATUS masked by IRQ_EN, registered, so it follows a change of either one
reg_clk cycle later. The core's events (DONE, RD_ERR, WR_ERR) cross to STATUS through
a four-phase handshake and are set 2 reg_clk edges after the register side sees its
request. Events that the core raises in one cycle, or while an earlier handshake is in
progress, are sent together in the next handshake and all set, and events of one kind
among them are merged into one. An event from the core and a refused command in the
same reg_clk cycle set both bits.

Commands
~~~~~~~~

A write to CTRL with START or ORIENT_RESET set issues a command. The command carries
both bits and a copy of every configuration register to the core through a
four-phase handshake, and BUSY is set from the write on. The register side raises
its request at the edge P at which it performs the write, and the core takes the
command and its copy at its third to fifth edge after P, as the request crosses a
synchronizer. ``csr_ack`` of
the CTRL write rises only after the register side has seen the core's acknowledge,
3 or 4 reg_clk edges after P, so the core has always taken the command by then. A
refused command is acknowledged at P like any other access.

A frame uses the configuration captured at its START, so later writes to the
configuration registers take effect at the next START. The orientation filter uses
FILTER_K, CLAMP_SIN and CLAMP_COS from the copy of the last command, START or
ORIENT_RESET, and after a core reset their reset values until the next command.
Software must therefore issue a command after changing them and before the gyro
samples that should use them. ORIENT_RESET sets the orientation, the path and the
matrix to the identity. A write to CTRL with both bits set is one command, and the
frame that it starts uses the matrix from before the orientation reset.

A command is refused in the following cases, checked in this order, and only the
first that holds sets its bit. A refused command sends nothing, so an ORIENT_RESET
written together with a refused START is not sent either.

- The register side sees the core in reset. A START sets ABORTED, and an
  ORIENT_RESET alone sets no bit, because the core reset already sets the identity.
- A START is written while BUSY is set, or an ORIENT_RESET alone while a command
  handshake is in progress. OVERRUN is set. A command handshake lasts until the
  second or third reg_clk edge after its ``csr_ack`` rises, as its end crosses a
  synchronizer. A command performed at the second edge is therefore refused, one
  performed from the fourth edge on is taken, and at the third edge the order is
  free.
- A START is written with an illegal WIDTH, that is not a multiple of 64, below 128
  or above 7,680 (W = 64 included). BAD_WIDTH is set.

When the frame is done (*Oleron-EIS specification*, Processing order), DONE is set
and BUSY falls at the same reg_clk edge, after every other event of the frame has been
set, so a read that shows BUSY low after a frame also shows its DONE and any RD_ERR or
WR_ERR.

Source read port
----------------

The source read port is an AXI4 manager on core_clk. Only the fields that carry
information are ports. Every read burst has ID 0, INCR, 2 beats of 16 bytes
(32 bytes), and its address is 32-byte aligned, so no burst crosses a 4 KB boundary.
The constant fields are tied by the NoC adapter (*Oleron-EIS integration notes*, NoC
adapter).

Reads are issued only while a frame runs. At most 64 bursts are outstanding, and the
adapter must accept all of them. The block counts a burst from its entry into its
address register, which is earlier than the address handshake, to its last data
beat. Because every read has one ID, the data must return in request order.
The block counts two beats a burst and does not use ``src_axi_rlast``.
``src_axi_rready`` is low while the fill buffer is full and may be low in any cycle.
A beat with an error response (``src_axi_rresp`` not 0) is reported as RD_ERR, its
data is used as returned, and the frame continues.

Output write port
-----------------

The output write port is an AXI4 manager on core_clk. Every write burst has ID 0,
INCR, 4 beats of 16 bytes (64 bytes) with every byte written, and its address is
64-byte aligned. Bursts are issued in the order of the output, and the W beats follow
the order of the addresses, with ``dst_axi_wlast`` on the fourth beat. The beats of a
burst may be presented from the cycle after its address is first presented, without
waiting for ``dst_axi_awready``, so all four W transfers of a burst can complete
before its AW transfer. Up to 128 bursts are outstanding, counted from the AW
transfer to the write response. ``dst_axi_bready`` is high whenever the core is out of reset. An error response
(``dst_axi_bresp`` not 0) is reported as WR_ERR, and the frame continues.

Resets
------

Each reset pin may fall and rise at any time, because it enters its domain through a
two-flop synchronizer. It must stay low for at least 4 cycles of its domain's clock,
with that clock running. After the pin falls, a
transfer on a port of that domain can still complete on the first two clock edges.
From the third edge on no transfer completes, every handshake output of the domain
is low, and the logic behind it is in reset. The handshake outputs stay low until at
least the second edge after the pin rises.

=============  ====================================================================
reset          outcome
=============  ====================================================================
core alone     The frame, its fills and its writes are abandoned, and the NoC
               adapter must be reset with the core. The register side cancels a
               command handshake in progress. If BUSY was set, ABORTED is set and
               BUSY falls at the same reg_clk edge. After the reset the core is
               idle with identity orientation, every tile is invalid, and the
               core's configuration copy holds the reset values. The register
               file keeps its contents.
reg alone      The registers, STATUS and ``irq`` return to their reset values. A
               frame in progress runs to its end with its captured configuration.
               Events that the core raises while it sees the register side in reset
               are dropped. After the reset BUSY shows the core's busy level.
both           Both domains return to their reset state. STATUS is 0 afterwards,
               whatever the order in which the pins fall and rise. The resets
               count as both when the pins are low at the same time, or when the
               core pin falls within one reg_clk cycle after the register pin
               rises. A core pin that falls more than six reg_clk cycles after
               the register pin rises is a core reset alone, and in between
               either outcome is correct.
=============  ====================================================================

The first access after each reset is served as follows.

- After a core reset, ``gyro_ready`` is high from the second edge after the pin
  rises. A sample held valid from the first cycle after the reset is transferred at
  the first edge at which ``gyro_ready`` is high, exactly once.
- The core holds its reset state towards the register side for 64 core cycles after
  its synchronized reset rises, so that the register side sees even the shortest
  core reset. A START written before the register side sees the core out of reset,
  up to 64 core cycles and 3 reg_clk cycles after the synchronized reset rises, is
  refused with ABORTED. The first START after that is accepted.
- After a register reset, a request raised in the first cycle, or held through the
  reset, is performed at the first edge after the synchronized reset rises, so
  ``csr_ack`` rises at the third edge after the pin rises. It sees the reset values.
- No AXI transfer occurs after a core reset until a START is accepted.

Resets during a crossing
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain can meet each of the four crossings between the domains. The
table gives the outcome of each case.

=============================================  ======================================================
case                                           outcome
=============================================  ======================================================
core reset during a command handshake          The register side ends the handshake when it sees the
                                               core in reset. ``csr_ack`` of the CTRL write rises
                                               then, ABORTED is set whether or not the core had taken
                                               the command, and no frame runs.
register reset during a command handshake      A performed CTRL write holds its request for at least
                                               2 reg_clk cycles, so the core always takes the
                                               command, and the frame runs with its captured
                                               configuration. If the reset takes effect before the
                                               handshake ends, ``csr_ack`` of the write does not
                                               rise. A master that holds the request through the
                                               reset has the write performed again, and a START is
                                               then refused with OVERRUN while the frame runs.
core reset while an event crosses              The event is set or dropped, and the order is free.
                                               If DONE is set first, BUSY falls with it and ABORTED
                                               stays clear. Otherwise ABORTED is set and BUSY falls
                                               at the same reg_clk edge.
register reset while an event crosses          The event is dropped, like every event that the core
                                               raises while it sees the register side in reset.
core reset while BUSY crosses                  ABORTED is set and BUSY falls, as under core alone.
register reset while BUSY crosses              From the first access after the reset, STATUS shows
                                               BUSY as the core's level and its event bits are 0.
register reset while the core's reset crosses  The register side leaves its reset with STATUS 0 and
                                               refuses a START with ABORTED until it sees the core
                                               out of reset.
=============================================  ======================================================

Requests that meet
------------------

Besides the refusals listed under Commands, the table gives the outcome wherever two
requests can meet on one register or resource. Where it says the order is free,
either outcome is correct, and a test must accept both.

==================================================  =================================================
case                                                outcome
==================================================  =================================================
configuration write while a frame runs              lands at once and is used from the next START
configuration write during a command handshake      ``csr_ack`` is held until the handshake ends,
                                                    then the write lands, outside that command's
                                                    copy
START while BUSY is set                             refused with OVERRUN, and the running
                                                    frame, its configuration and its matrix
                                                    are unchanged
STATUS clearing write and a new event in one cycle  the bit stays set
two events from the core in one cycle               both bits are set
event and refused command in one reg_clk cycle      both bits are set
STATUS read while an event arrives                  the order is free
ORIENT_RESET during a gyro update                   applied when the update ends, ``gyro_ready``
                                                    low until then
START while an ORIENT_RESET waits for a gyro        taken, since the pending reset does not set
update                                              BUSY; the reset is applied when the update
                                                    ends, and the frame takes the matrix register
                                                    as under gyro update ending near a START
gyro sample and ORIENT_RESET                        a sample accepted before the CTRL write is
                                                    performed is undone by the reset, one accepted
                                                    after ``csr_ack`` rises is integrated from the
                                                    identity, and the order is free in between
ORIENT_RESET during a frame                         the frame keeps its matrix and the
                                                    configuration captured at its START, and
                                                    the orientation filter takes FILTER_K,
                                                    CLAMP_SIN and CLAMP_COS from the new copy
gyro update ending near a START                     the frame takes the matrix register as it
                                                    stands two core cycles after the core takes
                                                    the command, so an update whose matrix
                                                    changes before the CTRL write is performed
                                                    is included, one whose matrix changes after
                                                    ``csr_ack`` rises is not, and the order is
                                                    free in between
AXI error response during a frame                   RD_ERR or WR_ERR is set when the event
                                                    crosses, the data of a read beat is used
                                                    as returned, and the frame completes and
                                                    sets DONE
backpressure on the write port                      the lanes stall, and nothing is lost or
                                                    reordered
corner read and grid row write in one cycle on one  the read is served, the write follows in the
rotation cache macro (inside the block)             next cycle, and the output is unchanged
==================================================  =================================================

Verification
------------

The top-level testbench checks the outcomes above in the following runs, which are
listed in *Oleron-EIS specification*, Verification. Every access after a reset is
presented so that it is sampled on the first edge of its clock after the pin rises.

==================================================  ==============  ===================================
case                                                run             how
==================================================  ==============  ===================================
core reset alone, in mid-frame                      reset_core      requests wait on both AXI ports and
                                                                    the gyro stream at the reset
gyro sample held through a core reset               reset_core      taken at the third edge after the
                                                                    pin rises, exactly once
START on the first edges after a core reset         reset_core      refused with ABORTED until the
                                                                    register side sees the core, then
                                                                    accepted and the frame runs
register reset alone, in mid-frame                  reset_reg       register traffic through the reset
first register access after a register reset        reset_reg       ``csr_ack`` at the third edge after
                                                                    the pin rises, reset value read
core reset during a command handshake               reset_core      pin falls one core cycle after the
                                                                    CTRL write is performed
register reset during a command handshake           reset_reg       pin falls just after the START is
                                                                    performed
core reset while an event crosses                   reset_core      read error one cycle before the pin
                                                                    falls
register reset while an event crosses               reset_reg       read errors while the pin is low
busy level across either reset                      reset_core,
                                                    reset_reg
register reset while the core's reset crosses       reset_reg       both resets, the core's released
                                                                    first
configuration write while a frame runs              errors          next frame uses the new layout
START while BUSY is set                             errors
two events from the core in one cycle               errors          read and write error responses
                                                                    accepted in one cycle
ORIENT_RESET during a frame                         errors
ORIENT_RESET during a gyro update                   gyro_start      the sample taken before the CTRL
                                                                    write is undone
gyro update ending near a START                     gyro_start      the ordered cases only
AXI error response during a frame                   errors
backpressure on the write port                      backpressure
corner read and grid row write in one cycle         wide            read latency 94 cycles, two
                                                                    meetings; output rows of block
                                                                    row 0 and tile requests checked
==================================================  ==============  ===================================

The port test (``make port-test``) runs the whole block at the ports with its own
AXI models and register master, at six and eight lanes, in four cases.

==================================================  ==============  ===================================
case                                                run             how
==================================================  ==============  ===================================
ORIENT_RESET during a frame, with a new WIDTH       orient_width    WIDTH written wider early in the
                                                                    frame and late in it, narrower,
                                                                    and cleared by a register reset;
                                                                    every read address and write beat
                                                                    equal to the same frame's without
                                                                    them, DONE and BUSY checked, and
                                                                    the next frame runs at the new
                                                                    width
both resets                                         both_resets     300 pulses in a frame, the core
                                                                    pin falling while the register pin
                                                                    is low (most in its last 6 ns) or
                                                                    within one reg_clk cycle after it
                                                                    rises (STATUS 0), or more than six
                                                                    cycles after it (ABORTED)
frame's events before BUSY falls                    busy_done       30 frames, STATUS read back to
                                                                    back until BUSY falls, the last
                                                                    write response moved across two
                                                                    reg_clk periods, and five frames'
                                                                    last burst answered with an error;
                                                                    no read may show DONE with BUSY
BUSY against ABORTED after a core reset             busy_abort      core resets 200 to 1,000 cycles
                                                                    into a frame (40), 0 to 23 cycles
                                                                    after a frame's last write
                                                                    response (48), across a START's
                                                                    handshake (90) and with no command
                                                                    (40), STATUS read back to back;
                                                                    the value of every reg_clk edge
                                                                    shows no DONE or ABORTED with
                                                                    BUSY, BUSY falling only with one
                                                                    of them and no BUSY without a
                                                                    command
==================================================  ==============  ===================================

The following cases are not checked by any run:

- a configuration write during a command handshake, which the bench's register
  master never issues because it starts an access only after the previous one ends,
- a STATUS clearing write and a new event in one cycle, and an event and a refused
  command in one reg_clk cycle, because the bench cannot place the event's arrival on
  a given reg_clk edge,
- the cases whose order is free, in the window where either outcome is correct,
- a core reset while the register side's reset state crosses to the core, and both
  resets with the core pin falling first.
