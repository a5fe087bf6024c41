name,figure,value
c2d,bench_cycles,50935
c2d,bench_latency_cycles,28
c2d,bench_throughput_permille,999
c2d,cell_area_um2,323012
c2d,core_area_um2,6.49917e+06
c2d,die_area_um2,6.55839e+06
c2d,excepted_endpoints,3030
c2d,exceptions,13
c2d,hold_slack_ns,0.125121
c2d,max_delays_ns,13.333
c2d,period_ns,13.333
c2d,power_mw,109.995
c2d,setup_slack_ns,1.13728
c2d,synth_cells,22940
c2d,timed_endpoints,33067
c2d,wire_length_um,1.91423e+06
c2d-90,bench_cycles,50948
c2d-90,bench_latency_cycles,28
c2d-90,bench_throughput_permille,999
c2d-90,cell_area_um2,331418
c2d-90,core_area_um2,6.49917e+06
c2d-90,die_area_um2,6.55839e+06
c2d-90,excepted_endpoints,3036
c2d-90,exceptions,13
c2d-90,hold_slack_ns,0.110578
c2d-90,max_delays_ns,11.111
c2d-90,period_ns,11.111
c2d-90,power_mw,124.088
c2d-90,setup_slack_ns,0.399189
c2d-90,synth_cells,24020
c2d-90,timed_endpoints,33095
c2d-90,wire_length_um,1.89195e+06
c2d-90lp,bench_cycles,50948
c2d-90lp,bench_latency_cycles,28
c2d-90lp,bench_throughput_permille,999
c2d-90lp,cell_area_um2,331917
c2d-90lp,core_area_um2,6.49917e+06
c2d-90lp,die_area_um2,6.55839e+06
c2d-90lp,excepted_endpoints,3036
c2d-90lp,exceptions,13
c2d-90lp,hold_slack_ns,0.106904
c2d-90lp,max_delays_ns,11.111
c2d-90lp,period_ns,11.111
c2d-90lp,power_mw,90.7007
c2d-90lp,setup_slack_ns,0.458178
c2d-90lp,synth_cells,24090
c2d-90lp,timed_endpoints,33195
c2d-90lp,wire_length_um,1.92628e+06
c2d-eco1,bench_cycles,50935
c2d-eco1,bench_latency_cycles,28
c2d-eco1,bench_throughput_permille,999
c2d-eco1,cell_area_um2,307594
c2d-eco1,core_area_um2,6.49917e+06
c2d-eco1,die_area_um2,6.55839e+06
c2d-eco1,excepted_endpoints,3030
c2d-eco1,exceptions,13
c2d-eco1,hold_slack_ns,0.096666
c2d-eco1,max_delays_ns,13.333
c2d-eco1,period_ns,13.333
c2d-eco1,power_mw,108.545
c2d-eco1,setup_slack_ns,0.870569
c2d-eco1,synth_cells,23648
c2d-eco1,timed_endpoints,32769
c2d-eco1,wire_length_um,1.88549e+06
c2d-rev1,bench_cycles,50935
c2d-rev1,bench_latency_cycles,28
c2d-rev1,bench_throughput_permille,999
c2d-rev1,cell_area_um2,323012
c2d-rev1,core_area_um2,6.49917e+06
c2d-rev1,die_area_um2,6.55839e+06
c2d-rev1,excepted_endpoints,3036
c2d-rev1,exceptions,13
c2d-rev1,hold_slack_ns,0.125162
c2d-rev1,max_delays_ns,13.333
c2d-rev1,period_ns,13.333
c2d-rev1,power_mw,109.995
c2d-rev1,setup_slack_ns,1.13786
c2d-rev1,synth_cells,23013
c2d-rev1,timed_endpoints,33085
c2d-rev1,wire_length_um,1.91586e+06
