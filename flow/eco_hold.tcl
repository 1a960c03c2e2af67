source $::env(SCRIPTS_DIR)/load.tcl

# libraries of both corners and the database of the last ECO round
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# func constraints, with the rising cases of the ECO rounds
set ::clock_tree_built 1
set sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
log_cmd source $sdc
suppress_message STA 1521
set opened 0
foreach pin [get_pins -of_objects [get_cells -filter is_clock_gate] -filter {name == ENA || name == SE}] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_case_analysis rising $pin
        incr opened
    }
}
if {$opened} {
    log_cmd source $sdc
}
set_propagated_clock [all_clocks]

# this session only chooses, and its parasitics serve the apply session of the ECO, since
# extraction re-encodes the wires and the database must not be written after it
set stem [file rootname $::env(ECO_OUTPUT)]
set spef $::env(RESULTS_DIR)/${stem}_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Sign-off's extraction and mean port arrival read a few inputs up to 4 ps worse in hold
# than the ECO rounds do (rows-5: rx_data[10], -1.7 ps at FF, where the rounds saw no miss),
# so inputs under this margin get their driver slowed by one Vt flavour. A swap keeps the
# footprint and every wire.
set hold_margin 6
set setup_room 40
set slower {SL L L R}

proc hold_misses {margin} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $margin] {
        set pin [get_property $path endpoint]
        lappend misses [list [get_full_name $pin] [get_property $path slack] [get_property $pin is_port]]
    }
    return $misses
}

proc setup_slack {name} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay max -scenes $corner -to [get_pins $name]] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc worst_setup {} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
set setup_before [worst_setup]

set swaps [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
    set misses [hold_misses $hold_margin]
    if {[llength $misses] == 0} {
        break
    }
    foreach miss $misses {
        lassign $miss name slack is_port
        if {[string match */SI $name]} {
            continue
        }
        if {$is_port} {
            set net [[[ord::get_db_block] findBTerm $name] getNet]
        } else {
            set setup [setup_slack $name]
            if {$setup < $setup_room} {
                utl::warn FLW 993 [format "hold %.1f ps at %s, whose setup slack %.1f ps leaves no room" $slack $name $setup]
                continue
            }
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        }

        # the nearest driver on the path that has a slower flavour
        set chosen ""
        for {set depth 0} {$depth < 4 && $chosen eq "" && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour] && ![dict exists $swaps [$inst getName]]} {
                set slower_master [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower $flavour]]
                if {$slower_master ne "NULL"} {
                    set chosen $inst
                    $inst swapMaster $slower_master
                    dict set swaps [$inst getName] [$slower_master getName]
                    utl::info FLW 991 [format "hold %.1f ps at %s: %s from %s to %s" $slack $name \
                        [$inst getName] $master [$slower_master getName]]
                }
            }
            set net "NULL"
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                    set net [$candidate getNet]
                    break
                }
            }
        }
        if {$chosen eq ""} {
            utl::warn FLW 994 [format "hold %.1f ps at %s: no driver within four cells has a slower flavour" $slack $name]
        }
    }
}
foreach miss [hold_misses 0] {
    if {![string match */SI [lindex $miss 0]]} {
        error [format "hold %.1f ps at %s after three passes" [lindex $miss 1] [lindex $miss 0]]
    }
}

# The swaps must not take setup below the 3 ps margin of the rounds, or below what the rounds
# left where that is less. A miss that the rounds left is judged by sign-off.
set worst_setup [worst_setup]
utl::info FLW 992 [format "%d Vt swaps chosen for hold, worst setup %.1f ps (%.1f ps before them)" \
    [dict size $swaps] $worst_setup $setup_before]
if {$worst_setup < min(3.0, $setup_before - 0.05)} {
    error [format "setup %.1f ps after the hold swaps, %.1f ps before them" $worst_setup $setup_before]
}
if {$worst_setup < 3} {
    utl::warn FLW 995 [format "setup %.1f ps, left by the ECO rounds and not changed by the hold swaps" $worst_setup]
}

# the ECO's apply session reads these files
set handle [open $::env(RESULTS_DIR)/${stem}_swaps.txt w]
dict for {name master} $swaps {
    puts $handle [list $name $master]
}
close $handle
foreach kind {splits delays} {
    close [open $::env(RESULTS_DIR)/${stem}_$kind.txt w]
}
