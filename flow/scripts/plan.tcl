# Floorplan geometry

# Read a setting in microns from the environment
proc plan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Round a coordinate to the nearest grid point, or up to one
proc plan_snap {value grid {mode nearest}} {
  set steps [expr {double($value) / $grid}]
  if {$mode eq "up"} {
    set steps [expr {ceil($steps)}]
  } else {
    set steps [expr {round($steps)}]
  }
  return [expr {int($steps) * $grid}]
}

# Measure the whole rows that fit between two heights
# The rows under a column and its halo are cut wherever they cross it, so a strip keeps only whole rows.
proc plan_rows {from to origin row_height} {
  set first [expr {int(ceil(double($from - $origin) / $row_height))}]
  set last [expr {int(floor(double($to - $origin) / $row_height))}]
  return [expr {max(0, $last - $first) * $row_height}]
}

# Shift a macro off any M5 track that crosses one of its M4 pins
# Where the macro's M4 obstruction leaves room beside its pins, as the register file's does, the router lands a
# via on a pin that a track crosses, and the via's M4 pad reaches the supply stripes 24 nm inside. Half a track
# pitch to the east moves every pin of an edge clear of the tracks, so that the router reaches them on M4 from
# outside. A macro whose obstruction covers its whole M4 keeps its place. Returns the shift in database units.
proc plan_pin_shift {master orient x} {
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer M5]]
  set origin [lindex [$grid getGridX] 0]
  set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m4} {
      lappend covered [$box xMin] [$box xMax]
    }
  }
  if {![llength $covered] || ([tcl::mathfunc::min {*}$covered] <= 0 && [tcl::mathfunc::max {*}$covered] >= [$master getWidth])} {
    return 0
  }
  foreach shift [list 0 [expr {$pitch / 2}]] {
    set crossed 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m4} {
            continue
          }
          if {$orient eq "MY"} {
            set x0 [expr {$x + $shift + [$master getWidth] - [$box xMax]}]
          } else {
            set x0 [expr {$x + $shift + [$box xMin]}]
          }
          set x1 [expr {$x0 + [$box dx]}]
          set first [expr {$origin + int(ceil(double($x0 - $origin) / $pitch)) * $pitch}]
          if {$first <= $x1} {
            set crossed 1
          }
        }
      }
    }
    if {!$crossed} {
      return $shift
    }
  }
  error "plan: no place for [$master getName] keeps its pins off the M5 tracks"
}

# Name without the escapes of the netlist
proc plan_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Find the table macros and order them, static table first
proc plan_tables {block} {
  set tables {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [plan_name $inst]
    if {![regexp {bank([01])} $name -> bank]} {
      error "plan: macro $name is in no bank"
    }
    if {[string match *u_static_bank* $name]} {
      set order 0
    } elseif {[regexp {gen_pair\[([0-9]+)\]\.u_kernel_bank} $name -> pair]} {
      set order [expr {$pair + 1}]
    } else {
      error "plan: macro $name belongs to no table"
    }
    dict set tables $order $bank $inst
  }
  set ordered {}
  foreach order [lsort -integer [dict keys $tables]] {
    if {[dict size [dict get $tables $order]] != 2} {
      error "plan: table $order lacks a bank"
    }
    lappend ordered [dict get $tables $order]
  }
  return $ordered
}

# Sum the cell area of the west and east zones
# Synthesis need not keep a gate's module in its name, so each gate is counted with the first register that
# its output reaches.
proc plan_zone_areas {block} {
  set areas {west 0.0 east 0.0 channel 0.0}
  set seen {}
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]]} {
      continue
    }
    set name [plan_name $inst]
    if {[regexp {^(u_static|gen_lane|u_output|u_select)} $name]} {
      set zone east
    } elseif {[regexp {^(u_tables|u_config)} $name]} {
      set zone channel
    } else {
      set zone west
    }
    dict set seen [$inst getId] 1
    dict set areas $zone [expr {[dict get $areas $zone] + double([$master getWidth]) * [$master getHeight]}]
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
        lappend nets [list [$pin getNet] $zone]
      }
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net zone
      foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "OUTPUT"} {
          continue
        }
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[dict exists $seen [$inst getId]] || [$master getType] eq "BLOCK"} {
          continue
        }
        dict set seen [$inst getId] 1
        dict set areas $zone [expr {[dict get $areas $zone] + double([$master getWidth]) * [$master getHeight]}]
        foreach input [$inst getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
            lappend next [list [$input getNet] $zone]
          }
        }
      }
    }
    set nets $next
  }
  return [list [dict get $areas west] [dict get $areas east]]
}

# Work out die, keep-out, macro columns and zones in database units
proc dpd_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]

  # Take the rules from the settings
  set keepout [expr {round([plan_setting DPD_KEEPOUT 20] * $dbu)}]
  set channel [expr {round([plan_setting DPD_CHANNEL 14] * $dbu)}]
  set strip_min [expr {round([plan_setting DPD_STRIP 14] * $dbu)}]
  set halo_x [expr {round([plan_setting MACRO_ROWS_HALO_X 2] * $dbu)}]
  set halo_y [expr {round([plan_setting MACRO_ROWS_HALO_Y 2] * $dbu)}]

  # Keep macro corners on multiples of 48 nm, which puts the M4 pins on their tracks
  set track [expr {round(0.048 * $dbu)}]

  set tables [plan_tables $block]
  set count [llength $tables]
  set sample [dict get [lindex $tables 0] 0]
  set macro_width [[$sample getMaster] getWidth]
  set macro_height [[$sample getMaster] getHeight]

  # Space the macros of a column apart
  # The bottom read-data pin lies 48 nm above the macro's edge. With the macros abutted, the router's access
  # to it spaces and shorts against the macro below.
  set spacing [expr {round([plan_setting DPD_MACRO_GAP 0.96] * $dbu) / $track * $track}]
  set pitch [expr {$macro_height + $spacing}]

  # Split each bank into two sub-columns back to back when one column outgrows the core
  # The inner sub-column holds the first tables and faces the channel, and the outer one faces its zone. The
  # sub-columns stand a macro width and a track apart, rounded up to the 48 nm grid, which leaves room for a half
  # track shift of one of them (plan_pin_shift) and keeps their M1 to M3 obstructions more than a spacing apart.
  set stacks 1
  if {$count * $pitch - $spacing > $core_y1 - $core_y0} {
    set stacks 2
  }
  set per_column [expr {($count + $stacks - 1) / $stacks}]
  set stack_pitch [expr {($macro_width + 2 * $track - 1) / $track * $track}]
  set column_width [expr {($stacks - 1) * $stack_pitch + $macro_width}]
  set column_height [expr {$per_column * $pitch - $spacing}]

  # Centre the columns, or rest them on the south edge when a strip gets too thin
  set y0 [plan_snap [expr {$core_y0 + ($core_y1 - $core_y0 - $column_height) / 2}] $track]
  set below [plan_rows $core_y0 [expr {$y0 - $halo_y}] $core_y0 $row_height]
  set above [plan_rows [expr {$y0 + $column_height + $halo_y}] $core_y1 $core_y0 $row_height]
  set placement centred
  if {$below < $strip_min || $above < $strip_min} {
    set y0 [plan_snap $core_y0 $track up]
    set below 0
    set above [plan_rows [expr {$y0 + $column_height + $halo_y}] $core_y1 $core_y0 $row_height]
    set placement south
  }

  # Stretch the columns over the full core height when the north strip is too thin
  # The gaps widen equally on the 48 nm grid. Their rows are cut with the column in macros.tcl, because rows
  # that thin beside a macro get no taps.
  if {$above < $strip_min} {
    set y_top [expr {$core_y1 / $track * $track}]
    set spacing [expr {($y_top - $y0 - $per_column * $macro_height) / max($per_column - 1, 1) / $track * $track}]
    set minimum [expr {round([plan_setting DPD_MACRO_GAP 0.96] * $dbu)}]
    if {$per_column < 2 || $spacing < $minimum} {
      error "plan: [expr {($core_y1 - $core_y0) / double($dbu)}] um of core height holds no column of $per_column macros"
    }
    set pitch [expr {$macro_height + $spacing}]
    set column_height [expr {$per_column * $pitch - $spacing}]
    set above 0
    set placement full
  }

  # Split the free width between the zones, by the set share or else by their cell area
  set gap [expr {$channel + 2 * $halo_x + 2 * $site_width}]
  set free [expr {$core_x1 - $core_x0 - 2 * $column_width - $gap - 2 * $halo_x}]
  set share [plan_setting DPD_WEST_SHARE ""]
  if {$share eq ""} {
    lassign [plan_zone_areas $block] west_area east_area
    set share [expr {$west_area / ($west_area + $east_area)}]
  }
  set west_rows [expr {max($share * $free, [plan_snap $strip_min $site_width up])}]
  set west_x [plan_snap [expr {$core_x0 + $halo_x + $west_rows}] $track up]
  set east_x [plan_snap [expr {$west_x + $column_width + $gap}] $track up]

  # Stack each column, static table on top
  # Pins face the channel on the inner sub-columns, MY in the west and R0 in the east, and their zone on the
  # outer ones. Each table's two banks stand at the same height.
  set macros {}
  set index 0
  foreach table $tables {
    set stack [expr {$index / $per_column}]
    set y [expr {$y0 + ($per_column - 1 - $index % $per_column) * $pitch}]
    set inner_west [expr {$west_x + ($stacks - 1) * $stack_pitch}]
    if {$stack == 0} {
      lappend macros [list [dict get $table 0] $inner_west $y MY]
      lappend macros [list [dict get $table 1] $east_x $y R0]
    } else {
      lappend macros [list [dict get $table 0] [expr {$inner_west - $stack * $stack_pitch}] $y R0]
      lappend macros [list [dict get $table 1] [expr {$east_x + $stack * $stack_pitch}] $y MY]
    }
    incr index
  }
  set macros [lmap macro $macros {
    lassign $macro inst x y orient
    list $inst [expr {$x + [plan_pin_shift [$inst getMaster] $orient $x]}] $y $orient
  }]

  # Measure the columns where the macros now stand
  set edges {}
  foreach macro $macros {
    lassign $macro inst x
    set bank [expr {[string match *bank1* [plan_name $inst]] ? 1 : 0}]
    dict lappend edges $bank $x [expr {$x + $macro_width}]
  }
  set west_x [tcl::mathfunc::min {*}[dict get $edges 0]]
  set west_end [tcl::mathfunc::max {*}[dict get $edges 0]]
  set east_x [tcl::mathfunc::min {*}[dict get $edges 1]]
  set east_end [tcl::mathfunc::max {*}[dict get $edges 1]]

  dict set plan dbu $dbu
  dict set plan die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  dict set plan core [list $core_x0 $core_y0 $core_x1 $core_y1]
  dict set plan keepout [list [expr {[$die xMax] - $keepout}] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]]
  dict set plan band [list $west_x $y0 $east_end [expr {$y0 + $column_height}]]
  dict set plan columns [list [list $west_x $west_end] [list $east_x $east_end]]
  dict set plan stacks $stacks
  dict set plan spacing $spacing
  dict set plan placement $placement
  dict set plan strips [list $below $above]
  dict set plan channel [expr {$east_x - $west_end - 2 * $halo_x}]
  dict set plan share $share
  dict set plan macros $macros
  return $plan
}
