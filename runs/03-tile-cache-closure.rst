Tile cache timing and throughput
================================

The first whole RTL passed every bench run bit-exact, but placed at -137 ps and gave 1,275
samples per 1,000 cycles in the workload run, against the goal of 2,500. Both came from the
tile cache. Placement figures are from ``make place`` with the report of the worst paths at
the SS corner with ideal clocks; throughput is the workload run (W = 960, 150-cycle reads,
no write backpressure) on the RTL.

Placed timing
-------------

The 16 worst endpoints were the bank address pins::

  u_bank7.u_macro/addr_in[3] (fakeram_256x128)  863.00  999.91 -136.91 (VIOLATED)
  u_bank6.u_macro/addr_in[3] (fakeram_256x128)  863.00  996.69 -133.69 (VIOLATED)

The path left the stall register, spent about 140 ps in buffers for its fanout, and then
selected between the held group and the C5 group through the tag compare before the address
was formed. The two groups are now compared with the tags separately, each from its own
registers, both address sets are formed in parallel, and the stall register drives only the
last 2:1 multiplexer in front of ``addr_in``. The LRU ages update one cycle after the lookup,
demand requests come from a registered miss vector, ``src_axi_rready`` is a register and the
fill unit sums a burst's address over two cycles.

Throughput
----------

An instrumented copy of the tile cache counted the cycles of each block row. A middle row
spent 8,522 of 17,555 cycles stalled on fills in flight, and the fill unit sustained 10.3
bytes a cycle because it counted four tiles in flight until their last beat was written.
Block row 0 took 160,130 cycles, 149,740 of them stalled on 745 demand misses served one at a
time; at the source pole the 60 tiles of one tile row fell into four sets and thrashed.

======  ========================================================  =======
step    change                                                    samples
                                                                  per
                                                                  kcycle
======  ========================================================  =======
0       as found                                                  1,275
2       fill unit counts 64 bursts, up to 8 tiles in flight       1,349
3       tiles of the stalled groups in C5 and C4 requested ahead  1,860
4       prefetch box up to 8 tile columns                         2,105
6       prefetch box up to 16 tile columns, C3 included           2,207
7       prefetch keeps the tiles of the last two boxes            2,338
8       exact tap margins for the box                             2,385
11      set index ``{tr[1:0] xor tc[3:2], tc[1:0]}``              2,947
======  ========================================================  =======

Intermediate steps that moved the figure by under 1% are left out. Two ideas were tried and
dropped: inserting lookahead fills as least recently used (2,126 against 2,136), and demand
fills that avoid the prefetch marks (2,259 against 2,385).

Result
------

======================================  ===========  ==========
figure                                  before       after
======================================  ===========  ==========
placed worst slack                      -137 ps      -32 ps
placed total negative slack             -2,364 ps    -195 ps
worst tile cache endpoint               -137 ps      +11 ps
workload, samples per 1,000 cycles      1,275        2,948
workload cycles                         541,710      234,463
read bytes a sample                     4.52         3.72
cycles in the four polar block rows     63%          33%
synthesized cells                       64,096       68,019
======================================  ===========  ==========

The remaining worst placed paths are in the orientation filter's multiplier, which the
clock-tree stage's repair closes. Middle block rows are now bound by the read port at 64
bursts over a 153-cycle round trip (13.2 bytes a cycle), and about 157 tiles a block row are
fetched twice because the luma pass and the chroma pass of one block row do not leave the
previous row's tiles in the cache. Every change kept all twelve bench runs bit-exact, the
tile cache and fill unit testbenches and both Murphi models passing; the set-index change
needed the unit test of a dropped prefetch to move its four tiles back into one set.
