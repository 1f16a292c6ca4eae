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

# Judge the floorplan against the starting utilization
# The core snaps to whole rows and sites, which moves the figure by a few tenths of a point.
set target 53.0
set tolerance 0.5
set utilization [lindex $start 0]
set text [format "core sized at %.1f%% for the starting %.0f%%" $utilization $target]
if {[llength $summary]} {
  append text ", then [join $summary {, }]"
}
finish [expr {abs($utilization - $target) <= $tolerance}] $text
