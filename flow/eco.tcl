# Repair round on the routed database with sign-off's parasitics, run in an ORFS
# session: openroad flow/eco.tcl with ECO_SPEF_DIR pointing at signoff's parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(SDC_FLOW)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $corner.spef]
}

# only new and resized cells move
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
remove_fillers
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
global_connect
write_db $::env(RESULTS_DIR)/5_eco.odb
