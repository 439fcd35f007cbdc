name,figure,value
margao_etm,bench_codes_per_cycle,2
margao_etm,bench_cycles,18123
margao_etm,bench_envelope_latency_cycles,32
margao_etm,bench_samples_per_cycle,1
margao_etm,bench_steady_end_ns,16464.7
margao_etm,bench_steady_start_ns,11044.4
margao_etm,cell_area_um2,6767.88
margao_etm,core_area_um2,13474.3
margao_etm,die_area_um2,14192.8
margao_etm,die_aspect_ratio,2
margao_etm,envelope_latency_spread,0
margao_etm,excepted_endpoints,3292
margao_etm,exceptions,18
margao_etm,hold_slack_ns,0.00644
margao_etm,max_delays_ns,13.409
margao_etm,period_ns,0.909
margao_etm,power_mw,38.1138
margao_etm,setup_slack_ns,0.012865
margao_etm,synth_cells,48213
margao_etm,timed_endpoints,19038
margao_etm,wire_length_um,181632
margao_etm_eco,bench_codes_per_cycle,2
margao_etm_eco,bench_cycles,21003
margao_etm_eco,bench_envelope_latency_cycles,32
margao_etm_eco,bench_samples_per_cycle,1
margao_etm_eco,bench_steady_end_ns,19082.6
margao_etm_eco,bench_steady_start_ns,13662.3
margao_etm_eco,cell_area_um2,6785.56
margao_etm_eco,core_area_um2,13474.3
margao_etm_eco,die_area_um2,14192.8
margao_etm_eco,die_aspect_ratio,2
margao_etm_eco,envelope_latency_spread,0
margao_etm_eco,excepted_endpoints,3320
margao_etm_eco,exceptions,18
margao_etm_eco,hold_slack_ns,0.006445
margao_etm_eco,max_delays_ns,13.409
margao_etm_eco,period_ns,0.909
margao_etm_eco,power_mw,38.1644
margao_etm_eco,setup_slack_ns,0.01274
margao_etm_eco,synth_cells,48147
margao_etm_eco,timed_endpoints,19086
margao_etm_eco,wire_length_um,183411
