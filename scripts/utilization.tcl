# Core utilization by stage

# Print the verdict and stop
proc finish {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] utilization: $text"
  exit [expr {!$ok}]
}

# Check the inputs
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : ""}]
set stages [expr {[info exists ::env(CHECK_DEFS)] ? $::env(CHECK_DEFS) : ""}]
foreach file [list $floorplan {*}$stages] {
  if {$file eq "" || ![file isfile $file]} {
    finish 0 "missing layout '$file' (CHECK_FLOORPLAN '$floorplan', CHECK_DEFS '$stages')"
  }
}

# Load the libraries
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs

# Measure one layout as {utilization cells macros taps core}, areas in um2
# Cells and macros count against the core, as when the floorplan sized it. Taps, fillers and decaps come later
# and are given apart.
proc measure {file} {
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  if {[catch {read_def $file} message]} {
    finish 0 "cannot read $file: $message"
  }
  set block [ord::get_db_block]
  set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0.0
  set macros 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set box [$block getCoreArea]
  set core [expr {double([$box dx]) * [$box dy] / $um2}]
  return [list [expr {100.0 * ($cells + $macros) / $core}] $cells $macros $taps $core]
}

# Report one stage
proc report {label figures} {
  lassign $figures utilization cells macros taps core
  puts [format "utilization: %-12s %5.1f%%, cells %.0f um2, macros %.0f um2, core %.0f um2, taps and fill %.1f points more" \
    $label $utilization $cells $macros $core [expr {100.0 * $taps / $core}]]
}

# Measure the floorplan
puts "utilization: reading $floorplan"
set start [measure $floorplan]
report floorplan $start

# Measure each later stage
set summary {}
foreach file $stages {
  puts "utilization: reading $file"
  set figures [measure $file]
  set label [file rootname [file tail $file]]
  report $label $figures
  lappend summary [format "%s %.1f%%" $label [lindex $figures 0]]
}

# Judge the floorplan against the starting utilization of the grade
# The 1228.8 MHz grade and the register-file derivative each sized their own core, which snaps to whole rows and
# sites and so moves the figure by a few tenths of a point. The 1474.56 MHz grade keeps the 1228.8 MHz core, and
# its start must stay under the bound of its own.
set grade [expr {[info exists ::env(DPD_GRADE)] ? $::env(DPD_GRADE) : "1228"}]
set settings [read_flow_settings [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]]
set utilization [lindex $start 0]
if {$grade eq "1474"} {
  set bound [dict get $settings DPD_START_BOUND_1474]
  set ok [expr {$utilization >= 53.0 && $utilization <= $bound}]
  set text [format "1474.56 MHz grade starts at %.1f%% in the core sized for 53%%, bound %s%%" $utilization $bound]
} elseif {$grade in {1228 rf}} {
  set target [dict get $settings DPD_START_UTILIZATION]
  set ok [expr {abs($utilization - $target) <= 0.5}]
  set text [format "core sized at %.1f%% for the starting %s%%" $utilization $target]
} else {
  finish 0 "unknown grade '$grade' in DPD_GRADE"
}
if {[llength $summary]} {
  append text ", then [join $summary {, }]"
}
finish $ok $text
