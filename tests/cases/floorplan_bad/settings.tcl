# Partition settings for the floorplan check's failing case

set fp_util_target 0.48
set fp_macro_halo 2.0
set pin_north {wr_* clk rst_n scan_*}
set pin_south {rd_* dq_*}
set pin_pairs_upper {{wi_out wo_in}}
set pin_pairs_lower {}
set route_layer_max M6
set scan_domains {clk}
set scan_first_chain 0
set scan_exempt {}
