# Layout picture

set lef $::env(FLOW_HOME)/platforms/asap7/lef
set out $::env(PICTURE_DIR)
file mkdir $out

# Load the layout
puts "layout_picture: reading $::env(PICTURE_DEF)"
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeram7_128x64.lef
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
