# Timing of the placed layout at SS

# Stop on a fault
proc finish {ok text} {
  puts "FAIL placed_timing: $text"
  exit 1
}

# Check the inputs
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
foreach file [list $def_file $sdc_file] {
  if {$file eq "" || ![file isfile $file]} {
    finish 0 "missing input '$file' (CHECK_DEF '$def_file', CHECK_SDC '$sdc_file')"
  }
}

# Load the kit with the SS libraries and the layout
puts "placed_timing: reading $def_file"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
read_kit_libraries SS
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  finish 0 "cannot read $def_file: $message"
}

# Read the functional constraints with ideal clocks
# The scan flops, clock gates, derates and uncertainty are all in; wires are estimated from the placement with
# the flow's own values.
puts "placed_timing: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  finish 0 "cannot read $sdc_file: $message"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the worst paths and the slack by group of endpoints
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set failing 0
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 0} {
    incr failing
  }
}
puts [format "placed_timing: worst setup slack %.1f ps, total negative %.1f ps, %d register inputs failing, at SS before the clock tree and repair" \
  $worst $total $failing]
