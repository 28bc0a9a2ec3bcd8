# Partition abstract and timing view of one corner

source $::env(FLOW_ROOT)/flow/load.tcl
estimate_parasitics -placement

set view_corner [string tolower $corner]
write_timing_model -library_name pbuf_bank_group_$view_corner $::env(FLOW_BUILD)/pbuf_bank_group_$view_corner.lib
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_BUILD)/pbuf_bank_group.lef
}
