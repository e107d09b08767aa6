BUSY and ABORTED mend in metal
==============================

The released layout is release 3.1's routed block with the register side's BUSY and ABORTED mend of
``rtl/oleron_regs.sv`` made in metal. ``make eco`` rebuilds release 3.1's block from its own commit
(``076182c``) with that commit's flow, applies ``change.tsv`` to its final DEF and routes the touched nets;
``make signoff`` then signs off the result against ``rtl/``.

The mend
--------

The RTL's two lines::

    busy  = handshake_busy | (core_busy_sync & ~done_seen) | abort
    abort = core_in_reset_sync & ~core_reset_seen & ((busy_prev & ~done_seen) | handshake_busy)

differ from release 3.1's in the ``| abort`` of BUSY and the ``& ~done_seen`` of the abort term. A comparison
of the two synthesized netlists register by register (``make eco-compare`` runs the same comparison on the
layout) finds three registers whose next state differs: ``u_regs.status[4]`` (ABORTED), ``u_regs.busy_prev`` and
``u_regs.csr_rdata[0]`` (STATUS bit 0 in the read data). In release 3.1's final netlist the abort term is the
output of one NAND2 (``_100889_``, ``busy_prev | handshake_busy`` from the two registers' inverted outputs),
which feeds only ABORTED's set logic, and the inverse of BUSY is the output of one OA21 (``_086459_``), which
feeds only ``busy_prev`` and the read data. The change table therefore:

============================  ==============================================================================
cell                          change
============================  ==============================================================================
spare or2                     ``busy_prev``'s QN or ``done_seen``: not (``busy_prev`` and not ``done_seen``)
``_100889_`` (NAND2)          input A from ``busy_prev``'s QN to the spare or2: its output becomes the RTL's
                              abort term, ``(busy_prev & ~done_seen) | handshake_busy``, for ABORTED
spare nand2                   not (abort term and not ``core_reset_seen``)
spare oa21                    (core reset synchronizer's QN or the spare nand2) and not BUSY before the
                              mend: not BUSY after it
``_101474_``, ``_111019_``    ``busy_prev``'s next state and STATUS bit 0 take the spare oa21's output
============================  ==============================================================================

The three spares are the or2, the first nand2 and the first oa21 of ``spare_register_port_0``, about 5 um from
the register side's gates. No cell is added, removed, moved or resized, and the flip-flops and the clock tree are
release 3.1's.

Routing
-------

``flow/eco_route.tcl`` reads the start DEF, makes each pin move, turns every other net's wires into fixed
shapes and routes the ten touched nets on M2 to M4. ``scripts/eco_splice.py`` puts their new entries into the
start DEF, and ``flow/eco_finish.tcl`` writes the final database, netlist, parasitics and abstract, with the
taken spares' dont_touch cleared. ``scripts/eco_except.py`` lists the nets whose wires changed on M5 and above;
the list must equal ``signoff/oleron-eco-except.toml``, and it is empty.

Checks
------

- ``make eco-compare``: the layout's netlist against the synthesized RTL, register by register, on 1,024 random
  patterns and on 65,536 patterns that read STATUS; it must also fail on release 3.1's netlist at exactly the
  three registers above. An agreement on patterns is no proof: the sign-off command's ``equiv`` and ``rtl``
  checks prove the netlist.
- The sign-off command's ``frozen`` check holds the base layers, ports, pins, pin order, outline and clock tree
  to release 3.1's final DEF, and the wires on V4 and above.
- ``make test-checks`` (and so CI) runs the comparison on a two-register netlist against a copy with
  one gate changed and with a change table whose pin is on another net, and the frozen-layer
  exceptions on a net that gains an M5 wire; each must fail.
- ``make spare-check`` with the change table checks that each taken spare has the inputs that the table gives
  and reports the coverage that the change took.
