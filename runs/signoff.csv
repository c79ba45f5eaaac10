name,figure,value
ivf_bank,bench_latency_cycles,9
ivf_bank,bench_latency_spread_cycles,0
ivf_bank,bench_query_cycles,1025
ivf_bank,cell_area_um2,2172.78
ivf_bank,core_area_um2,29537
ivf_bank,die_area_um2,30284.3
ivf_bank,excepted_endpoints,20
ivf_bank,exceptions,5
ivf_bank,hold_slack_ns,0.010045
ivf_bank,max_delays_ns,5
ivf_bank,period_ns,0.909
ivf_bank,power_mw,67.155
ivf_bank,setup_slack_ns,0.051241
ivf_bank,synth_cells,9166
ivf_bank,timed_endpoints,16226
ivf_bank,wire_length_um,224890
ivf_engine,bench_latency_cycles,9
ivf_engine,bench_latency_spread_cycles,0
ivf_engine,bench_query_cycles,1025
ivf_engine,cell_area_um2,7702
ivf_engine,core_area_um2,232231
ivf_engine,die_area_um2,234323
ivf_engine,excepted_endpoints,2034
ivf_engine,exceptions,13
ivf_engine,hold_slack_ns,0.004971
ivf_engine,max_delays_ns,18.409
ivf_engine,period_ns,0.909
ivf_engine,power_mw,325.834
ivf_engine,setup_slack_ns,-0.036348
ivf_engine,synth_cells,25111
ivf_engine,timed_endpoints,61523
ivf_engine,wire_length_um,1.34809e+06
ivf_probe,bench_latency_cycles,9
ivf_probe,bench_latency_spread_cycles,0
ivf_probe,bench_query_cycles,1025
ivf_probe,cell_area_um2,5564.46
ivf_probe,core_area_um2,21876.1
ivf_probe,die_area_um2,22570.8
ivf_probe,excepted_endpoints,342
ivf_probe,exceptions,5
ivf_probe,hold_slack_ns,0.010834
ivf_probe,max_delays_ns,5
ivf_probe,period_ns,0.909
ivf_probe,power_mw,48.1336
ivf_probe,setup_slack_ns,0.010925
ivf_probe,synth_cells,30742
ivf_probe,timed_endpoints,28033
ivf_probe,wire_length_um,325690
