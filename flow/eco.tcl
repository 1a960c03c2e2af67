source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(ECO_MODE)
if {$mode ni {func shift capture}} {
    error "ECO_MODE is $mode, not func, shift or capture"
}
foreach name {ECO_INPUT ECO_OUTPUT} {
    if {![env_var_exists_and_non_empty $name]} {
        error "$name is not set"
    }
}

# libraries of both corners and the routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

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
utl::info FLW 970 "$mode: [llength $opened] clock gate pins held at 1 given a rising case"
if {[llength $opened]} {
    log_cmd source $sdc
}
set_propagated_clock [all_clocks]

# routed parasitics, read for each corner
proc extract {stem} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stem.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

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
    utl::info FLW 971 [format "%s %s: hold %.1f ps slow, %.1f ps fast; setup %.1f ps slow, %.1f ps fast" \
        $::mode $label [dict get $figures min slow] [dict get $figures min fast] \
        [dict get $figures max slow] [dict get $figures max fast]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return $figures
}

set stem [file rootname $::env(ECO_OUTPUT)]
set spef $::env(RESULTS_DIR)/${stem}_before.spef
set swaps_file $::env(RESULTS_DIR)/${stem}_swaps.txt

proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

proc vt_base {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# The second session reads the routed database again and swaps the masters that the first
# chose. A swap between Vt flavours keeps the footprint and the pins, so every wire stays.
if {[env_var_equals ECO_APPLY 1]} {
    set wired [wired_nets]
    global_route -start_incremental
    set handle [open $swaps_file]
    set swapped 0
    foreach line [split [read -nonewline $handle] \n] {
        lassign $line name master
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "$mode: no instance $name to swap"
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr swapped
    }
    close $handle
    if {[wired_nets] != $wired} {
        error "$mode: [expr {$wired - [wired_nets]}] nets lost their wires in the swaps"
    }
    utl::info FLW 974 "$mode: $swapped Vt swaps applied, $wired routed nets kept"
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    report_slack after
    log_cmd write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit
}

extract ${stem}_before
set before [report_slack before]
set hold_worst [expr {min([dict get $before min slow], [dict get $before min fast])}]
set setup_worst [expr {min([dict get $before max slow], [dict get $before max fast])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set handle [open $swaps_file w]
close $handle
# Setup is repaired to a margin above zero: in eco-1 sign-off's own extraction read one
# shift endpoint 0.18 ps worse than this stage's, after the swaps had left it at -0.0 ps.
set setup_margin 3
if {$hold_worst >= 0 && $setup_worst >= $setup_margin && $electrical == 0} {
    utl::info FLW 972 "$mode: routed database meets setup by $setup_margin ps, hold, slew and capacitance, no repair"
    exit
}

# Hold buffers and slew repair need new wires. The incremental routes that they would need
# came out with the detailed wires of untouched nets lost (1.5 million violations in the
# router's first pass), so this stage stops rather than route them.
if {$hold_worst < 0 || $electrical > 0} {
    error [format "%s: hold %.1f ps and %d slew or capacitance misses need new wires, which this stage does not add" \
        $mode $hold_worst $electrical]
}

# Setup is repaired by Vt swaps alone, which keep every wire. The resizer undoes a rejected
# move through the database journal, which drops the wires of its nets, so this session
# only chooses the swaps and the next one applies them to the routed database.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
est::set_parasitics_src placement
repair_timing_helper -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_size_down -skip_last_gasp
report_slack repaired

set handle [open $swaps_file w]
set swaps 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        error "$mode: the repair added $name, a Vt swap adds no cell"
    }
    set old [dict get $masters $name]
    if {$old eq $master} {
        continue
    }
    if {[vt_base $old] ne [vt_base $master]} {
        error "$mode: $name went from $old to $master, not a Vt swap"
    }
    puts $handle [list $name $master]
    incr swaps
}
close $handle
utl::info FLW 975 "$mode: $swaps Vt swaps chosen"
