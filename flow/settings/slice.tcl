# pbuf_slice flow settings

source [file join [file dirname [info script]] common.tcl]

# design
set design pbuf_slice

# floorplan
set fp_partition pbuf_bank_group
set fp_partition_instances {u_group0 u_group1 u_group2 u_group3}
set fp_partition_mirrored {u_group2 u_group3}
set fp_channel 4.0
set fp_strip 5.0
set fp_margin 2.0
set fp_util_target 0.55
# The region is sized from the b0 netlist itself, so only b0's floorplan derives the frozen width.
set fp_later_cells 0
# routed cell area over the synthesized area with scan flops, as the routed a0 top of the full-rate RTL measured it
set fp_layout_growth 1.166
set fp_macro_halo 2.0
set fp_partition_halo 0.5
set fp_macro_gap 4.0

# pins
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4 M6}
set pin_depth 0.192
set pin_west {reg_*}
set pin_north_middle {clk rst_n reg_clk reg_rst_n scan_*}
set pin_middle {clk}

# power grid
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 17.1
# In line with the partitions' own M6 straps, so that the lanes that cross the channels meet no strap of the
# top. Theirs are centred 7.863 um above their origin (core margin 1.08 and offset 6.783), which stands at y 2.112.
set pdn_m6_offset 9.975
# grid kept off the partitions west, south, east and north: the keep-out, and up to the first row above and below
set pdn_partition_halo {0.5 0.762 0.5 0.588}
set pdn_m7_width 0.544
set pdn_m7_pitch 10.8
set pdn_m7_offset 3.0
set pdn_v6_cut_pitch 0.078
# straps over each register file (8.36 x 33.6 um), offsets from the file's origin: eight pairs on M5 across its
# 44 supply pins of each net, and four pairs on M6. The top's horizontal wires cross the files on M6 alone; with
# eight pairs there, global routing overflowed over both columns of files.
set pdn_regfile_m5_pitch 1.08
set pdn_regfile_m5_offset 0.5
set pdn_regfile_m6_pitch 8.4
set pdn_regfile_m6_offset 1.0

# scan
set scan_domains {clk clk clk reg_clk}
set scan_first_chain 16
set check_setup_fatal 1
# the reset synchronizers' flops reset asynchronously, and the kit has no such scan flop
set scan_exempt {u_core_reset_sync.* u_reg_reset_sync.*}

# routing layers
set route_layer_min M2
set route_layer_max M7

# clock tree
# clock pins of macros and partitions, whose arrival the stage prints
set cts_report_pins {u_group*/clk *u_macro/?clk}
# delay cells ahead of the top's registers, so that they meet the partitions' registers (cts.tcl)
set cts_partition_balance 1
set cts_balance_cell BUFx6f_ASAP7_75t_SL
set cts_balance_cells_max 8

# global route
# timed as extraction will, like the partitions' views
set global_route_by_rules 1

# detailed route
set droute_time_limit 1800

# final
# Timing repair leaves the top near the SLVT bar (28.1% of its cells in the a0 layout of 01aea44), most of them on
# paths with far more slack than they need. Recovery keeps 25 ps, since flat timing of the slice read up to 11 ps
# less than the top alone.
set vt_recover_floor 25
# The twins drive weaker edges: without a bound, six pins of the b0 top ended at 345 ps of slew at SS against the
# libraries' 320 ps. 290 ps leaves what extraction at sign-off added to the router's own figures.
set vt_recover_max_slew 290
# Slew guard: the open timer's reading at SS on the stage's own extraction, 15 ps under sign-off's 320 ps. It read
# 350 ps at rebuffer329/A of the b0 top of release 1.0, where sign-off read 333 and the router 285.
set guard_slew_limit 305
set guard_slack_floor 5
set guard_rounds 3
# Three rounds, the router's own default and the partition's: with two, the b0 top on the partition views with the
# east strip's late pair ended detailed routing at -4.9 ps, and the router reported that more rounds would close
# it (RCX-0970).
set routed_repair_rounds 3

# Routed ECO (flow/route_eco.tcl): the register port's pins on the west edge stand 48 and 64 nm apart on M4 and M6,
# beside the grid's first M5 and M6 straps, and detailed routing of the a0 top at af2b626 left one V4 cut-spacing
# violation there (reg_rdata[24] against reg_rdata[25]), which sign-off's routing check failed. Routing those two
# nets again, alone or with a keep-out on V4, or with twelve of their neighbours, left one violation in the same
# column at each seed tried; the column's 31 nets together left one at seed 0 and none at seed 1. A violation on one
# of these nets in the router's last check of detailed routing routes all of them again.
set route_eco_nets {}
for {set i 7} {$i <= 31} {incr i} {
  lappend route_eco_nets "reg_rdata\[$i\]"
}
lappend route_eco_nets reg_req reg_rst_n
foreach i {0 1 2 3} {
  lappend route_eco_nets "reg_wdata\[$i\]"
}
set route_eco_seed 1
# Elsewhere the stage routes again every net of up to twelve pins whose pins span a window 1 um around a violation.
# The b0 top at f210cde ended detailed routing with three M2 shorts in the 2.1 um strip south of P1 (x 166.8 to
# 168.1 um), where the rd1 data nets run east and west between the partition's south pins and the output pins below
# it, and global routing had left 32 tracks against 23 of adjusted capacity. Routing again only the nets of the
# violations, or every net of the cells within 2 or 4 um, or the whole design at three seeds, left one to seven
# shorts there; the 3,259 nets that span the window, routed again globally and then in detail, left none.
set route_eco_margin 1.0
set route_eco_pins 12
