# Helpers of the recovery steps

# Least setup and hold slack over an instance's signal pins, in ps
proc recovery_slacks {name} {
  set setup ""
  set hold ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction != internal"] {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
      continue
    }
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack ne "INF" && ([set $kind] eq "" || $slack < [set $kind])} {
        set $kind $slack
      }
    }
  }
  return [list $setup $hold]
}

# Largest share of a slew or capacitance limit on the nets that a cell drives
# The recovery steps keep every net they touch well inside its limits, because the estimates before routing
# read slews low: a net at 0.90 of its slew limit after the tree ended at 1.01 at sign-off.
proc load_share {name} {
  set share 0.0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }

    # Skip an output that drives nothing, such as the unused carry of a full adder, which the report refuses
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      continue
    }
    sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -net $net}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> limit value] && $limit > 0} {
        set share [expr {max($share, $value / $limit)}]
      }
    }
  }
  return $share
}
