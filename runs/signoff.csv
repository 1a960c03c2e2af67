name,figure,value
flagtail_tsd,bench_throughput_gbps,100.09
flagtail_tsd,cell_area_um2,14564.6
flagtail_tsd,core_area_um2,49827.5
flagtail_tsd,die_area_um2,51814.6
flagtail_tsd,excepted_endpoints,32873
flagtail_tsd,exceptions,36
flagtail_tsd,hold_slack_ns,0.007264
flagtail_tsd,max_delays_ns,17.9467
flagtail_tsd,period_ns,0.8889
flagtail_tsd,power_mw,120.493
flagtail_tsd,setup_slack_ns,0.003103
flagtail_tsd,synth_cells,96089
flagtail_tsd,timed_endpoints,105775
flagtail_tsd,wire_length_um,845719
