name,figure,value
c2d,bench_cycles,50935
c2d,bench_latency_cycles,28
c2d,bench_throughput_permille,999
c2d,cell_area_um2,307585
c2d,core_area_um2,6.49917e+06
c2d,die_area_um2,6.55839e+06
c2d,excepted_endpoints,3030
c2d,exceptions,13
c2d,hold_slack_ns,0.096666
c2d,max_delays_ns,13.333
c2d,period_ns,13.333
c2d,power_mw,108.554
c2d,setup_slack_ns,0.870608
c2d,synth_cells,23227
c2d,timed_endpoints,32769
c2d,wire_length_um,1.88528e+06
