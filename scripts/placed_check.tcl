# Constraints, macros and supplies of a placed layout

set failures {}

# Note one check's outcome
proc outcome {ok name text} {
  global failures
  puts "placed_check: [expr {$ok ? "ok  " : "FAIL"}] $name: $text"
  if {!$ok} {
    lappend failures $name
  }
}

# Name the first few of a list
proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])"
}

# Check the inputs
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
foreach file [list $def_file $sdc_file] {
  if {$file eq "" || ![file isfile $file]} {
    puts "FAIL placed_check: missing input '$file' (CHECK_DEF '$def_file', CHECK_SDC '$sdc_file')"
    exit 1
  }
}

# Load the kit with the SS libraries
puts "placed_check: reading $def_file"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
read_kit_libraries SS

# Read the layout
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  puts "FAIL placed_check: cannot read $def_file: $message"
  exit 1
}
set block [ord::get_db_block]

# Read the constraints, keeping what the timer says about them
# Every warning while the constraints are read counts: most are names that match nothing.
puts "placed_check: reading $sdc_file"
utl::teeStringBegin
set sdc_error [catch {read_sdc $sdc_file} message]
set said [utl::teeStringEnd]
if {$sdc_error} {
  puts "FAIL placed_check: cannot read $sdc_file: $message"
  exit 1
}
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $said]
outcome [expr {$warnings == 0}] constraints "$warnings warnings while reading $sdc_file"

# List the endpoints that no constraint times
sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set open {}
set listed 0
foreach line [split $report "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listed 1
  } elseif {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend open $pin
  } else {
    set listed 0
  }
}

# Take back the endpoints that a set_max_delay bounds
# The timer lists the first stage of the reset synchronizer, whose input has no input delay and is timed by
# set_max_delay alone.
set bounded {}
set unbounded {}
foreach pin $open {
  sta::with_output_to_variable path [list report_checks -path_delay max -to [get_pins $pin]]
  if {[regexp {max_delay} $path]} {
    lappend bounded $pin
  } else {
    lappend unbounded $pin
  }
}
outcome [expr {[llength $unbounded] == 0}] endpoints \
  "[llength $unbounded] unconstrained[examples $unbounded], [llength $bounded] timed by set_max_delay alone[examples $bounded]"

# Check the placement of every cell
set placement_error [catch {check_placement -verbose} message]
outcome [expr {!$placement_error}] placement [expr {$placement_error ? $message : "legal"}]

# Check each macro against the die, the grid and the other macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend macros $name $box
}
outcome [expr {[llength $macros] && ![llength $faults]}] macros \
  "[expr {[llength $macros] / 2}] macros, [llength $faults] faults[examples $faults]"

# Check that every supply pin is on a supply net of its kind
set supplies {}
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
    } else {
      dict incr supplies [$net getName]
    }
  }
}
outcome [expr {![llength $loose]}] supply_pins \
  "[llength $loose] supply pins off their net[examples $loose], [join [lmap {net count} $supplies {list $net $count}] {, }]"

# Check that each supply net is in one piece
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  set grid_error [catch {check_power_grid -net [$net getName]} message]
  outcome [expr {!$grid_error}] "grid [$net getName]" [expr {$grid_error ? $message : "all shapes connected"}]
}
outcome [expr {$supply_nets >= 2}] supply_nets "$supply_nets supply nets"

# Judge
if {[llength $failures]} {
  puts "FAIL placed_check: [llength $failures] checks failed ([join $failures {, }]) on $def_file"
  exit 1
}
puts "PASS placed_check: constraints, endpoints, placement, macros and supplies of $def_file"
