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
# The west zone ends at the bank 0 column, the channel lies between the banks, and the east zone starts at the
# bank 1 column. A bank may stand in two sub-columns back to back. Rows above the columns, where the columns stand
# on the south edge, form a north strip. Each zone's area is that of its rows.
set column_edges {0 {} 1 {}}
set band_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    if {![regexp {bank([01])} [string map {\\ ""} [$inst getName]] -> bank]} {
      puts "FAIL zone_density: macro [$inst getName] is in no bank"
      exit 1
    }
    dict lappend column_edges $bank [$box xMin] [$box xMax]
    set band_top [expr {$band_top eq "" ? [$box yMax] : max($band_top, [$box yMax])}]
  }
}
if {[llength [dict get $column_edges 0]] == 0 || [llength [dict get $column_edges 1]] == 0} {
  puts "FAIL zone_density: no macro of each bank in $def_file"
  exit 1
}
set west_end [tcl::mathfunc::min {*}[dict get $column_edges 0]]
set west_column_end [tcl::mathfunc::max {*}[dict get $column_edges 0]]
set east_column_start [tcl::mathfunc::min {*}[dict get $column_edges 1]]
set east_start [tcl::mathfunc::max {*}[dict get $column_edges 1]]

proc zone_of {x y} {
  global west_end east_start west_column_end east_column_start band_top
  if {$y >= $band_top} {
    return north
  } elseif {$x < $west_end} {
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
set rows {west 0.0 channel 0.0 east 0.0 north 0.0 band 0.0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    set zone [zone_of $x [$box yMin]]
    dict set rows $zone [expr {[dict get $rows $zone] + double($site_width) * [$box dy]}]
  }
}
set cells {west 0.0 channel 0.0 east 0.0 north 0.0 band 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set zone [zone_of [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  dict set cells $zone [expr {[dict get $cells $zone] + double([$master getWidth]) * [$master getHeight]}]
}

# Report each zone
set summary {}
set zones {west channel east}
if {[dict get $rows north] > 0} {
  lappend zones north
}
foreach zone $zones {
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
