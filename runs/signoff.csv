name,figure,value
flagtail_tsd,bench_throughput_gbps,100.09
flagtail_tsd,cell_area_um2,14712.7
flagtail_tsd,core_area_um2,49827.5
flagtail_tsd,die_area_um2,51814.6
flagtail_tsd,excepted_endpoints,32494
flagtail_tsd,exceptions,35
flagtail_tsd,hold_slack_ns,-0.316233
flagtail_tsd,max_delays_ns,17.9467
flagtail_tsd,period_ns,0.8889
flagtail_tsd,power_mw,126.858
flagtail_tsd,setup_slack_ns,-0.511327
flagtail_tsd,synth_cells,96771
flagtail_tsd,timed_endpoints,105355
flagtail_tsd,wire_length_um,1.113e+06
