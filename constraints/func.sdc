set mode func
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# functional use
set_case_analysis 0 [get_ports test_mode] ;# scan logic held idle
set_case_analysis 0 [get_ports scan_en] ;# scan logic held idle
set_case_analysis 0 [get_ports scan_clk] ;# the tester holds it low

source [file join $constraints ports.sdc]

# scan ports
# The chains shift only in test mode. Here scan_in is never selected and scan_out is not
# read, so both are held to the scan clock's period instead of the chain clock's.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]
