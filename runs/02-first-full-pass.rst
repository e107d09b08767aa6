First pass to GDS and sign-off
==============================

The flow took the RTL of the working tree of 18:00 (the tile cache between commits
``be0f245`` and ``0413b00``, ``LANES`` = 6) from synthesis to a merged GDS in five minutes on
eight threads, and the sign-off command then ran every check but mutants, coverage, frozen,
rebuilt, levels, faults and record on it (``--only``, so no verdict). The run took 97 minutes
on four cores, most of it in the gate-level simulations and the DRC windows.

====================  =========================================================================
stage                 figure
====================  =========================================================================
placement             worst setup -137 ps, total -2,364 ps (estimated wires, ideal clocks)
clock tree            worst setup +1.0 ps, hold +1.2 ps after repair (the flow's own timing)
routing               no router violation; the flow's timing +15.7 ps setup, +7.4 ps hold
sign-off timing       setup met in both modes at SS, TT and FF; hold met in func
====================  =========================================================================

Sign-off passed lock, bench, size, placement, grid, crossings, equiv, lvs, macros,
parasitics, corners, exceptions, clocks, sdc, constrained, power, routing, rtl, ir and
gatesim (24 of 24 netlist runs). It failed on three items::

  FAIL  structure    fail constant_output: 5 constant outputs not listed ... src_axi_araddr[0] .. [4]
                     fail unread_input: 3 unread inputs not listed ... csr_addr[0], csr_addr[1], src_axi_rlast
  FAIL  electrical   fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0] ...
  FAIL  slack        fail output_hold/shift/SS: -0.053717 ns, u_regs.irq$_DFF_P_/QN to scan_out[0]

Source reads are 32-byte aligned tile rows, so the low five address bits are constant, the
register port ignores the byte bits of its word address, and the fill unit counts the two
beats of each burst rather than reading ``src_axi_rlast``: these go under ``[[allow]]`` with
those reasons. The scan-out gates drove the ports directly, and the last flop of chain 0 sat
next to its gate, so the shift-mode output missed hold against a 0 ns output delay; the
flow now puts a buffer between each gate and its port, which also gives the hold repair a
place to add delay.
