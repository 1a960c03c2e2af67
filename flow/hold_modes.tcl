source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(HOLD_MODE)
if {$mode ni {func shift capture}} {
    error "HOLD_MODE is $mode, not func, shift or capture"
}
if {![env_var_exists_and_non_empty HOLD_OUTPUT]} {
    error "HOLD_OUTPUT names no database to write"
}
set input [expr {[env_var_exists_and_non_empty HOLD_INPUT] ? $::env(HOLD_INPUT) : "4_cts.odb"}]
set setup_loss_limit [expr {[env_var_exists_and_non_empty HOLD_SETUP_LOSS] ? $::env(HOLD_SETUP_LOSS) : 5}]

# libraries of both corners and the tree database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$input
set_dont_use $::env(DONT_USE_CELLS)

# placement parasitics, clock wires on M5 as the tree was built
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# constraints of the mode
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1, which
# would leave the registers behind it untimed. Such pins get a rising case, and the file is
# read again so that the port budgets count from the mean arrival over all registers.
set ::clock_tree_built 1
set sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
log_cmd source $sdc
suppress_message STA 1521
set opened {}
foreach pin [get_pins -of_objects [get_cells -filter is_clock_gate] -filter {name == ENA || name == SE}] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_case_analysis rising $pin
        lappend opened [get_full_name $pin]
    }
}
utl::info FLW 950 "$mode: [llength $opened] clock gate pins held at 1 given a rising case"
if {[llength $opened]} {
    log_cmd source $sdc
}
# The scan_out ports' hold in shift is repaired here with a 15 ps margin. Routing moves
# their launch by a few ps at the fast corner (rows-6: scan_out[12] at -6.1 ps after route),
# and the routed repair rounds slow no path to an output port.
if {$mode eq "shift"} {
    log_cmd set_output_delay {*}[at_mean_arrival scan_clk] -min -15 [get_ports {scan_out[*]}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc worst_slack {side corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no constrained $side path at the $corner corner"
    }
    return $worst
}

proc report_slack {label} {
    set figures {}
    foreach {side corner} {min slow min fast max slow max fast} {
        dict set figures $side $corner [worst_slack $side $corner]
    }
    utl::info FLW 951 [format "%s %s: hold %.1f ps slow, %.1f ps fast; setup %.1f ps slow, %.1f ps fast" \
        $::mode $label [dict get $figures min slow] [dict get $figures min fast] \
        [dict get $figures max slow] [dict get $figures max fast]]
    return $figures
}

set before [report_slack before]

repair_timing_helper -hold

# setup at the slow corner may lose a few ps to the new buffers, no more
proc check_setup_loss {figures label} {
    set loss [expr {[dict get $::before max slow] - [dict get $figures max slow]}]
    if {$loss > $::setup_loss_limit} {
        error [format "%s %s: %.1f ps of setup lost at the slow corner, more than %s ps" $::mode $label $loss $::setup_loss_limit]
    }
}
check_setup_loss [report_slack repaired] repaired

detailed_placement
check_placement
estimate_parasitics -placement
check_setup_loss [report_slack legalized] legalized

log_cmd write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
