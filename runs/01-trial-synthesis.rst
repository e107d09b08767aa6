Trial synthesis and the lane count
==================================

The whole block was synthesized at the SS corner with LVT and SLVT cells and the
functional constraints, first at ``LANES`` = 8 (RTL of commit ``308f9e7``).

=================================================  ========  =========  ===========  ==========
run                                                cells     registers  cell area    estimate
=================================================  ========  =========  ===========  ==========
8 lanes, crossing bounds on every core D pin       81,783    13,635     11,139 um2   -77 ps
8 lanes, crossing bounds on the register port      68,619    13,757     10,002 um2   met, 10 ps
6 lanes, crossing bounds on the register port      62,520    13,104      9,220 um2   met, 10 ps
=================================================  ========  =========  ===========  ==========

Cell area excludes the ten SRAMs (14,045 um2). The estimate column is synthesis's own
estimate of the placed slack at 941 ps.

Cause
-----

The first netlist had no clock gate at all, and every register with an enable kept a
multiplexer. Synthesis reported::

  Note: [SEQ-011] module oleron: no clock gates: no enable can be taken

The crossing bounds of the constraints named the D pin of every core_clk register as an
endpoint of a ``set_max_delay`` exception. Synthesis keeps the multiplexer of any enable
that lies on an excepted path, so no enable qualified. A copy of the constraints without
those lines gave 1,415 gates. Every crossing starts and ends in the register port, so the
bounds now name only its registers. Synthesis then inferred::

  Note: [SEQ-011] module oleron: 1579 clock gates for 12243 bits, of which 0 keep a multiplexer

The scan enable is also left free in synthesis, as in the layout flow, because the
constraints are read in a separate interpreter that reaches the case analysis through an
environment variable.

Lane count
----------

The plan sets ``LANES`` to 6 or 8, whichever comes nearer 50,000 placed cells. Placement,
the clock tree and repair are expected to add 10 to 15%, so 8 lanes would place about
77,000 cells and 6 lanes about 70,000. ``LANES`` is 6. Both are well above the estimate of
50,000, mostly because each lane synthesized to about 3,100 cells against 2,600 planned,
the tile cache to 15,000 against 7,500 (tags and their 64 comparators in flops, and a
1,024-bit fill buffer), and the mapper to 7,200 against 5,000. No logic was cut or added
to move the count.

The workload run at 6 lanes gave 1,275 samples per 1,000 cycles against 1,297 at 8 lanes
(see the workload record), so the lanes do not bound throughput.
