name,figure,value
rsp_bank,bench_idle_end_ns,185287
rsp_bank,bench_idle_start_ns,164287
rsp_bank,bench_lanes,16
rsp_bank,bench_load_end_ns,57032
rsp_bank,bench_load_start_ns,53098
rsp_bank,bench_slot_latency_cycles,586
rsp_bank,cell_area_um2,386028
rsp_bank,core_area_um2,1.4609e+06
rsp_bank,die_area_um2,1.51727e+06
rsp_bank,excepted_endpoints,1400
rsp_bank,exceptions,10
rsp_bank,hold_slack_ns,0.045905
rsp_bank,max_delays_ns,7.1428
rsp_bank,period_ns,7.1428
rsp_bank,power_mw,10.8634
rsp_bank,setup_slack_ns,0.636188
rsp_bank,synth_cells,15072
rsp_bank,timed_endpoints,15542
rsp_bank,wire_length_um,996501
rsp_bank_eco2,bench_idle_end_ns,185287
rsp_bank_eco2,bench_idle_start_ns,164287
rsp_bank_eco2,bench_lanes,16
rsp_bank_eco2,bench_load_end_ns,57031
rsp_bank_eco2,bench_load_start_ns,53097
rsp_bank_eco2,bench_slot_latency_cycles,586
rsp_bank_eco2,cell_area_um2,383530
rsp_bank_eco2,core_area_um2,1.46007e+06
rsp_bank_eco2,die_area_um2,1.51642e+06
rsp_bank_eco2,excepted_endpoints,1400
rsp_bank_eco2,exceptions,10
rsp_bank_eco2,hold_slack_ns,0.048929
rsp_bank_eco2,max_delays_ns,7.1428
rsp_bank_eco2,period_ns,7.1428
rsp_bank_eco2,power_mw,10.7153
rsp_bank_eco2,setup_slack_ns,0.477535
rsp_bank_eco2,synth_cells,15072
rsp_bank_eco2,timed_endpoints,15542
rsp_bank_eco2,wire_length_um,975733
rsp_top,bench_idle_end_ns,185287
rsp_top,bench_idle_start_ns,164287
rsp_top,bench_lanes,16
rsp_top,bench_load_end_ns,57032
rsp_top,bench_load_start_ns,53098
rsp_top,bench_slot_latency_cycles,586
rsp_top,cell_area_um2,486916
rsp_top,core_area_um2,1.36598e+06
rsp_top,die_area_um2,7.78609e+06
rsp_top,excepted_endpoints,689
rsp_top,exceptions,22
rsp_top,hold_slack_ns,0.051123
rsp_top,max_delays_ns,7.1428
rsp_top,period_ns,7.1428
rsp_top,power_mw,62.2817
rsp_top,setup_slack_ns,0.264999
rsp_top,slot_latency_margin,84
rsp_top,synth_cells,15615
rsp_top,timed_endpoints,22391
rsp_top,wire_length_um,2.92012e+06
rsp_top_eco1,bench_idle_end_ns,185287
rsp_top_eco1,bench_idle_start_ns,164287
rsp_top_eco1,bench_lanes,16
rsp_top_eco1,bench_load_end_ns,57031
rsp_top_eco1,bench_load_start_ns,53097
rsp_top_eco1,bench_slot_latency_cycles,586
rsp_top_eco1,cell_area_um2,484701
rsp_top_eco1,core_area_um2,1.26073e+06
rsp_top_eco1,die_area_um2,7.78503e+06
rsp_top_eco1,excepted_endpoints,713
rsp_top_eco1,exceptions,22
rsp_top_eco1,hold_slack_ns,0.084199
rsp_top_eco1,max_delays_ns,7.1428
rsp_top_eco1,period_ns,7.1428
rsp_top_eco1,power_mw,95.6981
rsp_top_eco1,setup_slack_ns,0.204715
rsp_top_eco1,slot_latency_margin,84
rsp_top_eco1,synth_cells,17174
rsp_top_eco1,timed_endpoints,22170
rsp_top_eco1,wire_length_um,2.9451e+06
rsp_top_eco2,bench_idle_end_ns,185287
rsp_top_eco2,bench_idle_start_ns,164287
rsp_top_eco2,bench_lanes,16
rsp_top_eco2,bench_load_end_ns,57031
rsp_top_eco2,bench_load_start_ns,53097
rsp_top_eco2,bench_slot_latency_cycles,586
rsp_top_eco2,cell_area_um2,488988
rsp_top_eco2,core_area_um2,1.36485e+06
rsp_top_eco2,die_area_um2,7.77972e+06
rsp_top_eco2,excepted_endpoints,713
rsp_top_eco2,exceptions,22
rsp_top_eco2,hold_slack_ns,0.093151
rsp_top_eco2,max_delays_ns,7.1428
rsp_top_eco2,period_ns,7.1428
rsp_top_eco2,power_mw,61.5336
rsp_top_eco2,setup_slack_ns,0.309634
rsp_top_eco2,slot_latency_margin,84
rsp_top_eco2,synth_cells,15388
rsp_top_eco2,timed_endpoints,22194
rsp_top_eco2,wire_length_um,2.88582e+06
