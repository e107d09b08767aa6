# Oleron-EIS

Oleron-EIS is the 360-degree video stabilization and rerotation engine of an action-camera
SoC. It integrates a gyro stream into an orientation, smooths it with a clamped path filter,
and once a frame re-renders the equirectangular P010 source under the correction rotation:
a grid mapper maps the output back into the source on a 32-sample grid, a tile cache of eight
SRAM banks holds the source, and six output lanes interpolate bilinearly. The block is one flat
ASAP7 partition, `oleron`, with ten 256x128 SRAMs, closed at 1.0625 GHz (941 ps) at the SS
corner with 5% OCV.

![Floorplan of the routed block](doc/layout.png)

The picture shows the routed block without its wires: the ten SRAMs (dark grey) along the
north edge, the cells of the fill unit (red-orange), the tile cache tags and prefetcher
(amber), the tile cache datapath with the bank read register and gathers (navy), the six
lanes (steel blue), the mapper and sequencer (teal), the orientation filter (green), the
writer (rose) and the register port (purple), other cells in light grey, and the signal
pins on the south and west edges (red). It is drawn by `make picture` from the final DEF,
with the placement's congestion estimate beside it ([doc/congestion.png](doc/congestion.png)).

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst);
the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views and the pin order file
([doc/pin_order.tsv](doc/pin_order.tsv)), are [doc/integration.rst](doc/integration.rst). Runs
are recorded in [runs/](runs/).

The block is one flat level with no hardened partition, so there is no hierarchy whose flat
timing would need to be joined, and the IR-drop limit is the block's alone. The kit's SRAM
has a typical-only Liberty view and a LEF abstract with no layout. Every figure that rests on
it is an estimate: the timing of paths that start or end at an SRAM, the SRAM share of the
power (70.2 of 90.8 mW) and the SRAM clock arrivals.

## Targets and results

The figures come from one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit `d472211` with an empty build folder (about 85 minutes), which ended
`SIGNOFF PASS oleron: 28 passed` with every own check passing; `runs/signoff.csv` holds its
main figures. The release runs of release 1.1 (below, commits `e47f01f` and `19b5575`)
repeated them, the mutants row excepted. The RTL is frozen at `0413b00` and has not changed since.

| target | specification | measured | check |
|---|---|---|---|
| setup | core_clk 941 ps, reg_clk 5 ns at SS with 5% OCV | met in both modes at SS, TT and FF; worst +43.9 ps (func, SS) | slack |
| hold | met at FF with 8 ps uncertainty | met in both modes; worst +5.9 ps (func and shift, FF) | slack |
| uncertainty, derates, port budgets | 28 / 150 / 8 ps, 5% OCV, AXI 330 ps, gyro 420 ps, register port 2.5 ns | sdc, clocks, constrained and exceptions pass; port register skew 16.6 ps at SS | sign-off |
| throughput | 2,500 samples per 1,000 cycles (8K60) | 2,948 | goals (bench workload) |
| lane latency | at most 14 cycles on a hit | at most 12 cycles for a group that hits with one bank read and no stall | second bench build, workload run |
| lanes and size | 6 to 10 lanes, about 50,000 placed cells | 6 lanes; 68,009 synthesized and 80,928 placed cells, 12,432 um2 | size, placement |
| SLVT share | at most 25% of cells | 2.9% | own check (vt-mix) |
| starting utilization | 52% | 51.96% (core 272.484 x 169.29 um); 57.7% after routing | placement |
| outline | fixed at RTL freeze: 47,320 to 47,330 um2, aspect 1.595 to 1.605 | 275.184 x 171.99 um, 47,329 um2, 1.600 | goals |
| static IR drop | at most 2% per rail, 4 mW a macro | VDD 0.99%, VSS 1.36% | ir |
| slice placement | 95% of slice registers within 2 um after routing | 100% (1,876 of 1,876) | own check (slice figure) |
| scan | 12 balanced chains, clock gating throughout | 1,182 or 1,183 flops a chain, shift simulation passes | own check (scan-sim) |
| reset state | no control output unknown after reset | none unknown over 1,499 samples of 10 outputs | own check (xcheck) |
| clock tree | registers near the mean at ports | core_clk skew 31.7 ps, mean insertion 303.9 ps at SS and 181.6 ps at FF (port registers 284.9 ps at SS) | clocks, own clock report |
| DRC, LVS | no class of error beyond a stock block's | drc passes (SRAMs as black boxes from their LEF pins), lvs passes | drc, lvs |
| routing, grid, placement, macros | clean | pass; antenna: the kit has no rules | sign-off |
| equivalence, crossings, structure | netlist equal to the RTL | equiv, rtl, crossings and structure pass | sign-off |
| electrical, power | slew, capacitance, fanout, port buffers | electrical passes; 90.8 mW on the workload at TT (estimate) | electrical, power |
| coverage | 90% of lines and branches | 99.6% and 99.4% (the main bench alone gives the same) | coverage |
| mutants | 85% of 30, 70% of 20 in control | release run of `19b5575`, main bench alone: 93.3% (28 of 30), 95% (19 of 20); with the second bench build (function group run of `f7c4f07`): 96.7% (29 of 30), 95% (19 of 20) | mutants |
| gate-level simulation | every run on both netlists | 24 of 24 | gatesim |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back; models within 2.9 ps (SS) and 1.0 ps (FF) of the block | own check (check-views) |

## Status

The block is signed off by `make signoff`, at the release bars too: the release run below
ended SIGNOFF PASS, its own checks passed, and `signoff/pending` is empty.

Release 1.1 is the commit that adds this paragraph, and its figures come from commit
`19b5575`, which differs from it only in documents. `make signoff SIGNOFF_FLAGS=--release`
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

Over the four runs of this job the main bench alone caught 28 of 30 over all modules every
time, and 18 of 20 in control logic with the fetch-once check, 19 of 20 with the replacement
check added, against bars of 26 and 14; over the runs of the release 1.0 bench it caught 24
or 25 of 30, since the draw moves between runs. The fetch-once check at the read
address port catches the tag mutants that release 1.0 left (8, 21, 25 and the victim choice
bit that the draw sometimes takes as 30), the replacement check catches a way whose age stops
growing (91), and a wide run whose corner reads meet grid row writes catches the rotation
cache collision (102); each attempt is recorded in `runs/04-mutants.rst`. Still surviving the
main bench: the lane's carry-save bit (3, proved equal to the design), the bank write bit
(14, which no output carries) and the reset of the lookahead flag (106). The bench also found
a fault of the RTL that is not fixed, since the RTL is release 1.0's: at some read latencies
a walk's last mark is dropped when the next walk starts in the following cycle, which costs a
fetch and changes no data (V3 in `doc/design_review.rst`).

The block is larger than the planned 50,000 placed cells: 68,009 cells synthesize, and hold
repair, which the SRAMs' 50 ps hold time dominates, adds most of the rest
(`runs/06-closure.rst`). The clock tree starts at the west clock pin, and the SRAM clocks are
taken from higher in the tree to arrive ahead of the registers. CI runs `make ci`, which took
7 minutes 55 seconds from a clean clone of `7e2d681` with an empty HOME and no environment but
PATH.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests, the sign-off command on the RTL, testbench,
coverage and mutants, the flow through global placement with its own checks, the equivalence
proof of the placed netlist and the sign-off command's early checks on the placed database.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish`, `gds` | the flow, stage by stage, in `build/oleron`; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and each mode's SDC |
| `make check-views` | reads every view back against the layout and the specification |
| `make pin-order` | writes `doc/pin_order.tsv` from the final DEF |
| `make signoff` | the whole flow to GDS and the views, the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` are passed on |
| `make picture` | the README picture and the congestion estimate |
| `make model` | the Murphi models of the tile cache (outside CI) |
| `python3 -m model.gen_cases` | regenerates the bench cases in `tests/cases` from the reference model |

`build/` should be a link to a folder outside the checkout. The flow needs the machine's
synthesis, layout, simulation and equivalence tools, listed with their versions and the steps
they run in [tools/README.rst](tools/README.rst), and the `signoff` command, which is the
project's sign-off. KLayout merges the GDS and draws the floorplan picture, OpenROAD draws
the congestion picture, and OpenSTA reads the views back.
