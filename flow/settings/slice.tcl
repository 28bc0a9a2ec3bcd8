# pbuf_slice flow settings

# design
set design pbuf_slice
set flow_threads 4

# floorplan
set fp_partition pbuf_bank_group
set fp_partition_instances {u_group0 u_group1 u_group2 u_group3}
set fp_partition_mirrored {u_group2 u_group3}
set fp_channel 4.0
set fp_strip 5.0
set fp_margin 2.0
set fp_util_target 0.55
set fp_later_cells 3500
set fp_hold_buffers 4300
set fp_hold_buffer_area 0.146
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
set pdn_m6_pitch 21.6
set pdn_m6_offset 5.4
set pdn_m7_width 0.544
set pdn_m7_pitch 10.8
set pdn_m7_offset 3.0
set pdn_v6_cut_pitch 0.078

# scan
set scan_domains {clk clk clk reg_clk}
set scan_first_chain 16
# the partition views time no constant output, so the partner inputs of those bits stay untimed at the top
set check_setup_fatal 0
# the reset synchronizers' flops reset asynchronously, and the kit has no such scan flop
set scan_exempt {u_core_reset_sync.* u_reg_reset_sync.*}

# placement
set route_layer_min M2
set route_layer_max M7
set place_density 0.62
set place_padding 1
# repair may size the scan flops and clock gates, but never brings in a flop without a scan twin
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set report_paths 10

# timing corners
set timing_corners {ss ff}

# clock tree
set cts_layer_min M4
set cts_wire_layer M5
set cts_max_skew 30
set cts_max_slew 40
set cts_cluster_size 24
set setup_margin 20
set hold_margin 10
set scan_hold_margin 3
set hold_buffer_percent 40

# global route
set route_adjustment 0.25

# detailed route
set droute_end_iter 64
set droute_time_limit 1800
set routed_repair_rounds 2
set routed_setup_margin 5
set routed_hold_margin 5

# final
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
