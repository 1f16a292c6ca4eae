# Macro clocks off the tree

set block [ord::get_db_block]
set ::dpd_macro_clocks {}

# Take each macro's clock pin off its net
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers, which costs hold
# buffers on every macro input. The pins join the register tree once it stands.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock"
  }
  lappend ::dpd_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {![llength $::dpd_macro_clocks]} {
  error "pre_cts: no macros found"
}
puts "pre_cts: [llength $::dpd_macro_clocks] macro clock pins taken off [lsort -unique [lmap macro $::dpd_macro_clocks {lindex $macro 1}]]"
