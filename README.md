# Oleron-EIS

Oleron-EIS is the 360-degree video stabilization and rerotation engine of an action-camera
SoC. It integrates a gyro stream into an orientation, smooths it with a clamped path filter,
and once a frame re-renders the equirectangular P010 source under the correction rotation:
a grid mapper maps the output back into the source on a 32-sample grid, a tile cache of eight
SRAM banks holds the source, and six output lanes interpolate bilinearly. The block is one flat
ASAP7 partition, `oleron`, with ten 256x128 SRAMs, each clocked through its own clock gate only
in the cycles that access it, and 1,154 spare cells, three of them taken by a mend in metal, closed at 1.0625 GHz (941 ps) at the SS
corner with 5% OCV.

![Floorplan of the routed block](doc/layout.png)

The picture shows the routed block without its wires: the ten SRAMs (dark grey) along the
north edge, the cells of the fill unit (red-orange), the tile cache tags and prefetcher
(amber), the tile cache datapath with the bank read register and gathers (navy), the six
lanes (steel blue), the mapper and sequencer (teal), the orientation filter (green), the
writer (rose) and the register port (purple), other cells in light grey, the spare cell
clusters framed in magenta, the SRAM clock gates at the tops of the channels (green), the SRAM
clock branch's buffers and the write port's delay buffers (cyan), and the signal pins on the
south and west edges (red). It is
drawn by `make picture` from the final DEF, with the placement's congestion estimate beside it
([doc/congestion.png](doc/congestion.png)).

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst);
the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views and the pin order file
([doc/pin_order.tsv](doc/pin_order.tsv)), are [doc/integration.rst](doc/integration.rst). Runs
are recorded in [runs/](runs/).

The block is one flat level with no hardened partition, so there is no hierarchy whose flat
timing would need to be joined, and the IR-drop limit is the block's alone. The kit's SRAM
has a typical-only Liberty view and a LEF abstract with no layout. Every figure that rests on
it is an estimate: the timing of paths that start or end at an SRAM, the SRAM share of the
power (49.3 of 69.7 mW) and the SRAM clock arrivals.

## Release 3.3

Release 3.3 is release 3.2's RTL on release 3.1's routed block. Release 3.2's layout, built again
from RTL, was worse than release 3.1's on both targets that the project lists as missed: core_clk's
mean insertion delay (280.2 against 275.1 ps at SS) and the SRAM clocks' hold targets (W5). Release
3.3 therefore makes release 3.2's mend of the register side in metal on release 3.1's block: three
spare gates of the register port's cluster and the pins of three gates change, ten nets are routed
again on M2 to M4, and every cell, the clock tree and every wire on M5 and above stay release
3.1's. `make eco` rebuilds release 3.1's block from its own commit, `076182c`, and applies the
change table, [eco/busy_abort/change.tsv](eco/busy_abort/change.tsv), described in
[eco/busy_abort/README.rst](eco/busy_abort/README.rst). The record is
[runs/14-release-3.3.rst](runs/14-release-3.3.rst), and the picture of the change is
[doc/eco_busy_abort.png](doc/eco_busy_abort.png).

| target of release 3.3 | bound | release 3.1 | release 3.2 | release 3.3 | |
|---|---|---|---|---|---|
| release 3.2's RTL, unchanged, on the released layout | netlist proved equal to `rtl/` | | | `rtl/` at `09770cf`; equiv and rtl pass; `make eco-compare` finds no difference and finds the three changed registers on release 3.1's netlist | met |
| a metal-only change | frozen passes | | | frozen 17 of 17: no cell added, removed, resized or moved, 10 nets routed again, no wire changed on V4 or above | met |
| core_clk mean insertion at SS (clock report) | at most 275.1 ps, the best reached (bound 270 ps) | 275.1 ps | 280.2 ps | 275.1 ps, skew 51.6 ps | met; the bound of 270 ps stays missed |
| W5: each SRAM clock no further from its hold target at the tree stage than on release 3.1 | banks 4 to 7: 6.9, 11.9, 6.2, 2.6 ps short | as bound | banks 0, 1: 1.8, 0.5 ps; banks 4 to 7: 9.5, 11.6, 12.0, 7.8 ps | release 3.1's tree: as bound | met; W5 itself stays missed |
| hold buffers in all, on SRAM inputs, on scan inputs (`make hold-trace`) | at most 1,000, 250, 1,500 | 439, 14, 155 | 406, 17, 203 | 439, 14, 155 | met |
| setup in both modes at SS, TT and FF; hold at FF | met, at SS at least +30 ps; hold at least 0 | +50.1 ps; +2.5 ps | +47.5 ps; +5.2 ps | +50.1 ps; +2.6 ps | met |
| bench on the RTL and both netlists, port test, faults | pass; each fault caught | | 16 of 16, 24 of 24; faults 11 of 11 | 16 of 16, 24 of 24, port test passes; faults 11 of 11 | met |
| power on the workload at TT (estimate) | at most 75.0 mW | 69.74 mW | 69.98 mW | 69.74 mW | met |
| IR drop, SLVT share, slices within 2 um | 2%, 25%, 95% | 1.14%, 3.6%, 100% | 1.10%, 6.0%, 100% | 1.14%, 3.6%, 100% | met |
| spares: count, farthest register, fewest near a control register | 600 to 1,200; 30 um; 42, less what a change takes | 1,154; 26.4 um; 42 | 1,108; 26.8 um; 42 | 1,154, 3 of them taken; 26.4 um; 39 at the register side, the change's loss | met |
| hand-off models against the block (`make check-views`) | within 5 ps at all 498 interface ports | 0.41 ps at 16 ports | 0.56 ps | 0.58 ps (SS), 0.42 ps (TT), 0.25 ps (FF) | met |
| abstract pins and size, `doc/pin_order.tsv` | equal to release 3.1's | | not compared | 529 pins and the size equal release 3.1's rebuilt abstract (`make pin-compare`); the pin order file unchanged | met |
| SIGNOFF PASS at the release bars, own checks | pass | passes; own checks all but the clock report | passes; own checks all but the clock report | `SIGNOFF PASS oleron: 30 passed`, record 30 of 30; own checks all pass but the clock report | met (sign-off command); missed (own checks) |

The released layout is as good as the best reached on both missed targets, and no better: the
feed buffer's stage keeps core_clk's mean insertion 5.1 ps over its bound, and the SRAM spine
still reaches banks 4 to 7 late. Both stay in `signoff/pending` (`clock-insertion`,
`sram-clock-targets`) with their causes.

## Targets and results

The specification's targets, with release 3.3's figures from its record run; where release 3.2's
differ they follow in parentheses.

| target | specification | measured | check |
|---|---|---|---|
| setup | core_clk 941 ps, reg_clk 5 ns at SS with 5% OCV | met in both modes at SS, TT and FF; worst +50.1 ps (func, SS; +47.5 ps) | slack |
| hold | met at FF with 8 ps uncertainty | met in both modes; worst +2.6 ps (FF; +5.2 ps) | slack |
| uncertainty, derates, port budgets | 28 / 150 / 8 ps, 5% OCV, AXI 330 ps, gyro 420 ps, register port 2.5 ns | sdc, clocks, constrained and exceptions pass; port register skew 33.1 ps at SS, 23.7 ps at FF (33.7, 21.3 ps), the write data registers of banks 1 to 7 being clocked later | sign-off |
| throughput | 2,500 samples per 1,000 cycles (8K60) | 2,948 | goals (bench workload) |
| lane latency | at most 14 cycles on a hit | at most 12 cycles for a group that hits with one bank read and no stall | second bench build, workload run |
| lanes and size | 6 to 10 lanes, about 50,000 placed cells | 6 lanes; 67,725 synthesized from `rtl/`; release 3.1's block, placed from its own 67,912, has 73,839 placed cells with its 1,154 spares, 11,814 um2 (72,603 without the spares, 11,803 um2 with them) | size, placement |
| SLVT share | at most 25% of cells | 3.6% (6.0%) | own check (vt-mix) |
| starting utilization | 52% | 52.5% of the synthesized cells (core 272.484 x 169.29 um); 56.4% after routing | placement, own check |
| outline | fixed at RTL freeze: 47,320 to 47,330 um2, aspect 1.595 to 1.605 | 275.184 x 171.99 um, 47,329 um2, 1.600 | goals |
| static IR drop | at most 2% per rail, 4 mW a macro | VDD 0.99%, VSS 1.14% (0.90%, 1.10%) | ir |
| slice placement | 95% of slice registers within 2 um after routing | 100% (1,876 of 1,876) | own check (slice figure) |
| scan | 12 balanced chains, clock gating throughout | 1,177 or 1,178 flops a chain, stitched in the tree's leaf order, shift simulation passes | own check (scan-sim) |
| reset state | no control output unknown after reset | none unknown over 1,499 samples of 10 outputs | own check (xcheck) |
| clock tree | registers near the mean at ports | core_clk skew 51.6 ps, mean insertion 275.1 ps at SS and 174.8 ps at FF (own clock report; 48.8, 280.2 and 176.2 ps), over its bound of 270 ps; registers' mean arrival 258.1 ps at SS (sign-off; 261.4 ps); SRAM clocks 189.4 to 218.8 ps at SS and 126.2 to 145.3 ps at FF, behind their gates | clocks, own clock report |
| DRC, LVS | no class of error beyond a stock block's | drc passes (SRAMs as black boxes from their LEF pins), lvs passes | drc, lvs |
| routing, grid, placement, macros | clean | pass; antenna: the kit has no rules | sign-off |
| equivalence, crossings, structure | netlist equal to the RTL | equiv, rtl, crossings and structure pass; frozen passes against release 3.1's final DEF | sign-off |
| electrical, power | slew, capacitance, fanout, port buffers | electrical passes; 69.74 mW on the workload at TT (estimate; 69.98 mW) | electrical, power |
| coverage | 90% of lines and branches | 99.6% and 99.4% (the main bench alone gives the same) | coverage |
| mutants | 85% of 30, 70% of 20 in control | main bench alone: 93.3% (28 of 30), 95% (19 of 20); with the second bench build 96.7% (29 of 30) | mutants |
| gate-level simulation | every run on both netlists | 24 of 24 | gatesim |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back; models within 0.58 ps (SS), 0.42 ps (TT) and 0.25 ps (FF) of the block at all 498 interface ports | own check (check-views) |

## Status

Release 3.3 passes the sign-off command, but it is not signed off, since one of the project's
own checks fails: the clock report reads core_clk's mean insertion delay at SS at 275.1 ps, over
its bound of 270 ps (`clock-insertion` in `signoff/pending`). Every other own check passes.
Release 3.3 is the commit that adds this paragraph, and its figures come from commit `041f438`,
the commits after it changing only documents. `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8` on a clean clone of `041f438`, with an empty build folder, took 49 minutes (release
3.1's block rebuilt from `076182c`, the change, and the sign-off) and ended `SIGNOFF PASS oleron:
30 passed`, with the record check passing (30 of 30 figures within 2% of `runs/signoff.csv`,
written by the record run of `3c15f73`, whose layout it is) and every own check but the clock
report passing. Its final DEF is byte for byte that of the record run. `make ci` (through `.ci/run`) passed
on a clean clone of `041f438` with an empty HOME and no environment but PATH in 7 minutes 45
seconds.
The RTL is frozen at `09770cf`, and the released layout is release 3.1's routed block, rebuilt
from `076182c`, with the change of `eco/busy_abort` in metal. The flow in `flow/` builds a layout
of `rtl/` from synthesis (`make finish`), which CI runs through placement; its clock tree and spare
steps are newer than the released block's, and no release takes that layout.

Release 3.2 and release 3.1 were not signed off either, on the same own check (280.2 and 275.1
ps); release 3.0 was signed off in its own release.

Four items stand in `signoff/pending` as the project's own rows, which the sign-off command
does not judge. The SRAM clocks of banks 4 to 7 stop 6.9, 11.9, 6.2 and 2.6 ps short of their
hold target at the tree stage (W5 in the review table), while the hold buffers on SRAM inputs are
within their bound (14 of 250). core_clk's mean insertion delay misses its bound, as above; both
are release 3.1's figures, the best reached. The timing model writer leaves out the kit's full
adder arcs from CON to SN, so a port whose worst setup path takes one would get a model too loose;
the model check compares every interface port and finds none on the final layout
(`view-model-arcs`, tried again for this release with the same tool version). The locked
testbench's bank monitor follows the read port on bank 0's clock pin, which the gate stops
whenever bank 0 is idle, so the second bench build, which only coverage and the mutants count,
runs the project's copy of that monitor clocked from the bench's core clock; the locked
monitor stays in `tb/` unchanged. Not checked: the port test and the gates' tests run only in
the simulator that runs the project's own checks, and on the RTL, not on the changed netlist,
which the sign-off command proves equal to it and runs the bench on; the port test leaves out a
core pin that falls 5 to 30 ns after the register pin rises, both resets with the core pin
falling first, a register reset together with a core reset inside a START's handshake, an RD_ERR
or WR_ERR crossing that meets a core reset, metastable synchronizer outcomes, and the matrix that
an ORIENT_RESET sets in mid-frame; `make eco-compare` rests on random patterns, and the proof is
the sign-off command's; with the gate, a macro's read data holds its last word after an idle
cycle where the bench's SRAM model makes it unknown, so the bench can no longer catch a read of
it there; the `scan_en` change at the gates' test enables and a capture cycle that pulses both
clocks are timed in no mode (the integration notes give the test program's rule); no chip-level
run has used the views; a prefetch in the cycle of a lookup still cannot see that lookup's hits,
which the specification states and the workload run shows once.

## History

### Release 3.2

Release 3.2 was the block built again from RTL with one mend at the register port. After a core
reset in mid-frame, STATUS could show BUSY low with ABORTED clear for one reg_clk cycle; ABORTED
is now set at the edge at which BUSY falls, and a core reset that the register side sees once
DONE is set leaves DONE alone. The port test's busy_abort case (`make port-test`) fails on
release 3.1's RTL and on the first mend, and passes now. The register tree's root buffer stands
half way along its trunk, a control register that the tree's legalization moves out of reach of
its spares gets a cluster of its own, and the model check compares every interface port. The
record is [runs/13-release-3.2.rst](runs/13-release-3.2.rst), and the faults and the review of the
mend are AC1 to AC3 in the review table.

| target of release 3.2 | bound | release 3.1 | release 3.2 | |
|---|---|---|---|---|
| port test: BUSY against ABORTED after a core reset | fails on release 3.1's RTL, passes; each fault caught | no test | fails on release 3.1's RTL and the first mend, passes at six and eight lanes; faults 11 of 11 | met |
| `signoff lock`, bench on the RTL and both netlists | pass | pass | lock passes, bench 16 of 16, gatesim 24 of 24 | met |
| bench cycles, prefetched tiles checked, samples per 1,000 cycles | equal to release 3.1's | 234,463; 5,027; 2,948 | 234,462; 5,027; 2,948 | met |
| setup in both modes at SS, TT and FF; hold at FF | met, at SS at least +30 ps; hold at least 0 | +50.1 ps; +2.5 ps | +47.5 ps; +5.2 ps | met |
| hold buffers in all, on SRAM inputs, on scan inputs (`make hold-trace`) | at most 1,000, 250, 1,500 | 439, 14, 155 | 406, 17, 203 | met |
| W5: each SRAM clock at its hold target at FF at the tree stage | every one | banks 4 to 7 2.6 to 11.9 ps short | banks 4 to 7 7.8 to 12.0 ps short, banks 0 and 1 1.8 and 0.5 ps | missed |
| core_clk mean insertion, skew at SS (clock report) | at most 270 ps, 60 ps | 275.1 ps, 51.6 ps | 280.2 ps, 48.8 ps | missed (insertion) |
| power on the workload at TT (estimate) | at most 75.0 mW | 69.74 mW | 69.98 mW | met |
| placed cells without the spares | at most 73,500 | 72,695 | 72,603 | met |
| IR drop, SLVT share, slices within 2 um | 2%, 25%, 95% | 1.14%, 3.6%, 100% | 1.10%, 6.0%, 100% | met |
| spares: count, farthest register, fewest near a control register | 600 to 1,200; 30 um; 42 | 1,154; 26.4 um; 42 | 1,108; 26.8 um; 42 | met |
| hand-off models against the block (`make check-views`) | within 5 ps | 0.41 ps at 16 ports | 0.56 ps (SS), 0.43 ps (TT), 0.36 ps (FF) at all 498 interface ports | met |
| SIGNOFF PASS at the release bars, own checks | pass | passes; own checks all but the clock report | `SIGNOFF PASS oleron: 29 passed`, record 30 of 30; own checks all pass but the clock report | met (sign-off command); missed (own checks) |

The insertion miss is the feed buffer's stage, which keeps the SRAM inputs' hold buffers at 17
of 250; the root buffer half way along the trunk took 7.2 ps off it, and five other tree forms,
listed in the record and in `signoff/pending` as `clock-insertion`, gained nothing.
Release 3.3 keeps release 3.2's RTL but not its layout, which was worse than release 3.1's on
both missed targets.

### Release 3.1

Release 3.1 is the block built again from RTL with four mends, each seen at the ports. A frame
keeps the width captured at its START when an ORIENT_RESET in mid-frame reloads the core's
configuration copy (release 3.0's writer read the copy and sent bursts outside the frame). A
reset of both domains leaves STATUS at 0 when the core pin falls just before or after the
register pin rises. BUSY falls at the reg_clk edge that sets DONE, after the frame's other
events, where release 3.0 could show BUSY low with DONE clear. A port test (`make port-test`)
fails on each fault and passes on the mends, and the interface gives the new rules. The hold
buffer check now holds the layout to the release's bounds, and the register tree hangs one
buffer below the clock pin, so its registers stand a stage after the SRAM branch: the hold
buffers on SRAM inputs fall from 586 to 14 on the new placement, at the cost of 5.1 ps over the
bound on core_clk's mean insertion delay. The record is
[runs/12-release-3.1.rst](runs/12-release-3.1.rst), and the faults and the review of the mends
are AB1 to AB9 in the review table.

| target of release 3.1 | bound | release 3.0 | release 3.1 | |
|---|---|---|---|---|
| port test: ORIENT_RESET width, both resets, BUSY against DONE | fails on release 3.0's RTL, passes; each fault caught | no test | fails on release 3.0's RTL in all three cases, passes at six and eight lanes; faults 9 of 9 | met |
| `signoff lock`, bench on the RTL and both netlists, mark and used mark tests | pass | pass | lock passes, bench 16 of 16, gatesim 24 of 24, both tests pass | met |
| bench cycles, prefetched tiles checked, samples per 1,000 cycles | equal to release 3.0's | 234,463; 5,027; 2,948 | 234,463; 5,027; 2,948 | met |
| setup in both modes at SS, TT and FF; hold at FF | met, at SS at least +30 ps; hold at least 0 | +35.2 ps; +3.1 ps | +50.1 ps; +2.5 ps | met |
| hold buffers in all, on SRAM inputs, on scan inputs (`make hold-trace`) | at most 1,000, 250, 1,500 | 637, 227, 194 | 439, 14, 155 | met |
| W5: each SRAM clock at its hold target at FF at the tree stage | every one | banks 0, 1 and the rotation cache | banks 0 to 3 and the rotation cache; banks 4 to 7 2.6 to 11.9 ps short | missed |
| core_clk mean insertion, skew at SS (clock report) | at most 270 ps, 60 ps | 266.5 ps, 59.4 ps | 275.1 ps, 51.6 ps | missed (insertion) |
| power on the workload at TT (estimate) | at most 75.0 mW | 70.15 mW | 69.74 mW | met |
| placed cells without the spares | at most 73,500 | 73,063 | 72,695 | met |
| IR drop, SLVT share, slices within 2 um | 2%, 25%, 95% | 1.05%, 6.5%, 100% | 1.14%, 3.6%, 100% | met |
| hand-off models against the block (`make check-views`) | within 5 ps at 16 ports | 0.5 ps | 0.41 ps (SS), 0.32 ps (TT), 0.24 ps (FF) | met |
| `doc/pin_order.tsv`, abstract pins and size | unchanged, equal to release 3.0's | | unchanged; 529 pins and the size equal | met |
| SIGNOFF PASS at the release bars, own checks | pass | pass | `SIGNOFF PASS oleron: 29 passed`, record 30 of 30; own checks all pass but the clock report | met (sign-off command); missed (own checks) |

The register tree's feed buffer is the trade behind the insertion miss. Without it, on the new
placement, the register tree came out about 10 ps faster against an SRAM branch that did not
change, and 586 of 971 hold buffers stood on SRAM inputs, against the bound of 250. With it the
mean insertion at SS is 275.1 ps against 255.0 ps, and the port budgets, which follow the tree,
lose nothing. The miss stands in `signoff/pending` as `clock-insertion`.
On the new layouts the timing model writer also showed two faults, one of which
(`view-model-arcs`) has no setting; the final layout's models were compared at every timed
port by hand and agree within 0.58 ps.

### Release 3.0

Release 3.0 is the block built again from new RTL, frozen at `9274d73`. Each SRAM is clocked
through its own kit clock gate, enabled by the macro's own chip enable, so a macro's clock pin,
which the SRAM's Liberty view charges on every edge, runs only in the cycles that read or write
the macro: 34% of the workload's cycles for a bank and 0.43% for a rotation cache macro
(`make sram-shares`). Power on the workload falls from 91.28 to 70.15 mW, against 70.49 mW
predicted from those shares. The RTL also holds release 2.1's used mark fix, which that release
had made in metal. Nothing changes at the ports, and the workload's cycles, fills and samples per
1,000 cycles equal release 2.1's. The SRAM clock branch is built again around the gates, and the
write port of a bank that the branch reaches late is clocked later, so the hold buffers on SRAM
inputs fall from 556 to 227. The record is [runs/11-release-3.0.rst](runs/11-release-3.0.rst),
and the review of the release is AA1 to AA6 in the review table.

| target of release 3.0 | bound | release 2.1 | release 3.0 | |
|---|---|---|---|---|
| `signoff lock`, bench on the RTL and both netlists, mark and used mark tests on `rtl/`, faults | pass; every fault caught | pass; faults 4 of 4 | lock passes, bench 16 of 16, gatesim 24 of 24, both tests pass, faults 6 of 6 (the gate enabled late and the gate held open among them) | met |
| power on the workload at TT (estimate) | at most 75.0 mW; each bank at most 1.5 mW, each rotation cache macro 0.3 mW | 91.28 mW; 3.01 to 3.02 mW a bank | 70.15 mW: 40 mW fixed, 9.28 mW of the macros' own (1.11 to 1.14 mW a bank, 0.14 mW a rotation cache macro), 0.05 mW of gates, 7.85 mW of clock network, 7.29 mW of registers, 5.67 mW of other logic | met |
| setup in both modes at SS, TT and FF; hold at FF | met, at SS at least +30 ps; hold at least 0 | +38.6 ps; +1.5 ps | +35.2 ps; +3.1 ps (func and shift) | met |
| W5: each SRAM clock at its hold target at FF | every one | banks 0, 1 and the rotation cache at it | banks 0, 1 and the rotation cache at it; banks 2 to 7 4.8 to 17.3 ps short | missed |
| hold buffers, on SRAM inputs (`make hold-trace`) | at most 1,000, 250 | 819, 556 | 637, 227 | met |
| placed cells without the spares | at most 73,500 | 73,105 | 73,063 | met |
| core_clk mean insertion, skew at SS (clock report) | at most 270 ps, 60 ps | 255.1 ps, 37.3 ps | 266.5 ps, 59.4 ps | met |
| IR drop, SLVT share, slices within 2 um | 2%, 25%, 95% | 1.36%, 7.2%, 100% | 1.05%, 6.5%, 100% | met |
| scan | 12 balanced chains, shift simulation | pass | 1,176 or 1,177 flops a chain, shift simulation passes | met |
| spares | 600 to 1,200; every register within 30 um of a full cluster; 200 gates near the walk marks; 42 near every control register | 1,154; 26.6 um; 221; 22 near the tags after the change | 1,108 in 42 clusters; 26.8 um; 221; at least 42 | met |
| `doc/pin_order.tsv`, abstract pins and size | unchanged; equal to release 2.1's (`make pin-compare`) | | unchanged; 529 pins and the size equal to release 2.1's abstract, built from `feaedea` | met |
| SIGNOFF PASS at the release bars, own checks | pass | pass | `SIGNOFF PASS oleron: 29 passed`, record 30 of 30, own checks exit 0 | met |

W5 stays open after three attempts, each recorded: the gates on release 2.0's branch, eight
branch forms with the trunk fed side by side from its own root, and the write port clocked later
within the port window and the skew bound. The tops of the channels of banks 2 to 7 are 260 to
370 um from the west clock pin, and the write data registers take the read port's data, so they
can move only a few tens of ps from the mean.

### Release 2.1

Release 2.1 is release 2.0's routed block with a fix of the tag array's victim choice made in
metal alone, on spare cells that release 2.0 placed. A lookup's hits reach the used marks two
cycles after the lookup, so a prefetch in the cycle after a lookup could take a way that the
lookup had just hit for the first time in the block (Z1 in the review table). The fix makes the
victim choice read the last lookup's registered hits for prefetches as well as lookahead fills.
The used mark test (`make used-test`) shows the fault on release 2.0's RTL at cycle 31 and
passes on the patched RTL. On the top-level testbench's frames no prefetch takes such a way, so
the fix changes no count, fill or cycle there (`make used-cost`). Where the fault shows, it
costs a tile fetched again and a stall, never wrong data.

`rtl/` stayed release 2.0's, so its `make signoff` still built release 2.0's final DEF. The fix
was a patch (`eco/used_mark/rtl.patch`) that make applied to a copy, and the change in metal a
committed change table (`eco/used_mark/change.tsv`) that `eco/used_mark/eco.tcl` applied to
release 2.0's final DEF. From release 3.0 the fix is in the RTL, and release 2.1 is rebuilt from
its own commit, `feaedea` (`eco/used_mark/README.rst`). It moves 213 pins of 33 spare ORs, 28 select gates and one inverter.
The 184 nets whose pins moved are routed again in a scratch database that holds every other net
fixed, with new wires on M2 to M4 alone, and spliced into the start's DEF. 33 of them had wires on
M5 to M7, which went when they were routed again below. The ECO has its own sign-off
configuration, `signoff/oleron-eco.toml`, with a [frozen] table. The record is
[runs/10-release-2.1.rst](runs/10-release-2.1.rst), with the picture of the change
([doc/eco_used_mark.png](doc/eco_used_mark.png)), and the review of the change is Z2 to Z8 in
the review table.

| target of release 2.1 | bound | release 2.0 | release 2.1 | |
|---|---|---|---|---|
| the test | fails on release 2.0's RTL with a trace, passes on the patched RTL; fault caught | no test | fails at cycle 31, passes; faults 4 of 4 | met |
| `signoff lock`, bench on the patched RTL, gatesim on the ECO's netlists | pass | | lock passes, bench 16 of 16, gatesim 24 of 24 | met |
| equivalence probe | names only victim choice points | | `write_way[0]`, `write_way[1]`, `write_valid`, and the 64 held marks removed | met |
| [frozen] base layers, ports, pins, pin order, outline, clock tree | pass | | 18 of 18 items | met |
| cells added, removed, moved, resized | 0, 0, 0, 0 | | 0, 0, 0, 0 | met |
| nets rerouted | at most 1,000 | | 184 | met |
| spare cells used | as few as the change needs, each listed | | 33, listed in the record | met |
| layers changed | M1 to M4 and their vias, or the reason | | new wires on M2 to M4 alone; 33 nets lost wires on M5 to M7 when routed again, named in `signoff/oleron-eco-except.toml` | met, with the reason |
| setup, both modes, SS, TT and FF | met; at SS not below +30 ps | +38.6 ps | +38.6 ps | met |
| hold at FF, both modes | not below 0 | +1.5, +0.3 ps | +1.5, +0.1 ps | met |
| power on the workload at TT (estimate) | at most 91.4 mW | 91.27 mW | 91.28 mW | met |
| IR drop, SLVT share, slices within 2 um | 2%, 25%, 95% | 1.36%, 7.2%, 100% | 1.36%, 7.2%, 100% | met |
| core_clk mean insertion, skew at SS (clock report) | within 1 ps of release 2.0's | 255.1, 37.4 ps | 255.1, 37.3 ps | met |
| `doc/pin_order.tsv`, abstract pins and size | byte-equal; equal by `make pin-compare-eco` | | unchanged; 529 pins and the size equal | met |
| release 2.0's final DEF from `make signoff` | byte for byte that of release 2.0's release run | | byte for byte that of release 2.0's release run | met |
| SIGNOFF PASS at the release bars, both configurations, own checks | pass | | `SIGNOFF PASS oleron: 29 passed`, `SIGNOFF PASS oleron-eco: 30 passed`, own checks of both exit 0 | met |

The change took most of the spares beside the tag array: its control registers now have 22
spare gates within 30 um, under the 42 of release 2.0's plan, and the spare check prints that
loss. Release 2.0's power miss (91.27 mW against the specification's 90.9 mW) and the SRAM clock
row W5 stay open as they were, since the change touches neither the clock tree nor the power.

### Release 2.0

Release 2.0 is the block built again from new RTL, frozen at `8f6a3fc`. The RTL holds release
1.3's walk mark fix (V3 in the review table) and a fix of X2: a way that a prefetch finds
present now counts as marked in the next cycle's victim choice, while its mark is still on its
way, so a prefetch of the same set right after the find leaves it. The prefetch mark test
(`make mark-test`) shows X2 on release 1.3's RTL and passes on release 2.0's. Both fixes change
only which tiles the source read port fetches, and no output data. Spare cells are placed by
design so that a later fix of control logic can be made in metal alone: 1,154 cells in 44
clusters, inserted after global placement with their inputs tied and their outputs open. The
outline, pins, pin order, constraints, flow, register tree, SRAM spine and hold repair are
release 1.2's. The record is [runs/09-release-2.0.rst](runs/09-release-2.0.rst), and the
review of the release is Y1 to Y8 in the review table.

Release 1.3 was release 1.2's layout with the walk mark fix brought in by a functional ECO.
Its patches now stand in the RTL and the bench, `eco/walk_mark/` stays as its record, and it is
rebuilt from its own commit, `2d78da8`, by `make signoff` (which then needs the Python package
z3-solver).

| target of release 2.0 | bound | release 1.3 | release 2.0 | |
|---|---|---|---|---|
| `signoff lock`, bench on the RTL and both netlists | pass | pass | lock passes, bench 16 of 16, gatesim 24 of 24 | met |
| X2's test, faults | fails on release 1.3's RTL, passes now; faults caught | no test | fails at cycle 196 on release 1.3's RTL, passes; faults 3 of 3 | met |
| setup, met in both modes at SS, TT and FF | at SS within 10 ps of +42.6 ps or better | +42.6 ps | +38.6 ps | met |
| hold at FF, both modes | not below 0 | +1.1 ps | +1.5 ps (func), +0.3 ps (shift) | met |
| spare cells | 600 to 1,200 | 0 | 1,154 in 44 clusters | met |
| every register within 30 um of a full cluster | every one | none | farthest 26.6 um | met |
| gates within 30 um of the walk marks | at least 200 | none | at least 221 at every walk mark, 142 of them AND-OR | met |
| placed cells without the spares | at most 73,500 | 72,867 | 73,105 | met |
| hold buffers | at most 1,000 | 830 | 819 | met |
| power on the workload at TT (estimate) | at most 90.9 mW | 90.70 mW | 91.27 mW | missed |
| core_clk mean insertion, skew at SS (clock report) | at most 270 ps, 60 ps | 249.2 ps, 29.2 ps | 255.1 ps, 37.4 ps | met |
| IR drop, SLVT share, slices within 2 um | 2%, 25%, 95% | 1.36%, 4.8%, 100% | 1.36%, 7.2%, 100% | met |
| outline, pins, pin order | as release 1.3 | | `doc/pin_order.tsv` unchanged; abstract's pins and size equal (`make pin-compare`) | met |
| SIGNOFF PASS at the release bars, own checks passing | pass | pass | SIGNOFF PASS, 29 passed, own checks exit 0 | met |

Power misses its target by 0.37 mW. The clock network takes 7.98 mW against release 1.3's
7.62, because the tree builder, with release 1.2's settings, puts 586 buffers on release 2.0's
placement against 464 on release 1.2's. A build without spares had 614, and the spares
themselves take 0.035 mW. A pinned leaf slew aim, smaller leaf buffers, a tree built without
timing and a skew bound were tried (the record), and none gave a smaller tree on both
placements without breaking another target, so the tree step stayed release 1.2's and the
miss stands in `signoff/pending` as `workload-power`.

The figures come from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of `e0c6116`
with an empty build folder, which took 38 minutes and ended `SIGNOFF PASS oleron: 28 passed`,
with every own check passing (`signoff: oleron: sign-off command and own checks exit 0`);
`runs/signoff.csv` holds its main figures.

### Release 1.3: the walk mark ECO

Release 1.2 was handed off with a fault of its RTL: a walk mark that arrives in the cycle in
which the next walk starts is dropped, so a tile may be fetched twice for a block that taps it.
It costs a fetch and changes no data. Release 1.3 fixed it on release 1.2's routed database,
with release 1.2's RTL, flow, constraints and `signoff/oleron.toml` unchanged, so that its
`make` still built release 1.2's final DEF byte for byte. The RTL fix and the bench's new
frames were patches in [eco/walk_mark/](eco/walk_mark/), which that release's `make eco`
applied to a copy. The copy was synthesized with the same script, the changed registers' cones
were brought into the database by a cone script and `eco/walk_mark/eco.tcl`, and a
configuration of its own, `signoff/oleron-eco.toml`, signed the result off with release 1.2's
limits and a [frozen] table. The record is
[runs/08-eco-walk-mark.rst](runs/08-eco-walk-mark.rst), and the ECO's review is X1 to X5 in
[doc/design_review.rst](doc/design_review.rst).

| target of the ECO | bound | release 1.3 | |
|---|---|---|---|
| fetch-once check at read latencies 2, 30, 150, 250 and random | passes on the ECO'd RTL and netlists, fails on release 1.2's RTL | bench and gatesim pass; each new frame fails alone on release 1.2's RTL, and the [[fault]] fails the seam run | met |
| equivalence | equiv against the resynthesized netlist, rtl | both pass | met |
| [frozen] ports, pins, pin order, outline, clock tree, placement | pass, cells_moved 0 | pass, cells_moved 0, cells_resized 0 | met |
| cells added | at most 300 | 470 (451 of the resynthesized cones' 575, and 19 repair buffers) | missed |
| cells removed | at most 300 | 465 | missed |
| nets rerouted | at most 1,500 | 1,188 | met |
| setup, hold, both modes, SS, TT and FF | met | +42.6 ps (func, SS), +1.1 ps (FF) | met |
| release 1.2's limits, bars and own checks | held | all pass | met |
| pin order file | unchanged | unchanged | met |

The two missed targets stood in `signoff/pending` as the project's own rows until release
2.0. The resynthesized next-state logic of the 128 walk marks shares little with release 1.2's,
which folds the walk start into every term, and three attempts to cut the cones smaller failed
(the run record).

| figure | release 1.2 (`oleron`) | release 1.3 (`oleron-eco`) |
|---|---|---|
| verdict, release run of `e0a5772` | SIGNOFF PASS, 29 passed, record 30 of 30 | SIGNOFF PASS, 31 passed, record 30 of 30 |
| setup, hold | +42.6 ps, +1.2 ps | +42.6 ps, +1.1 ps |
| cells, cell area | 72,862, 11,732 um2 | 72,867, 11,730 um2 |
| power on the workload at TT (estimate) | 90.70 mW | 90.70 mW |
| IR drop, VDD and VSS | 0.99%, 1.36% | 0.99%, 1.36% |
| core_clk mean insertion and skew at SS (clock report) | 249.1 ps, 28.5 ps | 249.2 ps, 29.2 ps |
| hold buffers, SLVT share, slices within 2 um | 830, 4.8%, 1,876 of 1,876 | 830, 4.8%, 1,876 of 1,876 |
| mutants caught, main bench, release run | 28 of 30, 19 of 20 | 28 of 30, 19 of 20; 102, the rotation cache collision, caught by the wide run |

Release 1.3 is the commit that adds this paragraph, and its figures come from commit `e0a5772`,
which differs from it only in documents. `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`
on a clean checkout of `e0a5772`, with an empty build folder, took 68 minutes and ended
`SIGNOFF PASS oleron: 29 passed` and `SIGNOFF PASS oleron-eco: 31 passed`, each with the record
check passing (30 of 30 figures within 2% of `runs/signoff.csv`), and the line
`signoff: both configurations exit 0` after every own check of both. Release 1.2's final DEF
came out byte for byte that of its release run, and the ECO's that of the `--record` run of
`0aa95d0`, which wrote the ECO's rows of `runs/signoff.csv`. `make ci` passed on a clean clone of
`e0a5772` with an empty HOME in 8 minutes 18 seconds, beside the release run.

### Release 1.2

Release 1.2 takes back the area and power that release 1.1's clock tree and hold repair spent.
The RTL (`0413b00`), the constraints, the outline, the pins and `doc/pin_order.tsv` are those
of release 1.1. The register tree is built in SLVT clock buffers, and the SRAMs are clocked
from a spine of their own along the south edge of the SRAM row, each facing pair delayed to a
hold target of 12 ps at FF against the flops that launch into it. The scan chains are stitched
again after the tree in the order of its leaves, and hold is repaired with the kit's hold
buffers at the ends that miss alone, with margins measured against the sign-off's hold slack.
The trials, the failed ones too, are in [runs/07-release-1.2.rst](runs/07-release-1.2.rst),
and the review of the new tree, scan order and hold repair is W1 to W6 in
[doc/design_review.rst](doc/design_review.rst).

| target of release 1.2 | bound | release 1.1 | release 1.2 | |
|---|---|---|---|---|
| hold buffers | at most 4,000 | 8,687 | 830 | met |
| on SRAM inputs | at most 1,000 | about 4,780 (4,675 by the trace) | 600 | met |
| on scan inputs | at most 1,500 | about 2,830 (2,732 by the trace) | 119 | met |
| placed cells | at most 76,000 | 80,928 | 72,862 | met |
| core_clk mean insertion at SS (clock report) | at most 270 ps | 303.9 ps | 249.1 ps | met |
| core_clk skew at SS (clock report) | at most 60 ps | 31.7 ps | 28.5 ps | met |
| SRAM clocks at their tree-stage target | every one | eastern banks short | banks 0, 1 at it; rotation cache 0.4 ps short; banks 2 to 7 8 to 38 ps short | missed |
| power on the workload at TT (estimate) | under 90.8 mW | 90.85 mW | 90.70 mW | met |
| setup and hold, both modes, every corner | met | met | met | met |
| slices within 2 um, IR drop, SLVT share | 95%, 2%, 25% | 100%, 1.36%, 2.9% | 100%, 1.36%, 4.8% | met |

Power on the workload at TT, from the sign-off's power report (estimates, since the SRAM model
is typical only):

| part | release 1.1 | release 1.2 |
|---|---|---|
| clock network | 7.47 mW | 7.62 mW |
| registers | 7.30 mW | 7.35 mW |
| other logic | 5.89 mW | 5.54 mW |
| SRAMs | 70.19 mW | 70.19 mW |
| total | 90.85 mW | 90.70 mW |

The hold buffers now take 0.03 mW against 0.37 mW. The clock network takes 0.15 mW more, most
of it in the SRAM branch, whose cells take 0.42 mW against the 0.21 mW of release 1.1's SRAM
taps.

Release 1.2 is the commit that adds this paragraph, and its figures come from commit `85befad`,
which differs from it only in documents and in the project's own pending row.
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` on a clean checkout of `85befad`, with an
empty build folder, took 42 minutes and ended `SIGNOFF PASS oleron: 29 passed`, with the record
check passing (30 of 30 figures within 2% of `runs/signoff.csv`) and the line
`signoff: sign-off command and own checks exit 0`. Its final DEF is byte for byte that of the
recorded run. The main bench alone caught 28 of 30 mutants over all modules and 19 of 20 in
control logic; the survivors were 3, 14 and 106, as in release 1.1.

The block is larger than the planned 50,000 placed cells: 68,009 cells synthesize, and the
clock trees, timing repair and 830 hold buffers add the rest (`runs/07-release-1.2.rst`).
CI runs `make ci`, which took 9 minutes 36 seconds from a clean clone of `85befad` with an
empty HOME and no environment but PATH, while a sign-off ran beside it.

### Earlier releases

Release 1.1 is commit `959ef8c`, and its figures come from commit `19b5575`, which differs
from it only in documents. `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of `19b5575`, with an empty build folder, took about 54 minutes and ended
`SIGNOFF PASS oleron: 29 passed`, with the line
`signoff: sign-off command and own checks exit 0`. Its RTL, constraints and flow are those of
release 1.0, and so is its layout: the final DEF is byte for byte the one of release 1.0's
runs. Only the bench and the documents changed. Release 1.0 (commit `17bb338`) was not
signed off at the release bars: its release run failed the mutants check alone. At a release
the sign-off command counts only the main bench, and the main bench may not reach inside the
design, so the monitors that are bound inside it run in a second build that a release leaves
out.

| mutants caught | all modules (30) | control (20) |
|---|---|---|
| release 1.0 run, main bench alone | 25 (83.3%, not met) | 17 (85%) |
| clean run of `ded7c31` (release 1.0 bench), main bench alone | 24 (80.0%) | not recorded |
| function group run of `8b38748` (fetch-once check), main bench alone | 28 (93.3%) | 18 (90%) |
| the same, with the second bench build | 29 (96.7%) | 19 (95%) |
| release run of `e47f01f` (fetch-once check), main bench alone | 28 (93.3%) | 18 (90%) |
| function group run of `f7c4f07` (replacement check added), main bench alone | 28 (93.3%) | 19 (95%) |
| the same, with the second bench build | 29 (96.7%) | 19 (95%) |
| release run of `19b5575` (release 1.1 bench), main bench alone | 28 (93.3%) | 19 (95%) |

Over the four runs of release 1.1's work the main bench alone caught 28 of 30 over all modules every
time, and 18 of 20 in control logic with the fetch-once check, 19 of 20 with the replacement
check added, against bars of 26 and 14; over the runs of the release 1.0 bench it caught 24
or 25 of 30, since the draw moves between runs. The fetch-once check at the read
address port catches the tag mutants that release 1.0 left (8, 21, 25 and the victim choice
bit that the draw sometimes takes as 30), the replacement check catches a way whose age stops
growing (91), and a wide run whose corner reads meet grid row writes catches the rotation
cache collision (102); each attempt is recorded in `runs/04-mutants.rst`. Still surviving the
main bench: the lane's carry-save bit (3, proved equal to the design), the bank write bit
(14, which no output carries) and the reset of the lookahead flag (106). The bench also found
a fault of the RTL that releases 1.0 to 1.2 keep, since their RTL is release 1.0's: at some
read latencies a walk's last mark is dropped when the next walk starts in the following cycle,
which costs a fetch and changes no data (V3 in `doc/design_review.rst`). Release 1.3 fixes it by
the walk mark ECO.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests, the own checks' bad cases, the prefetch mark test, the
used mark test, the port test, the four-state reset check, the sign-off command on the RTL, testbench, coverage
and mutants, the flow through global placement with its own checks (the spare coverage and its
bad cases among them), the equivalence proof of the placed netlist and the sign-off command's
early checks on the placed database.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish`, `gds` | the flow from `rtl/`, stage by stage, in `build/oleron`; a stage reruns when the content of its inputs changes; the released layout is not this one but `make eco`'s, and the sign-off command reads this flow's synthesized netlist |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC |
| `make check-views` | reads every view back against the layout and the specification |
| `make pin-order` | writes `doc/pin_order.tsv` from the final DEF |
| `make pin-compare REFERENCE_LEF=PATH` | compares the abstract's pins and size with another release's abstract |
| `make mark-test`, `make used-test` | the prefetch mark test and the used mark test of the tag array |
| `make port-test` | the port test of the whole block at six and eight lanes: an ORIENT_RESET with a new width in mid-frame, resets of both domains, and BUSY against the frame's events (`PORT_DESIGN` names another checkout's `design.json`) |
| `make sram-shares` | the workload on the RTL with the SRAM enable monitor, writing `runs/sram_enable_shares.tsv`; fails on an access without a clock edge or an edge without an access |
| `make used-cost` | the top-level testbench on release 2.1's patched RTL (`USED_COST_BASE`, `feaedea` with `eco/used_mark/rtl.patch`) and on `rtl/`, with the used mark monitor; fails when the workload's cycles or fills differ |
| `make gating-probe` | the equivalence probe of release 2.1's patched RTL against release 3.0's synthesis |
| `make gating-paths`, `make power-breakdown` | the SRAM gates' enable checks beside the worst paths, and the workload's power by part, from the last sign-off run |
| `make spare-check`, `make spare-check-bad` | the spare coverage of a layout (`SPARE_DESIGN`, the final DEF by default), and its bad cases |
| `make hold-trace`, `make clock-report` | the final layout's hold buffers by the kind of endpoint that they delay, and every register's clock insertion delay |
| `make eco-base`, `make eco` | release 3.1's block rebuilt from its commit, `076182c`, with its own flow in `build/base/src`, and the released layout: the change table of `eco/busy_abort` made on it in metal, in `build/eco` |
| `make eco-compare` | the released layout's netlist against the synthesized RTL, register by register, on random patterns; it must also find the three registers that the mend changes on release 3.1's netlist |
| `make eco-cones NETS=...`, `make eco-picture`, `make eco-paths` | the cones of nets of release 3.1's final netlist, the picture of the change (`doc/eco_busy_abort.png`), and the worst paths through the changed cells on the last sign-off's parasitics |
| `make signoff` | the released layout (`make eco`) to GDS and the views, `make eco-compare`, then the sign-off command and the project's own checks on `build/eco`; `SIGNOFF_FLAGS=--record` or `--release` are passed on |
| `make eco-round ECO_SCRIPT=NAME.tcl` | one scripted ECO round on the final database |
| `make picture` | the README picture and the congestion estimate |
| `make model` | the Murphi models of the tile cache (outside CI) |
| `python3 -m model.gen_cases` | regenerates the bench cases in `tests/cases` from the reference model |

`build/` should be a link to a folder outside the checkout. The flow needs the machine's
synthesis, layout, simulation and equivalence tools, listed with their versions and the steps
they run in [tools/README.rst](tools/README.rst), and the `signoff` command, which is the
project's sign-off. KLayout merges the GDS and draws the floorplan picture, OpenROAD draws
the congestion picture, and OpenSTA reads the views back. No make target needs a Python package
beyond the machine's own. `make eco` and `make signoff` take release 3.1's sources from the git
history, so they need a clone that holds `076182c`; `make ci` does not. `make used-cost` and
`make gating-probe` take release 2.1's RTL from the git history, so they need a clone that holds
`feaedea`. Release 2.1 is rebuilt from its commit,
`feaedea`, whose `make signoff` builds release 2.0's block and then the used mark ECO on it and
signs off both configurations (`eco/used_mark/README.rst`). Release 1.3 is rebuilt from its
commit, `2d78da8`, whose `make signoff` also needs the Python package z3-solver
(`python3 -m pip install z3-solver`) for its ECO's cone script.
