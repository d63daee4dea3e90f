name,figure,value
engine,bench_cycles,10079
engine,bench_cycles_per_sample,4
engine,bench_latency_cycles,24
engine,cell_area_um2,2815.19
engine,core_area_um2,6020.67
engine,die_area_um2,10704.8
engine,excepted_endpoints,0
engine,exceptions,1
engine,hold_slack_ns,0.008239
engine,period_ns,1
engine,power_mw,36.528
engine,setup_slack_ns,0.083006
engine,synth_cells,17845
engine,timed_endpoints,11856
engine,wire_length_um,138590
engine_1100,bench_cycles,10079
engine_1100,bench_cycles_per_sample,4
engine_1100,bench_latency_cycles,24
engine_1100,cell_area_um2,2815.19
engine_1100,core_area_um2,6020.67
engine_1100,die_area_um2,10704.8
engine_1100,excepted_endpoints,0
engine_1100,exceptions,1
engine_1100,hold_slack_ns,0.008239
engine_1100,period_ns,0.909
engine_1100,power_mw,38.6875
engine_1100,setup_slack_ns,0.033472
engine_1100,synth_cells,17845
engine_1100,timed_endpoints,11856
engine_1100,wire_length_um,138590
fading,bench_cycles,10079
fading,bench_cycles_per_sample,4
fading,bench_latency_cycles,24
fading,cell_area_um2,2184.96
fading,core_area_um2,5314.47
fading,die_area_um2,5494.62
fading,excepted_endpoints,0
fading,exceptions,1
fading,hold_slack_ns,0.008968
fading,period_ns,1
fading,power_mw,8.99005
fading,setup_slack_ns,0.103132
fading,synth_cells,12523
fading,timed_endpoints,13248
fading,wire_length_um,70462.4
fading_1100,bench_cycles,10079
fading_1100,bench_cycles_per_sample,4
fading_1100,bench_latency_cycles,24
fading_1100,cell_area_um2,2184.96
fading_1100,core_area_um2,5314.47
fading_1100,die_area_um2,5494.62
fading_1100,excepted_endpoints,0
fading_1100,exceptions,1
fading_1100,hold_slack_ns,0.008968
fading_1100,period_ns,0.909
fading_1100,power_mw,9.5562
fading_1100,setup_slack_ns,0.025395
fading_1100,synth_cells,12523
fading_1100,timed_endpoints,13248
fading_1100,wire_length_um,70462.4
slice,bench_cycles,10079
slice,bench_cycles_per_sample,4
slice,bench_latency_cycles,24
slice,cell_area_um2,1114.92
slice,core_area_um2,65110.1
slice,die_area_um2,66224.5
slice,excepted_endpoints,8
slice,exceptions,3
slice,hold_slack_ns,0.008955
slice,latency_spread_cycles,0
slice,max_delays_ns,1.909
slice,period_ns,1
slice,power_mw,159.353
slice,setup_slack_ns,0.177162
slice,synth_cells,4733
slice,timed_endpoints,6080
slice,wire_length_um,151473
slice_1100,bench_cycles,10079
slice_1100,bench_cycles_per_sample,4
slice_1100,bench_latency_cycles,24
slice_1100,cell_area_um2,1114.92
slice_1100,core_area_um2,65110.1
slice_1100,die_area_um2,66224.5
slice_1100,excepted_endpoints,8
slice_1100,exceptions,3
slice_1100,hold_slack_ns,0.008955
slice_1100,latency_spread_cycles,0
slice_1100,max_delays_ns,0.909
slice_1100,period_ns,0.909
slice_1100,power_mw,168.976
slice_1100,setup_slack_ns,0.086162
slice_1100,synth_cells,4733
slice_1100,timed_endpoints,6080
slice_1100,wire_length_um,151473
