# Albula-DPD

Albula-DPD is the transmit digital predistorter of one radio chain, hardened as one flat block (`dpd`) on ASAP7 at 1228.8 MHz. It takes one complex sample a cycle from crest-factor reduction on its west edge and returns one predistorted sample a cycle, 19 cycles later, to the interpolator on its east edge. The correction is a static complex gain, linearly interpolated from a table indexed by the sample magnitude, plus six kernel lanes that each multiply a selected Volterra basis term by a complex gain read at the same index. The coefficients sit in eight 128x64 SRAMs, written in band and swapped at a frame mark without losing a sample.

![Routed layout](doc/layout.png)

The routed block is 152.9 x 109.8 um. The two macro columns stand against the south edge west of centre, with the lanes, the adder tree and the output registers in the east zone and the 20 x 20 um keep-out in the north-east corner.

## Status

The whole sign-off passes on the frozen design: `signoff run signoff/dpd.toml` ends with `SIGNOFF PASS dpd: 28 passed` (run 09 in [runs/](runs/runs.csv), layout of commit f289be2), and every own check below passes on that layout. The RTL is frozen at commit f07e236 (see [doc/plan.rst](doc/plan.rst), RTL freeze). The outline that the freeze fixes is 152.851 x 109.753 um (16,776 um2), with a core of 150.822 x 107.460 um. No sign-off item is pending. `signoff/pending` holds one row of the project's own, on the locked cell limit (see Open points).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | met at 813.8 ps | +14.5 ps | sign-off, run 09 |
| Hold at FF, 8 ps uncertainty | met | +7.8 ps | sign-off, run 09 |
| Every pipeline stage within its budget | setup met per stage | worst stage 10, +14.5 ps | `scripts/stage_slack.tcl`, run 09 |
| Size | about 48,000 cells (estimate), `LANES` 2 to 6 | 33,644 cells at `LANES` = 6, eight SRAMs | synthesis, [runs/01](runs/01-first-synthesis.rst) |
| Latency, input register to output register | fixed, at most 26 cycles | 19 in every run, spread 0 | bench, run 09 |
| Throughput | 1 sample a cycle | 1.000 | bench run `workload` |
| Bit-exact against the reference model | every result | 10 of 10 runs, RTL and both netlists | bench, gatesim |
| SLVT share | at most 35% of cells | 10.4% | `scripts/vt_share.tcl`, run 09 |
| Starting utilization | 53% | 53.4% at floorplan, 56.8% routed | `scripts/utilization.tcl`, sign-off |
| Static IR drop per rail, 0.9 mW per SRAM | at most 3% | 0.92% | sign-off `ir`, run 09 |
| Outline | 1.4:1 | core 1.403, die 1.393 | sign-off, floorplan check |
| Slice registers after routing | within 2 um, bit order | 749 of 749, 0.000 um | `scripts/slice_check.tcl` |
| Signal layers / supply layers | M1 to M7 / M8, M9 | M2 to M7 / M8, M9 | sign-off `routing`, floorplan check |
| Keep-out 20 x 20 um, north-east | no cell, row or M1 to M7 shape | none, placed and routed | `scripts/check_floorplan.tcl` |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS pass | sign-off `drc`, `lvs` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 85% and 70% | 96.7% and 95% | sign-off `mutants` |
| Scan | 16 chains, every flop | 16 chains of 394 to 396, all flush | `scripts/scan_shift.py` |
| Reset | no control output unknown after reset | known from edge k+2 on RTL and netlists | `scripts/reset_check.py` |

The figures come from run 09 (commit f289be2, RTL of f07e236), recorded in `runs/signoff.csv`. Run 10 repeated them from a clean clone of commit 26a4bd0: `make signoff` rebuilt every result, sign-off passed with its `record` check (18 of 18 figures within 2%), and every own check passed, in 16 minutes 38 seconds. The SRAM has a typical timing view and no layout, so every figure that touches the macros (their paths, power and IR drop) is an estimate, and LVS takes them as black boxes. The DRC deck of the kit is run by sign-off on a sample of windows.

## Open points

- Two mutants survive sign-off's draw. The one in the configuration decoder (`dpd_config.sv` line 58, a kernel header naming a missing pair opens an empty packet) is proved to change no write: `make formal` (`tests/formal/`) proves the decoder and its mutant equal at every write by k-induction, under the premise that a header reaching stage 10 is a valid configuration word, and proves that premise on the top; both proofs fail on a mutation that does change behaviour. The other (`dpd_tables.sv`, the macros' read enables `ce_r` not cleared by a reset) only adds reads that no valid sample uses; that is argued, not proved. The mutant bars are met.
- The locked limit `cells = 96000` is meant as a ceiling of twice the 48,000-cell estimate, but sign-off reads it as the planned size and allows 1.5 times that. The design meets either reading, and the row stays in `signoff/pending` until the limit is restated.
- The views for chip integration (`make views`: LEF, Liberty at SS and FF, netlist, GDS, DEF, SPEF, SDC) are built and checked by reading them back, but no SoC-level run has used them yet. See [doc/integration.rst](doc/integration.rst).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off's lock, design, bench, mutants and coverage checks, the decoder proofs, synthesis, the flow through placement with its constraint, macro and supply checks, the placed netlist's equivalence, the early sign-off and the floorplan check (about 8 minutes) |
| `make` | Every result from the committed files: cases, bench runs, synthesis, equivalence, the layout to GDS and the hand-off views |
| `make signoff` | The same, then the whole sign-off and the own checks |
| `make sim` | The ten bench runs in the simulator |
| `make checks`, `make stage-slack`, `make routed-floorplan`, `make reset-check`, `make scan-check` | The own checks on what the flow built |

`build/` is a link that you make by hand to a folder outside the checkout (for example `ln -s /var/cache/dpd-build build`). The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout, Python 3 and the four tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking testbench and the project's SRAM model |
| `model/` | Bit-exact reference model, case generator and the interpolation check |
| `tests/cases/` | Generated bench cases |
| `flow/` | Constraints by mode, layout settings and the floorplan, grid, scan, slice and clock hooks |
| `scripts/` | Own checks and the layout picture ([scripts/README.rst](scripts/README.rst)) |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Plan, interface specification, integration notes and design review |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `tools/` | Tool command lines, synthesis script and tool notes |
