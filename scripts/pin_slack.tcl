# Slack at named pins

# Print the verdict and stop
proc finish {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] pin_slack: $text"
  exit [expr {!$ok}]
}

# Check the inputs
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set pin_list [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : ""}]
foreach file [list $def_file $sdc_file $spef_file] {
  if {$file eq "" || ![file isfile $file]} {
    finish 0 "missing input '$file' (CHECK_DEF '$def_file', CHECK_SDC '$sdc_file', CHECK_SPEF '$spef_file')"
  }
}
if {$corner ni {SS FF} || [llength $pin_list] == 0} {
  finish 0 "CHECK_CORNER must be SS or FF ('$corner') and CHECK_PINS must name pins"
}

# Load the kit and the layout
puts "pin_slack: reading $def_file at $corner"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
read_kit_libraries $corner
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  finish 0 "cannot read $def_file: $message"
}

# Read the parasitics before the constraints
# The port budgets count from the mean clock arrival, which the constraints measure on the built tree.
if {[catch {read_spef $spef_file} message]} {
  finish 0 "cannot read $spef_file: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  finish 0 "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# Report each pin
# Setup counts at SS and hold at FF. A pin that no timed path reaches fails, since it cannot show its slack.
set check [expr {$corner eq "SS" ? "max" : "min"}]
set label [expr {$corner eq "SS" ? "setup" : "hold"}]
set worst ""
set faults {}
foreach name $pin_list {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend faults "$name is not a pin of the layout"
    continue
  }
  set slack [get_property $pin slack_$check]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend faults "$name is on no timed path"
    continue
  }
  puts [format "pin_slack: %-48s %s %+8.2f ps" $name $label $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    lappend faults [format "%s misses %s by %.2f ps" $name $label [expr {-$slack}]]
  }
}
if {$worst eq ""} {
  finish 0 "no pin could be timed: [join $faults {; }]"
}
finish [expr {[llength $faults] == 0}] [format "%d pins, worst %s slack %+.2f ps at %s%s" [llength $pin_list] $label \
  $worst $corner [expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]]
