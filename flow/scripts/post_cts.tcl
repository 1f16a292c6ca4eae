# Clock tree follow-up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a pin or an instance
proc cts_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance between two points
proc cts_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Collect the leaf nets of the register tree
# The walk starts at dpd_clk and follows the tree's buffers and inverters, never a clock gate, so the macros
# join the free-running part of the tree. Each net keeps the net above it.
set leaves {}
set parents {}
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
      set below [[$inst findITerm Y] getNet]
      dict set parents [$below getName] $net
      lappend queue $below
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

# Restitch each chain leaf by leaf
# Shift neighbours on different leaves needed hold buffers at their scan input, and neighbours on one leaf never
# did (1,178 of 2,318 pairs against none of 3,949 in run 14). Each chain keeps its flops and ports and takes
# them a leaf at a time.
proc cts_chain_next {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
      return $pin
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [cts_chain_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set changed 0
set freed {}
for {set chain 0} {$chain < $::env(DPD_SCAN_CHAINS)} {incr chain} {
  set head [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set tail [[$block findInst scan_out_buffer_$chain] findITerm A]
  set members {}
  set net $head
  while {1} {
    set pin [cts_chain_next $net]
    if {$pin eq ""} {
      error "post_cts: chain $chain breaks after [llength $members] flops"
    }
    set inst [$pin getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      break
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }

  # Order by leaf, and keep the reset synchronizer's second stage right behind its first
  # From the scan input on, the chain goes to the nearest flop left, and then through every other flop of that
  # flop's leaf, nearest first, before it leaves the leaf.
  set groups {}
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_count [dict size $groups]
  set order {}
  set here [cts_centre [[$head getFirstOutput] getInst]]
  while {[dict size $groups]} {
    set nearest {}
    dict for {leaf flops} $groups {
      foreach inst $flops {
        set distance [cts_distance $here [cts_centre $inst]]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $leaf]
        }
      }
    }
    set flops [dict get $groups [lindex $nearest 1]]
    dict unset groups [lindex $nearest 1]
    while {[llength $flops]} {
      set best [lindex [lsort -integer -index 0 [lmap inst $flops {
        list [cts_distance $here [cts_centre $inst]] $inst
      }]] 0 1]
      lappend order $best
      set flops [lsearch -all -inline -not -exact $flops $best]
      set here [cts_centre $best]
    }
  }
  set second [lsearch -inline -glob [lmap inst $order {$inst getName}] u_reset_sync.sync_r*]
  if {$second ne ""} {
    set second [$block findInst $second]
    set order [lsearch -all -inline -not -exact $order $second]
    set first [lsearch -glob [lmap inst $order {$inst getName}] u_reset_sync.meta_r*]
    set order [linsert $order [expr {$first + 1}] $second]
  }

  # Connect each scan input to the flop before it
  set previous $head
  set count 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend freed [[$si getNet] getName]
      $si disconnect
      $si connect $previous
      incr count
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] ne $previous} {
    lappend freed [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
  }
  incr changed $count
  puts "post_cts: chain $chain takes its [llength $order] flops from $leaf_count leaves, $count scan inputs moved"
}

# Remove buffers that the old links left without loads
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      break
    }
    puts "post_cts: removing [$inst getName], which drives nothing now"
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}
puts "post_cts: $changed scan inputs moved in $::env(DPD_SCAN_CHAINS) chains"

# Read the constraints against the built tree
# The port delays count from the mean clock arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)
estimate_parasitics -placement

# Arrival at the fast corner of a pin given as instance and pin name
proc cts_arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_min_rise
}

# Choose the branch whose expected arrival lies nearest the target
# Each branch is a pair of expected arrival and net.
proc cts_branch {branches target} {
  set best ""
  foreach branch $branches {
    if {$best eq "" || abs([lindex $branch 0] - $target) < abs([lindex $best 0] - $target)} {
      set best $branch
    }
  }
  return $best
}

# Clock the macros early
# Each macro clock gets a buffer of its own, a copy of the nearest leaf buffer that stands beside it. A macro
# clock pin loads 25 fF, as much as some fifty register clock pins, which would slow the edges of a shared leaf.
# The buffer hangs on the net above that leaf whose arrival at the fast corner lands the macro clock closest to
# DPD_MACRO_CLOCK_EARLY before the registers' mean, which pays the macro inputs' hold out of the large setup
# slack of the inputs and gives the read paths that time (doc/plan.rst, section Power and area).
set early $::env(DPD_MACRO_CLOCK_EARLY)
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_min_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend register_arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]
set target [expr {$mean - $early}]
puts [format "post_cts: mean register clock arrival %.1f ps at the fast corner, macro clocks aimed at %.1f ps" $mean $target]
set index 0
set hung {}
foreach macro $::dpd_macro_clocks {
  lassign $macro name pin_name - macro_pin
  set pin [[$block findInst $name] findITerm $pin_name]
  lassign [cts_centre $pin] x y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}] [lindex $leaf 2]
  }]] 0]
  lassign $nearest distance net
  set leaf [[$net getFirstOutput] getInst]
  set delay [expr {[cts_arrival $leaf Y] - [cts_arrival $leaf A]}]
  set branches {}
  while {[dict exists $parents [$net getName]]} {
    set net [dict get $parents [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lappend branches [list [expr {[cts_arrival [$driver getInst] [[$driver getMTerm] getName]] + $delay}] $net]
  }
  lassign [cts_branch $branches $target] expected branch
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_$index"]
  set clock [odb::dbNet_create $block "clknet_macro_$index"]
  $clock setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $clock
  $pin connect $clock
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend hung [list $buffer $branches $macro_pin]
  puts [format "post_cts: %s clock on %s from %s beside %s, expected at %.1f ps, %.1f um away" \
    $name [$buffer getName] [$branch getName] [$leaf getName] $expected [expr {$distance / double($dbu)}]]
  incr index
}

# Move the buffer of each clock gate to the branch that lands its macro pin on the target
# The gate adds its own delay, which only the timed tree gives, so the pin's arrival is measured with the buffer
# on its first branch and the branch is then chosen again with that delay added.
if {[llength [lsearch -all -index 1 $::dpd_macro_clocks CLK]]} {
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry buffer branches macro_pin
    set input [[$buffer findITerm A] getNet]
    set first [lindex [lsearch -inline -index 1 $branches $input] 0]
    set gate_delay [expr {[get_property [get_pins $macro_pin] arrival_min_rise] - $first}]
    lassign [cts_branch [lmap branch $branches {list [expr {[lindex $branch 0] + $gate_delay}] [lindex $branch 1]}] $target] \
      expected branch
    if {$branch ne $input} {
      $buffer setDoNotTouch 0
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $branch
      $buffer setDoNotTouch 1
    }
    puts [format "post_cts: %s through its gate (%.1f ps) from %s, expected at %.1f ps" \
      $macro_pin $gate_delay [$branch getName] $expected]
  }
}
global_connect
detailed_placement

# Read the constraints again with the macros clocked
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


# Shrink cells that repair made larger than their slack needs
# Cells on paths with more than DPD_DOWNSIZE_MARGIN of setup slack go one size down where no slew, capacitance or
# hold margin breaks. A smaller cell fits in the place of the larger one, so placement stays legal.
source [file join [file dirname [info script]] downsize.tcl]
detailed_placement
estimate_parasitics -placement
puts "post_cts: after downsizing"
report_worst_slack -max
report_worst_slack -min
