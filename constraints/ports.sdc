# port budget helpers ship beside the sign-off command
set signoff_command [lindex [auto_execok signoff] 0]
if {[file type $signoff_command] eq "link"} {
    set signoff_command [file readlink $signoff_command]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ingress
set ingress [get_ports {rx_data[*] rx_valid rx_sync}]
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -max 512 $ingress
set_input_delay {*}$outside -min 0 $ingress

# egress
set egress [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 400 $egress
set_output_delay {*}$outside -min 0 $egress
set_input_delay {*}$outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# AHB-Lite slave
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 2000 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 2000 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# scan chains, against the scan clock where it runs and else the chain's own clock
foreach {clock first last} {clk_core 0 11 clk_rx 12 13 hclk 14 15} {
    if {$mode ne "func"} {
        set clock scan_clk
    }
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$outside -max 4000 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# asynchronous resets
# Every reset input enters two-stage synchronisers only. The wire to them is bounded by
# the fastest clock that samples it, and it has no hold relation to any clock.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}] ;# asynchronous
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn] ;# asynchronous
