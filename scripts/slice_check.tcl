# Bit-sliced registers against their slots

# Print the verdict and stop
proc finish {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] slice_check: $text"
  exit [expr {!$ok}]
}

# Check the inputs
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set slots_file [expr {[info exists ::env(CHECK_SLOTS)] ? $::env(CHECK_SLOTS) : ""}]
foreach file [list $def_file $slots_file] {
  if {$file eq "" || ![file isfile $file]} {
    finish 0 "missing input '$file' (CHECK_DEF '$def_file', CHECK_SLOTS '$slots_file')"
  }
}

# Read the slots
set slots {}
set file [open $slots_file]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match instance,* $line]} {
    continue
  }
  lassign [split $line ,] name column word bit x y
  dict set slots $name [list $column $word $bit $x $y]
}
close $file
puts "slice_check: [dict size $slots] slots in $slots_file"
if {![dict size $slots]} {
  finish 0 "no slots in $slots_file"
}

# Load the layout
puts "slice_check: reading $def_file"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
if {[catch {read_def $def_file} message]} {
  finish 0 "cannot read $def_file: $message"
}
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# Index the instances by the names of the slot file, which carry no escapes
set placed {}
foreach inst [$block getInsts] {
  dict set placed [string map {\\ ""} [$inst getName]] $inst
}

# Measure each register's distance from its slot
set limit 2.0
set missing {}
set far {}
set worst 0.0
set heights {}
dict for {name slot} $slots {
  lassign $slot column word bit x y
  if {![dict exists $placed $name]} {
    lappend missing $name
    continue
  }
  set box [[dict get $placed $name] getBBox]
  set distance [expr {hypot([$box xMin] / $um - $x, [$box yMin] / $um - $y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    lappend far [format "%s %.2f um" $name $distance]
  }
  dict lappend heights $column [list $word $bit [$box yMin] $name]
}
puts [format "slice_check: %d registers found, %d missing, farthest %.3f um from its slot" \
  [expr {[dict size $slots] - [llength $missing]}] [llength $missing] $worst]

# Check bit order up each column
# Every word runs upwards with its bit index, as its slots do, so a higher bit must sit in a higher row.
set disorder {}
dict for {column entries} $heights {
  set previous {}
  foreach entry [lsort -integer -index 1 [lsort -index 0 $entries]] {
    lassign $entry word bit height name
    if {[dict exists $previous $word] && $height <= [dict get $previous $word]} {
      lappend disorder "$column $word\[$bit\]"
    }
    dict set previous $word $height
  }
  puts "slice_check: column [format %-18s $column] [llength $entries] registers"
}

# Judge
set problems {}
if {[llength $missing]} {
  lappend problems "[llength $missing] missing, such as [lindex $missing 0]"
}
if {[llength $far]} {
  lappend problems "[llength $far] beyond $limit um, such as [lindex $far 0]"
}
if {[llength $disorder]} {
  lappend problems "[llength $disorder] out of bit order, such as [lindex $disorder 0]"
}
if {[llength $problems]} {
  finish 0 "[join $problems {; }] in $def_file"
}
finish 1 [format "%d registers within %.0f um of their slots and in bit order, farthest %.3f um" \
  [dict size $slots] $limit $worst]
