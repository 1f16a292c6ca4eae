# Albula-DPD sign-off settings shared by both speed grades, the ECO rehearsal and the register-file derivative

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
