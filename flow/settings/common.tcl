# Stage settings that both levels share; each level's settings file sources this first

set flow_threads 4

# placement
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
# A leaf net of six lane registers spread over 40 um came to 72 ps at TT after routing, so every register pin
# also gets a limit, and a cluster its largest span.
set cts_max_sink_slew 50
set cts_cluster_size 24
set cts_cluster_diameter 60
set setup_margin 20
set hold_margin 10
set scan_hold_margin 3
set hold_buffer_percent 40

# global route
# a quarter of every layer kept in reserve, as in the lane congestion runs
set route_adjustment 0.25

# detailed route
set droute_end_iter 64
set routed_setup_margin 5
set routed_hold_margin 5

# final
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
