# scan flops in before the grid and the placement
source [file join $::env(FLOW_SCRIPTS) scan.tcl]
scan::swap
