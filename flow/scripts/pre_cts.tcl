# Macro clocks off the tree

set block [ord::get_db_block]
set ::dpd_macro_clocks {}

# Take each macro's clock pin off its net, or the pin of the gate that drives it
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers, which costs hold
# buffers on every macro input. The pins join the register tree once it stands. A register file's read and write
# clocks each come from a clock gate of their own, which then leaves the tree in the macro's place. Such a gate
# takes the size DPD_MACRO_GATE, because the smallest gate drives the 25 fF of a clock pin too slowly to land it
# early.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins [lmap name {clk rclk wclk} {$inst findITerm $name}]
  set clock_pins [lsearch -all -inline -not -exact $clock_pins NULL]
  if {![llength $clock_pins]} {
    error "pre_cts: [$inst getName] has no clock pin"
  }
  foreach pin $clock_pins {
    set net [$pin getNet]
    set macro_pin [$inst getName]/[[$pin getMTerm] getName]
    if {$net eq "NULL"} {
      error "pre_cts: $macro_pin has no clock"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      if {[llength [$net getITerms]] != 2} {
        error "pre_cts: the clock gate of $macro_pin drives more than that pin"
      }
      set gate [$driver getInst]
      set stronger [[ord::get_db] findMaster $::env(DPD_MACRO_GATE)]
      if {$stronger eq "NULL"} {
        error "pre_cts: no cell $::env(DPD_MACRO_GATE) for the macro clock gates"
      }
      $gate swapMaster $stronger
      set pin [$gate findITerm CLK]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        error "pre_cts: clock gate [$gate getName] has no clock"
      }
      lappend ::dpd_macro_clocks [list [$gate getName] CLK [$net getName] $macro_pin]
    } else {
      lappend ::dpd_macro_clocks [list [$inst getName] [[$pin getMTerm] getName] [$net getName] $macro_pin]
    }
    $pin disconnect
  }
}
if {![llength $::dpd_macro_clocks]} {
  error "pre_cts: no macros found"
}
puts "pre_cts: [llength $::dpd_macro_clocks] macro clock pins taken off [lsort -unique [lmap macro $::dpd_macro_clocks {lindex $macro 2}]]"
