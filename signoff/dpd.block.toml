# Albula-DPD sign-off settings shared by the release and the ECO rehearsal

[[mode]]
name = "func"
sdc = ["flow/constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpd_shift.sdc"]

# Ports that the limits leave to the implementation
[[timing.port]]
name = ["dpd_clk", "rst_n", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["in_*", "scan_in*"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["out_*", "scan_out*"]
output_ns = [0.0, 0.410]
load_ff = 5.0

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# rst_n is an outside pin with no timing of its own
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters through the two-flop synchronizer u_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement; the RTL only declares the ports and ties scan_out low"

# Outline: 2,765 sites by 395 rows, 1.400:1 (doc/plan.rst, section Outline)
[[goal]]
figure = "die_width_um"
min = 149.309
max = 149.311

[[goal]]
figure = "die_height_um"
min = 106.649
max = 106.651

# The block's share of the static IR limit (doc/plan.rst, section Power grid): of the 3% that the limits give
# each rail, 1.5% is the block's and 1.5% the SoC grid's up to the block's M9 pins. ir_drop_pct is the drop of
# the worse rail, so this bound holds each rail; the ir check's items give each rail's own drop.
[[goal]]
figure = "ir_drop_pct"
max = 1.5
