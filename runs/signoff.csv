name,figure,value
c2d,bench_cycles,50935
c2d,bench_latency_cycles,28
c2d,bench_throughput_permille,999
c2d,cell_area_um2,314278
c2d,core_area_um2,6.49917e+06
c2d,die_area_um2,6.55839e+06
c2d,excepted_endpoints,5902
c2d,exceptions,12
c2d,hold_slack_ns,0.118676
c2d,max_delays_ns,13.333
c2d,period_ns,13.333
c2d,power_mw,109.355
c2d,setup_slack_ns,0.869261
c2d,synth_cells,23227
c2d,timed_endpoints,33487
c2d,wire_length_um,1.92317e+06
