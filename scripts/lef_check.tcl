# Abstract against the routed layout

set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : ""}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]

set passed 0
set failed 0

# Stop on an input that cannot be read
proc give_up {text} {
  puts "FAIL lef_check: $text"
  exit 1
}

# Give a box relative to the die in microns
proc rect {x0 y0 x1 y1} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}]
}

# List the first few problems after a colon
proc examples {problems} {
  if {![llength $problems]} {
    return ""
  }
  return ": [join [lrange $problems 0 2] {; }]"
}

# Tell whether two boxes share area
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

# Tell whether box a lies inside box b
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# Find the parts of an area that no box covers, as {ys runs}
# The box edges cut the area into bands along y. Runs holds, for each band, the open stretches along x in order.
proc open_parts {area boxes} {
  lassign $area ax0 ay0 ax1 ay1
  set ys [list $ay0 $ay1]
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($ax0, $x0)}]
    set y0 [expr {max($ay0, $y0)}]
    set x1 [expr {min($ax1, $x1)}]
    set y1 [expr {min($ay1, $y1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend ys $y0 $y1
    }
  }
  set ys [lsort -integer -unique $ys]
  set pending [lsort -integer -index 1 $clipped]
  set active {}
  set runs {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    while {[llength $pending] && [lindex $pending 0 1] <= $y0} {
      lappend active [lindex $pending 0]
      set pending [lrange $pending 1 end]
    }
    set active [lsearch -all -inline -not -integer -index 3 -exact $active $y0]
    set x $ax0
    set band {}
    foreach box [lsort -integer -index 0 $active] {
      lassign $box x0 box_y0 x1
      if {$x0 > $x} {
        lappend band [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $ax1} {
      lappend band [list $x $ax1]
    }
    lappend runs $band
  }
  return [list $ys $runs]
}

# Tell whether a box reaches an open part
proc reaches_open {parts box} {
  lassign $parts ys runs
  lassign $box x0 y0 x1 y1
  set first [expr {max(0, [lsearch -integer -sorted -bisect $ys $y0])}]
  for {set j $first} {$j < [llength $runs] && [lindex $ys $j] < $y1} {incr j} {
    if {[lindex $ys $j+1] <= $y0} {
      continue
    }
    foreach run [lindex $runs $j] {
      lassign $run run_x0 run_x1
      if {$run_x0 >= $x1} {
        break
      }
      if {$run_x1 > $x0} {
        return 1
      }
    }
  }
  return 0
}

# Check the inputs and read the settings
foreach file [list $lef_file $def_file $config_file] {
  if {$file eq "" || ![file isfile $file]} {
    give_up "missing input '$file' (CHECK_LEF '$lef_file', CHECK_DEF '$def_file', CHECK_CONFIG '$config_file')"
  }
}
source [file join [file dirname [info script]] kit.tcl]
set settings [read_flow_settings $config_file]
set keepout_um [expr {[dict exists $settings DPD_KEEPOUT] ? [dict get $settings DPD_KEEPOUT] : ""}]
if {$keepout_um eq ""} {
  give_up "DPD_KEEPOUT is not set in $config_file"
}

# Read the kit, the abstract and the routed layout
puts "lef_check: reading $lef_file and $def_file"
read_kit_lefs
if {[catch {read_lef $lef_file} message]} {
  give_up "cannot read $lef_file: $message"
}
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  give_up "cannot read $def_file: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  give_up "$lef_file has no macro [$block getName]"
}
set die_box [$block getDieArea]
set origin_x [$die_box xMin]
set origin_y [$die_box yMin]
set die [list 0 0 [$die_box dx] [$die_box dy]]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 1} {
    lappend routing_layers [$layer getName]
  }
}

# Check the outline
verdict [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die_box dx] && [$master getHeight] == [$die_box dy]}] \
  outline [format "LEF %s %.3f x %.3f um, routed die %.3f x %.3f um" [$master getType] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [expr {[$die_box dx] / double($dbu)}] [expr {[$die_box dy] / double($dbu)}]]

# Collect the pin shapes of both sides as {pin {use direction shapes}}, shapes relative to the die
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}
set def_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
        [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}

# Compare the signal pins
set problems {}
set signals 0
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $def_pins]]] {
  set ours [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : ""}]
  set theirs [expr {[dict exists $def_pins $name] ? [dict get $def_pins $name] : ""}]
  if {[lindex $ours 0] in {POWER GROUND} || [lindex $theirs 0] in {POWER GROUND}} {
    continue
  }
  incr signals
  if {$ours eq ""} {
    lappend problems "$name missing from the LEF"
  } elseif {$theirs eq ""} {
    lappend problems "$name not in the routed layout"
  } elseif {[lindex $ours 1] ne [lindex $theirs 1]} {
    lappend problems "$name is [lindex $ours 1] in the LEF and [lindex $theirs 1] in the layout"
  } elseif {[lindex $ours 2] ne [lindex $theirs 2]} {
    set shown [lmap shape [lindex $ours 2] {list [lindex $shape 0] [rect {*}[lrange $shape 1 end]]}]
    set wanted [lmap shape [lindex $theirs 2] {list [lindex $shape 0] [rect {*}[lrange $shape 1 end]]}]
    lappend problems "$name at $shown in the LEF and $wanted in the layout"
  }
}
verdict [expr {[llength $problems] == 0 && $signals > 0}] signal_pins \
  "$signals pins compared by name, direction, layer and position, [llength $problems] differ[examples $problems]"

# Compare the supply pins with the M9 straps
set problems {}
set counts {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name] || ![dict exists $def_pins $name]} {
    lappend problems "$name is missing"
    continue
  }
  lassign [dict get $lef_pins $name] lef_use direction shapes
  if {$lef_use ne $use} {
    lappend problems "$name has USE $lef_use"
  }
  if {$shapes ne [lindex [dict get $def_pins $name] 2]} {
    lappend problems "$name shapes differ from the routed layout's"
  }
  set boxes {}
  set elsewhere {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "M9"} {
      lappend boxes [lrange $shape 1 end]
    } else {
      dict incr elsewhere [lindex $shape 0]
    }
  }
  dict for {layer count} $elsewhere {
    lappend problems "$name has $count shapes on $layer"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "the layout has no net $name"
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$sbox xMin] - $origin_x}] [expr {[$sbox yMin] - $origin_y}] \
          [expr {[$sbox xMax] - $origin_x}] [expr {[$sbox yMax] - $origin_y}]]
      }
    }
  }
  if {![llength $straps]} {
    lappend problems "$name has no M9 straps in the layout"
  }
  foreach strap $straps {
    if {[reaches_open [open_parts $strap $boxes] $strap]} {
      lappend problems "$name strap at [rect {*}$strap] is not all pin"
    }
  }
  foreach box $boxes {
    set held 0
    foreach strap $straps {
      if {[inside $box $strap]} {
        set held 1
      }
    }
    if {!$held} {
      lappend problems "$name pin shape at [rect {*}$box] lies on no strap"
    }
  }
  lappend counts "$name [llength $boxes] M9 shapes on [llength $straps] straps"
}
verdict [expr {[llength $problems] == 0}] supply_pins "[join $counts {, }], [llength $problems] problems[examples $problems]"

# Collect what the abstract covers on each routing layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open {}
foreach layer $routing_layers {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  dict for {name pin} $lef_pins {
    foreach shape [lindex $pin 2] {
      if {[lindex $shape 0] eq $layer} {
        lappend boxes [lrange $shape 1 end]
      }
    }
  }
  dict set open $layer [open_parts $die $boxes]
}

# Test one shape of the layout against the abstract
# Shapes counts every shape by layer, and uncovered the ones that reach a part that the abstract leaves open.
proc test_shape {layer x0 y0 x1 y1} {
  global open shapes uncovered origin_x origin_y keepout low_layers in_keepout
  if {![dict exists $open $layer]} {
    return
  }
  set box [list [expr {$x0 - $origin_x}] [expr {$y0 - $origin_y}] [expr {$x1 - $origin_x}] [expr {$y1 - $origin_y}]]
  dict incr shapes $layer
  if {[reaches_open [dict get $open $layer] $box]} {
    dict lappend uncovered $layer $box
  }
  if {$layer in $low_layers && [overlap $box $keepout]} {
    incr in_keepout
  }
}
set keepout_size [expr {round($keepout_um * $dbu)}]
set keepout [list [expr {[lindex $die 2] - $keepout_size}] [expr {[lindex $die 3] - $keepout_size}] {*}[lrange $die 2 3]]
set low_layers {M1 M2 M3 M4 M5 M6 M7}
set shapes {}
set uncovered {}
set in_keepout 0

# Test the cells and macros by their outline on each layer that their masters use
puts "lef_check: testing cells, supply wiring and routed wires"
set master_layers {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set cell [$inst getMaster]
  if {![dict exists $master_layers [$cell getName]]} {
    set layers {}
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    foreach box [$cell getObstructions] {
      dict set layers [[$box getTechLayer] getName] 1
    }
    dict set master_layers [$cell getName] [dict keys $layers]
  }
  set box [$inst getBBox]
  foreach layer [dict get $master_layers [$cell getName]] {
    test_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Test the supply wiring, vias by each of their layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          test_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        test_shape [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# Test the routed wires, a via by its outline on the layers above and below it
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[odb::dbWirePathShape_layer_get $piece] getName]]
      }
      foreach layer $layers {
        test_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Judge the obstructions
set problems {}
set summary {}
foreach layer $routing_layers {
  set count [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : 0}]
  set missed [expr {[dict exists $uncovered $layer] ? [llength [dict get $uncovered $layer]] : 0}]
  set blocked [dict exists $obstructions $layer]
  if {$missed} {
    lappend problems "$missed $layer shapes reach open ground, such as [rect {*}[lindex [dict get $uncovered $layer] 0]]"
  }
  if {$blocked && !$count} {
    lappend problems "$layer is obstructed but the layout has nothing on it"
  }
  if {$blocked} {
    foreach box [dict get $obstructions $layer] {
      if {![inside $box $die]} {
        lappend problems "$layer obstruction at [rect {*}$box] leaves the die"
      }
    }
  }
  if {$count} {
    lappend summary "$layer $count"
  }
}
verdict [expr {[llength $problems] == 0}] obstructions \
  "every shape of the layout under an obstruction or pin of its layer (shapes [join $summary {, }]), [llength $problems] problems[examples $problems]"

# Check that M1 to M7 are open in the keep-out
set problems {}
foreach layer $low_layers {
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      if {[overlap $box $keepout]} {
        lappend problems "$layer obstruction at [rect {*}$box]"
      }
    }
  }
  dict for {name pin} $lef_pins {
    foreach shape [lindex $pin 2] {
      if {[lindex $shape 0] eq $layer && [overlap [lrange $shape 1 end] $keepout]} {
        lappend problems "pin $name on $layer"
      }
    }
  }
}
verdict [expr {[llength $problems] == 0 && $in_keepout == 0}] keepout \
  "corner [rect {*}$keepout] on M1 to M7: $in_keepout shapes in the layout, [llength $problems] obstructions or pins\
  in the LEF[examples $problems]"

puts "lef_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
