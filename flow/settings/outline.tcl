# Outline frozen at RTL freeze, shared by revisions a0 and b0
# The floorplan still derives each figure from the netlist and prints it beside the frozen one.

# partition
set fp_frozen_width 105.144
set fp_frozen_height 135.810
set fp_frozen_bank_y 17.28

# top
set fp_frozen_region_width 125.712
