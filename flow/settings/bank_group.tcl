# pbuf_bank_group flow settings

# design
set design pbuf_bank_group
set flow_threads 4

# floorplan
set fp_height 118.0
set fp_core_margin 1.08
set fp_util_target 0.48
set fp_later_cells 1000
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
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 21.6
set pdn_m6_offset 5.4

# scan
set scan_domains {clk clk clk clk}
set scan_first_chain 0
set check_setup_fatal 1
set scan_exempt {}

# placement
set route_layer_min M2
set route_layer_max M6
set place_density 0.62
set place_padding 1
# repair may size the scan flops and clock gates, but never brings in a flop without a scan twin
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set report_paths 10

# timing corners
set timing_corners {ss ff}

# clock tree
set cts_layer_min M4
# clock wires are estimated on M5, well under the platform's default resistance
set cts_wire_layer M5
set cts_max_skew 30
# Slew aim at SS on the placement. Sign-off allows 60 ps at TT on routed wires, where the default aim (51 ps) gave 65 ps.
set cts_max_slew 40
set cts_cluster_size 24
set bank_clock_pin clk
set setup_margin 20
set hold_margin 10
# the shift-mode repair keeps a smaller margin, since scan_en and the chains stay inside the partition
set scan_hold_margin 3
set hold_buffer_percent 40

# global route
# a quarter of every layer kept in reserve, as in the lane congestion runs
set route_adjustment 0.25

# detailed route
set droute_end_iter 64
set droute_time_limit 2400
set routed_repair_rounds 3
set routed_setup_margin 5
set routed_hold_margin 5

# final
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
