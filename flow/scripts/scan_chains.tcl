# Scan chains and scan_en tree

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(DPD_SCAN_CHAINS)
set leaf_fanout 24
set trunk_fanout 12

# Name without the escapes of the netlist
proc scan_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Centre of an instance
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on a pin, made when the pin has none
proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Add a placed buffer that drives a new net
proc scan_buffer {block master name location} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm Y] connect [odb::dbNet_create $block "${name}_net"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Collect the scan flops where global placement left them
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[scan_centre $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
  error "scan_chains: $total scan flops for $chains chains"
}

# Cut them into strips of equal count, west to east
# Each strip runs north along its west half and back south along its east half, so a chain starts and
# ends near its pins on the south edge.
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend order [lmap flop [concat $north $south] {lindex $flop 2}]
}

# Put the second synchronizer stage right behind the first
# The first stage then drives only the second, and no chain can end on it.
set first ""
set second ""
foreach flop $flops {
  switch -glob [scan_name [lindex $flop 2]] {
    u_reset_sync.meta_r* { set first [lindex $flop 2] }
    u_reset_sync.sync_r* { set second [lindex $flop 2] }
  }
}
if {$first eq "" || $second eq ""} {
  error "scan_chains: no u_reset_sync.meta_r and sync_r flops"
}
set order [lmap members $order {lsearch -all -inline -not -exact $members $second}]
set order [lmap members $order {
  set at [lsearch -exact $members $first]
  if {$at >= 0} {
    set members [linsert $members [expr {$at + 1}] $second]
  }
  set members
}]

# Stitch each chain from scan_in to scan_out
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain 0
foreach members $order {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set input [$port getNet]
  if {$input eq "NULL"} {
    set input [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $input
  }

  # Buffer the scan input at its pin
  # The port buffering before placement passes over ports that drive nothing, as these did until now.
  set box [$port getBBox]
  set buffer [scan_buffer $block $port_buffer "scan_in_buffer_$chain" [list [$box xMin] [expr {[[$block getCoreArea] yMin] + $row_height}]]]
  [$buffer findITerm A] connect $input
  set previous [[$buffer findITerm Y] getNet]
  set position 0
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_net $block [$flop findITerm QN] "scan_link_${chain}_$position"]
    incr position
  }

  # Free the port from its tie-off
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [lsearch -all -inline -not [lmap pin [$tied getITerms] {$pin getIoType}] OUTPUT]] == 0} {
      foreach pin [$tied getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  set box [$port getBBox]
  set buffer [scan_buffer $block $port_buffer "scan_out_buffer_$chain" [list [$box xMin] [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]]]
  [$buffer findITerm A] connect $previous
  $port connect [[$buffer findITerm Y] getNet]
  puts "scan_chains: chain $chain has [llength $members] flops, from [scan_name [lindex $members 0]] to [scan_name [lindex $members end]]"
  incr chain
}

# Start the tree behind the port buffer of scan_en, where there is one
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Take every SE pin off scan_en, flops in chain order
set loads {}
foreach members $order {
  foreach flop $members {
    set pin [$flop findITerm SE]
    $pin disconnect
    lappend loads [list {*}[scan_centre $flop] $pin]
  }
}
set others {}
foreach pin [$scan_enable getITerms] {
  if {[$pin getIoType] eq "OUTPUT"} {
    continue
  }
  $pin disconnect
  lappend others [list {*}[scan_centre [$pin getInst]] $pin]
}

# Build the tree level by level, each buffer at the centre of its loads
set tree {}
set level 0
set fanout $leaf_fanout
set master [$db findMaster BUFx4f_ASAP7_75t_L]
while {1} {
  set drivers {}
  set count [llength $loads]
  for {set first 0} {$first < $count} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set buffer [scan_buffer $block $master "scan_en_buffer_${level}_[llength $drivers]" [list $x $y]]
    set net [[$buffer findITerm Y] getNet]
    lappend tree $buffer
    foreach load $group {
      [lindex $load 2] connect $net
    }
    lappend drivers [list $x $y [$buffer findITerm A]]
  }
  puts "scan_chains: scan_en level $level has [llength $drivers] buffers for $count loads"

  # Hang the clock gates' SE pins on the nearest leaf buffer
  if {$level == 0} {
    foreach other $others {
      lassign $other x y pin
      set nearest [lindex [lsort -integer -index 0 [lmap driver $drivers {
        list [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}] [lindex $driver 2]
      }]] 0 1]
      $pin connect [[[$nearest getInst] findITerm Y] getNet]
    }
  }
  set loads $drivers
  incr level
  set fanout $trunk_fanout
  set master [$db findMaster BUFx12f_ASAP7_75t_L]
  if {[llength $loads] == 1} {
    break
  }
}
[lindex $loads 0 2] connect $scan_enable

# Keep the repair steps off the tree
foreach buffer $tree {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}

# Tie the new cells to the grid
global_connect
puts "scan_chains: $total flops in $chains chains, scan_en through $level levels of buffers"
