name,figure,value
bank_group-a0,bench_contention_cycles,3302
bank_group-a0,bench_dequeue_latency_cycles,11
bank_group-a0,bench_read_beats_per_kcycle,3694
bank_group-a0,bench_worst_read_beats_per_kcycle,3492
bank_group-a0,bench_worst_write_beats_per_kcycle,3814
bank_group-a0,bench_write_beats_per_kcycle,3893
bank_group-a0,cell_area_um2,3640.25
bank_group-a0,core_area_um2,13763
bank_group-a0,die_area_um2,14279.6
bank_group-a0,excepted_endpoints,0
bank_group-a0,exceptions,1
bank_group-a0,hold_slack_ns,0.01073
bank_group-a0,period_ns,1
bank_group-a0,power_mw,23.3071
bank_group-a0,setup_slack_ns,0.022993
bank_group-a0,synth_cells,15348
bank_group-a0,timed_endpoints,30655
bank_group-a0,wire_length_um,414207
bank_group-b0,bench_contention_cycles,3302
bank_group-b0,bench_dequeue_latency_cycles,11
bank_group-b0,bench_read_beats_per_kcycle,3694
bank_group-b0,bench_worst_read_beats_per_kcycle,3492
bank_group-b0,bench_worst_write_beats_per_kcycle,3814
bank_group-b0,bench_write_beats_per_kcycle,3893
bank_group-b0,cell_area_um2,3612.49
bank_group-b0,core_area_um2,13763
bank_group-b0,die_area_um2,14279.6
bank_group-b0,excepted_endpoints,0
bank_group-b0,exceptions,1
bank_group-b0,hold_slack_ns,0.009835
bank_group-b0,period_ns,1
bank_group-b0,power_mw,23.4862
bank_group-b0,setup_slack_ns,0.030442
bank_group-b0,synth_cells,15181
bank_group-b0,timed_endpoints,30697
bank_group-b0,wire_length_um,460985
slice-a0,bench_contention_cycles,3302
slice-a0,bench_dequeue_latency_cycles,11
slice-a0,bench_read_beats_per_kcycle,3694
slice-a0,bench_worst_read_beats_per_kcycle,3492
slice-a0,bench_worst_write_beats_per_kcycle,3814
slice-a0,bench_write_beats_per_kcycle,3893
slice-a0,cell_area_um2,8322.06
slice-a0,core_area_um2,79932.2
slice-a0,die_area_um2,79932.2
slice-a0,excepted_endpoints,662
slice-a0,exceptions,15
slice-a0,hold_slack_ns,0.009192
slice-a0,max_delays_ns,1
slice-a0,period_ns,1
slice-a0,power_mw,149.999
slice-a0,setup_slack_ns,0.027392
slice-a0,synth_cells,58719
slice-a0,timed_endpoints,47766
slice-a0,wire_length_um,781450
slice-b0,bench_awake_bank_cycles_per_kcycle,8000
slice-b0,bench_awake_bank_cycles_per_kcycle_off,12000
slice-b0,bench_contention_cycles,3302
slice-b0,bench_dequeue_latency_cycles,11
slice-b0,bench_read_beats_per_kcycle,3694
slice-b0,bench_worst_read_beats_per_kcycle,3492
slice-b0,bench_worst_write_beats_per_kcycle,3814
slice-b0,bench_write_beats_per_kcycle,3893
slice-b0,cell_area_um2,9907.15
slice-b0,core_area_um2,79932.2
slice-b0,die_area_um2,79932.2
slice-b0,excepted_endpoints,662
slice-b0,exceptions,15
slice-b0,hold_slack_ns,0.009218
slice-b0,max_delays_ns,1
slice-b0,period_ns,1
slice-b0,power_mw,153.216
slice-b0,setup_slack_ns,0.007491
slice-b0,synth_cells,68503
slice-b0,timed_endpoints,51469
slice-b0,wire_length_um,956991
