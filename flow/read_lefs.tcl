# Technology, cell and macro abstracts, read by every stage and the pictures; lef_files keeps the list

set platform_dir $::env(PLATFORM_DIR)
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files {*}$::env(FLOW_MACRO_LEFS)
foreach lef $lef_files {
  read_lef $lef
}
