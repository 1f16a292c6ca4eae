# Port timing of the block, flat or by its model

# Print the verdict and stop
proc finish {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] port_timing: $text"
  exit [expr {!$ok}]
}

# Read an optional setting
proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Check the inputs
set corner [setting CHECK_CORNER]
set sdc_file [setting CHECK_SDC]
set netlist_file [setting CHECK_NETLIST]
set spef_file [setting CHECK_SPEF]
set liberty_file [setting CHECK_LIBERTY]
set lef_file [setting CHECK_LEF]
set table_file [setting CHECK_TABLE]
set design [setting CHECK_DESIGN]
if {$corner ni {SS FF} || $table_file eq "" || $design eq ""} {
  finish 0 "give CHECK_CORNER (SS or FF), CHECK_DESIGN and CHECK_TABLE"
}
if {$liberty_file ne ""} {
  set inputs [list $sdc_file $liberty_file $lef_file]
} else {
  set inputs [list $sdc_file $netlist_file $spef_file]
}
foreach file $inputs {
  if {$file eq "" || ![file isfile $file]} {
    finish 0 "missing input '$file' (CHECK_SDC, and CHECK_LIBERTY and CHECK_LEF or CHECK_NETLIST and CHECK_SPEF)"
  }
}
set scratch [file rootname $table_file]
file mkdir $scratch

# Read the corner's libraries
# OpenSTA passes no clock edge through an ICG whose SE is held at 1 as long as the CLK to GCLK arc keeps its when
# condition, so shift mode would leave every gated register untimed. The clock gates are read without it, as
# sign-off reads them.
source [file join [file dirname [info script]] kit.tcl]
rename read_liberty read_kit_liberty
proc read_liberty {args} {
  set file [lindex $args end]
  if {[string match *_SEQ_* [file tail $file]]} {
    set text [exec zcat -f $file]
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$count} {
      finish 0 "no clock gate arc with a when condition in $file"
    }
    set file [file join $::scratch [file rootname [file tail $file]].lib]
    set out [open $file w]
    puts -nonewline $out $text
    close $out
  }
  read_kit_liberty {*}[lrange $args 0 end-1] $file
}
puts "port_timing: reading the $corner libraries"
read_kit_lefs
read_kit_libraries $corner
rename read_liberty ""
rename read_kit_liberty read_liberty

# Read the block, flat with its parasitics or as one instance of its abstract and model
if {$liberty_file eq ""} {
  puts "port_timing: reading $netlist_file and $spef_file"
  read_verilog $netlist_file
  link_design $design
  read_spef $spef_file
} else {
  puts "port_timing: reading $lef_file and $liberty_file"
  read_lef $lef_file
  read_liberty $liberty_file
  set cell [lindex [get_lib_cells -quiet */$design] 0]
  if {$cell eq ""} {
    finish 0 "$liberty_file has no cell $design"
  }

  # Write a top with one instance and the same ports
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set top_file [file join $scratch top.v]
  set out [open $top_file w]
  puts $out "module ${design}_top ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $design u_$design ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top_file
  link_design ${design}_top
}

# Read the constraints
# Constraints that measure the clock arrival do so on the built tree while they are read, and the parasitics are
# read again afterwards so that no net keeps a load from before the constraints.
puts "port_timing: reading $sdc_file"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  finish 0 "cannot read $sdc_file: $message"
}
if {$spef_file ne "" && $liberty_file eq ""} {
  read_spef $spef_file
}
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  finish 0 "$sdc_file defines [llength $clocks] clocks, not one"
}
set clock [get_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]
set_propagated_clock $clocks
foreach port [setting CHECK_FREE] {
  puts "port_timing: $port left free"
  unset_case_analysis [get_ports $port]
}

# Read the arcs at the ports
# Every data port gets a budget of zero, with no uncertainty and no exception on the setup side, so that each
# slack gives the arc between that port and the clock pin. The hold side keeps its exceptions, as the model
# does.
set arcs [expr {[setting CHECK_ARCS] eq "1"}]
set groups {in_* input scan_in* input scan_en input rst_n input out_* output scan_out* output}
if {$arcs} {
  puts "port_timing: zero budgets at every data port, to read the arcs"
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  unset_path_exceptions -setup -from [all_inputs]
  unset_path_exceptions -setup -to [all_outputs]
  foreach {pattern direction} $groups {
    set ports [get_ports $pattern]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
    }
  }
}

# Find the worst slack of each group and check
# Read as an arc, a slack gives the setup or hold time that an input needs at the clock pin, or the longest or
# shortest delay from the clock pin to an output.
set table {}
foreach {pattern direction} $groups {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    finish 0 "no port matches $pattern"
  }
  foreach side {max min} check {setup hold} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
    }
    set value none
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {!$arcs} {
        set value $slack
      } elseif {$direction eq "input"} {
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
      } else {
        set value [expr {$check eq "setup" ? $period - $slack : $slack}]
      }
    }
    lappend table [list $pattern $check $value]
  }
}
if {!$arcs} {
  lappend table [list all setup [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend table [list all hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Write the table
set out [open $table_file w]
puts $out "# Generated by scripts/port_timing.tcl from [file tail $sdc_file] at $corner"
foreach row $table {
  lassign $row pattern check value
  if {$value ne "none"} {
    set value [format %.3f $value]
  }
  puts $out [join [list $pattern $check $value] \t]
  puts [format "port_timing: %-10s %-6s %s" $pattern $check $value]
}
close $out
finish 1 "$table_file, [expr {$arcs ? "arcs" : "slacks"}] of [llength $table] groups and checks at $corner"
