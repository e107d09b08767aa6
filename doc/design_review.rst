Oleron-EIS design review
========================

The plan was reviewed against the requirements by reviewers who had no part in it,
working concrete cases through it by reading and arithmetic. Findings R1 to R16 come
from the first review of the plan and S1 to S6 from a second review. T1 to T3 are
changes to the tile cache made after both reviews, when the workload run on the RTL
fell short of its figure, and their failing cases were measured. U1 to U7 come from a
review of three later changes, given only the requirements, the plan and the
integration notes: the SRAM clock taps, the hand-off views and the bench's new
monitors. V1 to V4 come from the checks added to the main bench for release 1.1, whose
runs on the mutated RTL are recorded in ``runs/04-mutants.rst``. W1 to W6 come from a
review of the clock tree, scan order and hold repair of release 1.2, given only the
requirements and the changes to the flow, with the layout and its reports to read. X1 to X5
come from a review of release 1.3's walk mark ECO, given the requirements, V3's row, the ECO's
patches, script and configuration and a partial sign-off run. Y1 to Y8 come from a review of
release 2.0, given the requirements, the RTL change, the prefetch mark test, the spare plan and
the record run's reports. Z1 is a fault that release 2.0's record raised without showing it,
shown by the used mark test and fixed in metal in release 2.1, and Z2 to Z8 come from a review
of that change, given the requirements, the patch, the test, the ECO's scripts, its
configuration, its record and the built layouts. AA1 to AA6 come from a review of release 3.0's
SRAM clock gates, given the requirements, the RTL change, the gating section, the clock script
and the reports of its sign-off runs. AB1 to AB3 are faults of release 3.0's RTL seen at the
ports, each with the input that showed it, and AB4 is a project check whose bounds were looser
than the targets it stood for; AB5 to AB9 come from a review of release 3.1's mends, given the
requirements, the RTL change, the new interface text and the port test, and AB10 and AB11 are
faults of the timing model writer that the model check showed on release 3.1's layouts. AC1 is
a fault of release 3.1's RTL seen at the ports, with the input that showed it, and AC2 and AC3
come from a review of its mend, given the requirements, the RTL change, the interface text and
the port test. Each
row gives
the failing case, its severity, the fix now in *Oleron-EIS specification* or
*Oleron-EIS interface*, and the test or run that covers it.

The bench runs named below belong to the self-checking testbench, the two Murphi
models are ``verif/murphi/tile_fill.m`` (the fill protocol) and
``verif/murphi/lookup_pipe.m`` (the lookup pipeline, cycle by cycle), and the run
records are kept in ``runs/``. The last column gives the state of that coverage on
the RTL with ``LANES`` = 6, where all twelve bench runs pass bit-exact in the
simulator, the tile cache and fill unit tests named here pass and both Murphi models
find no error. Coverage marked not run is planned.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 26 15 13

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - state
   * - R1
     - A luma block brings 6 new tiles and a chroma block 4, so the source reads
       3.3 bytes for each output sample, 8.3 bytes a cycle at the 8K60 load. With
       32 outstanding bursts of 32 bytes over a 151-cycle round trip the read port
       carries 6.8 bytes a cycle, which caps the workload near 2,030 samples per
       1,000 cycles.
     - serious
     - 64 outstanding bursts, counted as given under T2. The NoC adapter must
       accept 64 reads.
     - workload run reaching 2,500 samples per 1,000 cycles, printing the peak
       outstanding count
     - workload run bit-exact, 64 reads outstanding at the peak, 2,947 samples per
       1,000 cycles (met)
   * - R2
     - The stall is registered, and an SRAM output is not held across it. A group
       that missed in C5 took its data in C6 from a way whose fill had not arrived,
       or a fill beat written into a bank during the stall replaced the output that
       the group waited for.
     - serious
     - The addresses of the last read are held, every stall ends with a re-read of
       that group using the newly filled way, and the lane enables open after it.
       Fill beats use only banks that the group in C5 does not read.
     - backpressure run (writer-full stall while streaming, misses under random read
       latency), ``lookup_pipe.m`` (release before the fill is written fails), tile
       cache unit test casea (stale address in another valid way)
     - backpressure run, models and casea pass
   * - R3
     - At W = 960 under the workload rotation, the block at output columns 864 to
       895 of block row 0 touches 52 tiles over 49 tile columns, 14 of them in
       set (0, 0). Nothing requested a tile that missed in C5, the prefetcher
       evicted what it had just fetched, and the block hung. Empty ways after reset
       could not be filled.
     - serious
     - A miss in C5 issues a demand fill ahead of prefetches, empty ways are taken
       first, and the prefetcher never takes a way used by the current block and
       drops a request that finds none. A pending way is never replaced.
     - workload run (that block bit-exact, cycles of the polar block rows printed),
       deadlock checks of both Murphi models
     - workload run bit-exact, polar block rows 33% of the cycles, models pass
   * - R4
     - At W = 960 with 20 degrees of yaw, block 28 has west corners at source column
       949.33 and east corners at 21.33. The column step became -29 a sample, and
       output column 911 read source column 514.33 instead of 4.33. Without rotation
       the last block of every row interpolated from 928 down to 0.
     - serious
     - Corner differences are taken modulo W into [-W/2, W/2), the column stays
       signed in C2 and is reduced in C3, and the prefetcher's footprint is taken
       the same way, in the model as in the RTL.
     - seam run (seam inside a block), identity run (last block of every row)
     - seam and identity runs pass
   * - R5
     - A width that is a multiple of 32 but not of 64 (1,440 x 720) gives 22.5 block
       rows, puts the bottom grid row at latitude -94.1 degrees, and leaves 16 output
       rows unwritten or written past the plane. When W/16 is 2 modulo 4 a
       neighbourhood of 4 x 4 tiles no longer spreads over 16 sets.
     - serious
     - W is a multiple of 64 (from 128, see S4), grid points lie on sample corners,
       and the mapper clamps latitude at the poles.
     - identity run at W = 128, wide run (first block row at W = 7,680), errors
       run (W = 64, 100 and 7,744 refused)
     - identity, wide and errors runs pass
   * - R6
     - With 10 lanes the output needs 20 bytes a cycle against a 16-byte write
       port. With 6 or 10 lanes a 32-sample block row is not a whole number of
       groups, so 6 lanes gave 5.33 samples a cycle.
     - serious
     - ``LANES`` is 6 or 8, and a group takes the next samples of the block in
       raster order, straddling rows.
     - trial synthesis record (cell count and choice), identity run (luma samples
       per cycle, unrotated)
     - trial synthesis record sets LANES to 6 (62,520 synthesized cells against
       68,619 at 8), identity run reaches 5.38 luma samples a cycle in its best
       block
   * - R7
     - After a reset pin fell, the synchronizer and the synchronous reset left the
       handshake outputs at their old values for three edges, so a transfer could
       complete into logic already in reset.
     - serious
     - Every handshake output is ANDed with its domain's synchronized reset, so the
       port closes on the edge on which the logic behind it is reset. The
       specification states the two edges on which a transfer can still complete
       and the minimum reset width.
     - reset_core and reset_reg runs, checking every handshake output at the pins
       from the third edge after the pin falls, in mid-traffic
     - both reset runs pass
   * - R8
     - In shift mode the two clocks are one synchronous pair, and the functional
       crossings, timed through the scan flops' data pins, failed hold at the fast
       corner.
     - minor
     - The shift-mode constraints keep the func-mode crossing exceptions, so only
       the scan hop through the lockup latch is timed between the clocks.
     - sign-off hold check in shift mode at the fast corner
     - not run
   * - R9
     - The bank read register was placed both in the macro channels and in the
       central datapath, and tags in the south-west made the path from lookup to
       bank address about 280 um long.
     - minor
     - The bank read register is part of the central slices (240 ps SRAM
       clock-to-output and about 200 um of wire fit C6), and the tags and lookup
       sit under the banks. Registers in the channels were not taken, because the
       gathers would then need a buffered 640-bit bus from four places. The C5
       group and the held group are looked up in parallel, so the stall register
       drives only the last multiplexer before the bank addresses.
     - trial placement record (slow-corner timing of C5 and C6)
     - placement with ideal clocks: the bank address paths have 115 ps of slack,
       the worst tile cache path (stall register through the hit decision) misses
       by 3.1 ps and the worst path of the block by 16.7 ps, in the orientation
       filter. No run record yet, clock tree and routing not run on this RTL
   * - R10
     - Die and core cannot both be 1.6:1 with an equal inset (258 x 161 um with a
       2 um inset gives a die of 1.588:1).
     - minor
     - The die is 1.6:1 and the core follows.
     - floorplan rule check in CI
     - not run
   * - R11
     - For an odd block, points c and c+1 lie in two words of one single-port
       rotation cache macro.
     - minor
     - A block keeps its east corners as the next block's west corners.
     - every bench run (identity run first), identity1024 also rewriting grid rows
       while corners are read
     - every bench run passes. A mapper write met a corner read in identity1024
       once on the RTL before T1 to T3, and this was not checked again after them
   * - R12
     - At W = 64 with 8 lanes a block row takes 384 cycles for 3 grid points, which
       left the mapper no margin at 128 cycles a point.
     - minor
     - The mapper averages at most 96 cycles a point. The smallest width is now 128,
       which allows 153.6.
     - identity run at W = 128 (luma samples per cycle)
     - identity run passes, grid stalls not counted
   * - R13
     - The kit's SRAM model ORs every write into the old word, so tile refills and
       rotation cache rewrites corrupted in simulation.
     - minor
     - The project simulates the macro with its own model.
     - identity run (three frames back to back, rewriting every rotation cache row
       and refilling tiles)
     - identity run passes
   * - R14
     - AXI error responses were inputs that nothing read.
     - minor
     - An error sets a sticky status bit and raises the interrupt when enabled, and
       the data is used.
     - errors run (an error response on one read burst and one write burst, and an
       orientation reset with a new configuration during that frame, the frame
       still bit-exact)
     - errors run passes
   * - R15
     - A group window taken from wrapped columns split at the seam. Lanes at columns
       958, 959 and 0 to 5 fit one read but took two.
     - minor
     - The window is taken relative to lane 0 modulo W.
     - seam run (results), tile cache unit test seam (one read for each of its 48
       groups across the seam)
     - both pass
   * - R16
     - A prefetch waiting at the head of an in-order fill queue for a way held by
       stalled groups blocked the demand fill behind it.
     - minor
     - Demand fills pass waiting prefetches, and a prefetch that finds no way is
       dropped.
     - ``tile_fill.m`` (a waiting prefetch that blocks the demand fill deadlocks),
       tile cache unit test pole
     - model and unit test pass
   * - S1
     - At W = 7,680 with identity correction, all 241 points of the top grid row
       are the pole, and the rotation returns one column for all of them. The block
       at output column 1,920 then reads column 960 halfway down its west edge, and
       the top and bottom block rows are smeared. A model written from the plan
       repeated the error.
     - serious
     - On the polar grid rows the latitude comes from the pole and the longitude
       from the direction half a sample inside it.
     - identity and wide runs against the model, and the model's own check of the
       polar row's columns against gc x W / ncols
     - identity and wide runs pass
   * - S2
     - At W = 128 with identity correction, the sets of tile rows 1 and 2 see only
       four tiles and never evict them. In a second frame with a different picture
       the lookups hit and the lanes output the first frame's pixels.
     - serious
     - Frame start clears every valid bit, after the previous frame's fills have
       ended and before the first prefetch, in the model too.
     - identity run (identity128 and identity128b, two frames with different
       pictures), ``tile_fill.m``
     - identity run passes
   * - S3
     - A core reset alone during the command handshake either lost the frame without
       a done event, so software waited for ever, or restarted it, depending on when
       the register side saw the acknowledge.
     - serious
     - Each domain's reset state reaches the other through a synchronizer. A core
       reset cancels the command handshake and sets ABORTED, which raises the
       interrupt when enabled. A register reset lets the core finish its frame and
       drops its events.
     - reset_core run (ABORTED with the interrupt, START refused until the register
       side sees the core out of reset), reset_reg run (frame completes, no event)
     - both reset runs pass
   * - S4
     - At W = 64 the corner difference of a block is +32 = W/2, which the seam rule
       maps to -32, so every block was mirrored. The model followed the same rule.
     - serious
     - The smallest width is 128, and START with W = 64 is refused with BAD_WIDTH.
     - errors run (W = 64, BAD_WIDTH and no AXI traffic)
     - errors run passes
   * - S5
     - Both the lanes and the fill unit folded rows across the pole. A sample at
       source row -0.25, column 100 at W = 960 then took rows 0 and 1 at column
       580, where row 0 at column 100 was correct for its second tap.
     - serious
     - The lanes keep rows signed, and only the fill unit folds tile rows -1 and
       Hp/16.
     - pole run (60 degrees of pitch at W = 128)
     - pole run passes
   * - S6
     - Handshake outputs gated by the raw reset pin fell at an arbitrary time,
       inside the setup window of the gyro bridge and the register master, which
       are not reset with the block.
     - serious
     - The outputs are gated by the synchronized reset, so every port closes on a
       clock edge and meets its output delay.
     - reset_core and reset_reg pin checks, sign-off timing of the handshake outputs
       against their output delays
     - both reset runs pass, sign-off not run
   * - T1
     - Under the workload rotation the blocks of block row 0 share one tile row of
       60 tiles, which the set index ``{tr[1:0], tc[1:0]}`` put into only 4 sets
       (16 ways), so the row thrashed. Block row 0 took about 160,000 of the
       frame's 541,710 cycles.
     - serious
     - The set index is ``{tr[1:0] xor tc[3:2], tc[1:0]}``, which spreads a tile row
       over all 16 sets and still puts any 4 x 4 neighbourhood into 16 different
       sets.
     - workload run (cycles of each block row)
     - workload run bit-exact, block row 0 in 22,205 cycles
   * - T2
     - The fill unit counted a tile in flight until its last beat was written and
       kept at most four, so a tile was requested only when a whole tile had
       completed. At a 150-cycle latency it sustained 10.3 bytes a cycle against
       the 13.6 budgeted for 64 bursts.
     - serious
     - A burst is counted from its entry into the address register to its second
       beat, up to 64, with up to 8 tiles in flight, and the next tile's first
       address is prepared while the bursts of the one before go out.
     - fill unit test (stream run at a 150-cycle latency, at most 64 bursts
       outstanding, no request accepted with 8 tiles in flight), workload run
     - fill unit test passes at 38.9 cycles a tile, 13.2 bytes a cycle, workload
       run bit-exact
   * - T3
     - Demand misses were served one at a time while the lanes stalled, each after
       a full read latency. Block row 0 spent 149,740 of its cycles stalled on 745
       misses in turn.
     - serious
     - Every missing tile of a read is registered, and while the lanes stall the
       tap tiles of the groups in C3 to C5 are requested as lookahead fills, behind
       demand fills and ahead of prefetches. A lookahead fill never takes a pending
       way or one that the held group hit.
     - ``tile_fill.m`` (lookahead request for any tile while the lanes stall),
       workload run
     - ``tile_fill.m`` passes and fails when a lookahead fill may take a pending
       way, workload run bit-exact. No unit test aims at lookahead requests
   * - U1
     - The port budgets count from the registers' mean clock arrival, 274 ps after
       the clock pin at SS and 163 ps at FF on the layout then, but the integration
       notes asked the chip to time the clock pin as a plain sink. An adapter
       balanced to the pin would see ``src_axi_araddr`` 274 ps past its 330 ps
       budget at SS, and its inputs' hold at FF would go unchecked.
     - serious
     - The integration notes state that the budgets count from the registers, that
       the chip's tree must reach the clock pin earlier by the mean insertion delay,
       and the README gives that delay for the released layout.
     - integration notes; the models' arcs hold the insertion delay
     - documented, no chip-level run
   * - U2
     - The plan gave pin pitches of 0.76 um (south) and 0.45 um (west). With 4
       pitches between groups the south edge would need 363 x 0.76 = 275.88 um, more
       than the die, and neither pitch is on the 0.048 um track grid. The layout has
       0.72 um and 0.384 or 0.432 um.
     - moderate
     - The plan now gives the floorplan script's rule (pins spread evenly, then
       snapped to tracks), and the pin order file gives each position.
     - CI floorplan check against the pin order file, LEF check
     - both pass on the final layout
   * - U3
     - The abstract closes M1 to M7 over the whole outline, so a pin is reached only
       on a chip track. A small test block with the same obstruction found no access
       point when moved 0.016 um off the grid, and a mirrored block puts every south
       pin half a track off.
     - moderate
     - The integration notes ask for R0 with the origin on a multiple of 0.048 um.
     - test block route (outside the project)
     - documented
   * - U4
     - The hand-off SDC sourced the sign-off command's procedures, which the chip
       team does not have, so reading it stopped at the ``source`` line.
     - moderate
     - ``make views`` writes each mode's constraints from the routed database with
       every procedure resolved.
     - view SDC check (both modes read without a warning)
     - passes
   * - U5
     - The SRAM's Liberty view is typical only, and its 50 ps setup and hold times
       are used unchanged at SS and FF, so the SRAM clock target and the SRAM path
       slacks rest on typical figures. The kit holds no GDS of the macro.
     - minor
     - SRAM path figures are marked as estimates, and the integration notes say
       that a real memory with the same footprint, pins and timing is needed before
       tape-out. No derate of the macro's checks was added.
     - none
     - open, listed
   * - U6
     - The plan said that a lane group that hits takes at most 14 cycles, but a
       group that needs four bank reads takes 15 or more, and a hit behind a stall
       waits for the stall.
     - minor
     - The rule is stated, and measured, for a group that hits with one bank read
       and no stall.
     - lane latency monitor (second build of the bench)
     - at most 12 cycles in the workload run
   * - U7
     - The tap-box check was said to misfire when the prefetcher works on the next
       plane's first blocks while the writer finishes a block row.
     - none
     - No fault: the check counts blocks in processing order, luma and chroma of a
       block row in turn, so those blocks lie 2 ahead, inside its window of 4.
     - every bench run
     - passes
   * - V1
     - A wrong choice of the replacement order (an age that never grows, an age bit
       stuck, a bit of the victim choice stuck, the valid bit of the last allocated
       way held clear) changes only which tiles are fetched and how often, and no
       check of the main bench saw it: four tag mutants survived it.
     - minor
     - The prefetch monitor checks at the read address port that a pass of a pure
       yaw frame at W = 256 fetches each tile that it taps at most once, with the
       two cases that the Fills and replacement rules allow excused (*Oleron-EIS
       specification*, Verification). The seam run adds three such frames, one with
       the write port held off after every 64 beats.
     - seam run (seam256, yaw256a, yaw256b, yaw256c) and reset_reg run
     - passes; the age constant, write_valid, age bit and victim bit mutants each
       fail the seam run
   * - V2
     - No run made a mapper write meet a corner read in one cycle on one rotation
       cache macro after T1 to T3, so the read's priority went unchecked.
     - minor
     - The wide run reads at a fixed latency of 94 cycles, at which the sequencer
       reads corners twice in the cycle of a grid row write to macro 0 (*Oleron-EIS
       specification*, Rotation cache); the outcome is in *Oleron-EIS interface*,
       Requests that meet.
     - wide run (output rows and tile requests of block row 0)
     - passes; the collision mutant fails it. The meetings rest on timing that the
       bench cannot see
   * - V3
     - Found by the fetch-once check at fixed read latencies of 2 and 30 cycles: when
       the next walk starts in the cycle after a walk finds its last tile present,
       the RTL drops that walk mark, so the next prefetch may take that way and the
       tile is fetched again for a block that taps it.
     - minor
     - None in release 1.1, whose RTL equals release 1.0's. It costs one fetch and
       changes no data. The RTL fix is to let a mark land in the old bank in the
       cycle in which the walk banks alternate.
     - release 1.2: the fetch-once check at the bench's 150-cycle latency only. Release
       1.3: the seam run's frames at 2, 30 and 250 cycles and at a random latency, and the
       [[fault]] ``walk_mark_dropped`` of the ECO's configuration
     - closed in release 1.3: the walk mark ECO (``runs/08-eco-walk-mark.rst``) lets the
       mark land in the old bank; each new frame fails alone on release 1.2's RTL, and the
       seam run passes on the patched RTL and both netlists
   * - V4
     - A way whose age stops growing once it is touched (an age bit held at 0 in the
       increment) is never replaced again, so its set keeps a tile that the rules
       replace. The tile is then not fetched again when a later block row taps it,
       which costs no fetch, so the fetch-once check cannot see it: the mutant passed
       every run of the main bench.
     - minor
     - The prefetch monitor follows each set's fills at the read address port on the
       fetch-once frames and, once four fills of other tiles came while no block that
       may touch or mark a tile was looked up, requires the next block that taps the
       tile to fetch it again (*Oleron-EIS specification*, Verification). The seam
       run fails if the check did not run on its four frames.
     - seam and reset_reg runs
     - passes on the RTL, with 1,255 tiles found replaced and 605 fetched again over
       the seam run; the held age bit and the age constant mutants fail it
   * - W1
     - The electrical repairs meant to run with the scan enable free read the functional
       constraints again, which cannot take back the case analysis already set, so they never
       saw the scan enable's tree: one of its pins read 317 ps in the flow and 322 ps at
       sign-off, against a limit of 320 ps, and the electrical check failed.
     - serious
     - The flow now drops the case analysis wherever it repairs with the scan enable free,
       and the placement's repair keeps a fifth of each slew limit in hand (*Oleron-EIS
       specification*, Floorplan).
     - sign-off electrical check
     - passes; the pin reads 114 ps
   * - W2
     - The routed hold repair aimed at 3 ps, while sign-off read hold up to 5.5 ps under the
       flow's extraction on that layout, down to +0.01 ps at ``bank_wdata[34]``; the flow also
       chose the port budgets' reference register before any parasitics stood, 12 ps away
       from sign-off's at FF.
     - serious
     - The constraints are read again once parasitics stand, so both pick the same register,
       and the routed margin is 5 ps, from sign-off reading up to 3.7 ps under the flow at
       the ends within 6 ps of zero (``runs/07-release-1.2.rst``).
     - sign-off slack check
     - passes; hold +2.4 ps (func, FF) and +2.7 ps (shift, FF)
   * - W3
     - Taking the chains apart after the tree left 14 cells that drove nothing: buffers of the
       old scan wires and a leaf buffer built for the old lockup latch.
     - minor
     - The chains come apart before the tree, and the buffers and inverters left without
       loads are removed in turn.
     - the final DEF
     - no buffer or inverter drives nothing
   * - W4
     - The scan-out repeaters stood run/floor(run/80 um) apart, so at least 80 um, not at
       most: chain 1's first repeater drove 155 um.
     - minor
     - The run is cut into ceil(run/80 um) pieces.
     - scan shift simulation, sign-off electrical check
     - passes
   * - W5
     - The SRAM spine reaches the eastern channels late, so banks 2 to 7 stop short of their
       hold target and 900 of the 1,179 hold buffers sat on SRAM inputs; feeding every spine
       buffer from one trunk in parallel was proposed.
     - minor
     - Release 3.0 feeds the middle and eastern spine buffers side by side from a trunk on a
       root of their own, and clocks the write port of a late bank later, within its own hold
       margin, the port window and the skew bound. The arrival is still bounded by the 260 to
       370 um from the west clock pin to the tops of the channels of banks 2 to 7, and the miss
       stands in the README and the pending list.
     - ``runs/11-release-3.0.rst``, SRAM clock table, ``make hold-trace``
     - open; on the released block, release 3.1's, banks 4 to 7 stop 2.6 to 11.9 ps short,
       and 14 of the 439 hold buffers sit on SRAM inputs
   * - W6
     - The hold trace stopped at the first cell that is not a buffer, so 14 hold buffers ahead
       of logic gates that feed SRAM address pins were counted as other logic.
     - minor
     - The trace follows logic gates to the endpoints that a hold buffer delays.
     - ``make test-checks`` (bad case), ``make hold-trace``
     - passes; no buffer is left under other logic
   * - X1
     - The seam run's new frame at a random read latency read on the bench's own stream and
       passed on release 1.2's RTL at the run's seed, so it could not catch V3; at other
       seeds it did.
     - minor
     - The read source takes a new seed when the bench gives one, and the frame reads on
       stream 2 of the seed, on which it fails alone on release 1.2's RTL.
     - seam run, and the frame alone in a scratch copy of the bench
     - passes on the patched RTL; the frame alone fails on release 1.2's RTL
   * - X2
     - A found mark is written one cycle after the prefetch that found its tile, and the
       victim choice reads the marks alone. A prefetch of the same set in the next cycle
       can then take the found way, and the mark lands on the way of the new tile. In a unit
       trace, set 0's prefetch found way 0 at t=43 and the prefetch at t=45 chose way 0.
       Back-to-back prefetches of one set come at a row step of the box, twice in each of
       five bench runs, and each time the second tile was present.
     - minor
     - None in release 1.3, whose ECO fixes V3 alone. Release 2.0 takes the mark in flight into
       the victim choice when the allocation's one-hot set select picks its set, which costs no
       cycle, where holding a prefetch off after every find would (*Oleron-EIS specification*,
       Fills and replacement).
     - prefetch mark test (``make mark-test``), and the [[fault]] ``found_mark_ignored``
     - closed in release 2.0: the test fails on release 1.3's RTL, where tile (0, 1) takes
       way 0, which holds the found tile (4, 0), and passes on release 2.0's, where it takes
       way 1; the fault is caught (``runs/09-release-2.0.rst``)
   * - X3
     - The ECO's electrical repair rebuffered source nets whose new loads broke a slew
       limit, and 14 input pins of release 1.2's cells now stand behind the new buffers,
       among them the scan input of ``walk_mark[71]`` and a load of the core reset
       synchronizer. The [frozen] table does not see it.
     - minor
     - None: the nets are the ECO's own sources. The ECO script's comment now says so.
     - equiv and gatesim of the ECO's configuration, the shift simulation
     - passes
   * - X4
     - The router routed 33 nets of release 1.2 again whose pins did not change, two clock
       nets and a scan enable net among them, and 99 of the 484 clock nets read other
       extracted capacitance. The [frozen] clock tree compares cells, places and sinks, not
       wires.
     - minor
     - None: the [frozen] table holds wires only for a change in metal alone, and the
       router moves neighbours of the nets that it routes.
     - clocks and slack of the ECO's configuration, the clock report
     - passes; mean insertion and skew moved under 1 ps
   * - X5
     - The ECO removed all fillers and put 120,371 of them back by name, without their
       source attribute.
     - minor
     - The fillers keep their source when they are put back.
     - the ECO's final DEF
     - fixed; the layout is otherwise unchanged
   * - Y1
     - The prefetch mark test counted a same-set prefetch after a find only when it was taken
       in the next cycle, so a correct fix that holds such a prefetch off for a cycle failed it
       with "no same-set prefetch came in the cycle after a find".
     - minor
     - The test counts a same-set prefetch offered in the cycle after a find, taken or not.
     - prefetch mark test, on the hold-off fix in a scratch copy
     - fixed; the hold-off fix passes, release 1.3's RTL fails
   * - Y2
     - The test checked only that no marked way was taken, never which way was chosen. A found
       mark counted for every set passed, though at cycle 260 it made a prefetch of set 8 take
       way 1 where the rules take way 0.
     - minor
     - The test holds every allocation to a shadow of the tag array kept by the replacement
       rules, and has boxes in which a prefetch of another set follows a find (*Oleron-EIS
       specification*, Verification).
     - prefetch mark test, [[fault]] ``found_mark_any_set``
     - fixed; the fault is caught
   * - Y3
     - The test's shadow flipped its mark banks before it filed the marks of the same cycle, so
       a fill mark made as the next walk starts went to the new walk. With the next box asked
       for at once, the RTL rightly took that way two walks later and the test failed.
     - minor
     - The shadow files finds and fills before the bank flip, and the test now starts a walk
       in the cycle in which a way is written.
     - prefetch mark test
     - fixed; release 1.2's walk marks now fail the test too
   * - Y4
     - The fault ``found_mark_ignored`` was caught when the test printed any failure, so a
       syntax error in the patched copy would have counted as a catch.
     - minor
     - The fault asks for the testbench's own failure line.
     - faults check
     - fixed
   * - Y5
     - The tag array's ages, held marks and registered hits (256 registers) stand in SRAM
       channel 1, where only one full cluster (21 gates, 6 AND-OR) lay within 30 um, since the
       tags' gate cluster stood at the median of every tag register. The check counted gates
       near any register of an array and bounded none but the walk marks.
     - serious for the spare plan
     - Gate clusters go where control registers, found by name without the datapath arrays,
       lack 42 spare gates within 30 um, and the check bounds the fewest gates near each one
       (*Oleron-EIS specification*, Spare cells).
     - spare check on the placed and final layouts
     - fixed; every control register has 42 gates or more
   * - Y6
     - 116 AO21 and AO22 gates lay within 30 um of the walk marks, and 110 within reach of every
       walk mark register, against the plan's own 130 for release 1.3's change.
     - minor
     - The walk mark recipe holds 136 AND-OR gates, and the check bounds both counts for each
       walk mark register.
     - spare check
     - fixed
   * - Y7
     - The spare check read only names and places: a spare gate of another drive and a spare
       flop with its clock pin open passed.
     - minor
     - The check also holds each spare's master, its FIXED status, its inputs on its cluster's
       tie net and each spare flop's clock on a leaf of core_clk's tree.
     - spare check, with a bad case for each rule (``make spare-check-bad``)
     - fixed; each bad case fails with its own message
   * - Y8
     - Three figures given for the first record run were wrong or unqualified: 112 is the number
       of scan endpoints that hold buffers delay, and the buffers are 126; the placed cell count
       holds the ten SRAMs; the 96.7% of mutants counts the second bench build, and the main
       bench alone, which binds at a release, caught 93.3%.
     - minor
     - The documents quote each figure as the report gives it.
     - ``runs/09-release-2.0.rst``
     - fixed
   * - Z1
     - A lookup's hits reach the used marks two cycles after the lookup, and the victim choice
       of a prefetch read the used marks alone. A prefetch of a set in the cycle after a lookup
       that hit a way of it for the first time in the block could take that way. In the used
       mark test, at cycle 31 a prefetch of tile (1, 5) took set 5 way 0, hit at cycle 30, where
       the rules take way 1. On the top-level bench's frames no prefetch does so.
     - minor
     - Release 2.1 takes the last lookup's registered hits into the victim choice of lookahead
       fills and prefetches alike, in place of the held marks, by a change in metal on release
       2.0's layout (*Oleron-EIS specification*, Fills and replacement). A prefetch in the cycle
       of the lookup itself still does not see its hits, which the rule now states.
     - used mark test (``make used-test``), the [[fault]] ``used_mark_window`` of the ECO's
       configuration
     - closed in release 2.1: the test fails on release 2.0's RTL and passes on the patched
       copy, and the fault is caught (``runs/10-release-2.1.rst``)
   * - Z2
     - The first build of the change tied every new load to the look registers' own outputs.
       ``look_want[14]`` then fed six spare inputs 110 um off past its own buffer, and 17 pins
       missed the 320 ps slew limit at SS, the worst ``spare_channel_1_0_ao21_0/B`` at 379 ps.
     - serious
     - A new load takes the copy of its net that a buffer repeats nearest to it (*Oleron-EIS
       specification*, Changes in metal).
     - electrical of the ECO's configuration
     - fixed; electrical passes 13 of 13
   * - Z3
     - The select nets of groups that held the select twice lost one input and were routed
       again below M4, and the inverter's new input loaded the demand register's own output, which
       starts the set select. ``write_way[0]``'s slack fell from 86.5 to 43.2 ps in the review's
       timing, where the record said no late net was touched.
     - minor
     - Such groups take a spare OR, so the select nets are not touched, and the inverter takes the
       demand register's output as its buffer repeats it.
     - ``make eco-paths``
     - fixed; +99.1 ps through the change at SS against release 2.0's +102.0 ps
   * - Z4
     - The frozen table's exceptions are whole nets, so a wire added on M5 to an excepted net
       passed both the exception script and the frozen check.
     - minor
     - The exception script fails on any statement added on a frozen layer, and ``make eco``
       stops on it and on exceptions that differ from the committed ones.
     - own bad case (``make test-checks``), ``make eco``
     - fixed; the bad case fails with its own message
   * - Z5
     - The used mark test accepted either way for a lookahead outside a stall, so a fix that
       spared the last lookup's hits only after a stall passed.
     - minor
     - The test holds a lookahead to the rule in every cycle and has a box of a lookahead in the
       cycle after a first hit of the C5 group.
     - used mark test, on that fix in a scratch copy
     - fixed; that fix fails at cycle 211
   * - Z6
     - After the change the tag array's control registers have 22 spare gates within 30 um, under
       the plan's 42, and the spare check passes with a loss line that no document stated.
     - minor
     - The specification states the check's rule after a change in metal, and the record and the
       integration notes give the figure; the next change near the tags must look further off.
     - spare check of the ECO's configuration
     - stated; the loss stands by design
   * - Z7
     - The ECO's configuration dropped release 2.0's three faults, although they apply to the
       patched copy.
     - minor
     - They are planted in the patched copy.
     - faults check of the ECO's configuration
     - fixed; 4 of 4 caught
   * - Z8
     - The record cited runs of six more bench tests that no target made, and a faults result that
       no run had made yet.
     - minor
     - ``make used-cost`` runs four of them too (``reset_core`` prints a read error line that the
       run's check takes for a failure, so it was left out), and the record cites the faults check
       of its record run.
     - ``make used-cost``, the record run
     - fixed
   * - AA1
     - The write port delay kept the write data registers within the port window but not within
       the registers' skew bound: the clock report read core_clk's skew at SS at 60.6 ps, with
       ``buffer_valid[3]`` at 244.3 ps and ``bank_wdata[847]`` at 304.9 ps, so ``make signoff``
       ended with its own checks failing after ``SIGNOFF PASS``.
     - serious
     - A gate whose delayed registers would lie more than 52 ps after the earliest register at
       SS keeps its clock, beside the port window.
     - ``make clock-report``, the record run
     - fixed; skew 59.4 ps at SS
   * - AA2
     - A clock gate held open passed every check: with the enable tied high the enable share
       count wrote 33.96% for bank 0 although the macro took 237,831 edges, 157,066 of them idle.
     - minor
     - The count fails on a clock edge without an access, gives the share of gated edges, runs
       among the own checks, and a fault holds the gate open.
     - ``make sram-shares``, ``sram_gate_open`` in the faults check, ``make test-checks``
     - fixed; faults 6 of 6
   * - AA3
     - The specification said that the eastern banks stop a few ps short and still meet hold at
       the tree stage, where banks 4 and 6 read -5.3 and -4.4 ps and 177 of the hold buffers on
       SRAM inputs sat on banks 4 to 7; it gave the register tree's mean at FF as about 150 ps,
       against 170.2 ps in the clock report.
     - minor
     - The specification gives the measured shortfalls and the mean.
     - ``runs/11-release-3.0.rst``
     - fixed
   * - AA4
     - The specification gave the routed hold margin as 5 ps, where the route script used 8 ps.
     - minor
     - The specification gives 8 ps and its reason.
     - the route script
     - fixed
   * - AA5
     - The spare plan's tag group still named ``held_mark``, which the used mark fix removed, and
       the specification's spare counts were release 2.0's.
     - minor
     - The group names ``hit_last``, which the victim choice now reads, and the counts are the
       new layout's.
     - ``make spare-check``
     - fixed
   * - AA6
     - The tree stage's log counted 272 write port delay buffers, where the layout held 138,
       since the buffers that the window check took back were still counted.
     - minor
     - The log counts the buffers that stay.
     - the tree stage's log
     - fixed
   * - AB1
     - A frame of W = 128, with WIDTH = 192 written after its tenth write burst and then an
       ORIENT_RESET: burst 128, the first chroma burst of block row 0, went to DST_Y + 256, inside
       luma block 4 and outside the frame. With the width written late the frame never ended, and
       a narrower width or a register reset before the ORIENT_RESET did the same. The writer read
       its block counts from the configuration copy, which every command reloads.
     - serious
     - The writer loads its column count at frame start, as the other units do, and the
       specification says that every unit loads the copy at frame start.
     - port test orient_width, fault ``orient_width``
     - fixed
   * - AB2
     - A reset of both domains, the core pin falling in the last 6 ns of a 30 ns register pulse,
       left STATUS at 0x10 (ABORTED) in 27 of 300 pulses: the register side left its reset with
       the core's busy level still high, then saw the core's reset as a core reset alone.
     - minor
     - The register side takes no abort for four reg_clk edges after its reset, and the
       interface gives which pairs of resets count as both.
     - port test both_resets, fault ``both_resets``
     - fixed
   * - AB3
     - STATUS read back to back after START: the first read with BUSY 0 had DONE 0 in two or
       three of every four frames, 3.7 to 6.5 reg_clk cycles after the last write response,
       because BUSY crossed on its own synchronizer while DONE waited for the event handshake.
     - serious
     - The core holds its busy level while an event is raised, pending or on its handshake
       (and AB5 masks it from DONE on).
     - port test busy_done, fault ``busy_done``
     - fixed
   * - AB4
     - ``make hold-trace`` held the layout to release 1.2's bounds (4,000 hold buffers, 1,000 on
       SRAM inputs), so a layout with 3,900, 990 of them on SRAM inputs, passed it and ``make
       signoff`` while the README gave 1,000 and 250 as met.
     - minor
     - The check fails above 1,000 in all, 250 on SRAM inputs and 1,500 on scan inputs, and a
       miss is listed in ``signoff/pending``.
     - ``make hold-trace`` among the own checks
     - fixed; 439 in all, 14 on SRAM inputs
   * - AB5
     - With AB3's first fix, BUSY fell 2 or 3 reg_clk edges after DONE, and ``irq`` one edge after
       it. A master that polls ``irq`` and then reads STATUS at once, as the locked testbench's
       register master can, reads 0x03 where the bench expects 0x02 whenever the busy level's
       synchronizer takes its third edge, and a START written then is refused with OVERRUN.
     - minor
     - The register side masks the core's busy level from the edge that sets DONE, so BUSY
       falls with DONE, before ``irq``.
     - port test busy_done (BUSY and DONE in the same read)
     - fixed
   * - AB6
     - The busy_done case ended every frame of one width at the same phase of reg_clk, within one
       core cycle, so a design whose busy level dropped for one core cycle after the DONE edge
       passed it.
     - minor
     - The case holds each frame's last write response to a window that moves by 0.4 ns from
       frame to frame across two reg_clk periods, besides a latency drawn for every response.
     - port test busy_done
     - fixed
   * - AB7
     - The busy_done case printed the edges from DONE to BUSY low and never checked them: a
       design that held BUSY 40 edges longer passed.
     - minor
     - The case fails on a read that shows the frame's DONE with BUSY set.
     - port test busy_done
     - fixed
   * - AB8
     - The orient_width case checked only the write addresses, so a fill unit, tile cache or
       mapper that read the width from the configuration copy in mid-frame passed it, with other
       read addresses and output data.
     - minor
     - The case compares the frame's read addresses and a digest of its write data with a run of
       the same frame without the mid-frame writes.
     - port test orient_width
     - fixed
   * - AB9
     - The interface put the core's take of a command at its third edge after the write, where a
       synchronizer that resolves late and the crossing's bound allow the fifth, and said that a
       frame takes the matrix register when the core takes the command, where the mapper loads
       it two core cycles later.
     - minor
     - The interface gives the third to fifth edge and the two cycles.
     - *Oleron-EIS interface*, Commands and Requests that meet
     - fixed
   * - AB10
     - The SS model's setup constraint at ``src_axi_rvalid`` was 8.1 ps tighter than the block's
       own timing: the worst path ends in an AO33 whose inputs carry a carry and its inverse,
       and the model writer counted the penalty of inputs switching together again there.
     - minor
     - The model session and the block side of the check time a gate's joined inputs one by
       one, as the sign-off's timing does.
     - ``make check-views``
     - fixed; 0.41 ps at SS
   * - AB11
     - The SS model's setup constraint at ``dst_axi_wready`` was 6.7 ps looser than the block's:
       the model writer leaves out the kit's FAx1 arcs from CON to SN, which the block's worst
       path to that port took on one layout; a test block of one adder read 14.5 ps.
     - minor
     - None in the writer. The final layout's models were compared at every timed port by hand,
       and the integration notes tell the chip team.
     - ``make check-views`` at 16 ports, ``view-model-arcs`` in ``signoff/pending``
     - open; no port of the final layout takes such an arc
   * - AC1
     - STATUS read back to back through a core reset in mid-frame: the first read with BUSY 0
       showed ABORTED clear in about half of the resets, three to four reg_clk cycles after the
       core pin fell, and the next read showed ABORTED. BUSY followed the core's busy level,
       which crosses with the core's reset state, while ABORTED was set one edge after the
       register side decided the abort.
     - minor
     - BUSY is held for the cycle in which the abort is decided, so it falls at the edge that
       sets ABORTED. Release 3.3 makes this mend and AC2's in metal on release 3.1's block
       (``eco/busy_abort``).
     - port test busy_abort, fault ``busy_abort``; on the layout, ``make eco-compare`` and the
       sign-off's equiv and rtl checks
     - fixed
   * - AC2
     - With AC1's first mend, a core reset whose pin fell 0 to 4 core cycles after the core
       raised DONE's event showed STATUS 0x03 in one read (DONE with BUSY) and 0x12 in the next:
       the abort was decided from the busy level of the cycle before DONE, and held BUSY for one
       more edge.
     - minor
     - A core reset that the register side sees once DONE is set sets no abort, and the
       interface gives the order of a core reset against DONE.
     - port test busy_abort, fault ``abort_after_done``
     - fixed
   * - AC3
     - The busy_abort case reset the core only in mid-frame, so a design that raised BUSY for one
       edge on a core reset with no command, or that lost a START to a core reset in its
       handshake without ABORTED, passed it; one of its checks could not fail.
     - minor
     - The case also resets the core around a frame's end, across a START's handshake and with
       no command, and checks the value of every reg_clk edge.
     - port test busy_abort
     - fixed

The cost of the block rows around a source pole is not bounded by either review. The
workload rotation (10 degrees of pitch) puts each source pole near latitude 80
degrees in the output, where footprints span many tile columns and most reads are
split or miss. The workload run measures it and prints the cycles of the first two
and last two block rows. Before T1 to T3 these rows took 63% of the 541,710 cycles
and the figure was 1,275. At 6 lanes they now take 33% of the 234,528 cycles, the
middle block rows run at about 3.3 samples a cycle, the source is read at 3.72 bytes
a sample against the 3.3 estimated at unit scale, and the figure is 2,947 samples
per 1,000 cycles. No analysis bounds the cost for other rotations.
