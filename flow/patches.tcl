# The detailed router, run again in an ECO, writes every net back without the patch
# shapes of the first run (190,198 of them in rows-3), and the GDS then breaks via
# enclosure and corner spacing everywhere. The patches that flow/patches.py lists are
# added to their nets again.
read_db $::env(PATCH_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
set handle [open $::env(PATCH_LIST)]
set current ""
set patches 0
while {[gets $handle line] >= 0} {
    lassign [split $line " "] name layer_name x y x1 y1 x2 y2
    if {$name ne $current} {
        if {$current ne ""} {
            $encoder end
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "no routed net $name for its patches"
        }
        $encoder append [$net getWire]
        set current $name
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name"
    }
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect $x1 $y1 $x2 $y2
    incr patches
}
if {$current ne ""} {
    $encoder end
}
close $handle
utl::info FLW 990 "$patches patches added again"
write_db $::env(PATCH_OUTPUT)
