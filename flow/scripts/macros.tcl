# Macro columns and keep-out

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set plan [dpd_plan]
set dbu [dict get $plan dbu]

# Report the outline
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set core_width [expr {($core_x1 - $core_x0) / double($dbu)}]
set core_height [expr {($core_y1 - $core_y0) / double($dbu)}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "macros: die %.3f x %.3f um, core %.3f x %.3f um, ratio %.3f" \
  [expr {($die_x1 - $die_x0) / double($dbu)}] [expr {($die_y1 - $die_y0) / double($dbu)}] \
  $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "macros: %.1f um2 of cells and macros fill %.1f%% of the core" \
  $area [expr {100.0 * $area / ($core_width * $core_height)}]]

# Place the two columns
set halo [expr {round([plan_setting MACRO_ROWS_HALO_X 2] * $dbu)}]
foreach macro [dict get $plan macros] {
  lassign $macro inst x y orient
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "macros: %-44s %s at %.3f %.3f" [plan_name $inst] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
lassign [dict get $plan strips] below above
puts [format "macros: %s, channel %.3f um of rows, strips %.3f and %.3f um, west share %.3f" \
  [dict get $plan placement] [expr {[dict get $plan channel] / double($dbu)}] \
  [expr {$below / double($dbu)}] [expr {$above / double($dbu)}] [dict get $plan share]]

# Cut every row that crosses a box, keeping the pieces on either side of it
proc cut_rows_across {block x0 y0 x1 y1} {
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set west_sites [expr {($x0 - [$box xMin]) / $site_width}]
    set east_start [expr {[$box xMin] + ($x1 - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
  return $cut
}

# Cut the rows under each column and its halo
# This takes out the rows of widened gaps between macros as well, which would be too thin for taps.
lassign [dict get $plan band] band_x0 band_y0 band_x1 band_y1
set halo_y [expr {round([plan_setting MACRO_ROWS_HALO_Y 2] * $dbu)}]
foreach column [dict get $plan columns] {
  lassign $column column_x0 column_x1
  set cut [cut_rows_across $block [expr {$column_x0 - $halo}] [expr {$band_y0 - $halo_y}] \
    [expr {$column_x1 + $halo}] [expr {$band_y1 + $halo_y}]]
  puts [format "macros: %d rows cut under the column at %.3f um, gaps %.3f um" $cut \
    [expr {$column_x0 / double($dbu)}] [expr {[dict get $plan spacing] / double($dbu)}]]
}

# Cut the rows under the keep-out
# The rows stop two row heights short of it. A rail that ends closer sits within the spacing of the M1 and M2
# blockages, and the grid then leaves the cells beneath it without that rail.
lassign [dict get $plan keepout] keep_x0 keep_y0 keep_x1 keep_y1
set clearance [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set cut [cut_rows_across $block [expr {$keep_x0 - $clearance}] [expr {$keep_y0 - $clearance}] $keep_x1 $keep_y1]
puts "macros: $cut rows cut under the keep-out"

# Block cells and M1 to M7 in the keep-out
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}
puts [format "macros: keep-out %.3f %.3f to %.3f %.3f" \
  [expr {$keep_x0 / double($dbu)}] [expr {$keep_y0 / double($dbu)}] \
  [expr {$keep_x1 / double($dbu)}] [expr {$keep_y1 / double($dbu)}]]
