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
fading,cell_area_um2,2190.94
fading,core_area_um2,5293.59
fading,die_area_um2,5634.41
fading,excepted_endpoints,0
fading,exceptions,1
fading,hold_slack_ns,0.010404
fading,period_ns,1
fading,power_mw,9.17819
fading,setup_slack_ns,0.05007
fading,synth_cells,12530
fading,timed_endpoints,13248
fading,wire_length_um,69231.1
slice,bench_cycles,10079
slice,bench_cycles_per_sample,4
slice,bench_latency_cycles,24
slice,cell_area_um2,1066.08
slice,core_area_um2,70530.7
slice,die_area_um2,71688.8
slice,excepted_endpoints,8
slice,exceptions,3
slice,hold_slack_ns,0.007557
slice,latency_spread_cycles,0
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,158.523
slice,setup_slack_ns,0.034701
slice,synth_cells,4657
slice,timed_endpoints,6080
slice,wire_length_um,113049
