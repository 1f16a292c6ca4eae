# Cell density of each floorplan zone

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {$def_file eq "" || ![file isfile $def_file]} {
  puts "FAIL zone_density: missing layout '$def_file' (CHECK_DEF)"
  exit 1
}

# Load the layout
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
puts "zone_density: reading $def_file"
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  puts "FAIL zone_density: cannot read $def_file: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the zones from the macro columns
# The west zone ends at the west column, the channel lies between the columns, and the east zone starts at the
# east column. Each zone's area is that of its rows.
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend column_edges [list [$box xMin] [$box xMax]]
  }
}
if {[llength $column_edges] == 0} {
  puts "FAIL zone_density: no macro in $def_file"
  exit 1
}
set west_end [tcl::mathfunc::min {*}[lmap edge $column_edges {lindex $edge 0}]]
set east_start [tcl::mathfunc::max {*}[lmap edge $column_edges {lindex $edge 1}]]
set west_column_end [tcl::mathfunc::min {*}[lmap edge $column_edges {lindex $edge 1}]]
set east_column_start [tcl::mathfunc::max {*}[lmap edge $column_edges {lindex $edge 0}]]

proc zone_of {x} {
  global west_end east_start west_column_end east_column_start
  if {$x < $west_end} {
    return west
  } elseif {$x >= $east_start} {
    return east
  } elseif {$x >= $west_column_end && $x < $east_column_start} {
    return channel
  }
  return band
}

# Add up the rows and the cells of each zone
# Taps, fillers and decaps are left out, as in the utilization check.
set rows {west 0.0 channel 0.0 east 0.0 band 0.0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set rows [zone_of $x] [expr {[dict get $rows [zone_of $x]] + double($site_width) * [$box dy]}]
  }
}
set cells {west 0.0 channel 0.0 east 0.0 band 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set zone [zone_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set cells $zone [expr {[dict get $cells $zone] + double([$master getWidth]) * [$master getHeight]}]
}

# Report each zone
set summary {}
foreach zone {west channel east} {
  set area [dict get $rows $zone]
  if {$area <= 0} {
    puts "FAIL zone_density: the $zone zone has no rows"
    exit 1
  }
  set density [expr {100.0 * [dict get $cells $zone] / $area}]
  puts [format "zone_density: %-8s %5.1f%% of %7.1f um2 of rows" $zone $density [expr {$area / $dbu / $dbu}]]
  lappend summary [format "%s %.1f%%" $zone $density]
}
puts "PASS zone_density: [join $summary {, }]"
