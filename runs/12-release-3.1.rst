Release 3.1: three faults at the ports mended, the register tree one stage later
================================================================================

Release 3.1 is release 3.0 with four mends of the RTL, each seen at the ports, a port test
that fails on each fault, the hold buffer check held to the release's bounds, and a clock tree
whose registers stand one buffer after the SRAM branch. The layout was built again from the
new RTL, so these records also cover what the new placement did to the clock tree and to the
timing models. The figures come from the record run described under Sign-off unless a section
names another run.

The RTL
-------

Release 3.0's writer read its column and block-row counts from the core's configuration copy,
which every command reloads. A frame of W = 128 with WIDTH = 192 written after its tenth burst
and then an ORIENT_RESET sent burst 128, the first chroma burst of block row 0, to DST_Y + 256,
inside luma block 4 (AB1 in *Oleron-EIS design review*). The writer now loads its column count
at frame start, like the mapper, the sequencer, the tile cache and the fill unit
(``3b3fa7f``).

After a reset of both domains with the core pin falling in the last 6 ns of the register pulse,
STATUS read 0x10 (ABORTED) in 27 of 300 pulses. The register side left its reset with the core's
busy level still high and then saw the core's reset as a core reset alone (AB2). It now keeps
``busy_prev`` at 0 for four reg_clk edges after its reset. The interface gives the pairs that
count as both: the pins low at the same time, or the core pin falling within one reg_clk cycle
after the register pin rises. From more than six cycles after, it is a core reset alone.

A STATUS read could show BUSY low with DONE clear, 3.7 to 6.5 reg_clk cycles after the last write
response, in two or three of every four frames, because BUSY crossed on its own synchronizer
while DONE waited for the event handshake (AB3). The core now holds its busy level while an
event is raised, pending or on its handshake. A review of that mend found that BUSY then fell 2
or 3 reg_clk edges after DONE, and ``irq`` one edge after DONE, so a master that reads STATUS on
``irq`` could still see BUSY set and have a START refused (AB5). The register side now masks the
core's busy level from the edge that sets DONE until the level falls or a command is sent
(``7e899e6``), so BUSY falls with DONE.

The port test (``make port-test``, ``tests/port/port_tb.sv``) runs the whole block at six and
eight lanes with its own AXI models. All three cases fail on release 3.0's RTL::

    orient_width: early: burst 128 of the W = 128 frame went to 0x0100100100, not 0x0100800000
    both_resets: pulse 5: core pin fell -1.180 ns after the register pin rose, STATUS 0x10, not 0
    busy_done: frame 5: W = 128, first read with BUSY 0 gave STATUS 0x08, not 0x0a

and pass on release 3.1's in about 16 seconds. The review also found the test too weak in three
places (AB6 to AB8): the busy_done frames ended at one phase of reg_clk, the edges from DONE to
BUSY low were printed but not checked, and orient_width checked only the write addresses. Each
case now holds those, and mutants that read the width from the copy in the fill unit, the tile
cache or the mapper, or drop the busy level for one core cycle after the DONE edge, fail it. A
sweep of the core pin from 10 ns before to 40 ns after the register pin's rise, run by hand,
read STATUS 0 up to 18 ns and ABORTED from 23 ns on, inside the interface's bounds of 5 and 30
ns. The fault patches ``orient_width``, ``both_resets`` and ``busy_done`` each fail only their
own case, and the faults check caught 9 of 9. The locked top-level bench passes 16 of 16 with
the workload's cycles, fills and samples per 1,000 cycles unchanged.

The hold buffer check
---------------------

``make hold-trace`` held the layout to release 1.2's bounds of 4,000 hold buffers and 1,000 on
SRAM inputs, while the README gave 1,000 and 250 as release 3.0's targets (AB4). It now fails
above 1,000 in all, 250 on SRAM inputs and 1,500 on scan inputs, and it failed at once on the
first layout of the new RTL.

The clock tree
--------------

The first layout of the new RTL put 912 hold buffers in, 508 of them on SRAM inputs. The tree
builder had placed its root buffer 52 um east of the clock pin, so the pin drove that wire as
well as the two SRAM roots, and every SRAM clock arrived 15 ps later at SS and 6.5 ps later at
FF than on release 3.0's layout, whose tree-stage figures a rebuild of ``5c8c40b`` on this
machine gave again to 0.1 ps. With the root moved to the pin (``28441b9``) the SRAM clocks came back,
and the hold buffers fell to 663 and 309.

The next RTL change (``7e899e6``) moved the placement again, and the register tree came out about
10 ps faster at SS against an SRAM branch that did not change: 961 hold buffers, 526 on SRAM
inputs. The clock report also read 60.8 ps of skew at SS, over its bound of 60 ps, where the
write port delay had estimated 52 ps at the tree stage. A larger margin on the skew bound alone
(12 ps, in a scratch copy) brought the skew to 53.8 ps but left 971 hold buffers, 586 on SRAM
inputs.

The SRAM inputs need their clock ahead of the registers that launch into them, and the SRAM
branch is as early as its forms allow (eight were measured for release 3.0). The register tree
therefore hangs one buffer below the pin (``8faca1e``): a BUFx12 at the pin feeds the tree's
root, so the registers stand one stage after the SRAM roots. A BUFx4 in its place gave a later
mean (294.7 against 293.4 ps at the tree stage) and was not taken. Tree-stage figures at FF:

==========  =================  =================  ===============
macro       input hold slack,  input hold slack,  clock at FF
            root at the pin    with the feed      (with the feed)
==========  =================  =================  ===============
rcache 0/1  21.8, 18.6         19.3, 16.2         142.8, 143.4
bank 0, 1   20.1, 16.0         14.8, 21.7         135.9, 136.5
bank 2, 3   2.7, 4.2           13.1, 13.9         145.8, 145.2
bank 4, 5   -7.3, -7.6         5.1, 0.1           159.1, 158.6
bank 6, 7   -7.4, -3.8         5.8, 9.4           164.4, 163.9
==========  =================  =================  ===============

The hold target is 12 ps, so banks 4 to 7 still stop 2.6 to 11.9 ps short (W5), but hold repair
now puts only 14 buffers on SRAM inputs:

==================  ============  ===============  =============
hold buffers        release 3.0   root at pin,     with the feed
                                  skew margin 12
==================  ============  ===============  =============
all                 637           971              439
on SRAM inputs      227           586              14
on scan inputs      194           160              155
==================  ============  ===============  =============

The cost is the register tree's insertion delay. The clock report reads core_clk's mean at
275.1 ps at SS, over the bound of 270 ps that release 1.2 set, and 174.8 ps at FF, with 51.6 ps
of skew at SS. The port budgets follow the tree, so no port loses time, and setup at SS rose to
+50.1 ps in a slack run, since the SRAM read paths gain the stage. The miss is listed in
``signoff/pending`` as ``clock-insertion``.

Timing models
-------------

On the layouts of the new RTL the model check failed at two inputs. The SS model's setup
constraint at ``src_axi_rvalid`` was 8.1 ps tighter than the block's own timing and at
``dst_axi_wready`` 6.7 ps looser, where every other figure agreed within 0.4 ps::

    src_axi_rvalid         setup_required      676.79    668.66   -8.13  FAIL
    dst_axi_wready         setup_required      687.31    694.02    6.71  FAIL

Both are faults of the model writer. At ``src_axi_rvalid`` the worst path ends in an AO33 whose
inputs carry a full adder's carry and its inverse. The layout tool times such inputs as switching
together, which adds about 13.6 ps at that gate, and its model writer added about 21 ps. With the
gate's inputs timed one by one in both sessions, which is how OpenSTA times the block, the model
equals the block at that port (``a2eaa7a``). At ``dst_axi_wready`` the worst path takes the
FAx1 arc from CON to SN, which the model writer leaves out: the model's figure equals the block's
second-worst path, and a test block of one adder read 14.5 ps too loose. No setting changes
that. On the final layout no checked port takes such an arc, and a copy of the check run by hand
over all 490 signal ports with a timed path found every figure within 0.58 ps at each corner.

Sign-off
--------

The record run is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on ``8faca1e``. It took
41 minutes with the layout built before it, ended ``SIGNOFF PASS oleron: 29 passed`` and wrote
``runs/signoff.csv``. The bench passed 16 of 16 on the RTL and ``gatesim`` 24 of 24 on both
netlists, ``equiv`` and ``rtl`` passed (857 of 44,051 compare points rest on random runs), and
the faults check caught 9 of 9, the three port test faults among them. The main bench alone
caught 28 of 30 mutants and 19 of 20 in control logic, and with the second bench build 29 of 30;
the survivors are 4, 15 (caught by the second build) and 106, and mutant 3, a bit of the
writer's sample count that is 0 at six lanes, was proved equivalent. Lines of the report::

    PASS  slack        36 of 36 items passed, 587 s
    PASS  clocks       16 of 16 items passed, 1381 s
    PASS  ir           2 of 2 items passed, 1665 s
    PASS  gatesim      24 of 24 items passed, 1808 s
    PASS  faults       9 of 9 items passed, 88 s
    SIGNOFF PASS oleron: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: power_mw=69.743 setup_slack_ns=0.050056 hold_slack_ns=0.002478 synth_cells=67912

Its own checks ended with two failures. The clock report failed on the mean insertion delay::

    clock-report: FAIL, core_clk at ss: mean insertion 275.1 ps over 270

and the spare check on every spare flop, since it took only buffers named as the tree builder
names them for the register tree's buffers, and the feed buffer is named otherwise. The check
now also takes the feed buffer by its name, and passes on the record run's DEF; its bad cases
still fail. The earlier record run, of ``aac2b23`` (before the busy mask and the feed buffer),
ended ``SIGNOFF PASS`` with faults 9 of 9, and its own checks were run against a port test that
was being changed at the time, so they are not counted.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a clean checkout of ``076182c``, with
an empty build folder, rebuilt the block from its RTL and took 48 minutes::

    PASS  faults       9 of 9 items passed, 75 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS oleron: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    clock-report: FAIL, core_clk at ss: mean insertion 275.1 ps over 270
    signoff: oleron: sign-off command and own checks exit 1

Every other own check passed, the spare check, the hold trace and the three model checks among
them. Its final DEF is byte for byte that of the record run. The lock check is not applicable in
a checkout that has no lock beside it; ``signoff lock`` passes in the working repository.
``make ci`` passed on a clean clone of ``076182c`` in 532 seconds, beside the release run.

Release 3.0's abstract was rebuilt on this machine from a clean clone of ``5c8c40b`` (``make
views``), and ``make pin-compare`` with it as ``REFERENCE_LEF`` found the release run's abstract
equal in its 529 pins (527 signal pins) and its size; ``doc/pin_order.tsv`` is unchanged since
``5c8c40b``.

Before and after
----------------

==================================================  ===============  ===============
figure                                              release 3.0      release 3.1
==================================================  ===============  ===============
power on the workload at TT (estimate)              70.15 mW         69.74 mW
setup at SS, hold at FF                             +35.2, +3.1 ps   +50.1, +2.5 ps
placed cells without spares (cell breakdown)        73,063           72,695
synthesized cells (sign-off)                        67,796           67,912
hold buffers, on SRAM inputs                        637, 227         439, 14
core_clk mean insertion and skew at SS (clock       266.5, 59.4 ps   275.1, 51.6 ps
report)
registers' mean arrival at SS (sign-off)            248.9 ps         257.9 ps
SRAM clocks at FF (clock report)                    110.8 to 146.1   126.2 to 145.3
port registers' spread from their mean at SS        34.8 ps          33.1 ps
IR drop, VDD and VSS                                0.85%, 1.05%     0.99%, 1.14%
SLVT share, slices within 2 um                      6.5%, 100%       3.6%, 100%
spare cells, farthest register                      1,108, 26.8 um   1,154, 26.4 um
scan flops a chain                                  1,176 or 1,177   1,177 or 1,178
models against the block at 16 ports (SS, TT, FF)   0.5, 0.5, 0.3    0.41, 0.32,
                                                    ps               0.24 ps
==================================================  ===============  ===============

Power by part on the workload at TT (``make power-breakdown``): the SRAMs 49.28 mW (40 mW fixed
and 9.28 mW of their Liberty power), the gates 0.05 mW, the clock network 7.66 mW, registers
7.20 mW and other logic 5.55 mW.

What was not checked
--------------------

* W5: banks 4 to 7 stop 2.6 to 11.9 ps short of the SRAM hold target at the tree stage.
* core_clk's mean insertion delay at SS is 275.1 ps, over the bound of 270 ps.
* The model writer leaves out FAx1's CON to SN arcs; the final layout was compared at every port
  by hand, but a later layout can take such an arc.
* The port test runs only in the project's simulator. A core pin that falls 5 to 30 ns after the
  register pin rises, and both resets with the core pin falling first, are not checked. The
  matrix that an ORIENT_RESET sets in mid-frame is not checked (the gyro stream is idle), nor
  are write data ordering against other latencies or the read errors of the frames.
* The extra bench's bank monitor still runs the project's copy clocked from the bench's core
  clock (``bank-monitor-clock``).
