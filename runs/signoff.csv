name,figure,value
percale_cfr,bench_cycles_per_output,4
percale_cfr,bench_latency_cycles,1161
percale_cfr,bench_latency_spread_cycles,0
percale_cfr,bench_peak_to_pulse_cycles,24
percale_cfr,cell_area_um2,657304
percale_cfr,core_area_um2,4.06752e+06
percale_cfr,die_area_um2,4.15891e+06
percale_cfr,excepted_endpoints,12528
percale_cfr,exceptions,16
percale_cfr,hold_slack_ns,0.024308
percale_cfr,max_delays_ns,12
percale_cfr,period_ns,12
percale_cfr,power_mw,102.01
percale_cfr,setup_slack_ns,0.31213
percale_cfr,synth_cells,64145
percale_cfr,timed_endpoints,37709
percale_cfr,wire_length_um,2.86504e+06
percale_cfr_mute,bench_cycles_per_output,4
percale_cfr_mute,bench_latency_cycles,1161
percale_cfr_mute,bench_latency_spread_cycles,0
percale_cfr_mute,bench_peak_to_pulse_cycles,24
percale_cfr_mute,cell_area_um2,657304
percale_cfr_mute,core_area_um2,4.06752e+06
percale_cfr_mute,die_area_um2,4.15891e+06
percale_cfr_mute,excepted_endpoints,12530
percale_cfr_mute,exceptions,16
percale_cfr_mute,hold_slack_ns,0.024371
percale_cfr_mute,max_delays_ns,12
percale_cfr_mute,period_ns,12
percale_cfr_mute,power_mw,102.013
percale_cfr_mute,setup_slack_ns,0.31213
percale_cfr_mute,synth_cells,63972
percale_cfr_mute,timed_endpoints,37715
percale_cfr_mute,wire_length_um,2.86727e+06
