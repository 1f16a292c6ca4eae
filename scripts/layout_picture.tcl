# Layout picture

set out $::env(PICTURE_DIR)
file mkdir $out

# Load the layout
puts "layout_picture: reading $::env(PICTURE_DEF)"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the keep-out without the supply nets
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width $width {*}$hidden $out/layout.png
puts "layout_picture: wrote $out/layout.png"

# Draw the placement density over it
save_image -width $width {*}$hidden -display_option {{Heat Maps/Placement Density} true} $out/density.png
puts "layout_picture: wrote $out/density.png"
