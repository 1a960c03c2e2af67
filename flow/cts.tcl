# macro clock pins join the leaf net of the nearest flop that shared their net
foreach entry $::macro_clock_pins {
    lassign $entry iterm net flops
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e18
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $flop
        }
    }
    set leaf $net
    foreach sink [$nearest getITerms] {
        if {[$sink isClocked]} {
            set leaf [$sink getNet]
        }
    }
    $iterm connect $leaf
    utl::info FLW 921 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(SDC_FLOW)
source [file join $::env(CONSTRAINTS_DIR) flow_tree.sdc]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
