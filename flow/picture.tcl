# Picture of a placed level

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# about eight pixels a micron, so that single cells show
set die [[ord::get_db_block] getDieArea]
set width [expr {min(4800, max(1200, 8 * [$die dx] / [[ord::get_db_block] getDbUnitsPerMicron]))}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
