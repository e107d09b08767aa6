Release 3.2: BUSY against ABORTED after a core reset
====================================================

Release 3.2 is release 3.1 with one mend of the register side, a port test case that fails on
the fault and on the review's findings, a clock tree whose register root stands half way along
its trunk, a top-up of the spare clusters after the clock tree, and a model check over every
interface port. The layout was built again from the new RTL. The figures come from the record
run described under Sign-off unless a section names another run.

The RTL
-------

STATUS read back to back through a core reset of 6 to 20 core cycles, 200 to 1,000 cycles into
a frame, showed BUSY low with ABORTED clear in the first read with BUSY 0, 3.7 to 4.5 reg_clk
cycles after the core pin fell, and ABORTED in the next (AC1 in *Oleron-EIS design review*).
BUSY followed the core's busy level, which crosses with the core's reset state, while ABORTED
was registered one edge after the register side decided the abort. The first mend held BUSY
while the abort is decided (``ed159cf``). A review of that mend then showed a core reset whose
pin fell 0 to 4 core cycles after the core raised DONE's event reading STATUS 0x03, DONE with
BUSY, for one read (AC2): the abort was decided from the busy level of the cycle before DONE.
A core reset that the register side sees once DONE is set now sets no abort (``09770cf``).
The interface gives the order under core alone and under a core reset while an event crosses.

The review also found the test too weak (AC3). A design that raised BUSY for one edge on a
core reset with no command, or that lost a START to a core reset in its handshake without
ABORTED, passed the first busy_abort case, and one of its checks could not fail. The case now
runs four parts at six and eight lanes, and checks the STATUS value of every reg_clk edge as
well as the reads at the port::

    frame: 40 core resets in mid-frame, ABORTED with BUSY falling after each
    done: 48 core resets around the frame's end, 42 with DONE alone, 6 with ABORTED
    handshake: 90 core resets across a START's handshake, ABORTED after each
    idle: 40 core resets with no command, STATUS 0 and no BUSY after each

It takes about 4 seconds a lane count. It fails on each wrong RTL that was tried:

==========================================  ===================================================
RTL                                         first failure
==========================================  ===================================================
release 3.1                                 frame, reset 0: a read at reg_clk edge 181 gives
                                            0x00, BUSY fallen with DONE and ABORTED clear
``ed159cf`` (first mend)                    done, reset 3 core cycles after the last response:
                                            a read shows STATUS 0x03
BUSY raised by the reset state alone        done, as above; the idle part alone fails at reset
                                            0 with 0x01
abort without the handshake term            handshake, core pin 7.40 ns before the CTRL
                                            request: first read with BUSY 0 gives 0x00
==========================================  ===================================================

The fault patches ``busy_abort`` and ``abort_after_done`` put back the first two, and the
faults check caught 11 of 11. ``busy_done``'s patch was renewed, since the first record run
found one of its hunks no longer applied, and it still fails only its own case. The locked
top-level bench passes 16 of 16 with the workload's cycles, fills and samples per 1,000 cycles
unchanged.

The clock tree
--------------

On the first layout of the new RTL the clock report read core_clk's mean insertion delay at SS
at 290.2 ps, against 275.1 ps on release 3.1's layout. The tree builder had placed its first
branch about 150 um from the clock pin, where release 3.1's stood about 110 um from it, and the root
buffer, which the clock tree script keeps beside the pin, drove that whole wire. Behind the
feed buffer the port no longer drives the trunk, so the root buffer now stands half way along
it (``d063ea5``). The others were measured on the same placement:

==========================================  ==========  =======  =============================
layout                                      mean at SS  skew at  hold buffers: all, on SRAM,
                                                        SS       on scan inputs
==========================================  ==========  =======  =============================
release 3.1's tree                          290.2 ps    54.2 ps  548, 79, 204
clock trunks held to M6 and M7              290.9 ps    53.9 ps  518, 63, 192
and SLVT clock gates                        292.2 ps    47.2 ps  504, 57, 176
root buffer half way (taken)                283.0 ps    55.2 ps  441, 2, 207
and BUFx16f and BUFx24 in the cell list     286.4 ps    42.1 ps  358, 4, 171
==========================================  ==========  =======  =============================

The trunks already ran mostly on M6, and the repairs after the tree left 1,355 of the 1,608
clock gates in LVT; the tree builder's own latency did not change with either. The larger cells
took 8 ps off the builder's estimate but none off the extracted mean. Stage by stage at SS a
register's clock passes the pin (11 ps), the feed and root buffers (28 and 27 ps), four levels
of the tree (30 to 45 ps each) and its clock gate (33 ps). The feed buffer's stage is the trade
for the SRAM inputs' hold, so the bound of 270 ps stays missed. On the final layout the mean is
280.2 ps with 48.8 ps of skew, and the miss stays in ``signoff/pending`` as
``clock-insertion``.

Spares
------

The first record run failed the spare check::

    spare check: FAIL, 23 spare gates within 30 um of u_seq.la_plane$_SDFFE_PP0P_ of the sequencer, under 42

The legalization round the tree had moved that register 13 um from where the placement stage
had counted its spare gates, and 38 registers by more than 5 um. No stage after the tree moves
a register. The tree stage now counts again after its last legalization and adds a control
cluster for each register that is short (``e73c829``); on the final layout one cluster of 23
cells stands by ``la_plane``, and the block holds 1,108 spare cells in 42 clusters.

Timing models
-------------

The model writer's missing FAx1 arc from CON to SN was tried again on the installed version,
with a block of one adder whose CON drives eight inverters and whose SN feeds a flop: the
block's setup constraint at the adder's input is 103.5 ps at SS and the model's 62.0 ps. The
model check, which named 16 ports, now compares every port of the AXI, gyro and register
interfaces, 498 in all, in about 6 seconds a corner; a port with a path on one side only
fails, and a new bad case shows that. On the final layout 980 figures agree within 0.56 ps
(SS), 0.43 ps (TT) and 0.36 ps (FF), and eight ports have no timed path in either.

Sign-off
--------

The record run is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on ``e73c829``, with
the layout built before it. It ended ``SIGNOFF PASS oleron: 29 passed`` and wrote
``runs/signoff.csv``. The bench passed 16 of 16 on the RTL and ``gatesim`` 24 of 24, the
faults check caught 11 of 11, and the main bench alone caught 93.3% of the mutants and 95% in
control logic (survivors as in release 3.1). Lines of the report::

    PASS  slack        36 of 36 items passed, 585 s
    PASS  clocks       16 of 16 items passed, 1480 s
    PASS  faults       11 of 11 items passed, 104 s
    SIGNOFF PASS oleron: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: power_mw=69.975 setup_slack_ns=0.047452 hold_slack_ns=0.0052 synth_cells=67725

Its own checks all passed but the clock report::

    clock-report: FAIL, core_clk at ss: mean insertion 280.2 ps over 270

The record run before it, of ``933faf1``, ended ``SIGNOFF FAIL`` on the faults check, whose
``busy_done`` patch no longer applied, and its own checks failed the spare check as above.

Before and after
----------------

==================================================  ===============  ===============
figure                                              release 3.1      release 3.2
==================================================  ===============  ===============
power on the workload at TT (estimate)              69.74 mW         69.98 mW
setup at SS, hold at FF                             +50.1, +2.5 ps   +47.5, +5.2 ps
placed cells without spares (cell breakdown)        72,695           72,603
synthesized cells (sign-off)                        67,912           67,725
hold buffers, on SRAM inputs                        439, 14          406, 17
core_clk mean insertion and skew at SS (clock       275.1, 51.6 ps   280.2, 48.8 ps
report)
registers' mean arrival at SS (sign-off)            257.9 ps         261.4 ps
SRAM clocks at FF (clock report)                    126.2 to 145.3   125.7 to 145.5
port registers' spread from their mean at SS        33.1 ps          33.7 ps
IR drop, VDD and VSS                                0.99%, 1.14%     0.90%, 1.10%
SLVT share, slices within 2 um                      3.6%, 100%       6.0%, 100%
spare cells, farthest register                      1,154, 26.4 um   1,108, 26.8 um
scan flops a chain                                  1,177 or 1,178   1,177 or 1,178
models against the block (SS, TT, FF)               0.41, 0.32,      0.56, 0.43,
                                                    0.24 ps at 16    0.36 ps at 498
                                                    ports            ports
==================================================  ===============  ===============

Power by part on the workload at TT (``make power-breakdown``): the SRAMs 49.28 mW (40 mW fixed
and 9.28 mW of their Liberty power), the gates 0.05 mW, the clock network 7.81 mW, registers
7.22 mW and other logic 5.61 mW.

What was not checked
--------------------

* W5: banks 4 to 7 stop 7.8 to 12.0 ps short of the SRAM hold target at the tree stage, and
  banks 0 and 1 1.8 and 0.5 ps.
* core_clk's mean insertion delay at SS is 280.2 ps, over the bound of 270 ps.
* The model writer still leaves out FAx1's CON to SN arcs; no port of the final layout takes
  one.
* The port test runs only in the project's simulator, and its simulator resolves the
  synchronizers ideally, so no metastable outcome is tried. A register reset together with a
  core reset inside a START's handshake, and an RD_ERR or WR_ERR crossing that meets a core
  reset, are not run.
* The extra bench's bank monitor still runs the project's copy clocked from the bench's core
  clock (``bank-monitor-clock``).
