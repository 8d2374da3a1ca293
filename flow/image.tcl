source flow/common/setup.tcl
flow_begin [env_or FLOW_LEVEL zdec_lane]

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {dir name} [macro_views] {
  read_lef $dir/$name.lef
}
read_def [env_or FLOW_IMAGE_DEF $out/placed.def]

# cells and macros without the grid, which would hide them
set width [env_or FLOW_IMAGE_WIDTH $image_width]
lassign [die_box] x1 y1 x2 y2
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins"} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -resolution [expr {max($x2 - $x1, $y2 - $y1) / $width}] [env_or FLOW_IMAGE $out/placed.png]
