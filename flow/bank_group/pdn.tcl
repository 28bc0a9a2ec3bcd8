# Partition power grid

source $::env(FLOW_ROOT)/flow/load.tcl
source $::env(FLOW_ROOT)/flow/bank_group/grid.tcl

# the late pairs of the settings come at global routing
partition_grid {}
save_stage pdn
