# Clock tree follow-up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a pin or an instance
proc cts_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the leaf nets of the register tree
# The walk starts at dpd_clk and follows the tree's buffers and inverters, never a clock gate, so the macros
# join the free-running part of the tree.
set leaves {}
set queue [list [[$block findBTerm dpd_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver ""
  set registers 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[$pin getIoType] eq "OUTPUT"} {
      set driver $inst
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
      incr registers
    }
  }
  if {$registers && $driver ne ""} {
    lappend leaves [list {*}[cts_centre $driver] $net]
  }
}
if {![llength $leaves]} {
  error "post_cts: no leaf nets found below dpd_clk"
}

# Give each macro clock a leaf buffer of its own
# A macro's clock pin loads 25 fF, as much as some fifty register clock pins, and on a shared leaf it slowed the
# edges of that leaf's registers to 58 ps of the 60 allowed. The new buffer copies the nearest leaf buffer and
# hangs on the same branch, so the macro is still clocked with the registers.
set index 0
foreach macro $::dpd_macro_clocks {
  set name [lindex $macro 0]
  set pin [[$block findInst $name] findITerm clk]
  lassign [cts_centre $pin] x y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}] [lindex $leaf 2]
  }]] 0]
  lassign $nearest distance net
  set leaf [[$net getFirstOutput] getInst]
  set branch [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_$index"]
  set clock [odb::dbNet_create $block "clknet_macro_$index"]
  $clock setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $clock
  $pin connect $clock
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "post_cts: %s clock on %s from %s, beside %s %.1f um away" \
    $name [$buffer getName] [$branch getName] [$leaf getName] [expr {$distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Read the constraints against the built tree
# The port delays count from the mean clock arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
puts "post_cts: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
check_placement -verbose
puts "post_cts: after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
