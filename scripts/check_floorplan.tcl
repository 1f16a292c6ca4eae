# Floorplan and scan check

set def_file $::env(CHECK_DEF)
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set slots_file [expr {[info exists ::env(CHECK_SLOTS)] ? $::env(CHECK_SLOTS) : ""}]

# Leave room for the clock tree and timing repair, which add up to ten points
set placed_ceiling 70.0
set routed_ceiling 80.0

set passed 0
set failed 0

# Read one setting of the flow
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "check_floorplan: $name is not set in the flow's configuration"
  }
  return [dict get $settings $name]
}

# Name without the escapes of the netlist
proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

# Tell whether two boxes share area
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches
# Repair puts hold buffers in front of scan inputs and may split a net at a buffer, so one net can fan out
# through a tree of buffers before it reaches the next flop.
proc scan_stops {net} {
  set found {}
  set pending [list $net]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach port [$net getBTerms] {
      if {[string match {scan_out\[*} [plain $port]]} {
        lappend found [list port $port]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set name [[$pin getMTerm] getName]
      if {$name eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {$name eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Tell whether a spare flop is wired as a spare
# Its D, SI and SE must be on its own cluster's tie-low net and its QN must be open.
proc spare_flop_tied {inst} {
  if {![regexp {^spare_([0-9]+)_([0-9]+)_flop_[0-9]+$} [plain $inst] -> column row]} {
    return 0
  }
  foreach pin {D SI SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [plain $net] ne "spare_${column}_${row}_low"} {
      return 0
    }
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}

# Load the settings
puts "check_floorplan: reading $config_file"
source [file join [file dirname [info script]] kit.tcl]
set settings [read_flow_settings $config_file]

# Load the layout
puts "check_floorplan: reading $def_file"
read_kit_lefs
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set um [expr {double($dbu)}]

# Tell a routed layout from a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "check_floorplan: [expr {$routed ? "routed" : "placed"}] layout"

# Check the outline against the floorplan rules
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 1.4) <= 0.02}] outline \
  [format "die %.3f x %.3f um, width to height %.3f" [expr {[$die dx] / $um}] [expr {[$die dy] / $um}] $ratio]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {[setting DPD_START_UTILIZATION] == 53 && abs($core_ratio - 1.4) <= 0.01}] sizing \
  [format "starting utilization %s%%, core width to height %.3f" [setting DPD_START_UTILIZATION] $core_ratio]

# Measure utilization over the core
# Fillers and decaps are both spacers in the kit's LEFs and fill what the cells leave free, so they do not count.
set area 0.0
set macros {}
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set ceiling [expr {$routed ? $routed_ceiling : $placed_ceiling}]
verdict [expr {$utilization >= [setting DPD_START_UTILIZATION] && $utilization <= $ceiling}] utilization \
  [format "%.1f%% of the core, cells, taps and macros, %d fillers and decaps left out, ceiling %.0f%% when %s" \
    $utilization $spacers $ceiling [expr {$routed ? "routed" : "placed"}]]

# Check that nothing but the top straps enters the keep-out
set size [expr {round([setting DPD_KEEPOUT] * $dbu)}]
set keep_x0 [expr {[$die xMax] - $size}]
set keep_y0 [expr {[$die yMax] - $size}]
set keep_x1 [$die xMax]
set keep_y1 [$die yMax]
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend inside [plain $inst]
  }
}
verdict [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] cells inside [lrange $inside 0 4]"
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    incr rows
  }
}
verdict [expr {$rows == 0}] keepout_rows "$rows rows inside"

# Look for M1 to M7 in supply wiring and in routed nets
set low_layers {M1 M2 M3 M4 M5 M6 M7}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer in $low_layers && [overlaps $sbox $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr shapes
      }
    }
  }
}
set wired 0
set top_signal_level 0
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set layer [odb::dbWirePathShape_layer_get $piece]
      set shape [odb::dbWirePathShape_shape_get $piece]
      set level [$layer getRoutingLevel]
      set top_signal_level [expr {max($top_signal_level, $level)}]
      if {$level >= 1 && $level <= 7 && [overlaps [$shape getBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr shapes
      }
    }
  }
}
verdict [expr {$shapes == 0}] keepout_wires "$shapes M1 to M7 shapes inside, $wired routed nets read"

# Check the blockages that hold the keep-out
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    set placement_blocked 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer $low_layers {
  if {$layer ni $blocked_layers} {
    lappend open_layers $layer
  }
}
set placement [expr {$placement_blocked ? "blocked" : "open"}]

# Judge a routed layout by what lies in the keep-out
# The flow leaves the routing obstructions out of the final DEF, so there the item checks the outcome that the
# blockages were for: no cell and no M1 to M7 shape inside.
if {$routed} {
  set obstructed [expr {[llength $blocked_layers] ? [lsort -unique $blocked_layers] : "no layer"}]
  verdict [expr {[llength $inside] == 0 && $shapes == 0}] keepout_blockages \
    "routed DEF, which keeps no routing obstructions, so the outcome is checked instead: [llength $inside] cells and $shapes M1 to M7 shapes inside (DEF has placement $placement, routing obstructions on $obstructed)"
} else {
  verdict [expr {$placement_blocked && [llength $open_layers] == 0}] keepout_blockages \
    "placement $placement, routing open on [expr {[llength $open_layers] ? $open_layers : "no layer"}]"
}

# Sort the pins by edge and bus
set buses {}
set directions {}
set clock_y ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} [plain $bterm] -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge none
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend buses $base [list $bit $edge $centre_x $centre_y [$box yMax]]
  dict set directions $base [$bterm getIoType]
  if {$base eq "dpd_clk"} {
    set clock_y $centre_y
  }
}

# Check each bus on its edge and in bit order
set wrong_side {}
set wrong_order {}
set beside_keepout {}
dict for {base bits} $buses {
  if {$base in {rst_n scan_en scan_in scan_out}} {
    set want south
  } elseif {[dict get $directions $base] eq "INPUT"} {
    set want west
  } else {
    set want east
  }
  set along [expr {$want eq "south" ? 2 : 3}]
  set previous ""
  foreach bit [lsort -integer -index 0 $bits] {
    set label "$base\[[lindex $bit 0]\]"
    if {[lindex $bit 1] ne $want} {
      lappend wrong_side $label
    }
    if {$previous ne "" && [lindex $bit $along] <= $previous} {
      lappend wrong_order $label
    }
    set previous [lindex $bit $along]
    if {$want eq "east" && [lindex $bit 4] > $keep_y0} {
      lappend beside_keepout $label
    }
  }
}
verdict [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
verdict [expr {[llength $wrong_order] == 0}] pin_order "[llength $wrong_order] pins out of bit order [lrange $wrong_order 0 4]"
verdict [expr {[llength $beside_keepout] == 0}] pin_keepout "[llength $beside_keepout] east pins beside the keep-out"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
if {$clock_y eq ""} {
  verdict 0 pin_clock "no dpd_clk pin"
} else {
  verdict [expr {abs($clock_y - $middle) <= $dbu}] pin_clock \
    [format "dpd_clk %.3f um from mid-height" [expr {abs($clock_y - $middle) / $um}]]
}

# Check macro banks, orientation and columns
# A bank stands in one column or in two sub-columns back to back, at most one and a half tracks apart. The inner column of
# each bank faces the channel, MY in the west and R0 in the east, and an outer one faces its zone. Macro corners
# sit on the 48 nm grid, which puts the M4 pins on their tracks, or half a track off it in x, which keeps an M5
# track off the pins of a register file.
set tables {}
set faults {}
set orients {}
set bank_x {}
set track [expr {round(0.048 * $dbu)}]
foreach inst $macros {
  set name [plain $inst]
  set box [$inst getBBox]
  if {![regexp {bank([01])} $name -> bank]} {
    lappend faults "$name has no bank"
    continue
  }
  if {[string match *u_static_bank* $name]} {
    set table 0
  } elseif {[regexp {gen_pair\[([0-9]+)\]} $name -> pair]} {
    set table [expr {$pair + 1}]
  } else {
    lappend faults "$name belongs to no table"
    continue
  }
  dict set orients $name [$inst getOrient]
  dict lappend bank_x $bank [$box xMin]
  if {[$box yMin] % $track || [$box xMin] % $track ni [list 0 [expr {$track / 2}]]} {
    lappend faults "$name is off the 48 nm track grid"
  }
  if {![$inst isFixed]} {
    lappend faults "$name is not fixed"
  }
  dict set tables $table $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set west_x {}
set east_x {}
set heights {}
foreach table [lsort -integer [dict keys $tables]] {
  if {[dict size [dict get $tables $table]] != 2} {
    lappend faults "table $table lacks a bank"
    continue
  }
  lassign [dict get $tables $table 0] x0 y0 x1 y1
  lassign [dict get $tables $table 1] x2 y2 x3 y3
  lappend west_x $x0
  lappend east_x $x2
  lappend heights $y0
  if {$y0 != $y2} {
    lappend faults "table $table has its banks at different heights"
  }
}
set stacks {}
foreach bank {0 1} {
  set xs [expr {[dict exists $bank_x $bank] ? [lsort -unique -integer [dict get $bank_x $bank]] : {}}]
  dict set stacks $bank $xs
  if {[llength $xs] > 2} {
    lappend faults "bank $bank stands in [llength $xs] columns"
  }
}
if {[llength [lsort -unique $west_x]] > 1 || [llength [lsort -unique $east_x]] > 1} {
  if {[llength [dict get $stacks 0]] == 1 || [llength [dict get $stacks 1]] == 1} {
    lappend faults "banks do not form two columns"
  }
}
foreach inst $macros {
  set name [plain $inst]
  if {![regexp {bank([01])} $name -> bank]} {
    continue
  }
  set xs [dict get $stacks $bank]
  set inner [expr {$bank == 0 ? [lindex $xs end] : [lindex $xs 0]}]
  if {[[$inst getBBox] xMin] == $inner} {
    set want [expr {$bank == 0 ? "MY" : "R0"}]
  } else {
    set want [expr {$bank == 0 ? "R0" : "MY"}]
  }
  if {[dict get $orients $name] ne $want} {
    lappend faults "$name is [dict get $orients $name], not $want"
  }
}
foreach bank {0 1} {
  set xs [dict get $stacks $bank]
  if {[llength $xs] == 2} {
    set width [[[lindex $macros 0] getMaster] getWidth]
    set gap [expr {[lindex $xs 1] - [lindex $xs 0] - $width}]
    if {$gap < 0 || $gap > $track + $track / 2} {
      lappend faults "the sub-columns of bank $bank do not stand back to back"
    }
  }
}
if {[llength $heights] && [lindex $heights 0] != [tcl::mathfunc::max {*}$heights]} {
  lappend faults "the static table is not on top"
}

# Check that the macros of a column stand equally apart, no closer than the set gap
set gaps {}
foreach bank {0 1} {
  foreach column_x [dict get $stacks $bank] {
    set boxes {}
    foreach table [dict keys $tables] {
      if {[dict exists $tables $table $bank] && [lindex [dict get $tables $table $bank] 0] == $column_x} {
        lappend boxes [dict get $tables $table $bank]
      }
    }
    set boxes [lsort -integer -index 1 $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lappend gaps [expr {[lindex $boxes $index 1] - [lindex $boxes [expr {$index - 1}] 3]}]
    }
  }
}
set gap_rule [expr {round([setting DPD_MACRO_GAP] * $dbu)}]
if {[llength $gaps] && [tcl::mathfunc::min {*}$gaps] < $gap_rule} {
  lappend faults [format "macros %.3f um apart, under the %s um gap" [expr {[tcl::mathfunc::min {*}$gaps] / $um}] [setting DPD_MACRO_GAP]]
}
if {[llength [lsort -unique $gaps]] > 1} {
  lappend faults "gaps between macros differ ([lsort -unique -integer $gaps] dbu)"
}
verdict [expr {[llength $macros] > 0 && [llength $faults] == 0}] macros \
  [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[llength $macros] macros, bank 0 west and mirrored, bank 1 east[expr {[llength [dict get $stacks 0]] == 2 ? ", each in two sub-columns back to back" : ""}]"}]

# Measure the channel in rows
if {[llength $heights]} {
  set channel_x0 [tcl::mathfunc::max {*}[lmap table [dict keys $tables] {lindex [dict get $tables $table 0] 2}]]
  set channel_x1 [tcl::mathfunc::min {*}[lmap table [dict keys $tables] {lindex [dict get $tables $table 1] 0}]]
  set band_y0 [tcl::mathfunc::min {*}$heights]
  set band_y1 [expr {[tcl::mathfunc::max {*}$heights] + [lindex [dict get $tables 0 0] 3] - [lindex [dict get $tables 0 0] 1]}]
  set channel ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
      set width [$box dx]
      set channel [expr {$channel eq "" ? $width : min($channel, $width)}]
    }
  }
  set rule [expr {round([setting DPD_CHANNEL] * $dbu)}]
  verdict [expr {$channel ne "" && $channel >= $rule}] channel \
    [expr {$channel eq "" ? "no rows between the columns" : [format "%.3f um of rows between the columns" [expr {$channel / $um}]]}]
}

# Measure the rows beside each end of each macro
# Rows between a macro's end and the next macro of its column, or the core edge, must either make a strip of
# at least DPD_STRIP or be absent. A thinner strip gets no tap cells.
set rule [expr {round([setting DPD_STRIP] * $dbu)}]
set strips {}
set thin {}
foreach inst $macros {
  set box [$inst getBBox]
  set north [$core yMax]
  set south [$core yMin]
  foreach other $macros {
    set edge [$other getBBox]
    if {$other eq $inst || [$edge xMax] <= [$box xMin] || [$edge xMin] >= [$box xMax]} {
      continue
    }
    if {[$edge yMin] >= [$box yMax]} {
      set north [expr {min($north, [$edge yMin])}]
    } elseif {[$edge yMax] <= [$box yMin]} {
      set south [expr {max($south, [$edge yMax])}]
    }
  }
  foreach {end y0 y1} [list north [$box yMax] $north south $south [$box yMin]] {
    set low ""
    set high ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[overlaps $row_box [$box xMin] $y0 [$box xMax] $y1]} {
        set low [expr {$low eq "" ? [$row_box yMin] : min($low, [$row_box yMin])}]
        set high [expr {$high eq "" ? [$row_box yMax] : max($high, [$row_box yMax])}]
      }
    }
    if {$low eq ""} {
      continue
    }
    lappend strips [expr {$high - $low}]
    if {$high - $low < $rule} {
      lappend thin [format "%s end of %s %.3f um" $end [plain $inst] [expr {($high - $low) / $um}]]
    }
  }
}
set ends [expr {2 * [llength $macros]}]
set bare [expr {$ends - [llength $strips]}]
verdict [expr {[llength $macros] > 0 && [llength $thin] == 0}] macro_ends \
  [format "%d of %d macro ends with no rows, %d with a strip%s, %d under %s um %s" $bare $ends [llength $strips] \
    [expr {[llength $strips] ? [format " (thinnest %.3f um)" [expr {[tcl::mathfunc::min {*}$strips] / $um}]] : ""}] \
    [llength $thin] [setting DPD_STRIP] [lrange $thin 0 1]]

# Check that no row is too narrow for a tap
set narrowest ""
foreach row [$block getRows] {
  set width [[$row getBBox] dx]
  set narrowest [expr {$narrowest eq "" ? $width : min($narrowest, $width)}]
}
set rule [expr {round([setting DPD_STRIP] * $dbu)}]
verdict [expr {$narrowest ne "" && $narrowest >= $rule}] row_width \
  [expr {$narrowest eq "" ? "no rows" : [format "narrowest row %.3f um" [expr {$narrowest / $um}]]}]

# Trace every chain from scan_in to scan_out
# Spare flops stay off the chains, so that a metal-only change can take one without cutting a chain. A flop
# named as a spare but not tied as one is still counted as a scan flop, and fails the chains when it is on none.
set scan_flops {}
set plain_flops {}
set spare_flops {}
set untied_spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [spare_flop_tied $inst]} {
    lappend spare_flops [plain $inst]
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    if {[string match spare_* [plain $inst]]} {
      lappend untied_spares [plain $inst]
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend plain_flops [plain $inst]
  }
}
if {[llength $spare_flops]} {
  puts "check_floorplan: [llength $spare_flops] spare flops left out of the chains, so that a metal-only change can take\
    one without cutting a chain (D, SI and SE tied low, QN open):"
  set sorted [lsort -dictionary $spare_flops]
  for {set first 0} {$first < [llength $sorted]} {incr first 8} {
    puts "check_floorplan:   [lrange $sorted $first [expr {$first + 7}]]"
  }
}
if {[llength $untied_spares]} {
  puts "check_floorplan: [llength $untied_spares] spare flops not tied as spares, counted as scan flops: $untied_spares"
}
verdict [expr {[llength $plain_flops] == 0}] scan_flops \
  "[dict size $scan_flops] scan flops and [llength $spare_flops] spares, [llength $plain_flops] flops left without scan [lrange $plain_flops 0 3]"
set lengths {}
set broken {}
set reset_ends {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set fault ""
  while {$fault eq ""} {
    set where [expr {$last eq "" ? "at scan_in" : "after [plain $last]"}]
    if {$net eq "NULL"} {
      set fault "ends $where at an unconnected pin"
      break
    }
    set stops [scan_stops $net]
    if {[llength $stops] == 0} {
      set fault "ends $where, which reaches no scan input or scan_out"
      break
    }
    if {[llength $stops] > 1} {
      set fault "forks $where"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      if {[plain $object] ne "scan_out\[$chain\]"} {
        set fault "reaches [plain $object] $where"
      }
      break
    }
    if {[dict get $scan_flops [$object getName]]} {
      set fault "passes [plain $object] twice"
      break
    }
    dict set scan_flops [$object getName] 1
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$fault ne ""} {
    lappend broken "chain $chain $fault"
  }
  if {$last ne "" && [string match u_reset_sync.meta_r* [plain $last]]} {
    lappend reset_ends $chain
  }
  lappend lengths $length
  puts "check_floorplan: chain $chain traced through $length flops[expr {$fault eq "" ? "" : ", then it $fault"}]"
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
set untied_text [expr {[llength $untied_spares] ? " (spares not tied low: [lrange $untied_spares 0 2])" : ""}]
verdict [expr {[llength $lengths] == [setting DPD_SCAN_CHAINS] && [llength $broken] == 0 && $missed == 0}] chains \
  "[llength $lengths] chains, $missed scan flops on none$untied_text [lrange $broken 0 2]"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] chain_balance "lengths $shortest to $longest"
}
verdict [expr {[llength $reset_ends] == 0}] chain_ends \
  "[expr {[llength $reset_ends] ? "chains $reset_ends end" : "no chain ends"}] on the first synchronizer stage"

# Trace every SE pin back to scan_en through buffers
# The spare flops are skipped, because their SE is tied low.
set scan_enable [[$block findBTerm scan_en] getNet]
set unreached 0
set deepest 0
set widest 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [plain $inst] in $spare_flops} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set depth 0
  while {$net ne "NULL" && $net ne $scan_enable && $depth < 8} {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set net "NULL"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  if {$net ne $scan_enable} {
    incr unreached
  }
  set deepest [expr {max($deepest, $depth)}]
}
set port_loads [llength [$scan_enable getITerms]]
verdict [expr {$unreached == 0 && $deepest >= 1 && $widest <= 32 && $port_loads <= 32}] scan_enable \
  "$unreached SE pins not reached, $deepest buffer levels, fanout up to $widest, $port_loads loads on the port"

# Compare the sliced registers with their slots
if {$slots_file eq "" || ![file exists $slots_file]} {
  verdict 0 slices "no slot file"
} else {
  set far {}
  set disorder {}
  set count 0
  set lows {}
  set by_name {}
  foreach inst [$block getInsts] {
    dict set by_name [plain $inst] $inst
  }
  set file [open $slots_file]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match instance,* $line]} {
      continue
    }
    lassign [split $line ,] name column word bit x y
    if {![dict exists $by_name $name]} {
      lappend far "$name missing"
      continue
    }
    set box [[dict get $by_name $name] getBBox]
    set distance [expr {hypot([$box xMin] / $um - $x, [$box yMin] / $um - $y)}]
    if {$distance > 2.0} {
      lappend far [format "%s %.2f um away" $name $distance]
    }
    dict lappend lows $word [list $bit [$box yMin]]
    incr count
  }
  close $file
  dict for {word bits} $lows {
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
      if {$previous ne "" && [lindex $entry 1] < $previous} {
        lappend disorder "$word\[[lindex $entry 0]\]"
      }
      set previous [lindex $entry 1]
    }
  }
  verdict [expr {$count > 0 && [llength $far] == 0}] slices "$count registers, [llength $far] beyond 2 um of their slot [lrange $far 0 2]"
  verdict [expr {$count > 0 && [llength $disorder] == 0}] slice_order "[llength $disorder] bits out of order [lrange $disorder 0 3]"
}

# Check the routing layers
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] in {STRIPE RING}} {
        lappend straps [[$sbox getTechLayer] getName]
      }
    }
  }
}
set straps [lsort -unique $straps]
set signal_levels [list [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel] [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]]
verdict [expr {[lindex $signal_levels 0] >= 1 && [lindex $signal_levels 1] == 7 && $top_signal_level <= 7}] signal_layers \
  "flow routes [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], routed wires reach level $top_signal_level"
verdict [expr {[llength $straps] > 0 && [llength [lsearch -all -inline -not -regexp $straps {^M[89]$}]] == 0}] supply_layers \
  "straps on $straps"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
