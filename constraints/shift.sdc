set mode shift
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# shift
set_case_analysis 1 [get_ports test_mode] ;# controllers in test mode
set_case_analysis 1 [get_ports scan_en] ;# every chain shifts
# The functional legs are closed, so the functional clocks run only the controllers' own
# flops and every chain is clocked by scan_clk.
set_case_analysis 0 [get_pins {u_occ_core.u_func_gate.u_icg/ENA u_occ_rx.u_func_gate.u_icg/ENA u_occ_hclk.u_func_gate.u_icg/ENA}]

source [file join $constraints ports.sdc]
source [file join $constraints scan.sdc]
