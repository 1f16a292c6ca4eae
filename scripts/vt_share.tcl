# Threshold voltage mix

# Print the verdict and stop
proc finish {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] vt_share: $text"
  exit [expr {!$ok}]
}

# Check the input
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {$def_file eq "" || ![file isfile $def_file]} {
  finish 0 "no layout to read (CHECK_DEF '$def_file')"
}

# Load the layout
puts "vt_share: reading $def_file"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
if {[catch {read_def $def_file} message]} {
  finish 0 "cannot read $def_file: $message"
}

# Count the cells by threshold
# Taps, fillers and decaps carry no logic and are all LVT, so they are left out rather than let them dilute the
# SLVT share.
set counts {LVT 0 RVT 0 SLVT 0}
set names {L LVT R RVT SL SLVT}
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macros
  } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    dict incr counts [dict get $names $suffix]
  } else {
    lappend unknown [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "vt_share: $cells cells, $physical taps, fillers and decaps and $macros macros left out"

# Report each threshold
if {$cells == 0} {
  finish 0 "no standard cells in $def_file"
}
dict for {vt count} $counts {
  puts [format "vt_share: %-5s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
if {[llength $unknown]} {
  finish 0 "[llength $unknown] cells of no known threshold, such as [lindex [lsort -unique $unknown] 0]"
}

# Judge against the grade's SLVT ceiling
# The Makefile gives the grade's ceiling in DPD_SLVT_LIMIT. One above the specification's 35% is refused, never used.
set bound 35.0
set ceiling [expr {[info exists ::env(DPD_SLVT_LIMIT)] ? $::env(DPD_SLVT_LIMIT) : ""}]
if {![string is double -strict $ceiling]} {
  finish 0 "no SLVT ceiling in DPD_SLVT_LIMIT ('$ceiling')"
}
if {$ceiling > $bound} {
  finish 0 "the SLVT ceiling DPD_SLVT_LIMIT of $ceiling% is above the specification's $bound%"
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
finish [expr {$share <= $ceiling}] [format "SLVT is %.1f%% of %d cells, ceiling %s%%" $share $cells $ceiling]
