# Hold buffers

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set table_file [expr {[info exists ::env(CHECK_TABLE)] ? $::env(CHECK_TABLE) : ""}]

# Stop on an input that cannot be read
proc give_up {text} {
  puts "FAIL hold_buffers: $text"
  exit 1
}

# Name without the escapes of the netlist
proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

# Tell a hold buffer
# Hold repair names its cells hold<N>. A delay cell counts under any name, since only hold repair uses one.
proc hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [plain $inst]] || [string match HB* [[$inst getMaster] getName]]}
}

# Sort a pin that a hold buffer feeds
proc endpoint_class {pin} {
  set inst [$pin getInst]
  set master [$inst getMaster]
  set pin_name [[$pin getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return macro_input
  }
  if {[regexp {^SDF} [$master getName]]} {
    return [expr {$pin_name eq "SI" ? "scan_input" : ($pin_name eq "D" ? "register_data" : "register_other")}]
  }
  if {[regexp {^ICG} [$master getName]]} {
    return clock_gate
  }
  return logic
}

# Check the inputs and read the settings
foreach file [list $def_file $config_file] {
  if {$file eq "" || ![file isfile $file]} {
    give_up "missing input '$file' (CHECK_DEF '$def_file', CHECK_CONFIG '$config_file')"
  }
}
source [file join [file dirname [info script]] kit.tcl]
set settings [read_flow_settings $config_file]
if {![dict exists $settings DPD_HOLD_BUFFER_LIMIT] || ![string is integer -strict [dict get $settings DPD_HOLD_BUFFER_LIMIT]]} {
  give_up "DPD_HOLD_BUFFER_LIMIT is not set to a number in $config_file"
}
set limit [dict get $settings DPD_HOLD_BUFFER_LIMIT]

# Load the layout
puts "hold_buffers: reading $def_file"
read_kit_lefs
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  give_up "cannot read $def_file: $message"
}
set block [ord::get_db_block]

# Find the chains
# A chain starts at a hold buffer whose input comes from anything but another hold buffer, and each endpoint
# below it is charged with the hold buffers on its own way down.
set buffers {}
set masters {}
foreach inst [$block getInsts] {
  if {[hold_buffer $inst]} {
    lappend buffers $inst
    dict incr masters [[$inst getMaster] getName]
  }
}
set endpoints {}
set buffer_classes {}
set open {}
foreach inst $buffers {
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL"} {
    lappend open [plain $inst]
    continue
  }
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} {
    continue
  }
  set queue [list [list $inst 1]]
  set chain 0
  set chain_classes {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item buffer depth
    incr chain
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      lappend open [plain $buffer]
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} {
        continue
      }
      if {[hold_buffer [$pin getInst]]} {
        lappend queue [list [$pin getInst] [expr {$depth + 1}]]
        continue
      }
      set class [endpoint_class $pin]
      dict set endpoints "[plain [$pin getInst]]/[[$pin getMTerm] getName]" [list $class $depth]
      lappend chain_classes $class
    }
    foreach port [$net getBTerms] {
      dict set endpoints [plain $port] [list output_port $depth]
      lappend chain_classes output_port
    }
  }
  set chain_classes [lsort -unique $chain_classes]
  switch [llength $chain_classes] {
    0 { set class none }
    1 { set class [lindex $chain_classes 0] }
    default { set class mixed }
  }
  dict incr buffer_classes $class $chain
}

# Sum by class and by chain length
set classes {}
set lengths {}
dict for {key entry} $endpoints {
  lassign $entry class depth
  dict incr classes $class
  dict incr lengths $depth
}
puts "hold_buffers: [llength $buffers] hold buffers, by master: $masters"
puts "hold_buffers: buffers by the class of the endpoints they serve: $buffer_classes"
puts "hold_buffers: [dict size $endpoints] endpoints behind them, by class: $classes"
puts "hold_buffers: endpoints by buffers on their way: [lsort -integer -stride 2 -index 0 $lengths]"
if {$table_file ne ""} {
  set file [open $table_file w]
  puts $file "endpoint\tclass\tbuffers"
  dict for {key entry} $endpoints {
    puts $file "$key\t[join $entry \t]"
  }
  close $file
  puts "hold_buffers: endpoints written to $table_file"
}

# Judge the count
if {[llength $open]} {
  give_up "[llength $open] hold buffers have an open pin, such as [lindex $open 0]"
}
if {[llength $buffers] > $limit} {
  puts "FAIL hold_buffers: [llength $buffers] hold buffers, limit $limit"
  exit 1
}
puts "PASS hold_buffers: [llength $buffers] hold buffers, limit $limit"
