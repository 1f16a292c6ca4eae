# Metal-only ECO on spare cells

# Read the routed layout and the patch
# The patch file sets eco_gates, a list of {name master {pin net ...}}, eco_flops, a list of
# {spare {pin net ...} scan_follower}, and eco_registers, a list of {instance pin net}. A net named eco_net_* is
# new; any other net must exist in the layout.
read_db $::env(ECO_DB_IN)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

# Open an incremental routing session before the edits
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      error "eco: net $name is not in the layout"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Move a pin between nets
# Tie nets and the scan-enable tree are dont_touch, so that no repair step takes them. The hold is lifted for the
# edit and put back after it.
proc eco_detach {iterm} {
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  set held [list [$old isDoNotTouch] [$inst isDoNotTouch]]
  $old setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
  return [$old getName]
}

proc eco_attach {iterm net} {
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

# Collect the free spares by master
# A spare is free while its inputs are on its cluster's tie nets and its outputs are open.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} {
    continue
  }
  set used 0
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$pin getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        set used 1
      }
    } elseif {[$mterm getName] ne "CLK" && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
foreach {master insts} $free {
  puts "eco: [llength $insts] free $master"
}

# Wire each spare flop that takes a new register
# Its QN, SE and SI leave the cluster's tie net for the patch's output net, the chain's scan enable and the scan
# link of the flop that it goes in front of, whose SI then takes the new QN. D follows with the changed registers.
# The clock pin stays on the ungated tree where the clock tree put it.
set reach [expr {$::env(ECO_REACH_UM) * $dbu}]
set placed_flops {}
foreach flop $eco_flops {
  lassign $flop name pins follower
  set spare [$block findInst $name]
  if {$spare eq "NULL"} {
    error "eco: spare flop $name is not in the layout"
  }
  foreach pin {D SE SI} {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match spare_*_low [$old getName]]} {
      error "eco: spare flop $name is not free, its $pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}]"
    }
    dict set touched [eco_detach $iterm] 1
  }
  foreach {pin net} $pins {
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      error "eco: spare flop $name has $pin wired already"
    }
    eco_attach $iterm [eco_net $block $net]
    dict set touched $net 1
  }
  set next [$block findInst $follower]
  if {$next eq "NULL"} {
    error "eco: scan follower $follower of $name is not in the layout"
  }
  set iterm [$next findITerm SI]
  dict set touched [eco_detach $iterm] 1
  eco_attach $iterm [eco_net $block [dict get $pins QN]]
  dict set placed_flops $name $follower
  puts "eco: spare flop $name wired (QN [dict get $pins QN], SE [dict get $pins SE], SI [dict get $pins SI]),\
    ahead of $follower in its scan chain"
}

# Place each gate, those that read a flop first, then the rest from the registers backwards
# A flop that the gate reads counts several times in the mean, so that a gate on a flop's output sits near the
# flop and the flop's own paths keep a short stub, while the gate's output takes the long wire. Those gates come
# first, so that the spares beside the flops are still free for them.
set flop_weight $::env(ECO_FLOP_WEIGHT)
# A gate goes to the free spare of its master nearest to the mean place of the pins that it will drive and of
# the existing nets that feed it, so the patch stays compact round the changed registers.
set sinks {}
foreach register $eco_registers {
  lassign $register name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco: register pin $name/$pin is not in the layout"
  }
  dict lappend sinks $net [eco_centre $inst]
}
set placed {}
set order {}
set later {}
foreach gate [lreverse $eco_gates] {
  set reads_flop 0
  foreach {pin net} [lindex $gate 2] {
    if {![string match eco_net_* $net]} {
      foreach other [[eco_net $block $net] getITerms] {
        if {[$other isOutputSignal] && [regexp {^(SDF|DFF)} [[[$other getInst] getMaster] getName]]} {
          set reads_flop 1
        }
      }
    }
  }
  if {$reads_flop} {
    lappend order $gate
  } else {
    lappend later $gate
  }
}
set order [concat $order $later]
foreach gate $order {
  lassign $gate name master pins
  set points {}
  foreach {pin net} $pins {
    if {[dict exists $sinks $net]} {
      lappend points {*}[dict get $sinks $net]
    }
    if {![string match eco_net_* $net]} {
      set existing [eco_net $block $net]
      if {$existing eq "NULL"} {
        error "eco: net $net of gate $name is not in the layout"
      }
      foreach driver [$existing getITerms] {
        if {[$driver isOutputSignal]} {
          set point [eco_centre [$driver getInst]]
          lappend points $point
          if {[regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
            for {set extra 1} {$extra < $flop_weight} {incr extra} {
              lappend points $point
            }
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "eco: gate $name has no placed neighbour"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "eco: no free spare $master is left for gate $name"
  }
  set best ""
  foreach inst [dict get $free $master] {
    lassign [eco_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lassign $best distance spare
  if {$distance > $reach} {
    error [format "eco: no free spare %s lies within %s um of the pins that gate %s serves, the nearest is %.2f um away" \
      $master $::env(ECO_REACH_UM) $name [expr {double($distance) / $dbu}]]
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
  dict set placed $name $spare
  puts [format "eco: gate %s (%s) on %s, %.2f um from the mean of its neighbours" $name $master \
    [$spare getName] [expr {double($distance) / $dbu}]]

  # Take the spare's pins off the tie net and onto the patch's nets
  # The spare and its tie net are dont_touch, so that no repair step takes them. The hold is lifted for the edit
  # and put back after it.
  $spare setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [eco_detach $iterm] 1
    }
    set target [eco_net $block $net]
    eco_attach $iterm $target
    dict set touched $net 1
    if {[$iterm isInputSignal] && [string match eco_net_* $net]} {
      dict lappend sinks $net [eco_centre $spare]
    }
  }
  $spare setDoNotTouch 1
}

# Buffer a tight net that the patch reads from afar
# A patch gate some clusters away loads the net that it reads with its wire. Where that net's paths keep less
# than ECO_TIGHT_PS of setup slack in the release (the timing table of the patch step), or, without a table, where
# a flop drives it, a free spare buffer beside the driver takes the wire, if one lies nearer than half the way
# to the nearest patch gate. The tightest nets take the buffers first.
set isolate [expr {$::env(ECO_ISOLATE_UM) * $dbu}]
set tight_ps $::env(ECO_TIGHT_PS)
set slack_of {}
if {[info exists ::env(ECO_TIMING)] && $::env(ECO_TIMING) ne ""} {
  set table [open $::env(ECO_TIMING)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name slack arrival
    dict set slack_of [string map {\\ ""} $name] $slack
  }
  close $table
}
set isolated {}
foreach {name spare} $placed {
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco_net_* [$net getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set plain [string map {\\ ""} [$net getName]]
    if {[dict size $slack_of]} {
      if {![dict exists $slack_of $plain] || [dict get $slack_of $plain] >= $tight_ps} {
        continue
      }
      set slack [dict get $slack_of $plain]
    } elseif {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      set slack 0
    } else {
      continue
    }
    lassign [eco_centre $driver] dx dy
    lassign [eco_centre $spare] gx gy
    set reach_out [expr {abs($gx - $dx) + abs($gy - $dy)}]
    if {$reach_out > $isolate} {
      dict lappend isolated [$net getName] [list $iterm $reach_out $driver $slack]
    }
  }
}
set by_slack [lsort -real -stride 2 -index {1 0 3} $isolated]
# A buffer serves where it lies within half the way to the nearest patch gate, or, for a net that two or more
# patch gates read, no farther than the nearest of them, since it then takes the wire to all of them. Where no
# spare buffer serves, two spare inverters of one cluster do.
set buffer_master BUFx2_ASAP7_75t_L
set inverter_master INVx2_ASAP7_75t_L
proc eco_nearest_free {master x y} {
  global free
  set best ""
  if {[dict exists $free $master]} {
    foreach inst [dict get $free $master] {
      lassign [eco_centre $inst] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
  }
  return $best
}

proc eco_take {master inst} {
  global free
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
}

proc eco_rewire_spare {spare pins} {
  global touched
  $spare setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [eco_detach $iterm] 1
    }
    eco_attach $iterm $net
    dict set touched [$net getName] 1
  }
  $spare setDoNotTouch 1
}

foreach {name pins} $by_slack {
  set driver [lindex $pins 0 2]
  lassign [eco_centre $driver] dx dy
  set nearest [tcl::mathfunc::min {*}[lmap item $pins {lindex $item 1}]]
  set bound [expr {[llength $pins] > 1 ? $nearest : $nearest / 2}]
  set source [$block findNet $name]
  set best [eco_nearest_free $buffer_master $dx $dy]
  if {$best ne "" && [lindex $best 0] < $bound} {
    lassign $best distance buffer
    eco_take $buffer_master $buffer
    set output [eco_net $block eco_net_buffer_[dict size $placed]]
    eco_rewire_spare $buffer [list A $source Y $output]
    dict set placed buffer_[dict size $placed] $buffer
    set how "buffered by [$buffer getName]"
  } else {
    # Take two free inverters of the nearest cluster that has them
    set pair ""
    if {[dict exists $free $inverter_master]} {
      set by_cluster {}
      foreach inst [dict get $free $inverter_master] {
        regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster
        dict lappend by_cluster $cluster $inst
      }
      dict for {cluster insts} $by_cluster {
        if {[llength $insts] < 2} {
          continue
        }
        lassign [eco_centre [lindex $insts 0]] ix iy
        set distance [expr {abs($ix - $dx) + abs($iy - $dy)}]
        if {$pair eq "" || $distance < [lindex $pair 0]} {
          set pair [list $distance [lrange $insts 0 1]]
        }
      }
    }
    if {$pair eq "" || [lindex $pair 0] >= $bound} {
      puts [format "eco: %s from %s (%s ps) reaches its nearest patch gate over %.2f um, and no free buffer or inverter pair serves" \
        $name [$driver getName] [lindex $pins 0 3] [expr {double($nearest) / $dbu}]]
      continue
    }
    lassign $pair distance insts
    lassign $insts first second
    eco_take $inverter_master $first
    eco_take $inverter_master $second
    set output [eco_net $block eco_net_buffer_[dict size $placed]]
    set middle [eco_net $block eco_net_buffer_[dict size $placed]_inverted]
    eco_rewire_spare $first [list A $source Y $middle]
    eco_rewire_spare $second [list A $middle Y $output]
    dict set placed buffer_[dict size $placed] $first
    dict set placed buffer_[dict size $placed] $second
    set how "buffered by [$first getName] and [$second getName]"
  }
  foreach item $pins {
    set iterm [lindex $item 0]
    eco_detach $iterm
    eco_attach $iterm $output
  }
  dict set touched $name 1
  dict set touched [$output getName] 1
  puts [format "eco: %s from %s (%s ps, %d patch gates) %s, %.2f um from the driver, where its nearest patch gate is %.2f um away" \
    $name [$driver getName] [lindex $pins 0 3] [llength $pins] $how [expr {double($distance) / $dbu}] \
    [expr {double($nearest) / $dbu}]]
}

# Move the changed register pins onto the patch's outputs
foreach register $eco_registers {
  lassign $register name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [eco_detach $iterm] 1
  }
  eco_attach $iterm [eco_net $block $net]
  dict set touched $net 1
  puts "eco: $name/$pin now on $net"
}

# Report the spare cells used
set used_file [open $::env(ECO_REPORTS)/eco_spares.csv w]
puts $used_file "gate,master,spare,x_um,y_um"
foreach {name spare} $placed {
  lassign [eco_centre $spare] sx sy
  puts $used_file [format "%s,%s,%s,%.3f,%.3f" $name [[$spare getMaster] getName] [$spare getName] \
    [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
}
foreach {name follower} $placed_flops {
  set spare [$block findInst $name]
  lassign [eco_centre $spare] sx sy
  puts $used_file [format "%s,%s,%s,%.3f,%.3f" flop [[$spare getMaster] getName] $name \
    [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
}
close $used_file

# Reroute the touched nets in metal
# Their old wires go, so that the router draws each of them anew from the global route; no cell moves.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Keep the nets that were routed again
set names [open $::env(ECO_REPORTS)/eco_nets.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names
write_db $::env(ECO_DB_OUT)
