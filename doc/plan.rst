Oleron-EIS specification
========================

Oleron-EIS re-renders each equirectangular P010 frame of a 360-degree camera under a
rotation that cancels the camera's shake. A gyro stream is integrated into an
orientation, a smoothed path is kept beside it, and once per frame the difference
between them becomes a correction matrix. The output frame is mapped back into the
source on a grid of 32 x 32 sample cells, and every output sample is interpolated
bilinearly from source tiles held in an on-chip tile cache. Source tiles are read and
output rows are written over two 128-bit AXI4 ports. Software configures the block
through a register port on its own clock.

The block is one flat ASAP7 partition, ``oleron``, closed at 1.0625 GHz (941 ps) at
the SS corner (0.63 V, 100 C) with 5% OCV, with hold also closed at the FF corner.
The ports, registers and handshakes are specified in *Oleron-EIS interface*. Every
format and rounding step below is bit-exact, and the reference model in ``model/``
implements them.

Parameters and frame geometry
-----------------------------

The number of output lanes is the parameter ``LANES`` of ``oleron``, which is 6 or
8. Chroma pairing needs an even count, and the 128-bit write port carries 8 samples a
cycle, so a larger count brings no throughput. ``LANES`` is 6, the count that came
nearer 50,000 cells in the first synthesis of the whole block (Area and power).

The frame width W is a multiple of 64 from 128 to 7,680, and the height H is W/2.
The minimum is 128 because at W = 64 the east-west corner difference of a block is
exactly W/2, which the seam rule maps to -W/2. With W a multiple of 64 the frame is a
whole number of block rows, and W/16 is a multiple of 4, which the tile cache's set
index needs.

=============  ===============================================
quantity       value
=============  ===============================================
ncols          W/32, grid cells across
nrows          H/32 = W/64, block rows
grid points    (ncols + 1) x (nrows + 1), 241 a row at W = 7,680
luma plane     W x H samples
chroma plane   W/2 UV pairs x H/2 rows, W samples a row
sample         16-bit P010 word, data in bits [15:6]
=============  ===============================================

Units
-----

=====================  ===================  ====================================================
unit                   module               function
=====================  ===================  ====================================================
register port          ``oleron_regs``      register file on reg_clk, interrupt, command and
                                            status crossings to core_clk
orientation filter     ``oleron_orient``    gyro integration, path filter, clamp, correction
                                            matrix
grid mapper            ``oleron_mapper``    grid point direction, rotation, conversion back to
                                            source coordinates, rotation cache writes
sequencer              ``oleron_seq``       frame and block order, pass control, rotation cache
                                            port, frame completion
output lane            ``oleron_lane``      coordinate (C1 to C3), gather and bilinear filter
                       (``LANES`` copies)   (C8 to C12)
datapath               ``oleron_gather``    bank read register, stall register, lane enables
tile cache             ``oleron_tcache``    window, tags, lookup, demand and lookahead
                                            requests, prefetch, bank ports
fill unit              ``oleron_fill``      AXI read port, pole fold, fill buffer, bank
                                            writes (inside the tile cache)
writer                 ``oleron_writer``    packing, AXI write bursts, response count
=====================  ===================  ====================================================

Every SRAM is the kit's ``fakeram_256x128`` (256 words of 128 bits, one read or write
port), instantiated through the wrapper ``oleron_sram``. Read data is registered, so
the word addressed at one edge is on the output after that edge. In a cycle without an
access the output is undefined in the next cycle, and during a write it shows the old
word. Because the kit's behavioural model ORs a write into the old word, the project
simulates the macro with its own model. Clock gates are ``ICGx1`` cells behind the
wrapper ``oleron_clkgate``, and every synchronizer is the two-flop wrapper
``oleron_sync``.

Orientation filter
------------------

Quaternions are (w, x, y, z) in Q1.30, 32-bit two's complement. In the equations
below, ``>>>`` is an arithmetic shift right (floor), every product is exact (64 bits)
and every sum of products is formed exactly before its one shift.

A gyro sample carries three signed 16-bit rates (rate_x, rate_y, rate_z) with an LSB
of 2^-10 rad/s and an unsigned 16-bit time step dt with an LSB of 2^-24 s. The
half-angle increments in Q1.30 radians are::

    h_a = (rate_a * dt) >>> 5          for a = x, y, z

Each accepted sample updates the orientation q, the path p and the correction d in
the following steps.

1. Integration. ``t = q (x) (0, hx, hy, hz)`` and ``q = norm(q + t)`` component-wise,
   with::

       tw = (-qx*hx - qy*hy - qz*hz) >>> 30
       tx = ( qw*hx + qy*hz - qz*hy) >>> 30
       ty = ( qw*hy - qx*hz + qz*hx) >>> 30
       tz = ( qw*hz + qx*hy - qy*hx) >>> 30

2. Renormalisation, used wherever ``norm`` appears, is one Newton step::

       n = (aw*aw + ax*ax + ay*ay + az*az) >>> 30
       s = (3*2^30 - n) >>> 1
       norm(a)_c = (a_c * s) >>> 30       for c = w, x, y, z

3. Hemisphere. ``dot = pw*qw + px*qx + py*qy + pz*qz`` (exact), and ``qt = -q`` if
   dot < 0, else ``qt = q``.

4. Path filter, with K = FILTER_K (Q1.30 signed)::

       p = norm(p + (((qt - p) * K) >>> 30))      component-wise

5. Deviation ``d = conj(qt) (x) p``::

       dw = ( qtw*pw + qtx*px + qty*py + qtz*pz) >>> 30
       dx = ( qtw*px - qtx*pw - qty*pz + qtz*py) >>> 30
       dy = ( qtw*py + qtx*pz - qty*pw - qtz*px) >>> 30
       dz = ( qtw*pz - qtx*py + qty*px - qtz*pw) >>> 30

6. Clamp, with S = CLAMP_SIN (sine of half the clamp angle, Q1.30, S >= 0) and
   C = CLAMP_COS::

       e   = (dx*dx + dy*dy + dz*dz) >>> 30
       lim = (S*S) >>> 30

   If e > lim, the path is pulled back onto the clamp angle::

       r = isqrt(e << 30)                 (floor square root, r > 0)
       f = (S << 30) / r                  (unsigned division, floor)
       d = (C, (dx*f) >>> 30, (dy*f) >>> 30, (dz*f) >>> 30)
       p = norm(qt (x) d)

   with the Hamilton product::

       (a (x) b)w = aw*bw - ax*bx - ay*by - az*bz
       (a (x) b)x = aw*bx + ax*bw + ay*bz - az*by
       (a (x) b)y = aw*by - ax*bz + ay*bw + az*bx
       (a (x) b)z = aw*bz + ax*by - ay*bx + az*bw

   each component one sum of products shifted by 30. Then d is recomputed by step 5
   from the new p.

7. Correction matrix. With ``ab = (d_a * d_b) >>> 30`` for every pair of components::

       m00 = 2^30 - 2*(yy + zz)   m01 = 2*(xy - wz)          m02 = 2*(xz + wy)
       m10 = 2*(xy + wz)          m11 = 2^30 - 2*(xx + zz)   m12 = 2*(yz - wx)
       m20 = 2*(xz - wy)          m21 = 2*(yz + wx)          m22 = 2^30 - 2*(xx + yy)

       M_rc = sat18((m_rc + 2^13) >>> 14)

   M is Q2.16 in 18-bit two's complement, saturated to [-2^17, 2^17 - 1]. The matrix
   register is updated as a whole when step 7 ends.

The filter accepts no sample while an update is in progress. An update takes 225
core cycles, or 397 when the clamp acts, within the limit given in *Oleron-EIS
interface*, Gyro stream. Each
update uses FILTER_K, CLAMP_SIN and CLAMP_COS as the core held them when its sample
was accepted. A core reset and the ORIENT_RESET command set q = p = (2^30, 0, 0, 0)
and M to the identity (65,536 on the diagonal). ORIENT_RESET waits for an update in
progress to end. A frame uses the matrix register as it stands two core cycles after
the core takes the start command.

Grid mapper
-----------

Angles are 28-bit two's complement fractions of a turn (2^28 is one turn). The mapper
uses CORDIC rotation and vectoring with N = 24 iterations and the table::

    T[i] = round(atan(2^-i) / (2*pi) * 2^28)            i = 0 .. 23
    K    = round(2^30 * prod_{i<24} 1/sqrt(1 + 2^-2i))
    G    = round(2^30 * prod_{i<24} sqrt(1 + 2^-2i))

The numeric values are those of the reference model.

``rot(theta)`` returns (cos, sin) in Q1.30, with x and y 34 bits wide inside::

    if theta[27] != theta[26]:  z = theta + 2^27 (wrapped to 28-bit signed), neg = 1
    else:                       z = theta, neg = 0
    x = K, y = 0
    for i in 0 .. 23:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
    cos = neg ? -x : x,  sin = neg ? -y : y

``vec(x, y)`` returns (angle, magnitude), with x and y 36 bits wide inside::

    if x < 0:  x, y = -x, -y, z = 2^27
    else:      z = 0
    for i in 0 .. 23:
        if y < 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
        else:      x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
    angle = z wrapped to 28-bit signed, magnitude = x

At frame start the mapper takes ``step = floor(2^32 / ncols)`` (32-bit unsigned) and
latches the correction matrix. Grid point (gc, gr), with gc in 0 .. ncols and gr in
0 .. nrows, lies on the sample corner at output column 32gc and row 32gr::

    lon = ((gc * step) >> 4) - 2^27                      wrapped to 28-bit signed
    lat = 2^26 - ((gr * step) >> 4)                      for 0 < gr < nrows
    lat = 2^26 for gr = 0,  lat = -2^26 for gr = nrows

The direction at latitude L and longitude lon, its rotation and its conversion back
to source angles are::

    (cL, sL) = rot(L),  (cP, sP) = rot(lon)
    dx = (cL*cP) >>> 30,  dy = (cL*sP) >>> 30,  dz = sL
    e_r = (M_r0*dx + M_r1*dy + M_r2*dz) >>> 16           r = x, y, z (34-bit signed)
    (lon', m) = vec(ex, ey)
    (lat', _) = vec(m, (ez*G) >>> 30),  lat' clamped to [-2^26, 2^26]

On the two polar grid rows every direction is the pole itself, so its rotation
carries no longitude. On these rows lat' is taken from the direction at the pole as
above, and lon' from the direction half a sample inside it, at latitude
``2^26 - (step >> 10)`` for gr = 0 and ``-2^26 + (step >> 10)`` for gr = nrows.

The source position in luma pixels, Q16.16 unsigned, is::

    col = (((lon' + 2^27) mod 2^28) * W) >> 12           0 <= col < W * 2^16
    row = ((2^26 - lat') * W) >> 12                      0 <= row <= H * 2^16

A grid point is 64 bits, ``{row[31:0], col[31:0]}``, with col in the low half.

The mapper computes grid rows in order from 0 to nrows and must average at most 96
core cycles a grid point. It reports the count of grid rows completely written to
the sequencer, which reports the count of block rows finished in both passes.

Rotation cache
~~~~~~~~~~~~~~

The rotation cache holds four grid rows in two macros, ``u_rcache0`` and
``u_rcache1``. Grid row gr is stored in macro gr mod 2, slot (gr div 2) mod 2, at
word address ``128*slot + (gc div 2)``, with point gc in bits
``[64*(gc mod 2) +: 64]``. A row of 241 points takes 121 of the slot's 128 words.
The last word of a row holds point ncols, which is even, in both halves, and its
upper half is never read. Row g shares its slot with row g-4, whose last reader is
block row g-4, so row g is written only after block row g-4 has finished both passes.
Rows 0 to 3 are free at frame start. A read by the sequencer (stage C1) takes
priority over a mapper write to the same macro: the write waits and is made in the
next cycle, and neither the word read nor any other word changes.

Whether a read and a write meet depends on timing that the rules leave free. Rows 0 to
3 are written at fixed counts of cycles after the START, a word every 100 cycles
within a row, while the corner reads follow the lanes, whose pace at the start of a
frame follows the read latency. In the wide run, at a fixed read latency of 94 cycles,
the sequencer reads corners twice in the cycle of a grid row write to macro 0. A probe
outside the bench counted these meetings on the RTL for even latencies from 60 to 130
cycles: every latency of the form 4k + 2 from 62 to 126 gave one or two, and every
multiple of 4 gave none. A shift of two cycles in the mapper's or the lanes' timing can
therefore remove them, and the bench cannot see that it has.

Processing order
----------------

The frame is processed by block rows, by = 0 .. nrows-1, from north to south. Within
a block row the luma pass runs over bx = 0 .. ncols-1 from west to east, and the
chroma pass then runs over the same blocks. Every grid row is computed once. Block
row by starts when grid rows by and by+1 are written.

A luma block is 32 x 32 samples, sample (i, j) at raster index s = 32j + i
(0 .. 1,023). A chroma block is 16 x 16 UV pairs, pair (k, m), sample c (0 for U,
1 for V) at raster index s = 32m + 2k + c (0 .. 511). A lane group is the next
``LANES`` samples in raster order, lane l taking s0 + l, and may straddle two rows of
a block, but never crosses into the next block. At 6 lanes a luma block has 171
groups, the last of 4 samples, and a chroma block 86, the last of 2. At 8 lanes they
have 128 and 64 full groups. In the chroma pass the even lane of a pair produces U
and the odd lane V at one coordinate.

Each block reads one word from each rotation cache macro, word (bx + 1) div 2 of grid
rows by and by+1, and keeps its east corners as the next block's west corners.
Block 0 reads word 0, which holds points 0 and 1.

The frame is done when the chroma pass of the last block row has been written, every
write response has returned and no read is outstanding.

Lane coordinate and filter
--------------------------

The corners of block (bx, by) are NW = (bx, by), NE = (bx+1, by), SW = (bx, by+1) and
SE = (bx+1, by+1), each a (col, row) pair in Q16.16. With WP = W * 2^16, the seam rule
takes every column difference into [-WP/2, WP/2), so that a block across the seam
interpolates locally::

    wrapd(v) = ((v + WP/2) mod WP) - WP/2
    dcE = wrapd(cNE - cNW),  dcS = wrapd(cSW - cNW),  dcSE = wrapd(cSE - cNW)
    drE = rNE - rNW,         drS = rSW - rNW,         drSE = rSE - rNW

The weights are in 1/64 of a block. A luma sample (i, j) has a = 2i + 1 and
b = 2j + 1. A chroma pair (k, m) has a = 4k + 1 and b = 4m + 2. For the column and
in the same way for the row::

    left  = b * dS
    right = (64 - b) * dE + b * dSE
    S     = (64 - a) * left + a * right
    X     = cNW + (S >>> 12),   Y = rNW + (Sr >>> 12)

The position in the plane, Q16.16 signed, follows the P010 siting. Chroma is
co-sited with the even luma columns and centred between luma rows::

    luma:    px = X - 2^15,           py = Y - 2^15
    chroma:  px = (X >>> 1) - 2^14,   py = (Y >>> 1) - 2^15

The integer position and 6-bit fractions are truncated from it::

    ix = px >>> 16,  fx = (px >> 10) & 63
    iy = py >>> 16,  fy = (py >> 10) & 63

ix is reduced modulo the plane width in pixels, W for luma and W/2 pairs for chroma.
One add or subtract is enough. Both planes are W 16-bit sample columns wide, and the
tap columns are::

    luma:                 c0 = ix mod W,              c1 = (ix + 1) mod W
    chroma, c = 0 or 1:   c0 = 2*(ix mod W/2) + c,    c1 = 2*((ix + 1) mod W/2) + c
    rows:                 r0 = iy,  r1 = iy + 1       (signed, iy in [-1, Hp - 1])

Hp is H for luma and H/2 for chroma. Source row -1 is plane row 0 and source row Hp
is plane row Hp-1, each at sample column + W/2 (mod W). This fold is made only by the
fill unit, per tile, and the lanes keep rows signed.

The filter takes the 10-bit values (bits [15:6]) of p00 = (r0, c0), p01 = (r0, c1),
p10 = (r1, c0) and p11 = (r1, c1) and rounds half up::

    h0  = p00*(64 - fx) + p01*fx
    h1  = p10*(64 - fx) + p11*fx
    v   = h0*(64 - fy) + h1*fy
    out = (v + 2048) >> 12

The output word is ``out << 6``.

Tile cache
----------

A tile is 16 x 16 samples of one plane (32 bytes a row, 512 bytes). Tile column
tc = col >> 4 runs from 0 to W/16 - 1, and tile row tr = row >> 4 from -1 to Hp/16.
Tile rows -1 and Hp/16 are folded. Local row k of tile (tc, -1) holds plane row 15-k,
and local row k of tile (tc, Hp/16) holds plane row Hp-1-k, both at sample columns
16tc + W/2 (mod W).

The cache holds 64 tiles, 4-way set-associative with 16 sets. The set of tile
(tc, tr) is ``{tr[1:0] xor tc[3:2], tc[1:0]}``, taking two's complement bits of tr,
and the slot is ``4*set + way`` (0 .. 63). Tags ``{plane, tc[8:2], tr[8:2]}``, valid
and pending bits and the least-recently-used state are flops. Row r and sample column
c lie in bank ``2*(r mod 4) + ((c >> 3) & 1)`` at address ``4*slot + (r mod 16)/4``. A
bank word is 8 samples of one half row, sample c & 7 in bits ``[16*(c & 7) +: 16]``, as
received from AXI. The bank read register keeps the upper 10 bits of each sample,
640 bits in all.

Tiles that are neighbours in column differ in tc[1:0], across the seam too because
W/16 is a multiple of 4. Within one tile column tr[1:0] is XORed with the constant
tc[3:2], so tiles that are neighbours in row, across the poles too, fall into
different sets. Any neighbourhood of 4 x 4 tiles therefore falls into 16 different
sets, and any window of 4 rows by 16 columns lies in at most four tiles in four
different sets. From W = 256 up, the tiles of one tile row are spread over all 16
sets.

Window and split reads
~~~~~~~~~~~~~~~~~~~~~~

One bank read returns a window of 4 consecutive rows by 16 sample columns starting at
a multiple of 8 (modulo W), reading every bank once. A lane fits a window when its
rows r0 and r1 and its tap columns c0 and c1 (modulo W) lie in it. The reads of a
group follow these rules.

- Every read is chosen for the lowest-numbered lane of the group not yet served, the
  reference lane, which always fits it.
- The first row rs is the least r0, among the unserved lanes whose r0 lies in
  r0ref-2 .. r0ref, where r0ref is the reference lane's r0. A lane fits the rows when
  rs <= r0 <= rs+2.
- The window starts at the 8-column block to the left of the reference lane's block
  (modulo W) when an unserved lane that fits the rows has its c0 in that block and
  the reference lane still fits, and otherwise at the reference lane's block.
- Every lane that fits the window is served by that read, and the next read is
  chosen in the same way over the lanes not yet served.

A group whose lanes all fit one window is therefore read once, across the seam too.
A split costs cycles and never changes a result. A bank is enabled only when the
window needs it.

Fills and replacement
~~~~~~~~~~~~~~~~~~~~~

The source address of plane row r, sample column c, is
``base + r*SRC_STRIDE + 2*c``. A tile is filled by 16 bursts of two 16-byte beats,
one for each tile row in order, at the address of (row, 16tc) after the fold. Beat 0
carries samples 0 to 7 of the row and beat 1 samples 8 to 15. All reads use one AXI
ID and data returns in request order.

The fill unit holds up to 8 tiles in flight, from the acceptance of the request to
the completion of the tile. It accepts a new request only once the tile before it has
started its bursts, so a demand request waits behind at most one queued tile, and it
prepares the first address of that tile while the bursts of the one before go out. A
burst is counted as outstanding from its entry into the address register, before the
address handshake, to its second beat, and at most 64 are outstanding. Bursts enter
the address register at most every other cycle, which is the rate of the data
channel.

A way is pending from its allocation, when its tag is written and its valid bit
cleared, until every beat of its tile has been written into the banks. Beats are
written only into pending ways, a pending way is never chosen for replacement, and
fills complete in request order. The following rules govern the tags.

- Frame start clears every valid bit, the marks of used ways, the walk marks and the
  least-recently-used state. It is taken only when no fill, request or prefetch is
  in progress.
- A lookup in C5 that misses registers, one cycle later, every missing tile of that
  read. These demand requests are allocated one at a time, lowest set first.
  Allocation checks again that the tile is neither valid nor pending, so a tile asked
  for twice is allocated once. At most one tile is allocated a cycle, and no way is
  chosen in the cycle in which the previous choice is written.
- Requests are allocated in the order demand, lookahead, prefetch.
- A demand fill takes an empty way of its set that is not pending, else the least
  recently used way that is not pending. It waits while every way of the set is
  pending, and lookahead and prefetch requests are not allocated meanwhile.
- When the lanes stall, the tap tiles of every lane of the groups in C5 (the copy
  kept for split reads), C4 and C3 are requested in turn as lookahead requests, until
  the stall ends. A lookahead
  fill takes an empty way of its set, else the least recently used way that is
  neither pending nor hit by the lookup of the previous cycle, which in a stall is
  the held group's. A lookahead request that finds no way is dropped.
- The prefetcher runs one block ahead. It bounds the next block's source footprint
  from its four corners, taken modulo W, walks the tile box described below row by
  row from its north-west tile and requests the missing tiles. It chooses a way as a
  demand fill does, but never a way used by the current block and never a way marked
  by the last two walks. A way counts as used from the cycle after the lookup that
  hits it, when the lookup's hits are registered. In that cycle the registered hits
  stand for the used mark, which is written one cycle later, and the marks are
  cleared when the first group of a block is looked up. A prefetch chosen in the
  cycle of the lookup itself does not see that lookup's hits. A prefetch that finds
  no way is dropped. Near a source pole the block therefore runs on demand and
  lookahead fills. The sequencer reads the corners of the next block for the
  prefetcher only once the lanes have started the current block and the prefetcher
  has accepted the current block's corners, so the prefetcher has accepted a block
  before the lanes start the block after it.
- The walk marks are kept in two banks, which alternate with each block that the
  prefetcher accepts, the new bank being cleared. A walk marks every way that it
  fills or finds already holding its tile. The mark of a found way is written one
  cycle after the find, and a prefetch of the same set in that cycle already counts
  it, so the found way is never its victim. A mark that arrives in the cycle in
  which the next walk starts lands in the bank of the walk that ends.
- The least-recently-used state of a set is updated one cycle after the lookup that
  hits a way or the tag write that allocates one.

The tile box covers every tap of the block. Let xmin and xmax be the least and
greatest integer column of the four corners in luma pixels, taken modulo W relative
to the north-west corner, and ymin and ymax their least and greatest integer row.
Luma taps then lie in columns xmin-1 to xmax+1 and rows ymin-1 to ymax+1.
Chroma taps lie in sample columns xmin-2 to xmax+3 and chroma rows floor(ymin/2)-1 to
floor(ymax/2)+1. The box is clipped to 16 tile columns (or W/16 when fewer) from its
western tile and 4 tile rows from its northern one, and to tile rows -1 to Hp/16.

Fill beats wait in an 8-entry buffer, entry b holding the beats for bank b, and are
written into banks that the group in C5 does not read in that cycle.
``src_axi_rready`` is a register, and it is low while the entry for the next beat is
occupied, so a full buffer holds it low and never stalls the lanes. A read error
response is reported (*Oleron-EIS interface*, Status and interrupt) and the data is
used as returned.

Lane pipeline and stall
-----------------------

=====  ==================================================================
stage  work
=====  ==================================================================
C1     block corners from the rotation cache, row start and step
C2     lane coordinate X, Y
C3     ix, iy, fx, fy, tap columns, reduction modulo W
C4     group window, its tiles and sets
C5     tag lookup, hit decision, bank addresses and read, stall registered
C6     SRAM read data
C7     bank read register (640 bits)
C8     column gather
C9     row gather
C10    horizontal interpolation
C11    vertical interpolation
C12    round half up, output register
=====  ==================================================================

A coordinate reaches a filtered sample 10 cycles after C2 when its group hits with
one bank read and no stall, within the 14 cycles allowed. A group that needs more bank
reads takes one more cycle for each, and a stall holds it for the stall's length. In the workload run the lane latency monitor measured at most 12
cycles, from the edge that loads a group into C1 to the edge at which the writer takes
its samples, over the 244,332 samples whose group hit with one bank read and no stall.
A lane produces one sample a cycle whenever its group's footprints fit one bank read.

The hit decision for the whole group is made in C5 and registered. A tag miss or a
full writer sets the stall register, which drives every lane's clock-gate enable in
C6. The tags are compared with the group in C5 and with the held group in parallel,
and the bank addresses of both are formed, so the stall register only selects the
hit decision and the last multiplexer before the bank addresses. A grid row not
yet written instead holds the sequencer's issue, and no group enters C1. The enable
``en_dn`` (not stalled) gates C6 to C12 and the writer's input, and ``en_up`` (not
stalled and no further read of a split group) gates the sequencer's issue and C1 to
C5, so a split group stays in C4 and C5 while each of its reads goes down the
pipeline.

Every stall ends with a re-read, because an SRAM output is not held across it. The
group whose read was issued in the last cycle before the stall is held and looked up
again in every stall cycle. When it hits completely and the writer is not full, a
re-read register is set, and in the next cycle, the last of the stall, the group's
banks are read again with its current ways. The stall ends with that cycle if the
group still hits and the writer is still not full, and otherwise goes on. The
shortest stall is therefore 2 cycles. Because the held group is released only on a
full hit, a way of it that is replaced during the stall costs a refill and never
returns wrong data. Fill beats may be written into every bank in a stall cycle except
the re-read cycle.

Output writes
-------------

Each row of a block (32 luma samples, or 16 UV pairs) is one 4-beat burst of 64
bytes at::

    AWADDR = base + y*DST_STRIDE + 64*bx
    y = 32*by + j (luma),  y = 16*by + m (chroma)

Beat n carries samples 8n .. 8n+7 of the block row, sample q of the beat in
``wdata[16q +: 16]``. A full write buffer stalls the lanes through the stall
register. The writer issues the address of a row's burst only once the row's first beat
is in the write buffer, so the address channel never runs ahead of the lanes.

Clocks, resets and modes
------------------------

=========  ==============  ===============  =====================================
clock      func period     shift period     registers
=========  ==============  ===============  =====================================
core_clk   0.941 ns        10 ns            everything but the register file
reg_clk    5.0 ns          10 ns            register file, interrupt, crossing ends
=========  ==============  ===============  =====================================

The clocks are asynchronous in func mode. Commands and a copy of every configuration
register cross to core_clk through a four-phase request and acknowledge handshake,
and the core takes its shadow copy when it sees the synchronized request. The held
data is therefore a qualified crossing. Every command reloads the copy, so each unit
that works on a frame loads what it needs of it at the frame's start. Status events
cross back through a second four-phase handshake, and the core's busy level through a
synchronizer. The busy level stays high while an event is raised, pending or on its
handshake, so it never falls ahead of the frame's events. The register side masks it
from the edge that sets DONE until it falls or a command is sent, so BUSY falls with
DONE, before ``irq`` rises. After a core reset, BUSY is held for the cycle in which
the register side decides the abort, so it falls at the edge that sets ABORTED. A core
reset that the register side sees once DONE is set finds BUSY low and sets no ABORTED.

Each domain has its own active-low reset pin, synchronized inside the domain by an
``oleron_sync``. Every other register resets synchronously on the synchronized reset,
because the kit's scan flops have no asynchronous reset. Every handshake output
(``gyro_ready``, ``src_axi_arvalid``, ``src_axi_rready``, ``dst_axi_awvalid``,
``dst_axi_wvalid``, ``dst_axi_bready``, ``csr_ack``) is ANDed with its domain's
synchronized reset, so a port closes on the clock edge on which the logic behind it
is reset. Each domain's synchronized reset state is passed to the other domain
through an ``oleron_sync``. The minimum reset pulses and the port timing around a
reset are given in *Oleron-EIS interface*, Resets.

A core reset alone abandons the frame, its fills and its writes, so the NoC adapter
is reset with the core. A register reset alone leaves a frame in progress to run to
its end with its captured configuration. For four edges after its own reset the
register side does not take a core reset that it sees as abandoning a frame, so a core
reset that crosses just after the register reset counts with it as a reset of both
domains. The outcomes seen at the ports are given in
*Oleron-EIS interface*, Resets.

Modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1). In shift mode
both clocks run at 100 MHz from their own ports and are timed as one synchronous
pair. The functional crossings keep their func-mode exceptions in shift mode, so only
the scan hop through the lockup latch is timed between the clocks. The design has
full scan in 12 chains, balanced to within one flop, on the kit's ``SDFH`` scan
flops, which the flow swaps in after the floorplan. Chains pass from core_clk to
reg_clk flops through a lockup latch, and no chain ends on the first stage of a
synchronizer. The test enable of every clock gate is tied to ``scan_en``. Each
``scan_out`` bit is the last flop of its chain ANDed with ``scan_en`` and is 0 in func
mode.

SRAM clock gating
-----------------

Each SRAM macro is clocked through its own clock gate, the kit's latch-based integrated
clock gate behind the wrapper ``oleron_clkgate``, inside ``oleron_sram``. The gate's
enable is the macro's own chip enable, the net that drives ``ce_in``, and its test
enable is ``scan_en``.

=================  ====================================  ===================================
macros             enable                                workload share of cycles
=================  ====================================  ===================================
bank 0 to 7        fill write or bank read of the bank   33.7% to 34.1%
rotation cache     lookahead read or mapper write        0.43% each
=================  ====================================  ===================================

The latch of the gate is open while the clock is low and closes at the rising edge, so
the gate passes a rising edge when its enable is high at that edge. The macro acts on a
rising edge only when ``ce_in`` is high at that edge, and the gate's enable is that same
net, so every edge at which the macro reads or writes reaches it, and only edges at which
it would do nothing are stopped. A cycle without an access therefore changes nothing in
the macro. Its read data then holds the last word read instead of becoming undefined,
and no unit reads it after such a cycle. The enable settles before the rising edge at
the gate, which comes one gate delay before the rising edge at the macro's clock pin.
It is timed as a clock gating check, setup at SS and hold at FF, and meets both with
margin, so no wider enable is needed.

In shift mode ``scan_en`` holds every gate open, and each macro sees every shift clock
with whatever enables the chains present, as it did without the gates. Its contents
are not part of scan and are undefined after shifting. In capture the gates follow the
chip enables as in func mode.

The shares are measured on the workload run of the top-level testbench by a monitor
bound to ``oleron_sram`` (``make sram-shares``), which also fails on an access that
gets no gated clock edge. The macro's Liberty view charges 1.345 pJ on each clock edge,
so a macro clocked in every cycle takes 2.86 mW at 1.0625 GHz and a gated one takes that
times its share.

Floorplan
---------

The die is a rectangle with a width to height ratio of 1.6:1, long side south, and
the core is inset by 1.35 um (five rows) on every side. The outline is fixed at RTL
freeze by the rule given in Area and power: a die of 275.184 x 171.99 um with a core
of 272.484 x 169.29 um.

The ten SRAMs stand in one row along the north edge of the core, unrotated, in five
facing pairs. In each pair the west macro is mirrored, with its pins on its east
side, and faces the unmirrored east macro across a channel. Neighbouring pairs stand
back to back. The macro pins are on M4, on the left edge of an unmirrored macro. The
row is flush with the west, north and east core edges. It holds 167.2 um of macros
and five channels, each (core width - 167.2 um) / 5 wide, rounded down to the
0.054 um site, and the last channel takes the rounding. Every macro has a 2 um
keep-out, so a channel keeps 4 um less of rows than its width. On the trial outline
the channels are 21.006 um wide and keep 17.0 um of rows, more than the 14 um below
which a row gets no tap cells.
Each channel holds its pair's input drivers and hold buffers, and its signals leave
southwards on M3, M5 and M7. The rotation cache pair stands at the west end, above
the mapper, and the four bank pairs follow eastwards.

Below the banks, at the centre of the core, the bank read register and the lanes'
gathers and filters form one datapath in bit-ordered slices, placed by the project's
slice script. After routing at least 95% of the slice registers must stay
within 2 um of their assigned sites. The tags and lookup sit beside the datapath,
under the banks, so that the hit decision and the bank addresses stay short. The
fetch and fill unit sits south-west, next to the AR and R pins, and the writer
south-east, next to AW, W and B. The register port, orientation filter, mapper and
lane coordinate units occupy the west side.

Both AXI ports are on the south edge on M5, in the NoC adapter's order from west to
east: AR, R, AW, W and B, with data bits ascending by byte lane. Their 352 pins are
spread evenly from 4 um inside each end of the core's width, with a gap of 4 steps
between groups, which gives a step of 0.72 um. The west edge carries 175 pins on M4
below the SRAM row, spread the same way between 4 um above the core's bottom and 2 um
below the SRAMs' keep-out, a step of about 0.41 um, from south to north the scan
ports, the gyro stream, the clocks and resets, and the register port with the
interrupt. Each pin then stands on its layer's nearest track, so the steps in the
layout are 0.72 um (0.672 um where the track grid rounds) on the south edge and 0.384
or 0.432 um on the west edge. The pin order file of the integration notes gives every
position. The north and east edges have no signal pins. Signals route on M2 to M7,
and M1 carries only cell pins and rails.

==================  =========================================================
power grid layer    use
==================  =========================================================
M1, M2              rails on the cell rows
M5                  straps 0.12 um wide at a 5.4 um pitch, over the core and
                    over the SRAMs, where they reach the M4 supply pins
M8, M9              mesh of 1.6 um straps at a 16.2 um pitch, the M9 straps
                    being the block's supply pins
==================  =========================================================

The scan chains are first stitched after a first global placement, so that placement sees
them. The core_clk flops are cut into 12 strips of equal count from west to east, and each
chain runs through its strip in bands. The reg_clk flops, on the west side, form the tails of
the westmost chains behind a lockup latch. The chains are taken apart before the clock tree
is built and stitched again after it, in the same strips and with the same counts, but in the
order of the tree's leaves: the flops that share a clock net follow each other, and these
groups follow a serpentine of their centres. Most hops then launch and capture on one net of
the tree and need no hold buffer. No chain ends on a synchroniser's first stage. Each chain's
end reaches its ``scan_out`` pin through repeaters at most 80 um apart and a port buffer
beside the pin.

The core_clk tree is built from the clock pin on the west edge over the registers alone, in
SLVT clock buffers, with its wires on M5. A feed buffer beside the pin drives the tree's
root buffer, so that the pin drives three buffers over a short net and the registers stand
one stage after the SRAM branch, whose macros' inputs need their clock ahead of the
registers that launch into them. In the released block the root buffer stands beside the
feed buffer and drives the trunk to the tree's first branch, which the tree builder places
near the middle of the registers. The clock tree script now moves the root buffer half way
along that trunk, so that the two buffers split its wire between them; a layout built again
from RTL takes that form. The SRAM clock gates have a branch of their own.
Two root buffers beside the clock pin drive a spine along the south edge of the SRAM row,
with a buffer at the mouth of each channel. The first root feeds the two western channels in
turn. The second feeds a trunk buffer 20 um short of the middle channel, which drives the
spine buffers of the middle channel and the two eastern ones side by side. Each spine buffer
drives the wire up its channel to the clock gates of the two macros. A gate stands beside
its macro's clock pin at the top of the channel, in place of the driver that the branch had
before the gates, and drives the pin's 25 fF over a short stub. Each facing pair is then
delayed from the spine, one buffer at a time, until the worst hold slack at the pair's inputs
at FF, which the flops that launch into the macros set, comes down to 12 ps. Those flops then
need no hold buffers, and the address and enable inputs keep the setup time that hold leaves
them.

A bank that the spine reaches too late for that target has its write port clocked later
instead. The fill unit's write data and write address registers of the bank load only that
bank's inputs, so the group that launches the bank's worst input gets a delay buffer ahead of
each of its clock gates, one step at a time, for at most three steps. A step is taken only
while the hold slack at the group's own inputs keeps 15 ps after it. The write data registers
take the read port's data, so a clock gate whose registers would then lie more than 44 ps
(5% of the period, less 3 ps) after the mean arrival of the registers on port paths, or more
than 48 ps (the skew bound of 60 ps, less 12 ps) after the earliest register, keeps its
clock. The way from the west clock pin up to the tops of the channels of banks 2 to 7 is
260 to 370 um long, against a register tree whose mean insertion delay at FF is about
175 ps, and the port window allows the write data registers of those banks one or two steps.
Banks 4 to 7 therefore stop 2.6 to 11.9 ps short of the target at the tree stage, and hold
repair closes the rest on their write data inputs.
Other registers on port paths stay near the mean insertion delay. The reg_clk tree serves
the register port on the west side.

Hold is repaired with the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which only hold
repair may use, and only at the ends that miss: on the placement after the tree, in each
mode, then on global routes with a margin of 5 ps, and last on extracted wires of the routed
layout with a margin of 8 ps, where the changed nets are routed again in place. Both margins
come from comparing the repair's timing with the sign-off's on the same layout, where the
sign-off read the SRAM write data inputs up to 5.7 ps under the routed repair's extraction.

Spare cells
-----------

The block carries spare cells, so that a later fix of its control logic can be made by
changing wires and vias alone. Release 1.3's walk mark fix could not be made that way. Each
of the 128 walk mark registers needed at least one new gate, and a change in metal alone
would have needed about 130 AND-OR gates (AO21 or AO22) and 70 two- and three-input gates
beside the tags, or the 451 cells of 16 kinds that the resynthesized cones brought in. The
spares are grouped in clusters of three recipes. A full cluster holds every kind, and every
register of the block must lie within 30 um of the centre of a full cluster. Walk mark
clusters hold the AND-OR gates of a change like release 1.3's, and control clusters add
gates beside the control registers of the tags, the fill unit, the prefetcher, the
sequencer, the writer and the register port.

=====  ============  ====  =======  =========  ===============================================
kind   cell          full  control  walk mark  use
=====  ============  ====  =======  =========  ===============================================
ao21   ``AO21x1``    3     4        17         next-state term of a register with an enable,
                                               a set or a hold
ao22   ``AO22x1``    3     4        17         two-way select, and with an inverter on the
                                               select a 2:1 multiplexer, for which the kit has
                                               no cell
oa21   ``OA21x2``    2     2        2          the OR-AND forms, for clear and mask terms
oa22   ``OA22x2``    2     2        2
nand2  ``NAND2x1``   2     2        2          decodes and conditions
nor2   ``NOR2x1``    2     2        3
and2   ``AND2x2``    1     2        3          a condition, or a synchronous reset on D
or2    ``OR2x2``     1     1        2
xor2   ``XOR2x1``    1     0        0          a compare or a counter bit
inv    ``INVx1``     3     2        2          polarity, a multiplexer's select, Q from QN
buf    ``BUFx2``     1     0        0          a repeater on a new long wire
flop   ``DFFHQNx1``  1     0        0          a new state bit
gates                21    21       50
=====  ============  ====  =======  =========  ===============================================

Every cell is LVT, the flavour of the flow's electrical repair, so the spares add nothing to
the SLVT share, and has the smallest drive that the flow allows. Every cluster also holds
one ``TIEHIx1`` and one ``TIELOx1``.

The spare flop is the kit's plain flop without a scan input. The scan swap runs before the
spares exist and the stitch takes only scan flops, so the chains keep their lengths and a
change that puts a spare flop to use moves no chain. No register of the block has an
asynchronous reset, and a change builds the synchronous reset into D with a spare AND2. The
flop gives QN alone, and a spare inverter gives Q. Only full clusters hold a spare flop, one
each, because a clocked flop draws clock power every cycle, and a small fix of control logic
seldom needs more than one new state bit in one place. The gate clusters add gates only,
whose inputs are tied and which therefore draw leakage alone.

Spare flops are clocked. Placement leaves them on the core_clk root net. The clock tree
stage takes them off while the tree is built and then connects each to the leaf net of the
nearest register that no clock gate stops, so a change connects only D and QN and the tree
stays as it was balanced. As sinks of the tree builder they took 41 more clock buffers in a
trial and moved its root buffer away from the clock pin, which delayed the SRAM branch
behind the same pin by 20 ps at SS. A fix on reg_clk moves a spare flop's clock pin to a
reg_clk leaf net, which is a change of wires too.

Places
~~~~~~

The full clusters stand on a grid over the rows below the SRAM row. The core's width is cut
into columns of at most 35 um and the height of those rows into rows of at most 42.5 um, and
a cluster stands at the centre of each grid cell, so no point of the area lies more than
27.6 um from a centre. On the frozen outline the grid has 8 x 2 cells of 34.06 x 41.58 um,
whose corners lie 26.9 um from their centres. Each SRAM channel holds two more full clusters
on its centre line, at a quarter and three quarters of the macro height, since the channels
hold registers up to the core's north edge.

Four walk mark clusters stand on a circle of 8 um round the median place of the walk marks
(``u_tcache.u_tags.walk_mark*``). The marks span about 15 x 15 um, so every walk mark lies
within about 20 um of every cell of the four, and the four alone hold 136 AND-OR gates and
200 gates in all within 30 um of each mark.

The control registers are found by name in six groups. Datapath arrays are left out, because
a fix of control logic changes next-state terms and conditions, not the words that the
datapath carries.

==============  =======================================  =========================================
group           control registers                        left out
==============  =======================================  =========================================
tile cache      ``valid``, ``pending``, ``used``,        ``tag``, ``write_tag``,
tags            ``age``, ``hit_last``, ``look_*``,       ``alloc_done_tc``, ``alloc_done_tr``
                ``walk_bank``, ``mark_write``,
                ``found_*``, ``write_valid``,
                ``write_set``, ``write_way``,
                ``fill_touch*``
fill unit       the four pointers, ``entry_plane``,      ``bank_wdata``, ``bank_waddr``,
                ``entry_slot``, ``done_*``, ``state``,   ``entry_tc``, ``entry_tr``, the frame
                ``tile_fold``, ``tile_plane``,           configuration, the address arithmetic
                ``multiply_step``, the send and
                address flags, ``send_burst``,
                ``outstanding``, ``beat``,
                ``buffer_valid``, ``buffer_tile``,
                ``ready``, ``ev_rd_err``
prefetcher      ``state``, ``plane``, ``corner``, the    the corners, the bounds and their
                counts, ``walk_*``                       differences
sequencer       ``la_state``, ``la_bx``, ``la_by``,      the grid words, the increments and
                ``la_plane``, ``settle``, the stage      the corner coordinates
                valid, plane and first flags,
                ``issue_*``, ``next_*`` flags,
                ``g_s0``, the frame and event flags
writer          ``active``, the AW counters and flags,   ``buffer``, ``g_pack.hold``, the AXI
                ``count``, both pointers, both beat      data and addresses, the row bases
                counters, ``outstanding``, the valid
                flags, ``wr_full``, ``ev_wr_err``,
                ``g_pack`` fill and input fields
register port   the handshake, command, event, reset,    the configuration words and
                status and interrupt registers and       ``csr_rdata``
                their synchronizers
==============  =======================================  =========================================

Every control register must have at least 42 spare gates within 30 um, as many as a full
cluster and a control cluster hold together. That serves a next-state change of about 25
register bits at release 1.3's rate of about 1.6 gates a bit (200 gates for 128 bits), such
as a pointer, a state machine with its decode or a set of flags. The flow counts, for each
register of a group, the spare gates already placed within 29 um, 1 um less than the rule
because legalization still moves the registers. Of the registers that fall short, it takes
the one with the most such neighbours within 25 um, places a control cluster at the median of
those neighbours, and counts again, until no register of the group falls short. A group
whose registers lie in several places therefore gets a cluster at each, and a few lone
registers away from the rest get one of their own. The clusters are named by group and
number, in the order of the table. Legalization round the clock tree can move a register by
up to 20 um, so the clock tree stage now counts again after its last legalization and places
a control cluster, numbered on from the group's last, for any register that has fallen short;
no later stage moves registers. The released block's tree stage predates that count, and no
register of it fell short.

The spares are inserted after the last global placement, which would otherwise pull them
onto their tie and clock nets, and before electrical repair and legalization. A cluster's
cells fill the rows nearest its place within a window of 4.32 um, each followed by a gap of
its own width, so that the legalizer moves few neighbours and a later change can reach the
pins. A window that runs past the end of a row slides back into it, so that a cluster at a
channel's edge stays in the channel. Taps and slice registers are skipped. The spares are
fixed once placed, so legalization moves the other cells round them and no later stage
moves them. The starting utilization is the synthesized cells' share and leaves them out,
and the slice figure does not count them.

Ties and names
~~~~~~~~~~~~~~

Every input of a spare gate is tied low, but those of inverters and buffers, which are tied
high, so that both levels are on hand in every cluster. Outputs are left open. A spare
flop's D is tied low. The gates, the tie cells and the tie nets are dont_touch, so no repair
resizes, moves or buffers them. The low tie net of a walk mark cluster holds 153 inputs, and
electrical repair reports such nets and leaves them. The spare flops are not dont_touch,
since the clock tree stage connects their clock pins.

==========  ========================  ==================================================
object      name                      example
==========  ========================  ==================================================
cluster     ``grid_C_R``              column C from the west, row R from the south
            ``channel_K_P``           channel K from the west, part P from the south
            ``walk_mark_N``           ``walk_mark_2``
            ``GROUP_N``               ``tags_0``, ``fill_2``, ``register_port_0``
cell        ``spare_CLUSTER_KIND_N``  ``spare_grid_3_1_ao22_2``
tie cells   ``spare_CLUSTER_tiehi``,  ``spare_channel_4_0_tielo``
            ``spare_CLUSTER_tielo``
tie nets    ``spare_CLUSTER_high``,   ``spare_walk_mark_0_low``
            ``spare_CLUSTER_low``
==========  ========================  ==================================================

The groups' names in clusters are ``tags``, ``fill``, ``prefetch``, ``sequencer``,
``writer`` and ``register_port``.

Coverage
~~~~~~~~

``make spare-check`` reads a placed or final DEF and reports the spare cells by cluster and
kind, the largest distance from a register's centre to the centre of a full cluster, and for
the walk marks and each control group the fewest spare gates and AND-OR gates within 30 um
of any one of its registers. Distances are taken between cell centres. It fails on any of
these:

- fewer than 600 or more than 1,200 spare cells,
- a register farther than 30 um from a full cluster,
- a walk mark with fewer than 200 spare gates or 130 AND-OR gates within 30 um,
- a control register with fewer than 42 spare gates within 30 um,
- a spare whose cell is not its kind's cell in the table above, or which is not FIXED,
- a spare gate or flop input, or a tie cell output, that is not on its own cluster's tie net
  of the level given above,
- a spare flop whose clock pin is not on core_clk's tree. On a layout with a tree, its net
  must be driven by a tree buffer (``clkbuf*``) whose chain of buffers leads to core_clk
  without a clock gate. On a placed layout it must be core_clk's root net.

It runs on the placed DEF in CI and on the final DEF at sign-off. ``make spare-check-bad``
writes damaged copies of the same DEF and must see the check fail on each with its own
message: a full cluster, the first walk mark cluster or the first tags cluster taken out, a
gate given another cell, a gate no longer fixed, a gate input moved to another cluster's
tie net, and a spare flop's clock pin left open or moved behind a clock gate. It runs in CI
on the placed DEF and at sign-off on the final DEF, where the clock cases meet the real tree.

After a change in metal the check is given the change table (``--used``). A spare that the
table takes must have each pin on the table's net and no input left on a tie, and it no longer
counts as a spare near a register. The bounds on cells and on the distance to a full cluster
still fail the check. A control register or walk mark that is left with fewer gates than its
bound is printed as the change's loss, with its figure, since the change took those gates by
design, and the next change near it must look further off. A change table whose spare is on
another net in the layout is the check's bad case for this rule.

The spares are placed again on every new netlist. The released block is release 3.1's, whose
record run (``runs/12-release-3.1.rst``) gave these figures on its final DEF:

=============================================  ===========================  ============
figure                                         release 3.1                  bound
=============================================  ===========================  ============
spare cells                                    1,154 in 44 clusters         600 to 1,200
full clusters                                  26 (26 flops)
farthest register from a full cluster          26.4 um                      30 um
fewest gates near a walk mark                  221, 142 of them AND-OR      200 and 130
fewest gates near a control register           42                           42
=============================================  ===========================  ============

By kind the block holds 202 AO21, 202 AO22, 88 OA21, 88 OA22, 88 NAND2, 92 NOR2, 66 AND2, 48
OR2, 26 XOR2, 114 inverters, 26 buffers, 26 flops and 44 tie cells of each level. Release 3.3's
mend of the register side in metal (``eco/busy_abort``) took one OR2, one NAND2 and one OA21 of
the register port's cluster, so 1,151 stay spare, and the register side's registers now see at
least 39 spare gates within 30 um, three under the bound, which the spare check prints as the
change's loss.

Changes in metal
~~~~~~~~~~~~~~~~

A fix of control logic is synthesized and mapped onto the spare kinds: a 2:1 multiplexer
becomes an AO22 with an inverter, a synchronous reset an AND2, and a new state bit a spare
flop, with an inverter where Q is needed. An AND or OR of two nets can also be an AO21, AO22
or OA22 with both inputs of each pair on one net, so that no input of a used spare stays on
its tie. The change takes spares of each kind from the clusters within 30 um of the registers
that it changes, nearest first. Their inputs leave the tie nets for the new logic's nets, the
gates that the fix replaces are disconnected, and only the nets whose pins changed are routed
again. A new load takes the copy of its net that a buffer repeats nearest to it, where there
is one. No cell is added, removed or moved, so the base layers stay as they are. A spare that
a change uses loses its dont_touch.

The nets are routed in a scratch database in which every other net is held as fixed shapes,
since the router otherwise also moves wires of nets that the change does not touch, and their
new entries go into the start's DEF. New wires stay on M2 to M4. The router keeps a touched
net's wires where they still serve, and routes anew a touched net that had wires above M4,
whose upper wires then go. The ECO's [frozen] table holds V4 to V9 and M5 to M9 and excepts
those nets by name, and the ECO stops if it adds a wire on a frozen layer. Release 2.1's change
(``eco/used_mark``, ``runs/10-release-2.1.rst``) is the first made this way.

Sizes and margins
-----------------

The figures below are derived at 1.0625 GHz for 6 lanes, with 8 lanes where they
differ. Figures marked as estimates rest on unit-scale footprints, on cell counts
before placement or on the analysis power of the SRAMs.

Throughput
~~~~~~~~~~

The peak is one sample per lane per cycle, 6 samples a cycle or 6.375 Gsample/s at 6
lanes (5.98 a cycle with the partial last group of each block), and 8 samples a cycle
or 8.5 Gsample/s at 8 lanes. An 8K frame at 60 frames a second needs
7,680 x 3,840 x 1.5 x 60 = 2.65 Gsample/s, which is 2.50 samples a cycle, 42% of the
peak at 6 lanes and 31% at 8. The workload figure must therefore reach 2,500 output
samples per 1,000 core cycles. Polar rows and strong
roll split reads and add cycles, and the cost of the block rows near a source pole is
measured by the workload run, not bounded by this analysis.

Read bandwidth
~~~~~~~~~~~~~~

At unit scale a luma block reads 33 source rows, which span 3 tile rows, so it brings
6 new tiles, and a chroma block brings 4. That is 5,120 bytes for 1,536 samples,
3.3 bytes a sample, or 8.3 bytes a cycle at the 8K60 load against the port's 16
(estimate).

At a read latency of 150 cycles each of the 64 outstanding bursts of 32 bytes is
counted for about 153 cycles (Fills and replacement). The fill unit's testbench,
streaming tiles at that latency without gaps, measures 38.9 cycles a tile, 13.2 bytes
a cycle, a margin of 1.6 over the 8K60 load.

The testbench's workload run on the RTL at 6 lanes reads 3.72 bytes a sample and
gives 2,947 output samples per 1,000 core cycles (234,528 cycles for the frame). Its
middle block rows run at the read bandwidth, at about 3.3 samples a cycle, and the
first two and last two block rows, around the source poles, take 33% of the cycles.

Write bandwidth
~~~~~~~~~~~~~~~

With 2 bytes a sample, 6 lanes produce 12 bytes a cycle at the peak, 75% of the
write port, and 8 lanes the full 16. The 8K60 load writes 5.0 bytes a cycle.

Mapper rate
~~~~~~~~~~~

A block row takes 257 ncols cycles at the peak with 6 lanes (171 luma and 86 chroma
groups a block) and needs ncols + 1 grid points, which allows 257 ncols / (ncols + 1)
cycles a point. That is least at W = 128, 205.6 cycles, so the limit of 96 cycles a
point leaves a margin of 2.1 (1.6 at 8 lanes, with 153.6 cycles). The mapper issues
a point every 50 cycles and spends about 80 cycles more on each row, and its unit
testbench measured 68.7 cycles a point over a frame at W = 128 and 50.3 at
W = 7,680. Grid rows 0 and 1 must be written before the first
block row starts, which takes at most 2 x (ncols + 1) x 96 cycles, 5,952 cycles at
W = 960.

Gyro rate
~~~~~~~~~

At 4 kHz a gyro sample arrives every 265,625 core cycles, and an update takes at most
397. The filter is idle for more than 99.8% of the time.

Memories
~~~~~~~~

===================  ===============================================================
memory               size
===================  ===============================================================
rotation cache       2 macros x 256 words x 128 bits, 4 grid rows of up to 241 points
                     (121 words of a 128-word slot)
tile cache           8 banks x 256 words x 128 bits = 32 KiB = 64 tiles of 512 bytes
bank read register   8 banks x 8 samples x 10 bits = 640 bits
fill buffer          8 beats of 128 bits
write buffer         14 beats of 128 bits, full when 10 or fewer are free, which is
                     what the groups in C4 to C12 can still deliver
===================  ===============================================================

Area and power
~~~~~~~~~~~~~~

Each macro is 16.72 x 84 um (1,404.5 um2), and the ten macros cover 14,045 um2. The
first estimate was 43,000 synthesized and 50,000 placed cells at 8 lanes. The units
synthesized alone, without clock gates, and the whole block, at the SS corner and
941 ps, give the following.

=========================  ======  ========  ================================
unit                       cells   um2       note
=========================  ======  ========  ================================
output lane                3,786   532.8     each, 30,288 cells at 8
writer                     3,483   701.8
sequencer                  5,106   739.4
orientation filter         5,691   910.6
grid mapper                7,178   1,029.6
register port              1,752   291.9
fill unit                  3,709   623.9     part of the tile cache, with 4
                                             tiles in flight
whole block at 8 lanes     82,605  11,206    without clock gates
whole block at 8 lanes     68,619  10,002    clock gates inferred
whole block at 6 lanes     62,520  9,220     clock gates inferred
whole block at 6 lanes     68,484  9,936     clock gates inferred, tile
                                             cache with 8 tiles in flight
                                             and lookahead
=========================  ======  ========  ================================

The cell areas exclude the macros. The last row is the RTL as it stands, with 14,042
registers. Scan, the clock trees and timing repair are expected to add about 15%,
giving about 79,000 placed cells at 6 lanes (estimate), against the limit of
100,000.

At the starting utilisation of 52% the core area is (cell area + 14,045 um2) / 0.52.
The die is 1.6:1 with the 1.35 um inset on every side, and it is sized in steps of
0.432 x 0.27 um, so that the core holds a whole number of rows. The outline is
derived by this rule from the synthesis of the RTL at its freeze. The trial outlines
are listed below; the last is the frozen one.

=====================================  =========  ===================  ================================
synthesis                              cell um2   die (um)             core (um)
=====================================  =========  ===================  ================================
none                                              264 x 165            too small
8 lanes, without clock gates           11,206     282.24 x 176.4       279.50 x 173.61, 48,531 um2
6 lanes, clock gates, frozen RTL       9,925      275.184 x 171.99     272.484 x 169.29, 46,129 um2
=====================================  =========  ===================  ================================

The static IR drop must stay within 2% of the supply on each rail (14 mV at the
nominal 0.7 V), measured from the M9 supply pins, with 4 mW for each SRAM macro
(40 mW for the ten) and the logic's power from the workload activity, which is not
yet available.

Verification
------------

The reference model fixes every result, and the self-checking testbench compares the
output of every run with it bit for bit. Every bench run reads the source picture::

    P(plane, row, col) = ((3*col + 5*row + 17*((col >> 3) ^ (row >> 3))
                          + 256*plane + seed) & 1023) << 6

for plane rows 0 .. Hp-1 and sample columns 0 .. W-1 (plane 0 luma, 1 chroma). The
testbench's AXI slave computes it from the address, and reads outside the frame never
happen.

A case is a pair of files in ``tests/cases/`` written by the model. ``NAME.in.hex``
holds 32-bit words, one a line: W, SRC_STRIDE, DST_STRIDE, FILTER_K, CLAMP_SIN,
CLAMP_COS, the seed, the number of gyro samples G, then G pairs of words
``{rate_y, rate_x}`` and ``{dt, rate_z}``. ``NAME.exp.hex`` holds the nine matrix
entries M00 to M22 sign-extended to 32 bits, then one CRC-32 (IEEE, reflected,
initial value 0xFFFFFFFF, final inversion) for each output row, luma rows 0 to H-1
and then chroma rows 0 to H/2-1, each over the row's 16-bit words in address order
as little-endian bytes.

Each run writes the case's registers, then ORIENT_RESET, which carries FILTER_K,
CLAMP_SIN and CLAMP_COS to the filter and resets the orientation, then the case's
gyro samples and then START.

==============  ====================  =========================================================
run             cases                 what it adds
==============  ====================  =========================================================
workload        workload (W = 960)    throughput at a 150-cycle read latency, no backpressure
identity        identity128,          three frames back to back with different pictures, luma
                identity128b,         samples per cycle, grid rows rewritten while corners are
                identity1024          read
seam            seam256, yaw256a,     20, 33, 47 and 11 degrees of yaw, seam inside blocks; the
                yaw256b, yaw256c      last frame with the write port held off for 450 cycles
                                      after every 64 beats
wide            wide7680              3 degrees of yaw, first block row checked, reads at a
                                      94-cycle latency, at which corner reads meet grid row
                                      writes in the same rotation cache macro
pole            pole128               60 degrees of pitch, footprints across the pole
roll            roll256               45 degrees of roll, split reads
filter          filter128             path filter with a 3-degree clamp
errors          identity128,          every register, illegal widths, read and write error
                identity128b          responses, both in one cycle, START while busy, writes
                                      and an orientation reset with a new configuration
                                      during a frame
backpressure    roll256               random read latency from 20 to 400 cycles, gaps on
                                      every AXI channel, write port held off
reset_core      pole128, identity128  core reset alone in mid-traffic and during a command
                                      handshake and an event; a gyro transfer and a START on
                                      the first edges after it
reset_reg       seam256               register reset alone in mid-frame and during a command
                                      handshake and an event; a read on the first reg_clk
                                      edge after it
gyro_start      filter128             gyro samples offered around and after the START, an
                                      orientation reset during a gyro update
==============  ====================  =========================================================

Every run also checks each tile read request against the tap boxes of the blocks
around the block being written, from the grid that the case's correction matrix gives.

On a frame whose correction is a pure yaw at W = 256, which the seam and reset_reg runs
hold, every run also checks that a pass (the blocks of one plane in one block row)
fetches each tile that it taps at most once. Under a pure yaw every block of a pass
taps the same rows, the boxes of a pass lie in at most four tile rows, and the 16 tile
columns of those rows fall one to a set for each value of tc[3:2], so every set can
hold every tile of the pass's boxes at once. A tile that the pass taps and that is
fetched after the pass's first output write was touched after every tile of the
earlier passes, so a correct least-recently-used choice takes a tile of another pass,
or a box tile that no block taps, before it. A tile fetched earlier, by the prefetch of
the pass's first block while the previous pass's last block still hits its own tiles,
is excused unless the first block taps it: the first block then touches it, and until
then the walk marks keep the second block's prefetch off it. A box tile that no block
of the pass taps is excused too. The check sees only the read and write address ports
and the register port, so it runs unchanged on the gate-level netlists. It needs the
walk marks of the Fills and replacement rules. A mark that arrives in the cycle in which
the next walk starts belongs to the walk that ends and lands in its bank. The RTL of
release 1.2 dropped such a mark and then fetched a tapped tile a second time at fixed
read latencies of 2, 30 and 250 cycles and at some random latencies (V3 in *Oleron-EIS
design review*), so its seam run reads at the bench's latency of 150 cycles alone.
Release 1.3 fixes the fault by an ECO on release 1.2's layout, and its bench adds four
frames to the seam run: yaw256a at a read latency of 2 cycles, yaw256b at 30, seam256
at 250, and seam256 at a random latency of 20 to 400 cycles with gaps on a source stream
of its own. Each of them fails alone on release 1.2's RTL. Release 2.0 carries the fix
in its RTL.

Up to release 1.3 the victim choice of a prefetch read the walk marks alone, so a
prefetch of one set in the cycle after a find could take the found way (X2 in
*Oleron-EIS design review*). Such back-to-back prefetches come at a row step of the
tile box, and in every bench run the second tile was already present, so no bench run
can show it. The prefetch mark test (``tests/unit/prefetch_mark_tb.sv``, ``make
mark-test``) drives the prefetcher and the tag array alone, and holds every allocation to a
shadow of the tag array kept by the rules above: an empty way that is not pending, else the
oldest way that is neither pending nor marked by the last two walks, and none when no way
is free. A mark of a find or a fill made in the cycle in which the next walk starts goes
to the walk that ends. Its first box fills every set, with tile (4, 0) in the oldest way of
set 4, its second box moves the first box's marks out, and its third box, tile columns 0 to
4 of rows 0 and 1, finds (4, 0) at the end of its first row and offers (0, 1), absent and of
set 4, in the next cycle. Four more boxes follow, in which finds are followed by prefetches
of other sets, and then a box of one tile whose way is written in the cycle in which the
next box starts, which then finds or fills every other way of that set before it offers a
tile for which no way is free. The test fails on a choice that differs from the shadow's,
on a way taken that the last two walks marked, and when no prefetch of a set is offered in
the cycle after a find of that set. It fails on release 1.3's RTL, where (0, 1) takes way 0,
on release 1.2's walk marks, and on a found mark counted for every set, and it passes on
release 2.0's RTL, where (0, 1) takes way 1, and on a fix that holds such a prefetch off for
a cycle instead.

Up to release 2.0 the victim choice read the used marks, which show a lookup's hits two
cycles after the lookup, and the ways that the held group hit in the last cycle, for
lookahead fills alone. A prefetch in the cycle after a lookup could therefore take a way
that the lookup had just hit for the first time in the block (Z1 in *Oleron-EIS design
review*). Release 2.1 makes the victim choice read the last lookup's registered hits for
lookahead fills and prefetches alike, and takes them in place of the held marks, which
were the same hits under a stall. The used mark test (``tests/unit/used_mark_tb.sv``,
``make used-test``) drives the tag array alone, as the tile cache drives it, and holds
every allocation to a shadow of the rules above in which a way counts as used from the
cycle after the lookup that hits it. Its boxes put a prefetch of a set in the cycle after
a first hit on the way that the prefetch would otherwise take, in the same cycle as such
a hit, after a hit of the held group in a stall, after the first lookup of a block and
two cycles after a hit, and a random phase of 200,000 cycles with seed 2114 follows. It
fails on release 2.0's RTL, where a prefetch at cycle 31 takes the way hit at cycle 30,
and passes on release 2.1's. The top-level testbench sees no lookup, and on its frames
a prefetch in the cycle after a first hit never takes that way. In the workload run one
prefetch takes a way hit in its own cycle, which the rule allows, and its tile is
fetched again once (``make used-cost``).

On the same frames every run also makes a replacement check. The least-recently-used
state ranks the four ways of a set, so a way that is not touched while four other
tiles of its set are allocated is the oldest from the third allocation on, and the
fourth replaces it unless it is pending, used by the current block, marked by one of
the last two walks or hit by the held group. Every allocation starts a fill at the read
address port, in order. The bench sees no lookup, and bounds them by the output
writes: every lookup of a block is made before the first address of the next block,
because the writer issues a row's address only after the row's first beat, and no
lookup runs more than two blocks beyond the last block addressed, because the write
buffer and the lanes hold less than a block. A lookup may touch any tile of its bank
read window, so a tile is taken as possibly touched by every block whose tap box,
widened by one tile on every side, holds it, and as replaceable only once the block
three after the last such block has been addressed, by when that block's walk marks
and used marks are cleared. An allocation lies between the start of the fill two
before it and the start of its own (the request register and the fill unit's
acceptance rule), and a tile is no longer pending once eight more beats have arrived
after its last. When the fills of a set show that a tile has been replaced, the next
block that taps it must fetch it again before the block after it is addressed. The
seam run fails if these checks did not run on its four frames (eight in release 1.3) or
found no tile fetched again after a replacement. Over release 1.2's four frames the bench
found 1,255 tiles replaced, 605 of which were fetched again.
A second build of the same bench adds monitors that look inside the design and runs
the workload, identity, pole and roll cases. Every write into a tile cache bank must
equal the read data of its tile row, all 16 bits of each sample. A tile is never
fetched while a way holds it, an allocation takes an empty way of its set when there
is one, and a demand fill never replaces a way that was surely used after another
valid way of the set was last used. A lane group that hits with one bank read and no
stall takes at most 14 cycles from C1 to the writer. The sign-off command counts this build for coverage and
mutants, but not at a release.

The workload run processes a 960 x 480 frame, both poles included, under a rotation
of about 20 degrees of yaw, 10 degrees of pitch and 5 degrees of roll built up from
the gyro stream. It reports the output samples (luma and chroma) per 1,000 core
cycles, counted from the core edge at which the START write's ``csr_ack`` is seen to
the frame's last write response, together with the peak count of outstanding reads,
the read bytes a sample, the read bursts that repeat a tile row already read in the
frame and the cycles of the first two and last two block rows. Its activity gives the
power.

Tile cache models
~~~~~~~~~~~~~~~~~

The tile cache rules and the lookup pipeline were model-checked in Murphi before the
tile cache RTL was written, and ``tile_fill.m`` was extended when lookahead requests
were added. ``verif/murphi/run.sh`` runs both models with a limit of five minutes
each, and a model that reports an error, fails to build or runs out of time fails.

``verif/murphi/tile_fill.m`` models the fill protocol as messages: one set of 2 ways
and 3 tiles, one group at a time, a waiting prefetch, a demand request and a
lookahead request, 2 tiles in flight of 2 bursts of 2 beats on an in-order AR channel
4 deep, a 2-entry fill buffer written in any order, completion from the head, the
stall and release of the lanes, the used marks and frame start. A lookahead request
may name any tile, is raised only while the lanes stall, passes a waiting prefetch
and is dropped when no way is free. A message that the receiving state does not
expect is an error. ``verif/murphi/lookup_pipe.m`` models the lookup pipeline cycle
by cycle: the C5 register, the held group, the SRAM output, the stall and re-read
registers, the demand request register, tags with valid and pending bits, the LRU
state, 2 fills in flight and a 2-entry fill buffer that writes only banks not read in
that cycle, over two sets (2 ways and 3 tiles, 1 way and 2 tiles). Both check the
data a group takes (every read bank holds the word of the right tile), ownership (no
pending way replaced, beats only into pending ways, no tile in two ways), order
(beats of the head fill, bursts and beats in order) and deadlock (from every state
the stalled group completes, or the pipeline drains).

The models leave out C4 (its input is free in the models), windows and splits (a
split read is one more group to them), the walk marks and the prefetch box, the rule
that a lookahead fill spares the ways hit by the last lookup, more than 2 ways and 2
fills in flight, the writer's stall together with the grid, 16 bursts a tile, read
error responses and the AR address. ``lookup_pipe.m`` also leaves out the used marks
and lookahead requests, registers only the first missing tile of a lookup rather
than every missing tile, and updates the LRU state in the cycle of the lookup rather
than one cycle later. It looks up one group a cycle, where the RTL compares the C5
group and the held group in parallel and selects between the results, which gives
the same function. The RTL has 4 ways, 16 sets, 8 tiles in flight and an 8-entry
buffer. Since neither model holds the walk marks, the fixes of the marks in releases
1.3 and 2.0 change neither model, and since ``lookup_pipe.m`` leaves out the used marks
and the other model the lookup pipeline, neither changes with release 2.1's fix of the
used mark window.

Each fault below was put into a model and seen to fail, and each counterexample is a
test of the tile cache unit testbench.

======================================  ============  ==================  =====================
fault                                   model         result              test
======================================  ============  ==================  =====================
release while the held group's tiles    lookup_pipe   data error after    casea
are pending rather than valid                         4 cycles
valid set when every beat is received,  lookup_pipe   ownership error     caseb
not written
a pending way chosen for replacement    lookup_pipe   ownership error     evict
prefetch waits at the head and the      tile_fill     deadlock            pole
demand fill cannot pass
bursts answered out of order            tile_fill     unexpected message  in-order bench slave
======================================  ============  ==================  =====================

A copy of ``tile_fill.m`` whose lookahead fill takes way 0 whether or not it is
pending fails at once with an ownership error. No unit test repeats that case.

Both models run without error, ``tile_fill.m`` over 288,812 states in 4 s and
``lookup_pipe.m`` over 677,592 states in 176 s.
