# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, the M8 and M9 mesh and the M9 pins
# The M8 straps are 0.12 um wide and centred between two rails, 1.755 um being 6.5 rows. Every rail then
# stacks up to M9 past them. A strap over a rail, or one over 0.5 um wide with its 1 um spacing, cuts the
# rails beneath it off from M9 (PDN-0179).
# Each net has an M9 strap every 5.4 um. At 10.8 um the 14 um channel between the macro columns had one
# stack a net in each row, and its rails dropped 3.2% on VSS at the clock buffers there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 1.755
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 2.0 -extend_to_boundary

# Stack vias from the rails to M9
# Cuts 114 nm apart keep every via layer of the stacks within the spacing rules. Two columns of cuts keep
# each stack narrow, so that it takes few M3 to M7 tracks under the wide M9 straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M9 straps onto the macros' M4 stripes
# Two columns of cuts here too, because a full-width stack under a 1.2 um strap leaves M7 pads wider than the
# 0.64 um that M7 allows across its direction (M7.W.2).
set table_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend table_macros [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $table_macros] -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
