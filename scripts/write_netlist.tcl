# Netlist of a layout stage

# Read the database
read_db $::env(ODB_FILE)

# Leave out taps, fillers and decaps, which have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG_FILE)
puts "write_netlist: $::env(VERILOG_FILE) from $::env(ODB_FILE), without [llength $physical] physical cell types"
