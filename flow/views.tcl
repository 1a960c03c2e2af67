source $::env(SCRIPTS_DIR)/load.tcl

# With both corners loaded, write_timing_model gives the fast model the slow clock to
# output, so each session loads exactly one corner.
if {[llength $::env(CORNERS)] != 1} {
    error "CORNERS is \"$::env(CORNERS)\", the views need one corner a session"
}
if {![env_var_exists_and_non_empty VIEWS_DIR]} {
    error "VIEWS_DIR names no folder for the views"
}
foreach file {6_final.odb 6_final.spef} {
    if {![file readable [file join $::env(RESULTS_DIR) $file]]} {
        error "[file join $::env(RESULTS_DIR) $file] not found, the views need the final database"
    }
}

# one corner's libraries, the final database and its parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# func constraints without the driving cell
# write_timing_model counts the clock port's driving cell into every arc, and the chip
# times its own drivers at the top, so the session reads a copy of the constraints with
# set_driving_cell taken out.
set constraints [file join $::env(OBJECTS_DIR) views_$corner]
file delete -force $constraints
file mkdir $constraints
set removed 0
foreach original [glob -directory $::env(CONSTRAINTS_DIR) *.sdc] {
    set handle [open $original]
    set kept {}
    foreach line [split [read -nonewline $handle] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr removed
        } else {
            lappend kept $line
        }
    }
    close $handle
    set handle [open [file join $constraints [file tail $original]] w]
    puts $handle [join $kept \n]
    close $handle
}
if {$removed == 0} {
    error "no set_driving_cell found in $::env(CONSTRAINTS_DIR), the copy would be the same"
}
utl::info FLW 980 "$removed set_driving_cell line taken out of the constraints"

# clock gates held open
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1, which
# in func leaves every register behind the controllers' functional gates untimed and the
# model without their arcs. Such pins get a rising case, and the file is read again so
# that the port budgets count from the mean arrival over all registers.
set ::clock_tree_built 1
set sdc [file join $constraints func.sdc]
log_cmd source $sdc
suppress_message STA 1521
set opened {}
foreach pin [get_pins -of_objects [get_cells -filter is_clock_gate] -filter {name == ENA || name == SE}] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_case_analysis rising $pin
        lappend opened [get_full_name $pin]
    }
}
utl::info FLW 981 "func: [llength $opened] clock gate pins held at 1 given a rising case: [join $opened {, }]"
if {[llength $opened]} {
    log_cmd source $sdc
}
set_propagated_clock [all_clocks]

# worst paths of the corner, for the log
report_checks -path_delay max -scenes $corner -format end -group_path_count 3
report_checks -path_delay min -scenes $corner -format end -group_path_count 3

# timing model of the corner
set library $::env(DESIGN_NAME)_$corner
log_cmd write_timing_model -scene $corner -library_name $library -cell_name $::env(DESIGN_NAME) \
    [file join $::env(VIEWS_DIR) $library.lib]

# abstract, from one of the sessions
if {[env_var_equals VIEWS_LEF 1]} {
    log_cmd write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME).lef]
}
