# pbuf_bank_group flow settings

source [file join [file dirname [info script]] common.tcl]

# design
set design pbuf_bank_group

# floorplan
# The height is derived from the area. It must leave at least the rows that a 4:1 outline gave first.
set fp_least_height 118.0
set fp_core_margin 1.08
set fp_util_target 0.48
set fp_later_cells 1000
# routed cell area over the synthesized area with scan flops, as the routed a0 partition measured it
set fp_layout_growth 1.39
set fp_macro_halo 2.0
# wide edge margins, where the 1,276 west and 1,637 east pins change layer and get their buffers
set fp_edge_margin 6.0
set fp_middle_gap 8.0
# the banks' inputs need about five hold buffers each, placed in the channel they face
set fp_hold_buffers_per_input 5
set fp_hold_buffer_area 0.146
set fp_channel_density 0.6
set fp_north_units {u_ingress* u_write_lanes*}
set fp_south_units {u_egress* u_read_lanes*}

# pins
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4 M6}
set pin_depth 0.192
set pin_strap_clearance 0.4
set pin_north {wr_* clk rst_n scan_*}
set pin_south {rd_* dq_*}
set pin_pairs_upper {{wi_out wo_in} {wi_in wo_out} {di_in do_out} {up_inner_out up_outer_in} {dn_inner_in dn_outer_out}}
set pin_pairs_lower {{ri_out ro_in} {ri_in ro_out}}
set pin_middle {clk}

# power grid
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
# Twenty pairs over the core's width, the outer ones at its edges. From 0.3 um the last VDD strap fell outside
# the core, and the port buffers of the east edge drew through 5 um of rail: static drop 1.37% on VDD there.
set pdn_m5_offset 0.033
# One more pair in the east edge strip, 0.3 um east of bank 3's halo (100.04 um), at 100.34 um. The pattern's
# pair stands at the strip's outer side (103.71 um), and the rails stop at the halo, so the port buffers and
# registers at the strip's inner side drew through nearly 4 um of rail: static drop 1.022% on VDD there in b0.
# The strip holds no M5 pin, so the pins keep their places. The pair comes at global routing (grid.tcl): built
# with the rest of the grid before placement, it moved every cell and clock buffer of both partitions.
set pdn_late_m5_offsets {99.26}
set pdn_grid_script bank_group/grid.tcl
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
# Eight pairs spread evenly over the height, the outer ones 6.8 um from the core's edges. Six pairs at 21.6 um
# from the bottom left 19 um of the north band without a strap (static drop 1.39% on VDD), and seven at 19.8 um
# still gave 1.01%.
set pdn_m6_pitch 17.1
set pdn_m6_offset 6.783

# scan
set scan_domains {clk clk clk clk}
set scan_first_chain 0
set check_setup_fatal 1
set scan_exempt {}

# routing layers
set route_layer_min M2
set route_layer_max M6

# clock tree
# clock pins of macros and partitions, whose arrival the stage prints
set cts_report_pins {*u_macro/clk}
set bank_clock_pin clk
# chains taken through the tree leaf by leaf once it is built
set scan_reorder 1

# detailed route
set droute_time_limit 2400
set routed_repair_rounds 3

