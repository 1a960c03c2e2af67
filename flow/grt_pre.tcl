# The tree builder gives each root net a rule of its own, 178 of them here, and the global
# router then counted 200 tracks of use for each such net in a gcell and could not clear
# the overflow. Only the clk_core trunk keeps its rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 960 "$cleared clock nets routed without the tree builder's rules"
