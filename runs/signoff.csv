name,figure,value
dms,bench_cycles,37160
dms,bench_drain_cycles,7735
dms,bench_latency_cycles,7735
dms,bench_line_period_cycles,1280
dms,bench_line_stall_cycles,0
dms,cell_area_um2,13929.8
dms,core_area_um2,54966
dms,die_area_um2,57868
dms,excepted_endpoints,1364
dms,exceptions,16
dms,hold_slack_ns,0.003655
dms,latency_excess_cycles,-2601
dms,max_delays_ns,10.909
dms,period_ns,0.909
dms,power_mw,192.339
dms,setup_slack_ns,0.000604
dms,synth_cells,85429
dms,timed_endpoints,70962
dms,wire_length_um,608497
dms_eco,bench_cycles,37160
dms_eco,bench_drain_cycles,7735
dms_eco,bench_latency_cycles,7735
dms_eco,bench_line_period_cycles,1280
dms_eco,bench_line_stall_cycles,0
dms_eco,cell_area_um2,14215.5
dms_eco,core_area_um2,54966
dms_eco,die_area_um2,57868
dms_eco,excepted_endpoints,1364
dms_eco,exceptions,16
dms_eco,hold_slack_ns,0.000478
dms_eco,latency_excess_cycles,-2601
dms_eco,max_delays_ns,10.909
dms_eco,period_ns,0.909
dms_eco,power_mw,193.695
dms_eco,setup_slack_ns,0.000174
dms_eco,synth_cells,85429
dms_eco,timed_endpoints,70962
dms_eco,wire_length_um,609844
