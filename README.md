# Albula-DPD

Albula-DPD is the transmit digital predistorter of one radio chain, hardened as one flat block (`dpd`) on ASAP7 in two speed grades: 1228.8 MHz and 1474.56 MHz, ten and twelve times the NR base rate. It takes one complex sample a cycle from crest-factor reduction on its west edge and returns one predistorted sample a cycle, 19 cycles later at 1228.8 MHz and 23 at 1474.56 MHz, to the interpolator on its east edge. The correction is a static complex gain, linearly interpolated from a table indexed by the sample magnitude, plus six kernel lanes that each multiply a selected Volterra basis term by a complex gain read at the same index. The coefficients sit in eight 128x64 SRAMs, written in band and swapped at a frame mark without losing a sample. The SoC places eight copies, one for each transmit chain.

![Routed layout](doc/layout.png)

Release 2.1 adds a return to bypass (opcode 5), so that the chain's adaptation firmware can fall back to bypass at a frame mark without a reset. The base layers of both grades are those of release 2.0, and the change is made in metal alone on their spare cells: `rtl/` stays the RTL of release 2.0, which builds the bases, and the RTL of release 2.1 is `rtl/` with `eco/return_to_bypass.patch` applied. `make eco` works the change out from that patch at either grade, wires it onto spare gates and one spare flop, stitches the new register into a scan chain and routes the touched nets again, with no cell added, moved or resized.

Release 2.2 adds a derivative of the 1228.8 MHz grade for an SoC whose memory plan has the two-port register file `fakeregfile_128x64` and no single-port 128x64 macro. It has the function of release 2.1 in its base layers, the same ports, pin sides and order, modes, scan, reset, keep-out and latency, eight register files behind the table wrapper with their read and write clocks gated, and an outline of its own, 143.262 x 102.330 um, derived from its netlist by the plan's rule (`make GRADE=rf`, design file `design-rf.json`, level `dpd-rf`).

The routed block of the 1228.8 MHz grade is 149.310 x 106.650 um, 1.400:1. The two macro columns stand over the full core height west of centre, with the lanes, the adder tree and the output registers in the east zone and the 20 x 20 um keep-out in the north-east corner. The base layers carry 62 clusters of spare cells, so that a late fix can be made in metal alone. Release 1.3 takes out of the RTL every register that served no function (768 with a constant D among them), and the outline follows the smaller netlist. Both grades are built from one RTL source. The 1474.56 MHz grade adds four pipeline stages behind one parameter, `DEEP_PIPELINE`, which its design file `design-1474.json` sets, and fills the same slot with the same LEF ([its layout](doc/layout-1474.png)).

## Targets and results

Each row's source is the check that holds its limit. Run 36 ([runs/36-setup-reserve-and-slvt.rst](runs/36-setup-reserve-and-slvt.rst)), a `make signoff` of a9c435f in a clean clone with an empty `HOME`, signed off every level again after the goal on `setup_slack_ns` (at least +10 ps) joined the 1228.8 MHz grade's sign-off settings, goals on each grade's latency joined all three, and `scripts/vt_share.tcl` took each grade's SLVT ceiling. It rebuilt the same five DEFs, gave SIGNOFF PASS for `dpd`, `dpd-return`, `dpd-1474`, `dpd-1474-return` and `dpd-rf`, and then `--release` SIGNOFF PASS for each (`record` 19 of 19). Every layout's SLVT share lies within its ceiling. The rehearsal misses the setup goal (see the Open list).

### Register-file derivative, release 2.2

The derivative's figures come from run 34 ([runs/34-rf-layout.rst](runs/34-rf-layout.rst)), which laid it out at commit ac83872 (routed DEF e6e8ae8b, rebuilt byte for byte at 4c188df) and recorded its sign-off at 03dbd14. Run 33 ([runs/33-rf-first-placement.rst](runs/33-rf-first-placement.rst)) was its first placement. The limits are its locked limits in `signoff/dpd-rf.limits.toml` and the targets of the 1228.8 MHz grade.

| Target | Limit | Measured | Source | Run (commit) |
|---|---|---|---|---|
| Setup at SS, 5% OCV (10% on the macros), 25 ps uncertainty | met at 813.8 ps, with at least +10 ps kept | +23.95 ps (stage 16, a lane product's add) | sign-off `slack`, goal on `setup_slack_ns` | 34 (ac83872) |
| Hold at FF, 8 ps uncertainty | met | +9.30 ps | sign-off `slack` | 34 (ac83872) |
| Macro clock gates at SS and FF | the 16 gate enables met | setup +131.55 ps, hold +161.92 ps; clock pins 53.6 to 73.3 ps ahead of the registers' mean at FF | `make GRADE=rf macro-gates`, `scripts/clock_report.tcl` | 34 (ac83872) |
| Port budgets | 330 ps in, 410 ps out from the mean arrival | inputs +219.5 ps setup, +15.2 ps hold; outputs +203.9 ps, +53.7 ps | sign-off `slack`, `scripts/port_timing.tcl` | 34 (ac83872) |
| Latency, throughput | 19 cycles and fixed; 1 sample a cycle | 19, spread 0; 1.000 | bench; sign-off goals on `bench_max_latency_cycles` (19), `latency_spread_cycles` (0) and `bench_samples_per_cycle` | 34 (ac83872); goal on 19 in 36 (a9c435f) |
| Bit-exact against the model with the return | every result | 10 of 10 runs, RTL and both netlists | sign-off `bench`, `gatesim` | 34 (ac83872) |
| Power on the workload, SS | at most 58.5 mW | 41.83 mW, 19.84 mW of it in the register files | sign-off `power`, goal | 34 (ac83872) |
| Static IR drop, worse rail | at most 1.5% (3% a rail) | 1.07% (VDD), VSS 0.76% | sign-off `ir`, goal | 34 (ac83872) |
| Outline | 14,500 to 14,820 um2, 1.395 to 1.405 | 143.262 x 102.330 um, 14,660 um2, 1.400 (2,653 sites by 379 rows, k = 379 by the rule) | sign-off `goals`, `scripts/outline.py` | 34 (ac83872) |
| Starting utilization | 53% within half a point | 53.0% at floorplan, 55.1% placed, 55.5% routed | `scripts/utilization.tcl` | 34 (ac83872) |
| Standard-cell area, SLVT, hold buffers | at most 6,050 um2, 5.5%, 1,100 | 5,606 um2, 3.3%, 488 | goal on `cell_area_um2`, `scripts/vt_share.tcl` against `DPD_SLVT_LIMIT` (5.5), `scripts/hold_buffers.tcl` against `DPD_HOLD_BUFFER_LIMIT` | 34 (ac83872); SLVT at 5.5% in 36 (a9c435f) |
| Slices, floorplan and scan | 2 um and bit order; every item, `macro_ends` and `channel` included | 681 of 681 at 0.000 um; 24 of 24 placed and routed | `scripts/slice_check.tcl`, `scripts/check_floorplan.tcl` | 34 (ac83872) |
| Keep-out | no cell, row or M1 to M7 shape | none | `scripts/check_floorplan.tcl` | 34 (ac83872) |
| Scan, reset | 16 chains flush; outputs known after reset | 16 chains of 334 to 335; known and zero from edge 2 on RTL and netlists | `scripts/scan_shift.py`, `scripts/reset_check.py` | 34 (ac83872) |
| Every register serves the function | none constant, unobserved or equal | 5,359 registers | `scripts/register_check.py` | 34 (ac83872) |
| Spare cells | at least 1.5%, every register within 15 um of a cluster | 2.65% (910 free in 65 clusters), farthest register 14.21 um | `scripts/spare_check.tcl` | 34 (ac83872) |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 90%, 80%, every survivor proved to change no output | sign-off `coverage`, `mutants`, `make formal-rf` | 34 (ac83872); proofs at 6c22b81 |
| Equivalence | netlists equal to the RTL | pass | sign-off `equiv`, `rtl` | 34 (ac83872) |
| DRC, LVS | clean | 0 router violations, 0 markers beyond a stock block's; LVS pass | sign-off `drc`, `lvs` | 34 (ac83872) |
| Views | 13 views, 8 checks; pins on the sides and in the order of release 2.0 | 13 views, 8 checks passed (Liberty within 0.491 ps, hand-off SDC within 0.001 ps); 103 pins on the same edges and in the same order as the 1228.8 MHz grade's LEF (36 west, 33 east, 34 south) | `make GRADE=rf views`, `make GRADE=rf lef-pin-order` | 34 (ac83872) |

The derivative is signed off: `signoff run signoff/dpd-rf.toml` gave `SIGNOFF FAIL dpd-rf: 28 passed; failed: record` before its figures were recorded, `--record` then `SIGNOFF PASS dpd-rf: 28 passed`, and `--release` `SIGNOFF PASS dpd-rf: 29 passed` (run 34). Run 35 ([runs/35-release-2.2-clean-clone.rst](runs/35-release-2.2-clean-clone.rst)), a clean-clone `make signoff` of eb114b5 with an empty `HOME`, exited 0 after 66 minutes 24 seconds: it rebuilt the derivative's DEF (e6e8ae8b) beside the four released DEFs (c620f832, 404a518f, f599d3f5, a1bb5f12), gave SIGNOFF PASS for all five levels, passed every own check, built the 13 views of each layout with their 8 checks, and passed `lef_compare` and `lef_pin_order`; `--release` on the clone then gave SIGNOFF PASS for all five (`record` 19 of 19 each; `lock` not applicable without a reference folder). The constraints now find the typical-only macro by query rather than by the SRAM's name, so the bases' hand-off SDCs carry those lines in place of the old two, with the same derate on the same cells. What is open for the derivative is in the list below.

![Register-file derivative: the two back-to-back double columns of register files on the south core edge, the channel between them and the north strip of rows over the band](doc/layout-rf.png)

The plan derives the derivative's outline and floorplan ([doc/plan.rst](doc/plan.rst), section Register-file derivative), the interface specification states its function and the requests that meet at its two macro ports, and the integration notes give its views and what differs from release 2.1 ([doc/integration.rst](doc/integration.rst), section Register-file derivative).

### Release 2.1, both grades

The 2.1 layouts are the routed layouts of release 2.0 with the return to bypass in metal. Their figures come from run 30 ([runs/30-release-2.1.rst](runs/30-release-2.1.rst)), which built them at commit 4f1e391 and recorded their sign-off at e8e8ce9. Run 32 ([runs/32-release-2.1-clean-clone.rst](runs/32-release-2.1-clean-clone.rst)), a clean-clone `make signoff` of 6f9603d, rebuilt them to the same DEFs with the same figures. The limits are each grade's locked limits, and every target that a row does not name holds as in release 2.0 below.

| Target | Limit | 1228.8 MHz (DEF f599d3f5) | 1474.56 MHz (DEF a1bb5f12) | Source | Run (commit) |
|---|---|---|---|---|---|
| Base layers | those of release 2.0, no cell added, moved or resized | 0 added, removed, resized or moved; `frozen` 7 of 7 against DEF c620f832 | the same against DEF 404a518f | sign-off `frozen`, `make eco-base` | 30 (4f1e391) |
| Setup at SS | met, with at least +10 ps kept | +12.59 ps | +11.12 ps | sign-off `slack`, goal on `setup_slack_ns` | 30 (4f1e391); goal at 1228.8 MHz in 36 (a9c435f) |
| Hold at FF | met | +9.76 ps | +10.07 ps | sign-off `slack` | 30 (4f1e391) |
| Changed pins | setup at SS and hold at FF, the two new scan links at FF in shift mode | 15 pins: setup +18.08 ps (lane 0 clock-gate enable), hold +44.89 ps; scan links hold +24.22 ps | 9 pins: setup +86.96 ps (`u_select.on_r[2]`), hold +45.92 ps; scan links hold +23.93 ps | `make eco-pin-slack` | 30 (4f1e391) |
| Power on the workload, SS | at most 58.5 mW / 74 mW | 56.51 mW | 71.18 mW | sign-off `power`, goal | 30 (4f1e391) |
| Static IR drop, worse rail | at most 1.5% (3% a rail) | 0.99% (VDD 0.70%) | 1.03% (VDD 0.83%) | sign-off `ir`, goal | 30 (4f1e391) |
| Standard-cell area | at most 6,050 um2 at 1228.8 MHz | 5,549 um2 | 6,076 um2 (no bound) | sign-off `cell_area_um2` | 30 (4f1e391) |
| SLVT share, hold buffers | at most 5.5% at 1228.8 MHz and 35% at 1474.56 MHz; 1,100 | 3.4%, 379 | 4.3%, 481 | `scripts/vt_share.tcl` against `DPD_SLVT_LIMIT`, `scripts/hold_buffers.tcl` | 30 (4f1e391); SLVT at the grade's ceiling in 36 (a9c435f) |
| Spare cells after the change | at least 1.5% free, every register within 15 um of a cluster with a free spare | 22 taken, 846 free, 2.52%; farthest register 14.83 um | 26 taken, 842 free, 2.34%; 14.82 um | `scripts/spare_check.tcl` | 30 (4f1e391) |
| Slices, floorplan and scan | as release 2.0 | 681 of 681; 24 of 24 | 681 of 681; 24 of 24 | `scripts/slice_check.tcl`, `scripts/check_floorplan.tcl` | 30 (4f1e391) |
| Scan | 16 chains, every flop | 16 chains of 334 to 336 flush; chain 1 336 flops, not inverted | 404 to 406; chain 1 406 flops, not inverted | `scripts/scan_shift.py` | 30 (4f1e391) |
| Reset | outputs and the new register known after reset | known from edge 2 on the patched RTL, its netlist and the 2.1 netlist | the same | `scripts/reset_check.py --watch` | 30 (4f1e391) |
| Every register serves the function | none constant, unobserved or equal | 5,359 registers | 6,481 registers | `scripts/register_check.py` on the patched netlist | 30 (4f1e391) |
| Equivalence | the 2.1 netlist equal to the patched RTL | proved equal | proved equal | equivalence checker (`make eco-equiv`), sign-off `equiv` | 30 (4f1e391) |
| Bit-exact against the model with the return | every result | 10 of 10 runs, patched RTL and both netlists | 10 of 10 | sign-off `bench`, `gatesim` | 30 (4f1e391) |
| Coverage, mutants on the patched RTL | 90% lines and branches; 85% and 70% | 100%, 100%; 96.7%, 80% | 100%, 100%; 96.7%, 90% | sign-off `coverage`, `mutants` | 30 (4f1e391) |
| Latency | 19 and 23 cycles, fixed | 19 | 23 | bench; sign-off goals on `bench_max_latency_cycles` and `latency_spread_cycles` | 30 (4f1e391); goals on 19 and 23 in 36 (a9c435f) |
| Views | 13 views, 8 checks, the LEF of release 2.0 | 13 views, 8 checks passed (Liberty within 0.383 ps, hand-off SDC within 0.001 ps); LEF byte for byte that of release 2.0 | 13 views, 8 checks passed (0.546 ps, 0.001 ps); LEF byte for byte that of release 2.0 and of the 1228.8 MHz grade | `make eco-views`, `make eco-lef-compare` | 32 (6f9603d) |
| Patch | fewest gates | 19 gates, 2 buffers and 1 flop (count by hand 13 to 24) | 20 gates, 3 buffers, 2 inverters and 1 flop | `scripts/eco_logic.py`, `flow/scripts/eco_route.tcl` | 30 (4f1e391) |

Both 2.1 layouts are signed off. Run 32, a clean-clone `make signoff` of 6f9603d (the code of 0f3df5d), exited 0 after 103 minutes 13 seconds: it rebuilt all four DEFs (c620f832, 404a518f, f599d3f5, a1bb5f12), gave `SIGNOFF PASS` for `dpd`, `dpd-1474` (28 passed each), `dpd-return` and `dpd-1474-return` (29 passed each, `frozen` 7 of 7), passed every own check, proved both 2.1 netlists equal to the patched RTL and built the 13 views of each layout with their 8 checks. `--release` on the clone then gave `SIGNOFF PASS dpd-return: 29 passed` and `SIGNOFF PASS dpd-1474-return: 29 passed` (`record` 19 of 19, `frozen` 7 of 7) and both bases `SIGNOFF PASS dpd: 28 passed` and `SIGNOFF PASS dpd-1474: 28 passed` (`record` 19 of 19); with no reference folder beside the clone `lock` is not applicable there, and in the working copy `--release` gave 30 passed for each 2.1 layout (run 30). Run 31, a clean-clone run of the earlier commit e8e8ce9, had stopped at the hand-off constraints, which 0f3df5d fixed.

![Release 2.1 at 1228.8 MHz: the nets that the change routed again in red, the spare gates that it took in blue and the spare flop of return_armed_r in green](doc/layout-2.1.png)

The picture shows the 1228.8 MHz layout of release 2.1 from run 32 ([the 1474.56 MHz one](doc/layout-1474-2.1.png)); `make eco-picture` draws it from the ECO's routed DEF. Most of the change sits beside the configuration registers west of the macro columns; the long wires carry the gated bypass bit east into the lanes' logic (the open item on the patch's wires below).

### 1228.8 MHz grade, release 2.0

The 1228.8 MHz grade of release 2.0 is the layout of release 1.3: with `DEEP_PIPELINE` at 0 the synthesized netlist is byte for byte that of release 1.3, the equivalence checker proves it equal to the RTL of release 1.3 (`make equiv-release`), and the flow rebuilds the same routed DEF (SHA-256 beginning c620f832). The figures come from the clean-clone run of release 2.0, run 29 ([runs/29-release.rst](runs/29-release.rst)), which measured that DEF again, and equal those of release 1.3 (run 25, [runs/25-release.rst](runs/25-release.rst)) but for the mutants, which sign-off draws anew from the changed RTL text. Run 23 ([runs/23-outline.rst](runs/23-outline.rst)) first laid out the RTL of commit bf986dc.

| Target | Limit | Measured | Source | Run (commit) |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | met at 813.8 ps, with at least +10 ps kept for late metal fixes | +28.9 ps | sign-off `slack`, goal on `setup_slack_ns` | 29 (708926d); goal in 36 (a9c435f) |
| Hold at FF, 8 ps uncertainty | met | +9.8 ps | sign-off `slack` | 29 (708926d) |
| Every pipeline stage within its budget | setup met per stage | worst stage 16, +28.9 ps | sign-off `slack` on every path; `scripts/stage_slack.tcl` reports it by stage | 29 (708926d) |
| Size | planned 48,000 cells, at most 72,000; `LANES` 2 to 6 | 31,344 cells at `LANES` = 6, eight SRAMs | sign-off `size`; the case generator refuses `LANES` outside 2 to 6 (`make cases`) | 29 (708926d) |
| Every register serves the function | no register constant, unobserved or equal to another without a reason | 5,358 registers, none | `scripts/register_check.py` | 22 (bf986dc), 29 (708926d) |
| Latency, input register to output register | 19 cycles, fixed (the limits allow at most 26) | 19 in every run, spread 0 | bench; sign-off goals on `bench_max_latency_cycles` (19 and at most 26) and `latency_spread_cycles` | 29 (708926d); goal on 19 in 36 (a9c435f) |
| Throughput | 1 sample a cycle | 1.000 | bench run `workload`, goal on `bench_samples_per_cycle` | 29 (708926d) |
| Bit-exact against the reference model | every result | 10 of 10 runs, RTL and both netlists | sign-off `bench`, `gatesim` | 29 (708926d) |
| SLVT share | at most 5.5% of cells from release 1.2 on (the specification's bound is 35%) | 3.4% | `scripts/vt_share.tcl` against `DPD_SLVT_LIMIT` (5.5) | 29 (708926d); at 5.5% in 36 (a9c435f) |
| Starting utilization | 53% | 52.7% at floorplan, 54.8% routed with the spares | `scripts/utilization.tcl` | 29 (708926d) |
| Outline | 1.4:1, 15,840 to 16,010 um2 (since release 1.3) | 1.400, 15,924 um2 (2,765 sites by 395 rows) | sign-off `goals` | 29 (708926d) |
| Static IR drop per rail, at the workload's power | at most 3%, of which the block takes 1.5% and the SoC grid 1.5% (since release 1.3) | 0.70% (VDD), 0.99% (VSS) | sign-off `ir` (3% on each rail), goal on `ir_drop_pct`, the worse rail (1.5%) | 29 (708926d) |
| Power on the workload, SS | at most 58.5 mW (since release 1.2) | 56.50 mW, 34.72 mW of it in the SRAMs | sign-off `power`, goal | 29 (708926d) |
| Hold buffers in the routed layout | at most 1,100 (since release 1.2) | 379 | `scripts/hold_buffers.tcl` | 29 (708926d) |
| Standard-cell area | at most 6,050 um2 (since release 1.2) | 5,549 um2 | sign-off `cell_area_um2`, goal | 29 (708926d) |
| Slice registers after routing | within 2 um, bit order | 681 of 681, 0.000 um | `scripts/slice_check.tcl` | 29 (708926d) |
| Signal layers / supply layers | M1 to M7 / M8, M9 | M2 to M7 / M8, M9 | sign-off `routing`, floorplan check | 29 (708926d) |
| Keep-out 20 x 20 um, north-east | no cell, row or M1 to M7 shape | none, placed and routed | `scripts/check_floorplan.tcl` | 29 (708926d) |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS pass | sign-off `drc`, `lvs` | 29 (708926d) |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` | 29 (708926d) |
| Mutants | 85% and 70% | 100% and 95%; the one survivor, in the decoder, proved to change no output | sign-off `mutants`, `make formal` | 29 (708926d); proofs in CI |
| Scan | 16 chains, every flop | 16 chains of 334 to 335, all flush; 62 spare flops named and left out | `scripts/scan_shift.py`, `scripts/check_floorplan.tcl` | 29 (708926d) |
| Reset | outputs known after reset | known and zero from edge 2 on RTL and netlists | `scripts/reset_check.py` | 29 (708926d) |
| Spare cells | at least 1.5% of the logic cells, every register within 15 um of a cluster, none in the keep-out | 2.58% (992 cells with their ties), farthest register 14.83 um, none in the keep-out | `scripts/spare_check.tcl` | 29 (708926d) |
| Metal-only ECO, rehearsed | SIGNOFF PASS with the base layers frozen and every goal of the grade met | missed: the rehearsal of symmetric saturation takes 28 spare gates with 0 cells added, moved or resized (`frozen` 7 of 7) and meets setup at +0.79 ps at SS, below the +10 ps goal, so its sign-off fails `goals` and `record`, both listed in `signoff/pending` (see the Open list) | sign-off of `signoff/dpd-eco.toml` | 36 (9f52200) |

The grade is signed off: `SIGNOFF PASS dpd: 28 passed` and `--release` `SIGNOFF PASS dpd: 29 passed` with the record of release 1.3, 19 of 19 (runs 28 and 29), as release 1.3 was in runs 24 and 25. Every own check and every check of the 13 hand-off views passed. The plan derives the outline, the spare population and every budget ([doc/plan.rst](doc/plan.rst)), and the integration notes ([doc/integration.rst](doc/integration.rst)) give what chip integration needs.

### 1474.56 MHz grade, release 2.0

The figures come from run 28 ([runs/28-1474-layout.rst](runs/28-1474-layout.rst)), which laid out the RTL of commit 0368725 and was recorded and released at commit e2d98d0, and run 29 ([runs/29-release.rst](runs/29-release.rst)) rebuilt the same routed DEF (SHA-256 beginning 404a518f) with the same figures from a clean clone of commit 708926d. Runs 26 and 27 ([runs/26-release-rtl-at-1474.rst](runs/26-release-rtl-at-1474.rst), [runs/27-first-1474-layout.rst](runs/27-first-1474-layout.rst)) decided the pipeline. The limits are the grade's locked limits in `signoff/dpd-1474.limits.toml`, and every target of the 1228.8 MHz grade that sign-off does not measure holds for it too, except where a row below gives the grade a limit of its own (SLVT share, starting utilization, standard-cell area).

| Target | Limit | Measured | Source | Run (commit) |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | met at 678.1 ps, with at least +10 ps kept for late metal fixes | +11.65 ps | sign-off `slack`, goal on `setup_slack_ns` | 28 (e2d98d0) |
| Hold at FF, 8 ps uncertainty | met | +10.07 ps | sign-off `slack` | 28 (e2d98d0) |
| Every pipeline stage within its budget | setup met per stage | worst stage 3 (add of the sum of squares), +11.7 ps; next stage 19 (a lane product's add), +15.8 ps | sign-off `slack` on every path; `scripts/stage_slack.tcl` reports it by stage | 28 (0368725) |
| Size | planned 48,000 cells, at most 72,000 | 33,219 cells at `LANES` = 6, eight SRAMs | sign-off `size` | 28 (e2d98d0) |
| Every register serves the function | no register constant, unobserved or equal to another without a reason | 6,480 registers, none | `scripts/register_check.py` | 28 (0368725) |
| Latency, input register to output register | 23 cycles, fixed (the limits allow at most 26) | 23 in every run, spread 0 | bench; sign-off goals on `bench_max_latency_cycles` (23 and at most 26) and `latency_spread_cycles` | 28 (e2d98d0); goal on 23 in 36 (a9c435f) |
| Throughput | 1 sample a cycle | 1.000 | bench run `workload`, goal on `bench_samples_per_cycle` | 28 (e2d98d0) |
| Bit-exact against the reference model | every result | 10 of 10 runs, RTL and both netlists | sign-off `bench`, `gatesim` | 28 (e2d98d0) |
| SLVT share | at most 35% of cells, the specification's bound | 4.3% of 36,969 cells | `scripts/vt_share.tcl` against `DPD_SLVT_LIMIT` (35) | 28 (0368725); at 35% in 36 (a9c435f) |
| Starting utilization | the outline of the 1228.8 MHz grade, start at most 57% (the grade's bound) | 55.8% at floorplan, 58.3% routed; east zone 57.3% placed | `scripts/utilization.tcl`, `scripts/zone_density.tcl` | 28 (0368725) |
| Outline | 149.310 x 106.650 um within 1 nm, 1.4:1 | 149.310 x 106.650 um, 1.400 | sign-off `goals` | 28 (e2d98d0) |
| Same abstract as the 1228.8 MHz grade | outline, pins and obstructions the same | the same, the LEF files byte for byte equal | `scripts/lef_compare.py` | 28 (0368725) |
| Static IR drop per rail, at the workload's power | at most 3%, of which the block takes 1.5% | 0.83% (VDD), 1.03% (VSS) | sign-off `ir`, goal on `ir_drop_pct` | 28 (e2d98d0) |
| Power on the workload, SS | at most 74 mW | 71.17 mW, 41.44 mW of it in the SRAMs | sign-off `power`, goal | 28 (e2d98d0) |
| Hold buffers in the routed layout | at most 1,100 | 481 | `scripts/hold_buffers.tcl` | 28 (0368725) |
| Standard-cell area | no bound for this grade | 6,076 um2 | sign-off `cell_area_um2` | 28 (e2d98d0) |
| Slice registers after routing | within 2 um, bit order | 681 of 681, 0.000 um | `scripts/slice_check.tcl` | 28 (0368725) |
| Signal layers / supply layers | M1 to M7 / M8, M9 | M2 to M7 / M8, M9 | sign-off `routing`, floorplan check | 28 (0368725) |
| Keep-out 20 x 20 um, north-east | no cell, row or M1 to M7 shape | none, placed and routed | `scripts/check_floorplan.tcl` | 28 (0368725) |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS pass | sign-off `drc`, `lvs` | 28 (e2d98d0) |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` | 28 (e2d98d0) |
| Mutants | 85% and 70% | 96.7% and 85%; the four survivors proved to change no output | sign-off `mutants`, `make formal` | 28 (e2d98d0); proofs in CI |
| Scan | 16 chains, every flop | 16 chains of 404 to 406, all flush | `scripts/scan_shift.py`, `scripts/check_floorplan.tcl` | 28 (0368725) |
| Reset | outputs known after reset | known and zero from edge 2 on RTL and netlists | `scripts/reset_check.py` | 28 (0368725) |
| Spare cells | at least 1.5% of the logic cells, every register within 15 um of a cluster, none in the keep-out | 2.41%, farthest register 14.82 um, none in the keep-out | `scripts/spare_check.tcl` | 28 (0368725) |

Both grades are signed off, and run 29 rebuilt both and the ECO rehearsal from a clean clone of 708926d in one `make signoff` of 75 minutes 46 seconds, with SIGNOFF PASS for `dpd`, `dpd-eco` and `dpd-1474` and `--release` PASS for both grades. The 1474.56 MHz grade gives `SIGNOFF PASS dpd-1474: 28 passed` with `--record` and `SIGNOFF PASS dpd-1474: 29 passed` with `--release` (record 19 of 19), and the 1228.8 MHz grade `SIGNOFF PASS dpd: 29 passed` with `--release` on the same record as release 1.3 (run 28). The plan gives the grade's stage budget, pipeline, registers and outline ([doc/plan.rst](doc/plan.rst), section Speed grade 1474.56 MHz), and the integration notes what differs between the grades ([doc/integration.rst](doc/integration.rst)).

Sign-off reports the same five checks as not applicable in both grades, each with the reason that its report gives:

| Check | Reason given |
|---|---|
| `frozen` | the configuration freezes nothing (the release starts from RTL; the ECO rehearsal's sign-off freezes the release layout and passes it, 7 of 7) |
| `antenna` | the kit has no antenna rules |
| `rebuilt` | no `[[rebuilt]]` view is listed (the views are built by `make views` and not committed) |
| `levels` | no macro is a hardened block with a GDS and no netlist |
| `faults` | no `[[fault]]` is listed for this run |

In a clone with no reference folder beside it, as in CI and runs 25 and 29, `lock` is not applicable too. In the working copy `signoff lock` passes.

## Releases

The repository names releases by commit and holds no tag for them.

| Release | Commit | Runs | What changed | Sign-off |
|---|---|---|---|---|
| 1.0 | 3ecc11a | 11 (layout), 13 (clean clone) | Frozen RTL, layout on the 1.400:1 outline, hand-off views | SIGNOFF PASS |
| 1.1 | 4050b8a | 14 (layout), 16 (clean clone) | 81 clusters of spare cells in the base layers; the metal-only ECO stage (`make eco`), rehearsed in run 15 and not part of the release's function | SIGNOFF PASS |
| 1.2 | f14ece3 | 17 (breakdown), 19 (levers), 20 (layout), 21 (clean clone) | Power and area recovery at the same outline, pins, latency and targets: chains stitched by leaf, early macro clocks, threshold recovery, downsizing, a lighter clock tree and power-priced placement | SIGNOFF OPEN, cell area open |
| 1.3 | e264160 | 22 (synthesis), 23 (layout), 24 (record), 25 (clean clone) | Second RTL freeze without constant, unobserved or equal registers (5,358 against 6,320); outline derived anew from it (2,765 sites by 395 rows, 15,924 um2 against 16,823) with the macro columns over the full core height, east pins at 2.544 um, 62 spare clusters; the die-area limits restated to that outline and the block's 1.5% IR share held as a goal | SIGNOFF PASS |
| 2.0 | 708926d | 26 (trial), 27 and 28 (layout), 29 (clean clone) | A 1474.56 MHz grade beside the 1228.8 MHz grade, from one RTL source: the third RTL freeze puts four more stages behind `DEEP_PIPELINE` (latency 23), the constraints take the period from each grade's design file, and the grade keeps the outline, pins and LEF; the 1228.8 MHz grade rebuilds to the DEF of release 1.3 | SIGNOFF PASS, both grades |
| 2.1 | 6f9603d | 30 (layouts), 31 (clean clone of e8e8ce9, failed at the hand-off SDC), 32 (clean clone) | The return to bypass (opcode 5) in metal on the base layers of release 2.0 in both grades, from `eco/return_to_bypass.patch`: a spare flop for `return_armed_r`, stitched into chain 1, and 19 or 20 spare gates; the ECO stage runs per grade, checks the base DEF's checksum, searches the patch three ways and buffers tight nets | SIGNOFF PASS, both grades (`dpd-return`, `dpd-1474-return`) |
| 2.2 | eb114b5 | 33 (first placement), 34 (layout and sign-off), 35 (clean clone) | The register-file derivative `dpd-rf` at 1228.8 MHz: eight `fakeregfile_128x64` behind a wrapper with gated read and write clocks, chosen by a define that only `design-rf.json` sets; the function of release 2.1 in its base layers; an outline of 2,653 sites by 379 rows from the plan's rule; each bank in two back-to-back sub-columns on the south core edge; the bases' netlists and DEFs unchanged | SIGNOFF PASS for `dpd-rf`, and for the four released layouts beside it, with `--release` (runs 34 and 35) |

Release 2.1 keeps every view of release 2.0 that the SoC floorplan and wiring see: the LEF, the pins, the footprint, the base layers, the latency and the constraints. The GDS changes in metal only, and the netlist, SPEF, Liberty models, clock arrival and scan patterns follow, with chain 1 one flop longer and no longer inverting at `scan_out[1]` in both grades (doc/integration.rst, section Moving from release 2.0). A host that sent opcode 5 to release 2.0, where it had no effect, would now cancel an armed commit with it. The bases of release 2.0 still rebuild to their DEFs and pass `--release`, and the shift-mode bound on `rst_n` now takes the grade's period (678.1 ps at 1474.56 MHz, where it was 813.8 ps), which the flow does not read, so neither DEF moved. Only the 1474.56 MHz record's `max_delays_ns` changed with it, and it was recorded again in run 30. The locked limits of the 1474.56 MHz grade were copied again for their corrected comment on the power bound (67.80 mW scaled, 2.84 uW a register, 73.66 mW against the bound of 74 mW, which is unchanged), and `signoff lock` passes.

Release 2.0 adds the 1474.56 MHz grade and keeps the 1228.8 MHz grade as released in 1.3: the same netlist, routed DEF and record. Its views are those of release 1.3 but for the comment above the period in the hand-off SDC, which the constraints of release 2.0 read from the design file, so teams that integrated release 1.3 need nothing new for that grade. The new grade takes its own netlist, Liberty, SPEF, hand-off SDC and scan patterns, and four more cycles of latency (doc/integration.rst, section Speed grade 1474.56 MHz). The interface specification gives the latency of each grade, and the reference model and the bench cases take the grade's pipeline timing for reset (`model/gen_cases.py --grade`); the model's arithmetic is unchanged.

Release 1.3 is signed off, from a clean clone of commit e264160 (run 25). Against release 1.2 it keeps the function, the bit-exact results, the latency of 19, the throughput, the ports, the pin sides and order, the clocking, scan, reset and every target, and closes the cell-area miss of release 1.2 (5,549 um2 against the bound of 6,050 um2, where release 1.2 had 6,125 um2). Its footprint is new, so teams that integrated release 1.2 take every view and the scan patterns again (doc/integration.rst, section Moving from release 1.2). Release 1.2 (commit f14ece3, rebuilt in run 21) met its power and hold-buffer targets and missed its cell-area bound, so its sign-off reads `SIGNOFF OPEN dpd: 28 passed; open: goals`.

`make eco` makes a late change in metal on the routed layout of a grade from a patch under `eco/`, into `build/eco-<name>/` (`build/1474/eco-<name>/` with `GRADE=1474`), and never changes the base. `ECO=return` is release 2.1, and `ECO=saturation` the rehearsal of symmetric output saturation on the 1228.8 MHz grade (`eco/symmetric_saturation.patch`, with bench cases from the model's `--symmetric-saturation` switch), which is not released: in run 30 it took 28 spare gates where the walk of release 1.1 took 38 and the plan counts about 18.

Open:

- The SRAM macro has a typical-only timing model and no layout, so every figure that touches the macros (their paths, power and IR drop) is an estimate. Sign-off adds 0.9 mW to each macro's Liberty power, and the drop is measured at that load.
- LVS takes the macros as black boxes, and the kit's DRC deck runs on a sample of windows (36 of the die's 165).
- The proof of the tables' surviving mutant rests on an information-flow pass whose mark logic is taken as conservative, and the chaining of its three proofs over one run is argued. The proofs hold at `LANES` = 6.
- Three compressor bits are left out of the RTL on SAT proofs of the units alone (`tests/formal/constant_bits.ys`), not on the bit rule that derives the others.
- The spare reach is 14.83 um (1228.8 MHz) and 14.82 um (1474.56 MHz) against the bound of 15 um.
- The 1474.56 MHz grade keeps +11.65 ps of setup at SS against the +10 ps kept for late metal fixes, and +10.07 ps of hold at FF, and its 2.1 layout +11.12 ps. The 1228.8 MHz grade's 2.1 layout keeps +12.59 ps, where its base has +28.9 ps: the patch reads the opcode bits `x_i_r[0][12..15]` at stage 0, whose other loads start the magnitude unit's first stage. Its two tightest stages are final adds that the deeper pipeline left as released, the sum of squares (+11.7 ps) and a lane product (+15.8 ps), while the compressor stages ahead of them have room (+120.5 and +162.3 ps). The plan names the fix, the low half of each add moved into the stage before it, which is not built (doc/design_review.rst, R4-1).
- Each compressor unit writes out its own per-bit register block (register where a bit is needed and varies, constant otherwise), and the adder tree's stage of four rows in the 1474.56 MHz grade adds one more copy. It was left as written, so that the 1228.8 MHz netlist stays byte for byte that of release 1.3.
- Several RTL names keep the stage numbers of the 1228.8 MHz grade, so that its netlist stays byte for byte the same: in the 1474.56 MHz grade `u_select.active13_r` to `active16_r` hold stages 16 to 19, and `u_static.fx_i_r[12]` and `[13]` stages 15 and 16. `scripts/stage_slack.tcl` and the proofs map them by grade.
- The east zone of the 1474.56 MHz grade was judged on the placed database only after the flow had routed it in the same call (57.3% placed), not before routing as planned.
- CI takes the 1474.56 MHz grade and the register-file derivative through the bench, synthesis, the register check, placement, the placed equivalence, the early sign-off and the floorplan check, runs the bench on the patched RTL of release 2.1 at both grades, the derivative's proofs (`make formal-rf`), those of release 2.1's survivors (`make formal-r21`), its wrong-gate bench (`rf-gate-mutant`) and the stops of the LEF pin check. Their mutants, coverage, gate-level runs and everything after placement run only in `make signoff`, as do everything after placement for the 1228.8 MHz grade and the whole ECO stage (patched synthesis, patch, routing, equivalence, checks and sign-off of the 2.1 layouts). CI's time with the derivative in it has been measured once only (see `make ci` below).
- No SoC-level run has used the views of any release.
- Sign-off gives the static drop of each rail only as an item of its `ir` check. The goal on the block's 1.5% share bounds `ir_drop_pct`, the drop of the worse rail, which holds both rails. No figure gives each rail's drop on its own, and the SoC grid's 1.5% is not measured by the block.
- The rehearsal (`make eco-rehearsal`, not released) misses the +10 ps of setup that the grade keeps for late fixes: setup is met at +0.79 ps at SS, where the record of release 1.3's rehearsal holds +28.8 ps. Its sign-off fails the goal on `setup_slack_ns` and `record` (run 36), both listed in `signoff/pending`, so it reads `SIGNOFF OPEN dpd-eco (not signed off)`. The patch reads a net late in the output stage's logic (arrival 887 ps) and puts five spare gates in series behind it on the path from the reset synchronizer to `out_i_r[0]`; the ECO's choice of taps weighs a tap's slack, not the depth of the patch behind it. No fix was tried, because the search is shared with release 2.1's patches.
- The patch of the rehearsal takes 28 gates against the plan's count of about 18: each output bit's function is found over the sixteen D nets of its word, but the mapping onto the spare mix leaves it larger than the count by hand. The return takes 19 and 20 gates against a count by hand of 13 to 24.
- The patch's wires reach up to 77 um at 1228.8 MHz (the gated bypass bit to four lanes' range decode), against the plan's "about 30 um"; a gate lies at most 45 um from the mean place of the pins that it serves, and a spare flop within 30 um of the registers that it talks to. Setup and hold are met with them.
- The ECO picks the nets that it reads from a timing table of the flow's own parasitics at SS, not sign-off's, and buffers a tight net only where a free spare buffer or inverter pair lies near enough; `x_i_r[0][14]` and `[13]` at 1474.56 MHz are read unbuffered.
- Two mutant survivors of the patched RTL at 1228.8 MHz (96 and 109 in release 2.1, the reset of the bank-0 selects) and three hand-made mutants of the return logic (a return armed while bypass is on and no commit is armed) are now proved to change no output, each proof with a visible mutant that fails: on the derivative's RTL (`make formal-rf`) and on the RTL of release 2.1 with the SRAM wrapper at both grades (`make formal-r21`, 16 runs as expected). The select proof is an information-flow proof whose mark logic ignores marks on the lanes' gated clock inputs, which is why it also asserts that the gate enables carry no mark. The return proof shows the registers that the units and ports read equal in two copies, with the units themselves black-boxed. The table proofs hold `scan_en` at 0 and do not compare the words taken in the first three cycles. All hold at `LANES` = 6.
- The first south pin east of the macro columns (`scan_out[2]`, pin centre at x = 68.748 um) lies 0.092 um east of the east column's edge, inside the 2 um halo that the columns keep from logic. The pin rule of the plan allows it, it routed with no violation, and sign-off's `routing` and `drc` pass, but the margin is the smallest on the south edge.
- In the derivative, two south pins stand inside the 2 um halo of a double column: `scan_in[2]` 1.116 um west of the west column (x = 15.996 um), `scan_in[5]` 0.636 um west of the east column (x = 51.420 um), where the pin rule's even spacing over the three segments puts them. They routed with no violation.
- The derivative's global route ended with 33 tracks over the adjusted capacity on 32 gcell edges, mostly on M6 over the east double column, all with free tracks, and detailed routing cleared them. The plan's rule is no overflow before detailed routing.
- In the derivative a table write and the read of the next sample at the same address fall on two edges in a row, on the register file's two ports. The register file's Liberty gives no timing between `wclk` and `rclk`, so that the read returns the new word rests on the testbench's model alone (the interface specification, section Requests that meet).
- The register file has a typical-only model and no layout, like the SRAM, so its read paths, power and drop are estimates. Sign-off adds 0.9 mW to each of the eight, read every cycle, which the gated clocks make pessimistic for the shadow bank.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the proofs at both settings of `DEEP_PIPELINE` and the derivative's proofs, the stops of the LEF pin check, then for each grade and the derivative sign-off's lock, design and bench checks (and mutants and coverage for the 1228.8 MHz grade), synthesis, the register check, the flow through placement with its constraint, macro and supply checks, the placed netlist's equivalence, the early sign-off and the floorplan check, the stops of the SLVT check on the 1228.8 MHz placed layout (`make vt-share-stops`), the bench on the patched RTL of release 2.1 at both grades and the derivative's wrong-gate bench (24 minutes 4 seconds at commit a9c435f, at a lower priority beside the clean-clone `make signoff` of run 36; 14 minutes 16 seconds at 197a731 on an otherwise idle machine, before the derivative was added). It leaves out the clock tree, routing and everything after them, the mutants, coverage and gate-level runs of the 1474.56 MHz grade and the derivative, and the whole ECO stage but its bench |
| `make` | Every result from the committed files for the 1228.8 MHz grade: cases, bench runs, synthesis, equivalence and the layout to GDS. `GRADE=1474` before any target builds the 1474.56 MHz grade into `build/1474/` instead, and `GRADE=rf` the register-file derivative into `build/rf/` |
| `make signoff` | For the 1228.8 MHz grade beside the 1474.56 MHz grade and then the derivative, every result of the base, then its whole sign-off, the own checks and the hand-off views, then release 2.1 in metal (`make eco`) with its views for both grades, and the derivative's macro gate timing and wrong-gate bench; then the 1474.56 MHz LEF against the 1228.8 MHz one and the derivative's pins against it (62 minutes 38 seconds in run 36 on layouts built beforehand in the same clean clone, beside CI for its first 24 minutes; 66 minutes 24 seconds from a clean clone in run 35). The rehearsal runs with `make eco-rehearsal` (8 minutes 35 seconds in run 36), because its sign-off is open on the setup goal and its record (see the Open list) |
| `make equiv-release` | Proves the 1228.8 MHz grade's synthesized netlist equal to the RTL of release 1.3 |
| `make GRADE=1474 lef-compare` | Compares the 1474.56 MHz grade's LEF with the 1228.8 MHz grade's (both built by `make views`) |
| `make GRADE=rf lef-pin-order`, `make GRADE=rf macro-gates`, `make GRADE=rf rf-gate-mutant`, `make formal-rf` | The derivative's LEF pins against the 1228.8 MHz grade's sides and order; the setup and hold of its 16 macro clock gates; the bench on a copy whose write gate passes the wrong edge, which must fail; the proofs of its mutant survivors and of the return logic's hand-made mutants |
| `make views` | The layout, then the hand-off views in `build/views/` with their checks, on the parasitics that sign-off extracted from that layout (it extracts them alone where no sign-off of the layout exists). `VIEWS_RESULTS`, `VIEWS_SIGNOFF` and `VIEWS_DIR` point it at another layout, such as an ECO's (`runs/18-eco-views.rst`) |
| `make sim` | The ten bench runs in the simulator |
| `make formal` | The proofs of the surviving mutants and of the three compressor bits that are zero by the range of the inputs, at both settings of `DEEP_PIPELINE` |
| `make eco` | The metal-only ECO of release 2.1 (`ECO=return`, the default) or of the rehearsal (`ECO=saturation`) on the grade's base layout: the checksum of the base, the patched RTL's bench and synthesis, the patch, the routing, the equivalence proof, the own checks, the sign-off (`dpd-return`, `dpd-1474-return`, `dpd-eco`) and the slack at the changed pins, all in `build/eco-<name>/` |
| `make eco-views`, `make eco-lef-compare`, `make eco-stops`, `make eco-picture` | The hand-off views of an ECO's layout and its LEF against the base's; the stops of the ECO scripts, each fed a bad input; the picture of an ECO's layout with its rerouted nets and the spares that it took |
| `make checks`, `make stage-slack`, `make power-breakdown`, `make routed-floorplan`, `make reset-check`, `make scan-check`, `make spare-check`, `make hold-buffers`, `make zone-density` | The own checks on what the flow built |

`build/` is a link that you make by hand to a folder outside the checkout (for example `ln -s /var/cache/dpd-build build`). The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout, Yosys with SymbiYosys and Yices, ABC, Python 3, `patch` for `make eco`, `git` and `tar` for `make equiv-release`, and the four tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking testbench and the project's models of the SRAM and the register file |
| `model/` | Bit-exact reference model, case generator and the interpolation check |
| `tests/cases/` | Generated bench cases (by `model/gen_cases.py`), those of the 1474.56 MHz grade in `tests/cases/1474/` and of the derivative in `tests/cases/rf/` |
| `tests/formal/` | Proofs of the surviving mutants |
| `flow/` | Constraints by mode, layout settings, the floorplan, grid, scan, slice, spare-cell, clock and recovery hooks, the ECO stage and the view writers |
| `scripts/` | Own checks and the layout picture ([scripts/README.rst](scripts/README.rst)) |
| `signoff/` | Sign-off configurations of both grades, of their 2.1 layouts, of the register-file derivative and of the ECO rehearsal, and the locked limits |
| `eco/` | Patches of metal-only ECOs, each with its change and reason in its first lines |
| `doc/` | Plan, interface specification, integration notes and design review |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `tools/` | Tool command lines, synthesis script and tool notes |
