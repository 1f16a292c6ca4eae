# Albula-DPD

Albula-DPD is the transmit digital predistorter of one radio chain, hardened as one flat block (`dpd`) on ASAP7 at 1228.8 MHz. It takes one complex sample a cycle from crest-factor reduction on its west edge and returns one predistorted sample a cycle, 19 cycles later, to the interpolator on its east edge. The correction is a static complex gain, linearly interpolated from a table indexed by the sample magnitude, plus six kernel lanes that each multiply a selected Volterra basis term by a complex gain read at the same index. The coefficients sit in eight 128x64 SRAMs, written in band and swapped at a frame mark without losing a sample. The SoC places eight copies, one for each transmit chain.

![Routed layout](doc/layout.png)

The routed block is 153.468 x 109.620 um, 1.400:1. The two macro columns stand against the south edge west of centre, with the lanes, the adder tree and the output registers in the east zone and the 20 x 20 um keep-out in the north-east corner. Since release 1.1 the base layers also carry 81 clusters of spare cells, so that a late fix can be made in metal alone. Release 1.2 takes 2.3 mW and 181 um² of cells out of the same outline, with 391 hold buffers where release 1.1 had 2,204.

## Targets and results

| Target | Limit | Measured | Source | Run (commit) |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | met at 813.8 ps, with at least +10 ps kept for late metal fixes | +20.5 ps | sign-off `slack` | 20 (b6f4114) |
| Hold at FF, 8 ps uncertainty | met | +8.9 ps | sign-off `slack` | 20 (b6f4114) |
| Every pipeline stage within its budget | setup met per stage | worst stage 16, +20.5 ps | `scripts/stage_slack.tcl` | 20 (b6f4114) |
| Size | planned 48,000 cells, at most 72,000; `LANES` 2 to 6 | 33,606 cells at `LANES` = 6, eight SRAMs | sign-off `size` | 20 (b6f4114) |
| Latency, input register to output register | fixed, at most 26 cycles | 19 in every run, spread 0 | bench | 20 (b6f4114) |
| Throughput | 1 sample a cycle | 1.000 | bench run `workload` | 20 (b6f4114) |
| Bit-exact against the reference model | every result | 10 of 10 runs, RTL and both netlists | sign-off `bench`, `gatesim` | 20 (b6f4114) |
| SLVT share | at most 35% of cells; at most 5.5% in release 1.2 | 3.4% | `scripts/vt_share.tcl` | 20 (b6f4114) |
| Starting utilization | 53% | 53.2% at floorplan, 55.4% routed with the spares | `scripts/utilization.tcl` | 20 (b6f4114) |
| Outline | 1.4:1, 16,650 to 16,900 um2 | 1.400, 16,823 um2 | sign-off `goals` | 20 (b6f4114) |
| Static IR drop per rail, at the workload's power | at most 3% | 0.73% (VDD), 1.19% (VSS) | sign-off `ir` | 20 (b6f4114) |
| Power on the workload, SS | at most 58.5 mW (release 1.2) | 58.35 mW, 34.70 mW of it in the SRAMs | sign-off `power`, goal | 20 (b6f4114) |
| Hold buffers in the routed layout | at most 1,100 (release 1.2) | 391 | `scripts/hold_buffers.tcl` | 20 (b6f4114) |
| Standard-cell area | at most 6,050 um2 (release 1.2) | **6,125 um2, open** (see Open) | sign-off `cell_area_um2`, goal | 20 (b6f4114) |
| Slice registers after routing | within 2 um, bit order | 749 of 749, 0.000 um | `scripts/slice_check.tcl` | 20 (b6f4114) |
| Signal layers / supply layers | M1 to M7 / M8, M9 | M2 to M7 / M8, M9 | sign-off `routing`, floorplan check | 20 (b6f4114) |
| Keep-out 20 x 20 um, north-east | no cell, row or M1 to M7 shape | none, placed and routed | `scripts/check_floorplan.tcl` | 20 (b6f4114) |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS pass | sign-off `drc`, `lvs` | 20 (b6f4114) |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` | 20 (b6f4114) |
| Mutants | 85% and 70% | 100% and 95%; sign-off now sets the tables' mutant aside as one that changes only a RAM's idle pins, and the configuration survivor is proved (see Open) | sign-off `mutants`, `make formal` | 20 (b6f4114); proofs in CI |
| Scan | 16 chains, every flop | 16 chains of 394 to 396, all flush; 81 spare flops named and left out | `scripts/scan_shift.py`, `scripts/check_floorplan.tcl` | 20 (b6f4114) |
| Reset | outputs known after reset | known and zero from edge 2 on RTL and netlists | `scripts/reset_check.py` | 20 (b6f4114) |
| Spare cells | at least 1.5% of the logic cells, every register within 15 um of a cluster, none in the keep-out | 3.14% (1,134 cells), farthest register 13.59 um, none in the keep-out | `scripts/spare_check.tcl` | 20 (b6f4114) |
| Metal-only ECO, rehearsed | SIGNOFF PASS with the base layers frozen | PASS, 0 cells added, moved or resized, 38 spares used, 92 nets routed again | sign-off of `signoff/dpd-eco.toml` | 15 (81a0eea), 20 (b6f4114) |

The figures come from run 20 ([runs/20-recovery-release.rst](runs/20-recovery-release.rst), recorded in [runs/signoff.csv](runs/signoff.csv)), the sign-off of the recovered layout at commit b6f4114, which gave `SIGNOFF OPEN dpd: 27 passed; open: goals`, the open item being the cell area. The rehearsal figures come from run 15 ([runs/15-eco-rehearsal.rst](runs/15-eco-rehearsal.rst)). The RTL is frozen at commit f07e236 ([doc/plan.rst](doc/plan.rst), RTL freeze). `signoff/pending` holds the one row of the area goal. The plan derives the outline, the spare population and every budget, and the integration notes ([doc/integration.rst](doc/integration.rst)) give what chip integration needs.

## Releases

The repository names releases by commit and holds no tag for them.

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 1.0 | 3ecc11a | 11 (layout), 13 (clean clone) | Frozen RTL, layout on the 1.400:1 outline, hand-off views |
| 1.1 | 4050b8a | 14 (layout), 16 (clean clone) | 81 clusters of spare cells in the base layers; the metal-only ECO stage (`make eco`), rehearsed in run 15 and not part of the release's function |
| 1.2 | f14ece3 | 17 (breakdown), 19 (levers), 20 (layout), 21 (clean clone) | Power and area recovery at the same outline, pins, latency and targets: chains stitched by leaf, early macro clocks, threshold recovery, downsizing, a lighter clock tree and power-priced placement |

Release 1.2 is commit f14ece3. Run 21 ([runs/21-release.rst](runs/21-release.rst)) cloned it, ran `make signoff` with an empty HOME and rebuilt every result in 40 minutes 7 seconds, to the same DEF as run 20, with `SIGNOFF OPEN dpd: 28 passed; open: goals` (`record` 19 of 19) and every own check and view check passing. `signoff run signoff/dpd.toml --release` on that clone gave `SIGNOFF FAIL dpd: 28 passed; failed: goals`, since the release bars allow no open item, and `make eco` there gave `SIGNOFF PASS dpd-eco: 30 passed`. CI passed on the release commit in 12 minutes 30 seconds. The commits after f14ece3 change no result: a shared helper file for the recovery steps (same DEF) and the record of run 21. The layout of run 20 meets every target of release 1.1 and two of the three recovery targets: 58.35 mW on the workload at SS (60.69 mW before) and 391 hold buffers (2,204), with +20.5 ps of setup and +8.9 ps of hold and 3.4% SLVT cells. The cell area came down from 6,306 to 6,125 um2 and misses its bound of 6,050 um2, so sign-off gives `SIGNOFF OPEN dpd: 27 passed; open: goals` and not SIGNOFF PASS, and `--release`, which allows nothing open, cannot pass on it. The plan ([doc/plan.rst](doc/plan.rst), section Power and area) gives the levers, what each saved and why the rest of the area is fixed by the netlist.

Release 1.1 is commit 4050b8a. Run 16 ([runs/16-release.rst](runs/16-release.rst)) cloned it, ran `make signoff` with an empty HOME and rebuilt every result, which gave `SIGNOFF PASS dpd: 29 passed` with `record` (19 of 19 figures within 2% of run 14) and every own check and view check passing, in 31 minutes 36 seconds, on the routed DEF of run 14. `signoff run signoff/dpd.toml --release` passed on the same clone with nothing open, and `make eco` repeated the rehearsal of run 15 there, to the same patched DEF, with `SIGNOFF PASS dpd-eco: 30 passed`. Signed off: the layout of run 14, `SIGNOFF PASS dpd: 28 passed` with the record renewed, and every own check and view check passing on it. Run 16 rebuilt it exactly (same DEF checksum and figures).

Release 1.1 keeps the RTL, the outline, the pins, the macro columns and the keep-out of release 1.0, and every target of release 1.0 holds on its layout. The spares cost 8.7 ps of setup (+28.0 to +19.3 ps), 346 more hold buffers, 1.1 points of routed utilization, 0.7 mW and 31 ps of mean clock insertion at SS (run 14 against run 11). The hand-off views come from `make views`: GDS, LEF, Liberty at SS and FF, the routed netlist and DEF, sign-off's SPEF at SS and FF, stand-alone constraints for `func` and `shift` at each corner, and a placement script, each checked against the routed layout as the integration notes describe. The pins and outline in the LEF are those of release 1.0.

`make eco` makes a late change in metal on the release's routed layout from a patch under `eco/`, into `build/eco/`, and never changes the release. The rehearsal of run 15 applied symmetric output saturation (`eco/symmetric_saturation.patch`, with bench cases from the model's `--symmetric-saturation` switch) and passed its own sign-off, `SIGNOFF PASS dpd-eco: 29 passed`, with the base layers, placement, clock tree, pins, outline and ports frozen. The release keeps the specification's saturation. On the layout of release 1.2 the same patch again took 38 spares and rerouted 92 nets, and gave `SIGNOFF PASS dpd-eco: 29 passed` with its record renewed (run 20).

Open:

- The cell area is 6,125 um2 against the release 1.2 bound of 6,050 um2 (run 20), after three attempts: fewer hold buffers, downsizing after repair, and a lighter clock tree with power-priced placement. 768 registers whose D is tied to a constant take 313 um2 with their tie cells. Synthesis keeps them so that the comparison with the RTL can pair every register by name, and a netlist without them would leave the fixed outline about 2 points below its 53% starting utilization. The goal is on `signoff/pending`.
- The SRAM macro has a typical-only timing model and no layout, so every figure that touches the macros (their paths, power and IR drop) is an estimate. Sign-off adds 0.9 mW to each macro's Liberty power, and the drop is measured at that load.
- LVS takes the macros as black boxes, and the kit's DRC deck runs on a sample of windows (36 of the die's 176).
- The proof of the tables' surviving mutant rests on an information-flow pass whose mark logic is taken as conservative, and the chaining of its three proofs over one run is argued. The proofs hold at `LANES` = 6.
- No SoC-level run has used the views.
- The ECO scripts do not place a spare flop: a change that needs a new register stops them. Their patch is not the smallest (38 gates where about 18 would serve in the rehearsal), and one of its gates lies 51 um from the register that it feeds.
- A register added in metal on a spare flop is in no scan chain until a chain is rewired through it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off's lock, design, bench, mutants and coverage checks, the mutant proofs, synthesis, the flow through placement with its constraint, macro and supply checks, the placed netlist's equivalence, the early sign-off and the floorplan check (13 minutes on the release commit) |
| `make` | Every result from the committed files: cases, bench runs, synthesis, equivalence and the layout to GDS |
| `make signoff` | The same, then the whole sign-off, the own checks and the hand-off views |
| `make views` | The layout, then the hand-off views in `build/views/` with their checks, on the parasitics that sign-off extracted from that layout (it extracts them alone where no sign-off of the layout exists). `VIEWS_RESULTS`, `VIEWS_SIGNOFF` and `VIEWS_DIR` point it at another layout, such as an ECO's (`runs/18-eco-views.rst`) |
| `make sim` | The ten bench runs in the simulator |
| `make formal` | The proofs of the two surviving mutants |
| `make eco` | The metal-only ECO of `eco/symmetric_saturation.patch` (or `ECO_PATCH`) on the release's routed layout, its checks and its sign-off, all in `build/eco/` |
| `make checks`, `make stage-slack`, `make power-breakdown`, `make routed-floorplan`, `make reset-check`, `make scan-check`, `make spare-check`, `make hold-buffers` | The own checks on what the flow built |

`build/` is a link that you make by hand to a folder outside the checkout (for example `ln -s /var/cache/dpd-build build`). The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout, Yosys with SymbiYosys and Yices, ABC, Python 3, `patch` for `make eco`, and the four tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking testbench and the project's SRAM model |
| `model/` | Bit-exact reference model, case generator and the interpolation check |
| `tests/cases/` | Generated bench cases |
| `tests/formal/` | Proofs of the surviving mutants |
| `flow/` | Constraints by mode, layout settings, the floorplan, grid, scan, slice, spare-cell, clock and recovery hooks, the ECO stage and the view writers |
| `scripts/` | Own checks and the layout picture ([scripts/README.rst](scripts/README.rst)) |
| `signoff/` | Sign-off configurations of the release and of the ECO rehearsal, and the locked limits |
| `eco/` | Patches of metal-only ECOs, each with its change and reason in its first lines |
| `doc/` | Plan, interface specification, integration notes and design review |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `tools/` | Tool command lines, synthesis script and tool notes |
