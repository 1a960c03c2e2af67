# The global router counts 200 tracks of use in a gcell for a net with a non-default rule,
# on the tree builder's per-net rules and on the trunk's rule alike, and then cannot clear
# the overflow. Every clock net is therefore routed at the default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 960 "$cleared clock nets routed without their non-default rules"
