name,figure,value
rsp_bank,bench_idle_end_ns,182602
rsp_bank,bench_idle_start_ns,161602
rsp_bank,bench_lanes,16
rsp_bank,bench_load_end_ns,57023
rsp_bank,bench_load_start_ns,53089
rsp_bank,bench_slot_latency_cycles,583
rsp_bank,cell_area_um2,383016
rsp_bank,core_area_um2,1.4609e+06
rsp_bank,die_area_um2,1.51727e+06
rsp_bank,excepted_endpoints,1396
rsp_bank,exceptions,10
rsp_bank,hold_slack_ns,0.049897
rsp_bank,max_delays_ns,7.1428
rsp_bank,period_ns,7.1428
rsp_bank,power_mw,17.9888
rsp_bank,setup_slack_ns,0.69396
rsp_bank,synth_cells,16051
rsp_bank,timed_endpoints,15534
rsp_bank,wire_length_um,1.05164e+06
