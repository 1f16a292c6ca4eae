rtl/dpd_arith_pkg.sv
rtl/dpd_compressor.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sram_128x64.sv
rtl/dpd_cmul.sv
rtl/dpd_magnitude.sv
rtl/dpd_basis.sv
rtl/dpd_config.sv
rtl/dpd_tables.sv
rtl/dpd_select.sv
rtl/dpd_static.sv
rtl/dpd_lane.sv
rtl/dpd_output.sv
rtl/dpd.sv
