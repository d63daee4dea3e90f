name,figure,value
engine,bench_cycles,10079
engine,bench_cycles_per_sample,4
engine,bench_latency_cycles,24
engine,cell_area_um2,2756.6
engine,core_area_um2,6020.67
engine,die_area_um2,10704.8
engine,excepted_endpoints,0
engine,exceptions,1
engine,hold_slack_ns,0.008442
engine,period_ns,1
engine,power_mw,36.3512
engine,setup_slack_ns,0.036218
engine,synth_cells,17434
engine,timed_endpoints,11856
engine,wire_length_um,135560
fading,bench_cycles,10079
fading,bench_cycles_per_sample,4
fading,bench_latency_cycles,24
fading,cell_area_um2,2191.11
fading,core_area_um2,5314.47
fading,die_area_um2,5494.62
fading,excepted_endpoints,0
fading,exceptions,1
fading,hold_slack_ns,0.007279
fading,period_ns,1
fading,power_mw,8.95482
fading,setup_slack_ns,0.053795
fading,synth_cells,12530
fading,timed_endpoints,13248
fading,wire_length_um,70662.3
slice,bench_cycles,10079
slice,bench_cycles_per_sample,4
slice,bench_latency_cycles,24
slice,cell_area_um2,1121.89
slice,core_area_um2,65110.1
slice,die_area_um2,66224.5
slice,excepted_endpoints,8
slice,exceptions,3
slice,hold_slack_ns,0.004144
slice,latency_spread_cycles,0
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,158.535
slice,setup_slack_ns,0.124348
slice,synth_cells,4684
slice,timed_endpoints,6080
slice,wire_length_um,151461
