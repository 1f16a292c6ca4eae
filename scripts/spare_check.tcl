# Spare cells

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set allow_used [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) eq "1"}]

set passed 0
set failed 0

# Stop on an input that cannot be read
proc give_up {text} {
  puts "FAIL spare_check: $text"
  exit 1
}

# Name without the escapes of the netlist
proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

# List the first few problems after a colon
proc examples {problems} {
  if {![llength $problems]} {
    return ""
  }
  return ": [join [lrange $problems 0 3] {; }][expr {[llength $problems] > 4 ? "; ..." : ""}]"
}

# Tell whether two boxes share area
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Centre of an instance in microns
proc centre {inst} {
  global um
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
}

# Tell whether a pin is open
# A pin counts as open without a net, and also on a net that holds nothing else.
proc open_pin {pin} {
  set net [$pin getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}

# Follow a clock pin up through buffers and inverters to the clock port
# Returns the number of cells passed, or a reason why the port was not reached.
proc clock_levels {pin port} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return "open"
  }
  for {set levels 0} {$levels < 32} {incr levels} {
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
      return $levels
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return "on [plain $net], which has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return "on [plain $net], tied by [plain $inst]"
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [$inst findITerm A] eq "NULL"} {
      return "on [plain $net], driven by [plain $inst] ($master)"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "below [plain $inst], whose input is open"
    }
  }
  return "more than 32 cells below the port"
}

# Check the inputs and read the settings
foreach file [list $def_file $config_file] {
  if {$file eq "" || ![file isfile $file]} {
    give_up "missing input '$file' (CHECK_DEF '$def_file', CHECK_CONFIG '$config_file')"
  }
}
puts "spare_check: reading $config_file"
source [file join [file dirname [info script]] kit.tcl]
set settings [read_flow_settings $config_file]
foreach name {DPD_KEEPOUT DPD_SPARE_CLUSTER DPD_SPARE_REACH} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    give_up "$name is not set in $config_file"
  }
}
set reach_limit [dict get $settings DPD_SPARE_REACH]
set mix {}
foreach entry [dict get $settings DPD_SPARE_CLUSTER] {
  if {![regexp {^([A-Za-z0-9_]+):([0-9]+)$} $entry -> master count] || $count == 0} {
    give_up "DPD_SPARE_CLUSTER entry '$entry' is not MASTER:COUNT"
  }
  dict incr mix $master $count
}

# Load the layout
puts "spare_check: reading $def_file"
read_kit_lefs
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  give_up "cannot read $def_file: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um [expr {double($dbu)}]
set die [$block getDieArea]

# Name the masters of the mix in full
# The mix may give a cell without its library suffix, as the spare script reads it (INVx2 for INVx2_ASAP7_75t_L).
set named {}
dict for {master count} $mix {
  if {[$db findMaster $master] eq "NULL" && [$db findMaster ${master}_ASAP7_75t_L] ne "NULL"} {
    set master ${master}_ASAP7_75t_L
  }
  if {[$db findMaster $master] eq "NULL"} {
    give_up "DPD_SPARE_CLUSTER names $master, which no LEF defines"
  }
  dict incr named $master $count
}
set mix $named

# Sort the instances into spares, registers, macros and logic
# Spares go by name, so a spare that the tools resized or swapped is still found. Taps, fillers, decaps and tie
# cells are not logic and stay out of the share.
set clusters {}
set registers {}
set macros {}
set logic 0
set misnamed {}
foreach inst [$block getInsts] {
  set name [plain $inst]
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match spare_* $name]} {
    if {[regexp {^spare_([0-9]+)_([0-9]+)_(tiehi|tielo|[a-z0-9]+_[0-9]+)$} $name -> column row]} {
      dict lappend clusters ${column}_$row $inst
    } else {
      lappend misnamed $name
    }
    continue
  }
  if {$type eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW} || [string match ENDCAP* $type]} {
    continue
  }
  incr logic
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
    lappend registers $inst
  }
}
puts "spare_check: [dict size $clusters] spare clusters, $logic logic cells, [llength $registers] registers,\
  [llength $macros] macros"

# Tell whether a spare drives a net, as one that a metal-only change took does
proc spare_taken {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ni {POWER GROUND} && [$pin getIoType] eq "OUTPUT" && ![open_pin $pin]} {
      return 1
    }
  }
  return 0
}

# Count the spares by master and check each cluster against the mix
# The tie cells are found by name, so the mix may leave them out. A spare that a metal-only change took counts as
# a logic cell, and a cluster with no free spare left serves no register.
set by_master {}
set spares 0
set taken 0
set free_clusters {}
set faults {}
foreach name $misnamed {
  lappend faults "$name does not follow spare_C_R_kind_n"
}
foreach key [lsort -dictionary [dict keys $clusters]] {
  set have {}
  set ties {}
  foreach inst [dict get $clusters $key] {
    set name [plain $inst]
    set master [[$inst getMaster] getName]
    set type [[$inst getMaster] getType]
    dict incr by_master $master
    dict incr have $master
    regexp {^spare_[0-9]+_[0-9]+_(.+)$} $name -> kind
    if {$kind in {tiehi tielo}} {
      set want [expr {$kind eq "tiehi" ? "CORE_TIEHIGH" : "CORE_TIELOW"}]
      if {$type ne $want} {
        lappend faults "$name is $master, not a tie cell of its kind"
      }
      lappend ties $kind
      continue
    }
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
      lappend faults "$name is $master, not a logic cell"
      continue
    }
    incr spares
    if {[spare_taken $inst]} {
      incr taken
    } else {
      dict set free_clusters $key 1
    }
    set base [string tolower [regsub {x[0-9p]+(f)?$} [regsub {_ASAP7_.*$} $master ""] ""]]
    if {[string match sdf* $base] || [string match dff* $base]} {
      set base flop
    }
    if {![string match ${base}_* $kind]} {
      lappend faults "$name is $master"
    }
  }
  foreach kind {tiehi tielo} {
    if {$kind ni $ties} {
      lappend faults "spare_$key has no $kind"
    }
  }
  dict for {master count} $mix {
    set found [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
    if {$found != $count} {
      lappend faults "spare_$key has $found $master, not $count"
    }
  }
  dict for {master count} $have {
    set type [[$db findMaster $master] getType]
    if {![dict exists $mix $master] && $type ni {CORE_TIEHIGH CORE_TIELOW}} {
      lappend faults "spare_$key has $count $master, which is not in the mix"
    }
  }
}
foreach master [lsort [dict keys $by_master]] {
  puts [format "spare_check: %-24s %5d" $master [dict get $by_master $master]]
}
set total [tcl::mathop::+ 0 {*}[dict values $by_master]]
puts [format "spare_check: %-24s %5d" total $total]
set share [expr {$logic + $taken ? 100.0 * ($spares - $taken) / ($logic + $taken) : 0.0}]
set share_floor 1.5
verdict [expr {$total > 0 && [llength $faults] == 0 && $share >= $share_floor}] count \
  [format "%d spares in %d clusters, %d logic cells and flops without the ties, %d of them taken, %d free: %.2f%% of %d logic cells (at least %s%%)%s" \
    $total [dict size $clusters] $spares $taken [expr {$spares - $taken}] $share [expr {$logic + $taken}] $share_floor \
    [examples $faults]]

# Check that unused spares are tied low and open, and that each spare flop is on the clock tree
# A spare that a metal-only change took has left its tie net for design nets. It is listed as used where
# CHECK_SPARES_USED=1 and is a fault otherwise. An open input is a fault either way.
set clock_port [$block findBTerm dpd_clk]
if {$clock_port eq "NULL"} {
  give_up "$def_file has no dpd_clk port"
}
set faults {}
set used {}
set unused 0
set levels {}
foreach key [lsort -dictionary [dict keys $clusters]] {
  set low [$block findNet spare_${key}_low]
  set high [$block findNet spare_${key}_high]
  foreach inst [dict get $clusters $key] {
    set name [plain $inst]
    set type [[$inst getMaster] getType]
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
      set want [expr {$type eq "CORE_TIEHIGH" ? $high : $low}]
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && ($want eq "NULL" || [$pin getNet] ne $want)} {
          lappend faults "$name does not drive spare_${key}_[expr {$type eq "CORE_TIEHIGH" ? "high" : "low"}]"
        }
      }
      continue
    }
    set moved {}
    set opened {}
    set driving {}
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {[$pin getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin getIoType] eq "OUTPUT"} {
        if {![open_pin $pin]} {
          lappend driving "$pin_name drives [plain [$pin getNet]]"
        }
      } elseif {$pin_name eq "CLK"} {
        set result [clock_levels $pin $clock_port]
        if {[string is integer $result]} {
          lappend levels $result
        } else {
          lappend faults "$name CLK is $result"
        }
      } elseif {[$pin getNet] eq "NULL"} {
        lappend opened $pin_name
      } elseif {$low eq "NULL" || [$pin getNet] ne $low} {
        lappend moved "$pin_name on [plain [$pin getNet]]"
      }
    }
    if {[llength $opened]} {
      lappend faults "$name has [join $opened {, }] open"
    } elseif {[llength $moved] == 0 && [llength $driving] == 0} {
      incr unused
    } elseif {!$allow_used} {
      lappend faults "$name is wired, [join [concat $moved $driving] {, }]"
    } elseif {[llength $driving] == 0} {
      lappend faults "$name has inputs wired ([join $moved {, }]) but drives nothing"
    } else {
      lappend used $name
    }
  }
}
if {[llength $used]} {
  puts "spare_check: [llength $used] spares used: [join $used { }]"
}
if {[llength $levels] == 0} {
  set clock_text "no spare flop on dpd_clk"
} elseif {[tcl::mathfunc::min {*}$levels] == [tcl::mathfunc::max {*}$levels]} {
  set clock_text "[llength $levels] spare flops [lindex $levels 0] cells below dpd_clk"
} else {
  set clock_text "[llength $levels] spare flops [tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels] cells below dpd_clk"
}
verdict [expr {$total > 0 && [llength $levels] > 0 && [llength $faults] == 0}] tied \
  "$unused unused spares tied low and open, [llength $used] used, $clock_text[examples $faults]"

# Check that no spare lies in the keep-out or on a macro
set size [expr {round([dict get $settings DPD_KEEPOUT] * $dbu)}]
set keep_x0 [expr {[$die xMax] - $size}]
set keep_y0 [expr {[$die yMax] - $size}]
set faults {}
dict for {key cells} $clusters {
  foreach inst $cells {
    if {![$inst isPlaced]} {
      lappend faults "[plain $inst] is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[overlaps $box $keep_x0 $keep_y0 [$die xMax] [$die yMax]]} {
      lappend faults "[plain $inst] is in the keep-out"
    }
    foreach macro $macros {
      set edge [$macro getBBox]
      if {[overlaps $box [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]]} {
        lappend faults "[plain $inst] is on [plain $macro]"
      }
    }
  }
}
verdict [expr {$total > 0 && [llength $faults] == 0}] keep-out \
  "[llength $faults] of $total spares unplaced, in the [dict get $settings DPD_KEEPOUT] um keep-out or on one of [llength $macros] macros[examples $faults]"

# Measure from every register to the centre of its nearest cluster with a free spare
set centres {}
dict for {key cells} $clusters {
  if {![dict exists $free_clusters $key]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $cells {
    if {[$inst isPlaced]} {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    lappend centres [list spare_$key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
set farthest 0.0
set register ""
set nearest ""
set beyond 0
foreach inst $registers {
  lassign [centre $inst] x y
  set best ""
  foreach cluster $centres {
    lassign $cluster key cluster_x cluster_y
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_key $key
    }
  }
  if {$best eq ""} {
    break
  }
  if {$best > $reach_limit} {
    incr beyond
  }
  if {$best > $farthest || $register eq ""} {
    set farthest $best
    set register [plain $inst]
    set nearest $best_key
  }
}
if {[llength $centres] == 0 || $register eq ""} {
  verdict 0 reach "[llength $centres] placed clusters, [llength $registers] registers"
} else {
  verdict [expr {$farthest <= $reach_limit}] reach \
    [format "largest %.2f um, from %s to the centre of %s, limit %s um, %d of %d registers beyond" \
      $farthest $register $nearest $reach_limit $beyond [llength $registers]]
}

puts "spare_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
