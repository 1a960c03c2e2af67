# chains by location once the cells have places
source [file join $::env(FLOW_SCRIPTS) scan.tcl]
scan::stitch [file join $::env(RESULTS_DIR) scan_chains.txt]
