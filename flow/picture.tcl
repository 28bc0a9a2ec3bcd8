# Picture of a placed level

source [file join [file dirname [info script]] read_lefs.tcl]
read_def $::env(FLOW_DEF)

# about eight pixels a micron, so that single cells show
set die [[ord::get_db_block] getDieArea]
set width [expr {min(4800, max(1200, 8 * [$die dx] / [[ord::get_db_block] getDbUnitsPerMicron]))}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
