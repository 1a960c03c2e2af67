set mode flow
set constraints $::env(CONSTRAINTS_DIR)
source [file join $constraints clocks.sdc]

# The scan and functional clocks share every flop through the controllers' or gates and
# never run there together. Scan enable and test mode stay free, so both are timed.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_rx hclk}]

source [file join $constraints ports.sdc]

# scan enable, as in capture
set_max_delay 1777.8 -from [get_ports scan_en]
set_false_path -from [get_ports test_mode] ;# static in every mode

# A lane's swap select reached 73 loads a stage over 80 ps of routed wire (rows-7). Each stage
# of a wide select's buffer tree is held to 16 loads, so that its wires stay short.
set_max_fanout 16 [current_design]
