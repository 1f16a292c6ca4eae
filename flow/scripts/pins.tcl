# Pin placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [dpd_plan]
set dbu [dict get $plan dbu]
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan keepout] keep_x0 keep_y0
set track [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]

# Snap to the M4 and M5 tracks
proc pin_track {value pitch offset} {
  return [expr {$offset + round(double($value - $offset) / $pitch) * $pitch}]
}

# Sort the ports by edge, buses in their own bit order
set west {}
set east {}
set south {}
set clock ""
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plan_name $bterm]
  if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit]} {
    error "pins: cannot read port name $name"
  }
  if {$bit eq ""} {
    set bit 0
  }
  dict lappend buses $base [list $bit [$bterm getName] [$bterm getIoType]]
}
foreach base [dict keys $buses] {
  set bits [lsort -integer -index 0 [dict get $buses $base]]
  set direction [lindex $bits 0 2]
  if {$base eq "dpd_clk"} {
    set clock [lindex $bits 0 1]
  } elseif {$base in {rst_n scan_en scan_in scan_out}} {
    continue
  } elseif {$direction eq "INPUT"} {
    lappend west {*}[lmap port $bits {lindex $port 1}]
  } elseif {$direction eq "OUTPUT"} {
    lappend east {*}[lmap port $bits {lindex $port 1}]
  } else {
    error "pins: port $base is neither input nor output"
  }
}
if {$clock eq ""} {
  error "pins: no dpd_clk port"
}

# Pair each scan input with its output, reset and enable in the middle
set scan_in [lsort -integer -index 0 [dict get $buses scan_in]]
set scan_out [lsort -integer -index 0 [dict get $buses scan_out]]
set half [expr {[llength $scan_in] / 2}]
foreach input $scan_in output $scan_out {
  if {[lindex $input 0] == $half} {
    lappend south [lindex [dict get $buses rst_n] 0 1] [lindex [dict get $buses scan_en] 0 1]
  }
  lappend south [lindex $input 1] [lindex $output 1]
}

# Put the clock at mid-height and pack the inputs round it
set middle [pin_track [expr {($die_y0 + $die_y1) / 2}] $track $track_offset]
set count [llength $west]
set lower [expr {($count + 1) / 2}]
set pitch [expr {min(($middle - $core_y0 - $margin) / $lower, ($core_y1 - $margin - $middle) / ($count - $lower))}]
set pitch [expr {min($pitch, round([plan_setting DPD_WEST_PIN_PITCH 1.2] * $dbu)) / $track * $track}]
place_pin -pin_name $clock -layer M4 -location [list [expr {$die_x0 / double($dbu)}] [expr {$middle / double($dbu)}]] -force_to_die_boundary
set index 0
foreach name $west {
  if {$index < $lower} {
    set y [expr {$middle - ($lower - $index) * $pitch}]
  } else {
    set y [expr {$middle + ($index - $lower + 1) * $pitch}]
  }
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_x0 / double($dbu)}] [expr {$y / double($dbu)}]] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the west edge at %.3f um, dpd_clk at %.3f um" $count [expr {$pitch / double($dbu)}] [expr {$middle / double($dbu)}]]

# Spread the outputs below the keep-out
set count [llength $east]
set low [expr {$core_y0 + $margin}]
set high [expr {$keep_y0 - 2 * $margin}]
set pitch [expr {($high - $low) / ($count - 1) / $track * $track}]
set start [pin_track [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}] $track $track_offset]
set index 0
foreach name $east {
  set y [expr {$start + $index * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_x1 / double($dbu)}] [expr {$y / double($dbu)}]] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the east edge at %.3f um, top pin %.3f um below the keep-out" \
  $count [expr {$pitch / double($dbu)}] [expr {($keep_y0 - $y) / double($dbu)}]]

# Spread reset and scan along the south edge, clear of macros that rest on it
set segments [list [list [expr {$core_x0 + $margin}] [expr {$core_x1 - $margin}]]]
if {[dict get $plan placement] in {south full}} {
  lassign [dict get $plan band] band_x0 band_y0 band_x1
  set segments [list [list [expr {$core_x0 + $margin}] $band_x0] [list $band_x1 [expr {$core_x1 - $margin}]]]
}

# Take the channel as well beside double columns
# They cover a quarter of the south edge, and the channel's rows hold the table registers that the chains pass.
if {[dict get $plan placement] eq "south" && [dict get $plan stacks] > 1} {
  lassign [dict get $plan columns] west_column east_column
  set segments [list [list [expr {$core_x0 + $margin}] [lindex $west_column 0]] \
    [list [lindex $west_column 1] [lindex $east_column 0]] [list [lindex $east_column 1] [expr {$core_x1 - $margin}]]]
}
set length 0
foreach segment $segments {
  incr length [expr {[lindex $segment 1] - [lindex $segment 0]}]
}
set count [llength $south]
set index 0
foreach name $south {
  set along [expr {($index + 0.5) * $length / $count}]
  foreach segment $segments {
    lassign $segment from to
    if {$along <= $to - $from} {
      break
    }
    set along [expr {$along - ($to - $from)}]
  }
  set x [pin_track [expr {$from + $along}] $track $track_offset]
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] [expr {$die_y0 / double($dbu)}]] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the south edge, %.3f um apart" $count [expr {$length / double($count) / $dbu}]]
