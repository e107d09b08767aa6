# Oleron-EIS

Oleron-EIS is the 360-degree video stabilization and rerotation engine of an action-camera
SoC. It integrates a gyro stream into an orientation, smooths it with a clamped path filter,
and once a frame re-renders the equirectangular P010 source under the correction rotation:
a grid mapper maps the output back into the source on a 32-sample grid, a tile cache of eight
SRAM banks holds the source, and six output lanes interpolate bilinearly. The block is one flat
ASAP7 partition, `oleron`, with ten 256x128 SRAMs, closed at 1.0625 GHz (941 ps) at the SS
corner with 5% OCV.

![Routed block](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst);
the review table is [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).
The picture and the placement's congestion estimate ([doc/congestion.png](doc/congestion.png))
are drawn by `make picture` from the final layout.

## Targets and results

RTL figures are from the frozen RTL, commit `0413b00`. Layout figures are from the final
layout, built from commit `5ef80c4`'s scripts, and its full sign-off run (`runs/05-final.rst`).

| target | specification | measured | run |
|---|---|---|---|
| setup | core_clk 941 ps, reg_clk 5 ns at SS with 5% OCV | met in both modes at SS, TT and FF; core_clk +32.9 ps, reg_clk +1,766 ps at SS | final sign-off |
| hold | met at FF with 8 ps uncertainty | met in both modes; +5.9 ps func, +6.3 ps shift at FF | final sign-off |
| uncertainty, derates, port budgets | 28 / 150 / 8 ps, 5% OCV, AXI 330 ps, gyro 420 ps, register port 2.5 ns | sdc, clocks, constrained and exceptions pass | final sign-off |
| throughput | 2,500 samples per 1,000 cycles (8K60) | 2,948 | bench workload on `0413b00` |
| lanes | 6 or 8, nearest 50,000 placed cells | 6; 68,019 synthesized and 87,417 placed cells | `runs/01-trial-synthesis.rst`, final layout |
| SLVT share | at most 25% of cells | 1.9% | vt-mix on the final layout |
| starting utilization | 52% | 51.96% (core 272.484 x 169.29 um, die 275.184 x 171.99 um) | outline of `0413b00` |
| static IR drop | at most 2% per rail, 4 mW a macro | VDD 0.99%, VSS 1.36% | final sign-off |
| slice placement | 95% of slice registers within 2 um after routing | 100% (1,876 of 1,876) | slice figure on the final layout |
| scan | 12 chains balanced to within one flop | 1,182 or 1,183 flops a chain, shift simulation passes | CI on `5ef80c4` |
| macro area | at least 14,000 um2 | 14,045 um2 | final sign-off |
| DRC | no class beyond a stock block's | 188 M4.S.2 and 74 M4.W.5 markers, all at the SRAM pin edges of the kit's abstract | final sign-off |
| LVS, routing, grid, placement, macros | clean | pass (antenna: no rules in the kit) | final sign-off |
| equivalence, crossings, structure | netlist equal to the RTL | equiv, crossings and structure pass; CI's own proof of the placed netlist passes | final sign-off, CI |
| electrical, power | slew, capacitance, fanout, port buffers | electrical and power pass | final sign-off |
| coverage | 90% of lines and branches | pass | final sign-off |
| mutants | 85% of 30, 70% of 20 in control | 76.7% (23 of 30), 80% (16 of 20) | final sign-off |
| gate-level simulation | every run on both netlists | 24 of 24 | final sign-off |
| power | on the workload | 90.9 mW | final sign-off |

## Status

The block is not signed off. The final layout's sign-off run ended with 26 checks passed,
mutants and DRC open and the record check in error; these stand in `signoff/pending` with
their figures:

- Mutants over all modules: 23 of 30 caught. The survivors change only the replacement order,
  the choice of prefetched tiles or bits that no output uses (`runs/04-mutants.rst`).
- DRC at the SRAM pin edges: the kit's abstract of the SRAM, which the GDS keeps for want of a
  drawn macro, has 24 nm signal pins 24 nm from its M4 supply bars.
- `runs/signoff.csv` is not written yet; the next full run writes it with `--record`.

The RTL is frozen at commit `0413b00`, with 9,925 um2 of synthesized cells, 14,045 um2 of SRAM
and the outline above, which 52% starting utilization gives at 1.6:1 with the long side south.
The block is larger than the planned 50,000 placed cells: 68,019 cells synthesize and 87,417
are placed with the clock trees, scan and repair. The clock tree starts at the west clock pin
and the SRAM clocks arrive late rather than early, for the reasons in `runs/05-final.rst`.
CI runs `make ci` in about 12 minutes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests, the sign-off command on the RTL, testbench,
coverage and mutants, the flow through global placement with its own checks, the equivalence
proof of the placed netlist and the sign-off command's early checks on the placed database.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish`, `gds` | the flow, stage by stage, in `build/oleron`; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | the whole flow to GDS, the sign-off command and the project's own checks |
| `make model` | the Murphi models of the tile cache (outside CI) |
| `python3 -m model.gen_cases` | regenerates the bench cases in `tests/cases` from the reference model |

`build/` should be a link to a folder outside the checkout. The flow needs the machine's
synthesis, layout, simulation and equivalence tools, listed with their versions and the steps
they run in [tools/README.rst](tools/README.rst), and the `signoff` command, which is the
project's sign-off. OpenROAD draws the layout pictures and KLayout merges the GDS.
