# Placement script in a trial top

set script_file [expr {[info exists ::env(CHECK_SCRIPT)] ? $::env(CHECK_SCRIPT) : ""}]
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : ""}]
set liberty_file [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : ""}]
set work_dir [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : ""}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]

set passed 0
set failed 0

# Check the inputs
foreach file [list $script_file $lef_file $liberty_file] {
  if {$file eq "" || ![file isfile $file]} {
    puts "FAIL placement_check: missing input '$file' (CHECK_SCRIPT, CHECK_LEF, CHECK_LIBERTY)"
    exit 1
  }
}
if {$work_dir eq "" || $design eq ""} {
  puts "FAIL placement_check: give CHECK_WORK and CHECK_DESIGN"
  exit 1
}

# Write a top with three copies
file mkdir $work_dir
set top_file [file join $work_dir top.v]
set file [open $top_file w]
puts $file "module trial_top ();\n  $design u_copy0 ();\n  $design u_copy1 ();\n  $design u_copy2 ();\nendmodule"
close $file

# Read the kit and the views
puts "placement_check: reading $lef_file and $liberty_file"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
read_lef $lef_file
read_kit_libraries SS
read_liberty $liberty_file
read_verilog $top_file
link_design trial_top

# Make a die with room for three copies side by side and the kit's tracks
# The core starts off the site and track grid, so that every copy has to be moved onto it.
set master [[ord::get_db] findMaster $design]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {3 * $width + 40}] [expr {$height + 30}]] \
  -core_area [list 5.13 5.31 [expr {3 * $width + 35}] [expr {$height + 25}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Place two copies and refuse two bad ones
source $script_file
place_dpd u_copy0 7.77 8.31
place_dpd u_copy1 [expr {$width + 11.1}] 8.31
set mirrored [catch {place_dpd u_copy2 [expr {2 * $width + 20}] 8.31 MX} message]
verdict $mirrored orientation "MX refused: $message"
set crowded [catch {place_dpd u_copy2 [expr {$width + 11.5}] 8.31} message]
verdict $crowded spacing "a copy inside another's halo refused: $message"
place_dpd u_copy2 [expr {2 * $width + 15}] 8.31

# Check each copy
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site [$row getSite]
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set grid [expr {([$box xMin] - $row_x) % [$site getWidth] == 0 && ([$box yMin] - $row_y) % [$site getHeight] == 0}]
  set halo [$inst getHalo]
  set pins 0
  set off_track {}
  foreach iterm [$inst getITerms] {
    set shape [$iterm getBBox]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [llength [$mterm getMPins]] == 0} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set lines [$tracks getGridY]
    } else {
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set lines [$tracks getGridX]
    }
    incr pins
    if {[lsearch -integer -sorted -exact $lines $centre] < 0} {
      lappend off_track [$mterm getName]
    }
  }
  verdict [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] eq "FIRM" && $grid && $halo ne "NULL" &&
    $pins > 0 && ![llength $off_track]}] $name [format "at %.3f %.3f um, %s, %s, %s, halo %s, %d pins, %d off track%s" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus] \
    [expr {$grid ? "on the site and row grid" : "off the site and row grid"}] [expr {$halo eq "NULL" ? "none" : "set"}] \
    $pins [llength $off_track] [expr {[llength $off_track] ? " ([join [lrange $off_track 0 2] {, }])" : ""}]]
  lappend placed $box
}

# Check that the copies and their halos stay apart
set halo [expr {round($dpd_halo * $dbu)}]
set close 0
foreach a $placed {
  foreach b $placed {
    if {$a ne $b && [$a xMin] < [$b xMax] + $halo && [$a xMax] + $halo > [$b xMin] &&
        [$a yMin] < [$b yMax] + $halo && [$a yMax] + $halo > [$b yMin]} {
      incr close
    }
  }
}
verdict [expr {$close == 0 && [llength $placed] == 3}] apart "[llength $placed] copies, $close pairs within a halo"

puts "placement_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
