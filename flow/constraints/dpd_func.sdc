# dpd functional mode

source /opt/signoff/sdc.tcl

# dpd_clk at the grade's period
# The grade's design file gives the period, design.json (1228.8 MHz) unless DPD_DESIGN names another, so that
# the bench, synthesis, layout and sign-off all take it from one place.
set design_file [expr {[info exists ::env(DPD_DESIGN)] ? $::env(DPD_DESIGN) : "design.json"}]
set file [open $design_file]
set design_text [read $file]
close $file
if {![regexp {"period_ns":\s*([0-9.]+)} $design_text -> period_ns]} {
  error "no clock period in $design_file"
}
set period [expr {round($period_ns * 10000.0) / 10.0}]
create_clock -name dpd_clk -period $period [get_ports dpd_clk]
set_clock_uncertainty -setup 25 [get_clocks dpd_clk]
set_clock_uncertainty -hold 8 [get_clocks dpd_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table macros come with a typical view only, so their own delays carry twice the derate of the cells.
# They are found by query, the SRAM or the register file, whichever the design holds. A timing model of the block
# holds no macro instance, so there they are found among the libraries read, which hold only the design's macro.
set memories [get_cells -quiet -hierarchical -filter "is_memory"]
if {[llength $memories]} {
  set table_macros [get_lib_cells -of_objects $memories]
} else {
  set table_macros [get_lib_cells -quiet -filter "is_memory" */*]
}
if {[llength $table_macros] == 0} {
  error "no table macro in the design or its libraries"
}
set_timing_derate -early 0.90 -cell_delay $table_macros
set_timing_derate -late 1.10 -cell_delay $table_macros

# Hold scan_en low: functional mode never shifts, and every clock gate then follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
set outside [at_mean_arrival dpd_clk]

# Samples and configuration from crest-factor reduction, west
set_input_delay {*}$outside -max 330 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# Results to the interpolator, east
set_output_delay {*}$outside -max 410 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Scan ports, south
set_input_delay {*}$outside -max 330 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 410 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n is asynchronous and reaches only the first stage of u_reset_sync. Bound that wire to one period so the
# synchronizer sees the change within a cycle, and leave hold unchecked because the synchronizer absorbs it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
