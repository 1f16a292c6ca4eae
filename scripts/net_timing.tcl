# Setup slack and arrival of every net

# Print the verdict and stop
proc finish {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] net_timing: $text"
  exit [expr {!$ok}]
}

# Check the inputs
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set table [expr {[info exists ::env(CHECK_TABLE)] ? $::env(CHECK_TABLE) : ""}]
foreach file [list $def_file $sdc_file $spef_file] {
  if {$file eq "" || ![file isfile $file]} {
    finish 0 "missing input '$file' (CHECK_DEF '$def_file', CHECK_SDC '$sdc_file', CHECK_SPEF '$spef_file')"
  }
}
if {$table eq ""} {
  finish 0 "CHECK_TABLE names no output file"
}

# Load the kit with the SS libraries and the layout
puts "net_timing: reading $def_file"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
read_kit_libraries SS
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  finish 0 "cannot read $def_file: $message"
}
if {[catch {read_spef $spef_file} message]} {
  finish 0 "cannot read $spef_file: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  finish 0 "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# Write each driven net with the worst setup slack and the latest arrival at its driver
set out [open $table w]
puts $out "net\tslack_ps\tarrival_ps"
set count 0
foreach pin [get_pins -hierarchical -filter "direction==output" *] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || $net eq "NULL"} {
    continue
  }
  set name [get_full_name $net]
  if {$name eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  set arrival [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  if {[string is double -strict $fall] && (![string is double -strict $arrival] || $fall > $arrival)} {
    set arrival $fall
  }
  if {![string is double -strict $arrival]} {
    continue
  }
  puts $out [format "%s\t%.2f\t%.2f" $name $slack $arrival]
  incr count
}
close $out
finish [expr {$count > 0}] "$count nets written to $table"
