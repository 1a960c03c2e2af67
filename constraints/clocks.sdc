# functional clocks
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name clk_rx -period 1280 [get_ports clk_rx]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -setup 38.4 [get_clocks clk_rx]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_rx hclk}]

# scan clock
if {$mode ne "func"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the macros have a typical view only, so they take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# crossings between the functional clocks
# Each crossing is a two-stage synchroniser, a Gray-coded pointer or a request and
# acknowledge handshake. Its data path is bounded by the faster clock's period, and hold
# is not checked since the receiver never samples on a related edge.

# read pointer and register handshake into the ingress domain
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx] ;# synchronised, no hold relation

# write pointer and ingress register handshake into the core
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core] ;# synchronised, no hold relation

# core register handshake back to the bus
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk] ;# synchronised, no hold relation

# register requests into the core
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core] ;# synchronised, no hold relation

# ingress register handshake back to the bus
set_max_delay 1280 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks hclk] ;# synchronised, no hold relation

# register requests into the ingress domain
set_max_delay 1280 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_rx] ;# synchronised, no hold relation
