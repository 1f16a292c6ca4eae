# Outline from the scan area

set db [ord::get_db]
set block [ord::get_db_block]

# Count each flop at the size of its scan twin
set netlist 0.0
set scan 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set netlist [expr {$netlist + $area}]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight]}]
    incr flops
  }
  set scan [expr {$scan + $area}]
}

# Scale the utilization to the swapped netlist
# The floorplan sizes the core from the netlist that it reads, whose flops are swapped for scan flops only
# afterwards. Scaling the figure here makes the core hold the scan netlist at CORE_UTILIZATION.
set dbu [$block getDbUnitsPerMicron]
set target $::env(CORE_UTILIZATION)
set ::env(CORE_UTILIZATION) [expr {$target * $netlist / $scan}]
puts [format "outline: %.1f um2 as synthesized, %.1f um2 with %d scan flops, utilization %.2f%% for %s%% after the swap" \
  [expr {$netlist / $dbu / $dbu}] [expr {$scan / $dbu / $dbu}] $flops $::env(CORE_UTILIZATION) $target]
