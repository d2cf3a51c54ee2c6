name,figure,value
mdet,bench_latency_cycles,274
mdet,bench_vector_period_cycles,225
mdet,cell_area_um2,6262.9
mdet,core_area_um2,44909.5
mdet,die_area_um2,45886.3
mdet,excepted_endpoints,196
mdet,exceptions,14
mdet,hold_slack_ns,0.006124
mdet,latency_spread_cycles,0
mdet,max_delays_ns,7.4
mdet,period_ns,1
mdet,power_mw,67.702
mdet,setup_slack_ns,0.023625
mdet,synth_cells,43791
mdet,timed_endpoints,32768
mdet,wire_length_um,345768
mdet_engine,bench_latency_cycles,274
mdet_engine,bench_vector_period_cycles,225
mdet_engine,cell_area_um2,10566.7
mdet_engine,core_area_um2,16067.4
mdet_engine,die_area_um2,16624.5
mdet_engine,excepted_endpoints,0
mdet_engine,exceptions,2
mdet_engine,hold_slack_ns,0.007044
mdet_engine,period_ns,1
mdet_engine,power_mw,24.3282
mdet_engine,setup_slack_ns,0.010956
mdet_engine,synth_cells,61236
mdet_engine,timed_endpoints,50150
mdet_engine,wire_length_um,646802
mdet_output,bench_latency_cycles,274
mdet_output,bench_vector_period_cycles,225
mdet_output,cell_area_um2,8256.64
mdet_output,core_area_um2,13129
mdet_output,die_area_um2,13642.2
mdet_output,excepted_endpoints,0
mdet_output,exceptions,2
mdet_output,hold_slack_ns,0.007151
mdet_output,period_ns,1
mdet_output,power_mw,15.0721
mdet_output,setup_slack_ns,0.00469
mdet_output,synth_cells,55755
mdet_output,timed_endpoints,38716
mdet_output,wire_length_um,340807
