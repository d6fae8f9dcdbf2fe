name,figure,value
creeper_tpc,bench_in_elements_per_cycle,64
creeper_tpc,bench_latency_cycles,19
creeper_tpc,bench_out_fp8_bits_per_cycle,512
creeper_tpc,cell_area_um2,4757.54
creeper_tpc,core_area_um2,91173.8
creeper_tpc,die_area_um2,92624.3
creeper_tpc,excepted_endpoints,4210
creeper_tpc,exceptions,24
creeper_tpc,hold_slack_ns,0.011319
creeper_tpc,max_delays_ns,1
creeper_tpc,period_ns,1
creeper_tpc,power_mw,273.457
creeper_tpc,setup_slack_ns,0.014925
creeper_tpc,synth_cells,17536
creeper_tpc,timed_endpoints,26286
creeper_tpc,wire_length_um,240620
tpc_lane,bench_in_elements_per_cycle,64
tpc_lane,bench_latency_cycles,19
tpc_lane,bench_out_fp8_bits_per_cycle,512
tpc_lane,cell_area_um2,2685.14
tpc_lane,core_area_um2,8298.35
tpc_lane,die_area_um2,8442.4
tpc_lane,excepted_endpoints,0
tpc_lane,exceptions,4
tpc_lane,hold_slack_ns,0.01201
tpc_lane,period_ns,1
tpc_lane,power_mw,32.373
tpc_lane,setup_slack_ns,0.214618
tpc_lane,synth_cells,15486
tpc_lane,timed_endpoints,14940
tpc_lane,wire_length_um,96546
