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
  set column_height [expr {$count * $pitch - $spacing}]

  # Centre the columns, or rest them on the south edge when a strip gets too thin
  set y0 [plan_snap [expr {$core_y0 + ($core_y1 - $core_y0 - $column_height) / 2}] $track]
  set below [expr {$y0 - $core_y0 - $halo_y}]
  set above [expr {$core_y1 - $y0 - $column_height - $halo_y}]
  set placement centred
  if {$below < $strip_min || $above < $strip_min} {
    set y0 [plan_snap $core_y0 $track up]
    set below 0
    set above [expr {$core_y1 - $y0 - $column_height - $halo_y}]
    set placement south
  }

  # Stretch the columns over the full core height when the north strip is too thin
  # The gaps widen equally on the 48 nm grid. Their rows are cut with the column in macros.tcl, because rows
  # that thin beside a macro get no taps.
  if {$above < $strip_min} {
    set y_top [expr {$core_y1 / $track * $track}]
    set spacing [expr {($y_top - $y0 - $count * $macro_height) / max($count - 1, 1) / $track * $track}]
    set minimum [expr {round([plan_setting DPD_MACRO_GAP 0.96] * $dbu)}]
    if {$count < 2 || $spacing < $minimum} {
      error "plan: [expr {($core_y1 - $core_y0) / double($dbu)}] um of core height holds no column of $count macros"
    }
    set pitch [expr {$macro_height + $spacing}]
    set column_height [expr {$count * $pitch - $spacing}]
    set above 0
    set placement full
  }

  # Split the free width between the zones, by the set share or else by their cell area
  set gap [expr {$channel + 2 * $halo_x + 2 * $site_width}]
  set free [expr {$core_x1 - $core_x0 - 2 * $macro_width - $gap - 2 * $halo_x}]
  set share [plan_setting DPD_WEST_SHARE ""]
  if {$share eq ""} {
    lassign [plan_zone_areas $block] west_area east_area
    set share [expr {$west_area / ($west_area + $east_area)}]
  }
  set west_rows [expr {max($share * $free, [plan_snap $strip_min $site_width up])}]
  set west_x [plan_snap [expr {$core_x0 + $halo_x + $west_rows}] $track up]
  set east_x [plan_snap [expr {$west_x + $macro_width + $gap}] $track up]

  # Stack each column, static table on top
  set macros {}
  set index 0
  foreach table $tables {
    set y [expr {$y0 + ($count - 1 - $index) * $pitch}]
    lappend macros [list [dict get $table 0] $west_x $y MY]
    lappend macros [list [dict get $table 1] $east_x $y R0]
    incr index
  }

  dict set plan dbu $dbu
  dict set plan die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  dict set plan core [list $core_x0 $core_y0 $core_x1 $core_y1]
  dict set plan keepout [list [expr {[$die xMax] - $keepout}] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]]
  dict set plan band [list $west_x $y0 [expr {$east_x + $macro_width}] [expr {$y0 + $column_height}]]
  dict set plan columns [list [list $west_x [expr {$west_x + $macro_width}]] [list $east_x [expr {$east_x + $macro_width}]]]
  dict set plan spacing $spacing
  dict set plan placement $placement
  dict set plan strips [list $below $above]
  dict set plan channel [expr {$east_x - $west_x - $macro_width - 2 * $halo_x}]
  dict set plan share $share
  dict set plan macros $macros
  return $plan
}
