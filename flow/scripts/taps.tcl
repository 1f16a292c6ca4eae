# Taps and end caps

set tap $::env(TAP_CELL_NAME)
set distance $::env(DPD_TAP_DISTANCE)

# Cut rows round the macros and tap every row
tapcell \
  -distance $distance \
  -tapcell_master $tap \
  -endcap_master $tap \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Report rows too short for a tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows 0
set short 0
foreach row [$block getRows] {
  incr rows
  if {[[$row getBBox] dx] < 14 * $dbu} {
    incr short
  }
}
puts "taps: $rows rows, $short under 14 um, $distance um between taps"
