# Each macro clock pin gets a buffer of its own beside the pin, fed from the net above the
# leaf of its nearest flop. Hung on the leaf itself, the pin and its wire made that leaf
# and the macro the latest of the domain.
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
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
    set feed $leaf
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_buffer
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    trunk_place $buffer $pin_x $pin_y
    set pin_net [trunk_net ${name}_clk]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    utl::info FLW 921 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] by $name from [$feed getName]"
}
detailed_placement
global_connect

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(SDC_FLOW)
source [file join $::env(CONSTRAINTS_DIR) flow_tree.sdc]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# The clk_core trunk routes at twice the width and spacing. The global router takes every
# net of the timing graph's clocks as a clock net, with one layer range for all of them,
# so the trunk cannot be held to M6 and M7 alone without its leaf nets.
create_ndr -name trunk -width *2 -spacing *2
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(clk_core|core_clk|trunk_[0-9_]+_clk)$} [$net getName]]} {
        assign_ndr -ndr trunk -net [$net getName]
        incr trunk_nets
    }
}
utl::info FLW 924 "$trunk_nets trunk nets with the trunk rule"
