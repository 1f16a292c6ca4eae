# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives no net"
}

# Find every flop and its scan twin
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    error "scan_swap: [$inst getName] is a $master, which has no scan twin here"
  }
}

# Replace each flop under its own name, SE on scan_en
# odb cannot swap masters whose pins differ, so each flop is destroyed and made anew.
foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $flops] flops now scan flops"
