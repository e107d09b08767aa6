Release 2.1: the used mark window, fixed in metal on release 2.0's spare cells
==============================================================================

Release 2.0 placed 1,154 spare cells so that a fix of control logic could be made by changing
wires and vias alone, and its record listed one suspected fault that no test had shown: the
tag array marks a way used one cycle after the lookup that hits it, so a prefetch allocated in
that cycle may take the way. Release 2.1 shows the fault with a unit test, fixes it in a patch
of the RTL and brings the fix into release 2.0's routed block by a change in metal that takes
only spare cells already placed. ``rtl/`` stays release 2.0's, so ``make signoff`` still builds
release 2.0's final DEF, and the ECO is a scripted stage on it with a configuration of its own,
``signoff/oleron-eco.toml``. The figures come from the record run described under Sign-off
unless a section names another run.

The fault
---------

The lookup's hits are registered (``look_present`` and ``look_want``) before they set
``used``, so a hit of the lookup in cycle t shows in ``used`` from cycle t+2. Up to release
2.0 the victim choice of a prefetch read ``used`` and the walk marks, and the hits of the held
group in the last cycle only for a lookahead fill. The used mark test
(``tests/unit/used_mark_tb.sv``, ``make used-test``, ``a27c1c7``) drives the tag array alone,
as the tile cache drives it, and holds every allocation to a shadow of the rules in which a way
counts as used from the cycle after the lookup that hits it. It was committed failing on
release 2.0's RTL, where its first box ends::

    22: fill of set 5 way 3 completes
    26: lookup of the first group of a block
    30: C5 lookup hits set 5 way 0, tile (1, 1)
    31: prefetch of set 5 in the cycle after the first hit of way 0, its oldest way
    31: prefetch of tile (1, 5), set 5, may take way 1 (way 0 age 3, used by the current block since the hit in cycle 30; way 1 age 2; way 2 age 1; way 3 age 0)
    32: tile (1, 5) takes set 5 way 0
    ERROR: tests/unit/used_mark_tb.sv:247: cycle 31: prefetch of tile (1, 5), set 5, took set 5 way 0, where the rules choose way 1 (...)

On the patched copy it passes::

    72836 allocations checked (14491 demand, 31595 lookahead, 26750 prefetch), 2288 without a write, 129 with an open choice; 196765 lookups
    216 prefetches in the cycle after the first hit of the way that age would give, 147 in the cycle of that hit
    67 lookaheads in the cycle after a C5 hit on the way that age would give, 73 after a held hit
    USED MARK PASS

The review (Z5) found that the first form of the test accepted either choice for a lookahead
outside a stall, so a fix that spared the hit ways only after a stall passed. The test now holds
a lookahead to the rule too, with a box of its own, and that fix fails at cycle 211. Its other
weaknesses are listed under What was not checked.

What it costs the block
-----------------------

``make used-cost`` builds the locked top-level testbench twice, on ``rtl/`` and on the patched
copy, with a monitor bound into the tag array (``tests/cost/used_mark_monitor.sv``) that counts
prefetches taking a way that the lookup of the previous cycle, or of the same cycle, hit for the
first time in the block, the tiles then fetched again inside the block and the stall cycles in
which the held group waits for such a tile. The bench must pass on both:

=========  ========  =================  ============  ==========  ===========  ========  =======
test       RTL       previous-cycle     same-cycle    refetches   stall on     fills     cycles
                     takings            takings                   such a tile
=========  ========  =================  ============  ==========  ===========  ========  =======
workload   2.0       0                  1             1           202          5,027     237,831
workload   patched   0                  1             1           202          5,027     237,831
seam       both      0                  0             0           0            3,560     234,243
pole       both      0                  0             0           0            48        7,269
identity   both      0                  0             0           0            7,554     295,172
wide       both      0                  0             0           0            3,382     136,796
roll       both      0                  0             0           0            548       27,125
filter     both      0                  0             0           0            81        9,371
=========  ========  =================  ============  ==========  ===========  ========  =======

The monitor counts cycles from reset, where the bench's own figure counts from its first
request (234,462 for the workload). On these frames the fault never shows: only two prefetches
of the workload land in a set in the cycle after a first hit, and neither is the hit way's,
because the hit way is rarely the oldest and the walk marks protect most of the block's tiles.
Where it shows, the cost is a tile fetched again inside its block and the stall of the group
that needs it, never wrong data, since a way is written only after the fill's latency of
hundreds of cycles and the bank read of the hitting group is already done. The one same-cycle
taking of the workload, which the fix does not cover, cost one refetch and at most 202 stall
cycles, which other misses overlapped.

The fix and the forms not taken
-------------------------------

The form was chosen for a change in metal. A hit of the last lookup is ``look_want[s] &
look_present[s][w]``, and both registers exist, so the fix reads them in the victim choice
(``eco/used_mark/rtl.patch``)::

    sel_hit = sel_hit | ({4{alloc_select[s]}} & hit_last[s]);
    free[w] = ~sel_pending[w] & ~(alloc_prefetch & (sel_used[w] | sel_mark[w]))
            & ~((alloc_ahead | alloc_prefetch) & sel_hit[w]);

The held marks were the same hits under a stall, so the select that read them now reads the
registered hits, and the held mark registers go from the RTL. In the layout they stay, read
only by the scan chain. The layout's select gates take, in place of a held mark's inverted
output, the inverted outputs of the two look registers, and the enable of their term, which was
the lookahead enable, becomes demand, inverted in the term, since a prefetch is any allocation
that is neither demand nor lookahead.

==========================================  ===========================================  ================
form                                        cost in the layout                           outcome
==========================================  ===========================================  ================
held marks take the next hit (the look      51 gate inputs moved, 13 spare ANDs, but     rejected: -86 ps
registers' D-side nets) and prefetches      the look want D nets arrive late, and four    at SS on the held
leave held ways                             sets' drivers stand 45 um off                 marks
a spare AND on each held mark's D           64 spares, same late nets                    not built
a second 16-way select of the hits          about 44 to 64 gates                         not built
a prefetch held off for a cycle after a     about 12 gates, but it changes the           not built
lookup of its set                           prefetcher's handshake and may hold off
                                            prefetches while lanes read the set
a prefetch dropped when its set was looked  about 13 gates, and drops prefetches the     not built
up in the last cycle                        bench now takes
the select reads the registered hits        14 gate inputs moved, 24 more onto ORs that  taken
(chosen)                                    the used marks have, 33 spare ORs, one
                                            inverter's input moved; no late net
==========================================  ===========================================  ================

A prefetch chosen in the cycle of the lookup itself still cannot see that lookup's hits:
seeing them would put the tag compare of the lane group, which sets the stall and ends the
block's most critical path, into the victim choice in the same cycle. The specification now
states when a used mark counts (*Oleron-EIS specification*, Fills and replacement). The test
passes on the patched copy, and the sign-off's faults check plants the fix taken out
(``used_mark_window``, the patch reversed on the copy) and sees the test fail with its own
line.

The equivalence probe
---------------------

``make eco-probe`` compares release 2.0's synthesized netlist with the patched RTL's, with the
job of ``make equivalence``. It ends inconclusive, as a difference must
(``tools/logs/release_2_1_probe.txt``). The points that differ are ``u_tcache.u_tags.write_way[0]``,
``write_way[1]`` and ``write_valid``, the victim way and its found term, and the 64 held mark
registers have no partner, since the patch removed them. Nothing outside the victim choice
differs. Neither Murphi model holds the used marks and the held marks together with the
prefetcher, so neither changed.

The change in metal
-------------------

``scripts/eco_map.py`` (``make eco-map``) writes the change table ``eco/used_mark/change.tsv``
from release 2.0's final DEF by fixed rules, and the table is committed. Each row is one pin,
its net in the start and its net after. For each of the 64 held marks it finds the select gate
that reads the mark's inverted output, an OR-AND gate, and the mark's OR group there:

* where the mark is on two inputs of the group (7 marks), one takes the look present
  register's inverted output and the other the look want register's;
* where the used mark logic already has an OR2 of the two outputs, or of the copies that its
  buffers repeat (24 marks), the mark's input takes it;
* else (33 marks) a spare OR of the two outputs, the nearest to the gate, drives the mark's
  input: an OR2, or an AO21, AO22 or OA22 with both inputs of each pair on one net, so that no
  input of a used spare stays on its tie.

A new load takes, of a look register's output and the copies that buffers repeat it on, the
one with a pin nearest to it. A group that holds its select on two inputs would have a free
input for the look want output, but the select nets are the victim choice's late nets and
would be routed again, so such marks take an OR too. The lookahead enable reaches the four
held-way terms through an inverter, and that inverter's input moves from the lookahead enable
to the demand register's output as its buffer repeats it, so that the register's own output,
which starts the set select, takes no new load. In all, 213 pins move on 62 cells, 33 of them
spares, and no cell is added, removed, moved or resized.

=====  ============================  =====  ============  ===============  ========
mark   spare                         kind   cluster       joins            distance
=====  ============================  =====  ============  ===============  ========
1      spare_tags_0_or2_0            or2    tags_0        _111923_/A1      6.9 um
2      spare_tags_0_ao21_3           ao21   tags_0        _111975_/A1      8.1 um
5      spare_tags_0_ao22_0           ao22   tags_0        _111923_/B1      4.9 um
6      spare_tags_0_ao21_2           ao21   tags_0        _111975_/C1      8.7 um
9      spare_tags_0_ao21_1           ao21   tags_0        _111923_/C1      7.0 um
13     spare_tags_0_ao21_0           ao21   tags_0        _111919_/A1      8.2 um
14     spare_tags_0_ao22_3           ao22   tags_0        _111971_/A2      10.7 um
17     spare_tags_0_oa22_1           oa22   tags_0        _111924_/A1      10.8 um
18     spare_tags_0_ao22_2           ao22   tags_0        _111976_/A1      15.3 um
21     spare_tags_0_oa22_0           oa22   tags_0        _111922_/A2      10.7 um
22     spare_channel_1_1_or2_0       or2    channel_1_1   _111974_/A2      18.6 um
25     spare_tags_0_ao22_1           ao22   tags_0        _111924_/C1      12.5 um
26     spare_channel_1_1_oa22_1      oa22   channel_1_1   _111976_/C1      18.9 um
27     spare_channel_1_1_ao22_1      ao22   channel_1_1   _111937_/C1      20.3 um
29     spare_channel_1_1_ao21_2      ao21   channel_1_1   _111924_/B1      17.1 um
30     spare_channel_1_1_oa22_0      oa22   channel_1_1   _111976_/B1      20.0 um
37     spare_channel_1_1_ao21_1      ao21   channel_1_1   _111918_/B2      15.0 um
38     spare_channel_1_1_ao21_0      ao21   channel_1_1   _111970_/B2      17.2 um
39     spare_channel_1_1_ao22_0      ao22   channel_1_1   _111931_/B2      16.3 um
43     spare_channel_1_1_ao22_2      ao22   channel_1_1   _111934_/C1      20.0 um
44     spare_channel_1_0_or2_0       or2    channel_1_0   _112004_/C1      30.7 um
45     spare_walk_mark_0_or2_0       or2    walk_mark_0   _111921_/C2      34.7 um
46     spare_walk_mark_0_or2_1       or2    walk_mark_0   _111973_/C1      32.4 um
49     spare_channel_1_0_ao21_2      ao21   channel_1_0   _111919_/B1      29.8 um
50     spare_channel_1_0_oa22_1      oa22   channel_1_0   _111971_/B1      26.6 um
53     spare_channel_1_0_oa22_0      oa22   channel_1_0   _111919_/C1      28.9 um
54     spare_channel_1_0_ao22_1      ao22   channel_1_0   _111971_/C1      26.9 um
56     spare_channel_1_0_ao22_0      ao22   channel_1_0   _112003_/A2      24.8 um
57     spare_channel_1_0_ao21_1      ao21   channel_1_0   _111920_/A2      29.9 um
58     spare_channel_1_0_ao21_0      ao21   channel_1_0   _111972_/A2      28.9 um
59     spare_channel_1_0_ao22_2      ao22   channel_1_0   _111933_/A2      29.6 um
61     spare_walk_mark_1_or2_1       or2    walk_mark_1   _111918_/A2      33.4 um
62     spare_walk_mark_1_or2_0       or2    walk_mark_1   _111970_/A2      32.8 um
=====  ============================  =====  ============  ===============  ========

Each spare's inputs are the look present output of its mark's way and the look want output of
its set, and its output is a new net ``eco_used_mark_hit_N``. Distances are between cell
centres, along x and y. The spares taken are 7 OR2, 10 AO21, 10 AO22 and 6 OA22: 11 from the
control cluster ``tags_0``, 9 each from the full clusters ``channel_1_1`` and ``channel_1_0``,
and 4 OR2 from the walk mark clusters. Every cell and net of the change is listed in
``eco/used_mark/change.tsv``.

Routing
-------

``eco/used_mark/eco.tcl`` reads release 2.0's final DEF, applies the table and holds every net
that it does not touch as it stands: its wires become fixed shapes, which the router leaves
alone and keeps clear of. The 184 touched nets (151 of the start and 33 new) are routed with
new wires on M2 to M4 alone. ``scripts/eco_splice.py`` puts their new entries into the start's
DEF, and ``eco/used_mark/finish.tcl`` writes the database, netlist and parasitics from it.

The router keeps a touched net's wires where they still serve, cuts back the branches to pins
that left the net and routes the new ones, all on M2 to M4. 33 touched nets had wires above M4,
and the router routes such a net anew below M4, so their 139 M5, 41 M6 and 9 M7 statements
and 180 vias up to them went, and nothing was added above M4. The [frozen] table holds V4 to V9
and M5 to M9 unchanged but for these 33 nets, which ``signoff/oleron-eco-except.toml`` names
with the statements that each lost. ``make eco`` writes that list from its final DEF, fails
when it differs from the committed one (``make eco-except`` takes it over) and fails on any
statement added on a frozen layer.

================================  ==================================================================
attempt                           outcome
================================  ==================================================================
M2 to M7 open (first mapping)     clean; 121 nets gained wires on M5 to M7, where the router hops over
                                  the full M4 of the tag array
M5 to M7 blocked by obstructions  the router crossed the obstructions, which it takes as advice
M5 to M7 held by a fence net      the router ignored a net without pins; held as ground wires, the
                                  same
nets that only lose pins first    an OA332 input lost its access: the select net that kept its
(M2 to M7), then the rest on M4   wire over it was fixed by then
M2 to M4, routing anew above M4   clean, but 17 slew misses on two look want outputs that fed
                                  spares 110 um off, and the select nets of doubled inputs,
                                  routed again, cost the victim choice 40 ps
the same, with buffered copies    clean, taken
and no select net touched
================================  ==================================================================

Timing through the change
-------------------------

``make eco-paths`` times the paths through the 62 cells whose pins moved, on the sign-off's
parasitics of the ECO's configuration, and the same cells on release 2.0's layout with its
sign-off's parasitics:

==============  ===============================================  ===========  ===========
check           worst path through the change                    release 2.0  release 2.1
==============  ===============================================  ===========  ===========
setup, SS       ``u_prefetch.walk_tr[0]`` to ``write_way[0]``,   +102.0 ps    +99.1 ps
                through the set select and the held-way term
                ``_118242_``
hold, FF        ``look_present[21]`` through                     +92.3 ps     +119.4 ps
                ``spare_tags_0_oa22_0`` to ``write_way[1]``
==============  ===============================================  ===========  ===========

The set select, which starts at the prefetcher's and the request registers, stays the late
input of the victim choice. The registered hits come early, and the longest new branch, 35 um
to a walk mark cluster's OR2, is off that path. The first build of this change tied every new
load to the look registers' own outputs: two look want outputs then fed spares up to 110 um
away, 17 pins missed the 320 ps slew limit by up to 59 ps at SS, and the select nets of the
doubled inputs, routed again below M4, cost ``write_way[0]`` 40 ps. Both were mended in the
mapping before this run.

Spare coverage after the change
-------------------------------

The spare check runs on the ECO's final DEF with the change table (``make spare-check
SPARE_USED=eco/used_mark/change.tsv`` in the ECO's configuration). It holds every used spare's
pins to the table, finds no used spare input left on a tie and every other spare as placed and
tied, and counts only the spares left. The walk marks still see 208 gates, 136 of them AND-OR,
within 30 um (200 and 130 asked), and every register still lies within 26.6 um of a full
cluster. The tag array's control registers lose most of ``tags_0``: the fewest gates within
30 um of one, ``age[0]``, fall from 42 to 22, under the plan's 42, and the check prints the
loss. The fill unit, prefetcher, sequencer, writer and register port keep 42 or more.

Sign-off
--------

The record run is ``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on ``d80f3a2``, on
release 2.0's final DEF as its release run built it (byte for byte). It took 41 minutes with the GDS and the views and
ended ``SIGNOFF PASS oleron-eco: 30 passed`` with ``signoff: oleron-eco: sign-off command and
own checks exit 0``, and wrote the ECO's rows of ``runs/signoff.csv``. Its [frozen] check
passed 18 of 18 items with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 184, the layers V4 to M7 changed only on the 33
excepted nets. ``equiv`` proved the ECO's netlist equal to the patched RTL's synthesis, ``rtl``
passed (910 of 44,005 compare points rest on random runs, as in release 2.0), the locked bench
passed 16 of 16 on the patched RTL and ``gatesim`` 24 of 24 on the ECO's netlists. The faults
check caught 4 of 4: ``used_mark_window`` and release 2.0's three faults, planted in the patched
copy. The main bench alone caught 28 of 30 mutants and 19 of 20 in control logic.

Lines of the report::

    PASS  frozen       18 of 18 items passed, 316 s
            note: layer/V4: frozen.except allows 33 changes
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  equiv        6 of 6 items passed, 731 s
    PASS  faults       4 of 4 items passed, 72 s
    SIGNOFF PASS oleron-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a clean checkout of ``0f1d890``, with
an empty build folder, rebuilt release 2.0 from its RTL and the ECO on it, and took 77 minutes::

    SIGNOFF PASS oleron: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    signoff: oleron: sign-off command and own checks exit 0
    SIGNOFF PASS oleron-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    signoff: oleron-eco: sign-off command and own checks exit 0
    signoff: both configurations exit 0

Both record checks passed 30 of 30. Release 2.0's final DEF is byte for byte that of its
release run (``be36351``), and the ECO's final DEF that of the record run. The lock check is not
applicable in a checkout that has no lock beside it; ``signoff lock`` passes in the working
repository. ``make ci`` passed on a clean clone of ``0f1d890`` in 424 seconds.

Review
------

One reviewer read the change, the test, the ECO's scripts, its configuration, this record and
the built layouts (Z2 to Z8 in *Oleron-EIS design review*). The first build's slew misses (Z2)
and the select nets routed again (Z3) were mended in the mapping, as above. The exception
script now fails on a wire added on a frozen layer and ``make eco`` stops on it (Z4), the test
holds a lookahead to the rule in every cycle (Z5), the spare check's rule after a change is
stated in the specification (Z6), release 2.0's faults are planted in the patched copy too (Z7),
and ``make used-cost`` runs the bench tests that the record quotes (Z8). The reviewer found the
mapping right for every select gate kind, the netlist equal to the patched RTL in the sign-off's
proof, the reset and frame start cleared as before, and the final DEF equal to the start's but
for the touched nets' entries in its NETS section.

Before and after
----------------

=================================================  ===============  ===============
figure                                             release 2.0      release 2.1
=================================================  ===============  ===============
setup, func at SS                                  +38.6 ps         +38.6 ps
setup through the change, SS                       +102.0 ps        +99.1 ps
hold at FF, func and shift                         +1.5, +0.3 ps    +1.5, +0.1 ps
cells added, removed, moved, resized               -                0, 0, 0, 0
nets routed again                                  -                184 (151 and 33 new)
spares used                                        0                33 (7 OR2, 10 AO21, 10 AO22,
                                                                    6 OA22)
wire length                                        682,058 um       683,906 um
power on the workload at TT (estimate)             91.27 mW         91.28 mW
clock network power (estimate)                     7.98 mW          7.99 mW
IR drop, VDD and VSS                               0.99%, 1.36%     0.99%, 1.36%
SLVT share                                         7.2%             7.2%
slices within 2 um                                 100%             100%
core_clk mean insertion and skew at SS             255.1, 37.4 ps   255.1, 37.3 ps
(clock report)
hold buffers                                       819              819
fewest spare gates near a walk mark                221, 142 AND-OR  208, 136 AND-OR
fewest spare gates near a tag control register     42               22
views' models against the block, SS, TT, FF        3.5, -, 2.1 ps   3.5, 2.5, 2.1 ps
=================================================  ===============  ===============

Power on the workload stays under the 91.4 mW that the release allows and over the
specification's 90.9 mW, which release 2.0 already missed (``workload-power`` in
``signoff/pending``). The SRAM clock row W5 is unchanged, since the clock tree is.

.. image:: ../doc/eco_used_mark.png
   :width: 320

The picture (``make eco-picture``) shows the change's window: the start's cells in grey, the
spares taken in red, the select gates and the inverter in orange and the new wires in blue,
drawn wider than they are.

What was not checked
--------------------

* The used mark test drives the tag array with simulated traffic, not the tile cache: its
  stalls, lookahead tiles, walk starts and prefetch tiles are random, and fills complete in
  order after 3 to 20 cycles. It runs one seed, and only in the project's simulator. Where the
  specification is silent its shadow copies the RTL: a tag write and a hit of one set in one
  cycle update the ages by the write alone, and a tag write clears its way's used mark. It
  accepts more than one choice for 129 prefetches: in the cycle after a block's first lookup,
  where the last block's used marks may still stand, and where a hit on a way's old tile falls
  in the cycle in which the way is chosen or written. A reset or a frame start during traffic
  is not driven.
* The fix leaves a prefetch in the cycle of a lookup blind to that lookup's hits, which the
  workload shows once.
* The held mark registers stay in the layout, in the scan chains, with nothing else reading
  them.
* No chip-level run has used the ECO's views.
