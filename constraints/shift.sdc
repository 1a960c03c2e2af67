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

# scan flops by domain
# Every chain runs on scan_clk here, so a flop's domain is the controller whose clock mux
# drives its tree. The macros on those trees have no SE pin and stay out.
foreach controller {u_occ_core u_occ_rx u_occ_hclk} {
    set tree [get_fanout -from [get_pins $controller.u_mux.u_or/Y] -flat -only_cells]
    set registers [get_cells -of_objects [get_pins -of_objects $tree -filter {is_register_clock}]]
    set scan_flops($controller) [get_cells -of_objects [get_pins -of_objects $registers -filter {direction == input && name == SE}]]
}

# D inputs between domains
# scan_en holds SE at 1, so no scan flop captures its D input while scan_clk runs. The kit's
# scan flop keeps a hold check on D that this case analysis does not remove, and the three
# trees carry scan_clk with insertion delays some hundreds of ps apart. Hold on SI is still
# timed, and no chain crosses a domain.
foreach launch {u_occ_core u_occ_rx u_occ_hclk} {
    set captured {}
    foreach capture {u_occ_core u_occ_rx u_occ_hclk} {
        if {$capture ne $launch} {
            lappend captured {*}[get_pins -of_objects $scan_flops($capture) -filter {direction == input && name == D}]
        }
    }
    set_false_path -hold -from $scan_flops($launch) -to $captured ;# D is not selected in shift
}
