# Albula-DPD

Albula-DPD is the transmit digital predistorter of one radio chain, hardened as one flat block (`dpd`) on ASAP7 at 1228.8 MHz. It takes one complex sample a cycle from crest-factor reduction on its west edge and returns one predistorted sample a cycle, 19 cycles later, to the interpolator on its east edge. The correction is a static complex gain, linearly interpolated from a table indexed by the sample magnitude, plus six kernel lanes that each multiply a selected Volterra basis term by a complex gain read at the same index. The coefficients sit in eight 128x64 SRAMs, written in band and swapped at a frame mark without losing a sample. The SoC places eight copies, one for each transmit chain.

![Routed layout](doc/layout.png)

The routed block is 153.468 x 109.620 um, 1.400:1. The two macro columns stand against the south edge west of centre, with the lanes, the adder tree and the output registers in the east zone and the 20 x 20 um keep-out in the north-east corner.

## Targets and results

| Target | Limit | Measured | Source | Run (commit) |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | met at 813.8 ps | +28.0 ps | sign-off `slack` | 11 (5be1092), 13 (3ecc11a) |
| Hold at FF, 8 ps uncertainty | met | +8.4 ps | sign-off `slack` | 11 (5be1092), 13 (3ecc11a) |
| Every pipeline stage within its budget | setup met per stage | worst stage 16, +28.0 ps | `scripts/stage_slack.tcl` | 11 (5be1092), 13 (3ecc11a) |
| Size | planned 48,000 cells, at most 72,000; `LANES` 2 to 6 | 33,606 cells at `LANES` = 6, eight SRAMs | sign-off `size` | 11 (5be1092), 13 (3ecc11a) |
| Latency, input register to output register | fixed, at most 26 cycles | 19 in every run, spread 0 | bench | 11 (5be1092), 13 (3ecc11a) |
| Throughput | 1 sample a cycle | 1.000 | bench run `workload` | 11 (5be1092), 13 (3ecc11a) |
| Bit-exact against the reference model | every result | 10 of 10 runs, RTL and both netlists | sign-off `bench`, `gatesim` | 11 (5be1092), 13 (3ecc11a) |
| SLVT share | at most 35% of cells | 4.2% | `scripts/vt_share.tcl` | 11 (5be1092), 13 (3ecc11a) |
| Starting utilization | 53% | 53.2% at floorplan, 55.9% routed | `scripts/utilization.tcl`, sign-off | 11 (5be1092), 13 (3ecc11a) |
| Outline | 1.4:1, 16,650 to 16,900 um2 | 1.400, 16,823 um2 | sign-off `goals` | 11 (5be1092), 13 (3ecc11a) |
| Static IR drop per rail, at the workload's power | at most 3% | 0.86% (VDD and VSS) | sign-off `ir` | 11 (5be1092), 13 (3ecc11a) |
| Power on the workload, SS | reported | 60.0 mW, 34.7 mW of it in the SRAMs | sign-off `power` | 11 (5be1092), 13 (3ecc11a) |
| Slice registers after routing | within 2 um, bit order | 749 of 749, 0.000 um | `scripts/slice_check.tcl` | 11 (5be1092), 13 (3ecc11a) |
| Signal layers / supply layers | M1 to M7 / M8, M9 | M2 to M7 / M8, M9 | sign-off `routing`, floorplan check | 11 (5be1092), 13 (3ecc11a) |
| Keep-out 20 x 20 um, north-east | no cell, row or M1 to M7 shape | none, placed and routed | `scripts/check_floorplan.tcl` | 11 (5be1092), 13 (3ecc11a) |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS pass | sign-off `drc`, `lvs` | 11 (5be1092), 13 (3ecc11a) |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` | 11 (5be1092), 13 (3ecc11a) |
| Mutants | 85% and 70% | 96.7% and 95%, both survivors proved (see Open) | sign-off `mutants`, `make formal` | 11 (5be1092); proofs 13 (3ecc11a) |
| Scan | 16 chains, every flop | 16 chains of 394 to 396, all flush | `scripts/scan_shift.py` | 11 (5be1092), 13 (3ecc11a) |
| Reset | outputs known after reset | known and zero from edge 2 on RTL and netlists | `scripts/reset_check.py` | 11 (5be1092), 13 (3ecc11a) |

The figures come from run 11 ([runs/11-outline.rst](runs/11-outline.rst), recorded in [runs/signoff.csv](runs/signoff.csv)), the sign-off of the layout on the 1.400:1 outline at commit 5be1092, and run 13 repeated them on the release commit. The RTL is frozen at commit f07e236 ([doc/plan.rst](doc/plan.rst), RTL freeze). `signoff/pending` is empty. The plan derives the outline and every budget, and the integration notes ([doc/integration.rst](doc/integration.rst)) give what chip integration needs.

## Release 1.0

Release 1.0 is commit 3ecc11a, tagged `v1.0`. Run 13 ([runs/13-release.rst](runs/13-release.rst)) cloned it, ran `make signoff` with an empty HOME and rebuilt every result, which gave `SIGNOFF PASS dpd: 29 passed` with `record` (19 of 19 figures within 2% of run 11) and every own check and view check passing, in 32 minutes 14 seconds. `signoff run signoff/dpd.toml --release` passed on the same clone with nothing open. The release holds the frozen RTL, the layout on the 1.400:1 outline and the hand-off views that `make views` builds into `build/views/`: GDS, LEF, Liberty at SS and FF, the routed netlist and DEF, sign-off's SPEF at SS and FF, stand-alone constraints for `func` and `shift` at each corner, and a placement script. Every view is checked against the routed layout as the integration notes describe.

Signed off: the layout of run 11, which runs 12 and 13 rebuilt exactly (same DEF checksum and figures). Run 12, on the first candidate 93ddf2f, is kept in `runs/`: `make views -j4` found a fault in the flow include after it, which the release fixes. `make formal` proves both mutants that survive sign-off's draw.

Open:

- The SRAM macro has a typical-only timing model and no layout, so every figure that touches the macros (their paths, power and IR drop) is an estimate. Sign-off adds 0.9 mW to each macro's Liberty power, and the drop is measured at that load.
- LVS takes the macros as black boxes, and the kit's DRC deck runs on a sample of windows (36 of the die's 176).
- The proof of the tables' surviving mutant rests on an information-flow pass whose mark logic is taken as conservative, and the chaining of its three proofs over one run is argued. The proofs hold at `LANES` = 6.
- No SoC-level run has used the views.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off's lock, design, bench, mutants and coverage checks, the mutant proofs, synthesis, the flow through placement with its constraint, macro and supply checks, the placed netlist's equivalence, the early sign-off and the floorplan check (10 minutes on the release commit) |
| `make` | Every result from the committed files: cases, bench runs, synthesis, equivalence and the layout to GDS |
| `make signoff` | The same, then the whole sign-off, the own checks and the hand-off views |
| `make views` | The layout, then the hand-off views in `build/views/` with their checks, on the parasitics that sign-off extracted from that layout (it extracts them alone where no sign-off of the layout exists) |
| `make sim` | The ten bench runs in the simulator |
| `make formal` | The proofs of the two surviving mutants |
| `make checks`, `make stage-slack`, `make routed-floorplan`, `make reset-check`, `make scan-check` | The own checks on what the flow built |

`build/` is a link that you make by hand to a folder outside the checkout (for example `ln -s /var/cache/dpd-build build`). The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout, Yosys with SymbiYosys and Yices, Python 3 and the four tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking testbench and the project's SRAM model |
| `model/` | Bit-exact reference model, case generator and the interpolation check |
| `tests/cases/` | Generated bench cases |
| `tests/formal/` | Proofs of the surviving mutants |
| `flow/` | Constraints by mode, layout settings, the floorplan, grid, scan, slice and clock hooks, and the view writers |
| `scripts/` | Own checks and the layout picture ([scripts/README.rst](scripts/README.rst)) |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Plan, interface specification, integration notes and design review |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `tools/` | Tool command lines, synthesis script and tool notes |
