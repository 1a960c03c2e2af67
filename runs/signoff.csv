name,figure,value
flagtail_tsd,bench_throughput_gbps,100.09
flagtail_tsd,synth_cells,97137
