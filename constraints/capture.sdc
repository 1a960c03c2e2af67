set mode capture
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# capture
set_case_analysis 1 [get_ports test_mode] ;# controllers in test mode
# The scan legs are closed, so each controller passes its functional clock pulses and
# the functional gates are checked at their own periods.
set_case_analysis 0 [get_pins {u_occ_core.u_scan_gate.u_icg/ENA u_occ_rx.u_scan_gate.u_icg/ENA u_occ_hclk.u_scan_gate.u_icg/ENA}]

source [file join $constraints ports.sdc]
source [file join $constraints scan.sdc]

# scan ports
# scan_in and scan_out move only in shift. In capture they keep the scan clock's period
# in place of the functional bound above.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]

# scan enable
# A capture starts when scan_en falls, so it is left free here. The controllers give their
# first pulse no earlier than the third functional edge after the fall, and every scan
# flop must see the low enable within two core cycles of it. Scan flops are taken as the
# registers with an SE pin, so a flop resized to any scan master stays bound, and the clock
# gates' SE pins stay out since the timer counts no clock gate as a register.
set_max_delay 1777.8 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins -of_objects [all_registers -edge_triggered] -filter {direction == input && name == SE}]
set_false_path -hold -from [get_ports scan_en] ;# asynchronous to every clock
# the controllers sample the fall through their own synchronisers
set_max_delay 888.9 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins {u_occ_*.u_scan_en_sync.stage_1*/D}]
