# Clock tree report

# Print the verdict and stop
proc finish {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] clock_report: $text"
  exit [expr {!$ok}]
}

# Check the inputs
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
set spef_files [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $def_file $sdc_file] {
  if {$file eq "" || ![file isfile $file]} {
    finish 0 "missing input '$file' (CHECK_DEF '$def_file', CHECK_SDC '$sdc_file')"
  }
}
foreach file $spef_files {
  if {![file isfile $file]} {
    finish 0 "missing parasitics '$file'"
  }
}

# Load the kit with the SS and FF libraries
puts "clock_report: reading $def_file"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs

define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  read_kit_libraries $kit_corner -corner $corner
}

# Read the layout
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  finish 0 "cannot read $def_file: $message"
}

# Time the built tree
puts "clock_report: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  finish 0 "cannot read $sdc_file: $message"
}
if {[llength [get_clocks -quiet dpd_clk]] != 1} {
  finish 0 "$sdc_file defines no clock dpd_clk"
}
set_propagated_clock [get_clocks dpd_clk]

# Read the parasitics of each corner, or one file for both
if {[llength $spef_files]} {
  lassign $spef_files slow_spef fast_spef
  if {$fast_spef eq ""} {
    set fast_spef $slow_spef
  }
  puts "clock_report: reading $slow_spef for SS and $fast_spef for FF"
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
} else {
  puts "clock_report: no parasitics given, so wires are estimated from the placement"
  source $kit_platform/setRC.tcl
  estimate_parasitics -placement
}

# Find the sinks of the tree
set block [ord::get_db_block]
set root [[$block findBTerm dpd_clk] getNet]
set sinks [all_registers -clock_pins]

# Add the clock pins of the macros that the timer does not list as register clocks
# A register file's write clock only times its inputs, so it is not among them.
set listed {}
foreach pin $sinks {
  dict set listed [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach name {clk rclk wclk} {
    if {[$inst findITerm $name] ne "NULL" && ![dict exists $listed "[$inst getName]/$name"]} {
      lappend sinks [get_pins "[$inst getName]/$name"]
    }
  }
}
set macros 0
set macro_pins {}
set untreed {}
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    incr macros
    dict set macro_pins [get_full_name $pin] 1
  }
  if {[$iterm getNet] eq $root} {
    lappend untreed [get_full_name $pin]
  }
}
puts "clock_report: [llength $sinks] sinks, [expr {[llength $sinks] - $macros}] registers and $macros macro clock pins"

# Find the registers at the data ports
# A port may have a buffer at its pin and hold buffers or an inverter behind it, so the search steps through
# these to the register beyond.
proc port_registers {pattern direction} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 100 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[$iterm getIoType] ne $direction} {
            continue
          }
          if {[regexp {^(BUF|HB|INV)} $master]} {
            set pin [expr {$direction eq "INPUT" ? "Y" : "A"}]
            lappend next [[$inst findITerm $pin] getNet]
          } elseif {[$inst findITerm CLK] ne "NULL"} {
            dict set found [$inst getName] 1
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}
set groups [list inputs [port_registers in_* INPUT] outputs [port_registers out_* OUTPUT]]
puts "clock_report: [llength [dict get $groups inputs]] input and [llength [dict get $groups outputs]] output port registers"

# Read the arrival of the rising edge at each sink and corner
# The arrival is taken midway between its early and late values, so that the OCV derates of the constraints
# cancel.
set arrivals {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  foreach corner {slow fast} {
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(dpd_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals $corner $name [expr {($early + $late) / 2.0}]
    } else {
      lappend unclocked "$name at $corner"
    }
  }
}

# Report each corner
set skews {}
foreach corner {slow fast} label {SS FF} {
  if {![dict exists $arrivals $corner]} {
    continue
  }
  # The macros are clocked ahead of the registers on purpose, so the skew is that of the registers alone.
  set times {}
  set macro_times {}
  dict for {name time} [dict get $arrivals $corner] {
    if {[dict exists $macro_pins $name]} {
      lappend macro_times $time
    } else {
      lappend times $time
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set skews $label [expr {$high - $low}]
  puts [format "clock_report: %s insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps over %d registers" \
    $label $low $high $mean [expr {$high - $low}] [llength $times]]
  if {[llength $macro_times]} {
    puts [format "clock_report: %s macro clock pins %3d from %+.1f to %+.1f ps of the registers' mean" $label \
      [llength $macro_times] [expr {[tcl::mathfunc::min {*}$macro_times] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$macro_times] - $mean}]]
  }
  dict for {group registers} $groups {
    set offsets {}
    foreach register $registers {
      set pin [get_full_name [get_pins -of_objects [get_cells $register] -filter "is_clock"]]
      if {[dict exists $arrivals $corner $pin]} {
        lappend offsets [list [expr {[dict get $arrivals $corner $pin] - $mean}] $register]
      }
    }
    if {![llength $offsets]} {
      continue
    }
    set offsets [lsort -real -index 0 $offsets]
    set farthest [lindex [lsort -real -index 0 [lmap entry $offsets {list [expr {abs([lindex $entry 0])}] [lindex $entry 1]}]] end]
    puts [format "clock_report: %s %-7s %3d registers from %+.1f to %+.1f ps of the mean, farthest %s" \
      $label $group [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] [string map {\\ ""} [lindex $farthest 1]]]
  }
}

# Judge
if {[llength $untreed]} {
  finish 0 "no clock tree: [llength $untreed] sinks hang on the dpd_clk port's net, such as [lindex $untreed 0]"
}
if {[llength $unclocked]} {
  finish 0 "[llength $unclocked] sink arrivals missing, such as [lindex $unclocked 0]"
}
finish 1 [format "dpd_clk tree reaches %d sinks, register skew %.1f ps at SS and %.1f ps at FF" \
  [llength $sinks] [dict get $skews SS] [dict get $skews FF]]
