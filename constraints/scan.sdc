# scan clock against the functional clocks
# In shift the functional ports reach only D inputs that the scan enable deselects, and
# in capture the scan ports reach only SI inputs that it deselects. The controllers' pulse
# count is static while the functional clocks run. These paths are bounded by the
# functional clock's period and have no hold relation.
foreach {clock period} {clk_core 888.9 clk_rx 1280 hclk 4000} {
    set_max_delay $period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks $clock] ;# no hold relation
    set_max_delay $period -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks scan_clk] ;# no hold relation
}
