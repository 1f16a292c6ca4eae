# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch_target [expr {$::env(DPD_SPARE_PITCH) * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Read the cluster's mix
set mix {}
foreach item $::env(DPD_SPARE_CLUSTER) {
  lassign [split $item :] name count
  set master [$db findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL" || ![string is integer -strict $count]} {
    error "spares: cannot read $item in DPD_SPARE_CLUSTER"
  }
  lappend mix $master $count
}
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]

# Find the functional clock net
# Before the tree is built every ungated flop is on one net, the one that most flop clock pins share.
set clock_loads {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr clock_loads [$net getName]
    }
  }
}
set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_loads] 0]
set clock_net [$block findNet $clock_name]
puts "spares: flops join the clock net $clock_name ([dict get $clock_loads $clock_name] flops)"

# Lay a regular grid over the core
set core_width [$core dx]
set core_height [$core dy]
set columns [expr {int(ceil(double($core_width) / $pitch_target))}]
set rows [expr {int(ceil(double($core_height) / $pitch_target))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $rows}]
puts [format "spares: grid of %d by %d points, pitch %.3f by %.3f um" $columns $rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Move each point onto the nearest row
# Rows are cut round the macros and the keep-out, so a point that falls there moves to the nearest free row,
# with room for half a cluster on each side.
set margin [expr {2 * $dbu}]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] > 2 * $margin} {
    lappend segments [list [expr {[$box xMin] + $margin}] [$box yMin] [expr {[$box xMax] - $margin}] [$box yMax]]
  }
}
set candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set best ""
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      set nx [expr {min(max($x, $x0), $x1)}]
      set ny [expr {min(max($y, $y0), $y1 - $row_height)}]
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $nx $ny]
      }
    }
    lappend candidates [list $column $row {*}$best]
  }
}

# Keep the points that stay where the grid put them, then those moved, unless they land beside another
set points {}
foreach candidate [lsort -integer -index 2 $candidates] {
  lassign $candidate column row distance nx ny
  set near 0
  foreach point $points {
    if {abs([lindex $point 2] - $nx) + abs([lindex $point 3] - $ny) < $pitch_target / 3} {
      set near 1
    }
  }
  if {$near} {
    puts [format "spares: point %d %d moved %.3f um beside another cluster, dropped" $column $row \
      [expr {double($distance) / $dbu}]]
    continue
  }
  if {$distance > $row_height} {
    puts [format "spares: point %d %d moved %.3f um onto a row" $column $row [expr {double($distance) / $dbu}]]
  }
  lappend points [list $column $row $nx $ny]
}

# Place each cluster in two rows centred on its point
# Gates and ties are kept from the repair steps; the flops stay free, so that the tree builder can reach them.
set total 0
set counts {}
foreach point $points {
  lassign $point column row x y
  set prefix spare_${column}_${row}
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set cells {}
  set tie [odb::dbInst_create $block $tie_low ${prefix}_tielo]
  [$tie findITerm L] connect $low
  lappend cells $tie
  set tie [odb::dbInst_create $block $tie_high ${prefix}_tiehi]
  [$tie findITerm H] connect $high
  lappend cells $tie
  foreach {master count} $mix {
    set kind [string tolower [regsub {x[0-9p]+_ASAP7_75t_L$} [$master getName] ""]]
    if {$kind eq "sdfh"} {
      set kind flop
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
          $pin connect $clock_net
        } else {
          $pin connect $low
        }
      }
      lappend cells $inst
      dict incr counts [$master getName]
      incr total
    }
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set half [expr {($width / 2 + $site_width - 1) / $site_width * $site_width}]
  set left [expr {$x - $half / 2}]
  set cx $left
  set cy $y
  foreach inst $cells {
    if {$cx - $left >= $half} {
      set cx $left
      set cy [expr {$y + $row_height}]
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr cx [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# Tie the new cells to the grid
global_connect

# Report the population
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]] && ![string match TAPCELL* [$master getName]]} {
    incr logic
  }
}
foreach {name count} $counts {
  puts "spares: $count $name"
}
puts [format "spares: %d clusters, %d spare cells beside %d logic cells (%.2f%%)" [llength $points] $total $logic \
  [expr {100.0 * $total / $logic}]]
