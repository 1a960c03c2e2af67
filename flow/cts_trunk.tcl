set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master BUFx16f_ASAP7_75t_SL
set free_master $::env(TRUNK_FREE_ROOT)
set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]

# macro outlines grown by their halo and a margin, kept free of trunk cells
set ::trunk_keepouts {}
set margin [expr {3 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::trunk_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set ::trunk_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc trunk_blocked {x y} {
    foreach box $::trunk_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}

# Nearest point off the macros, found by stepping out of a macro at each of its sides,
# up to three times, since macros in a column stand closer than their halos.
proc trunk_snap {x y} {
    lassign $::trunk_core cx0 cy0 cx1 cy1
    set x [expr {min(max($x, $cx0 + 2000), $cx1 - 2000)}]
    set y [expr {min(max($y, $cy0 + 2000), $cy1 - 2000)}]
    set best [list $x $y]
    set best_distance 1e18
    set paths [list [list $x $y 0]]
    for {set step 0} {$step < 4} {incr step} {
        set next {}
        foreach path $paths {
            lassign $path px py distance
            set box [trunk_blocked $px $py]
            if {$box eq ""} {
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $px $py]
                }
                continue
            }
            lassign $box x0 y0 x1 y1
            foreach candidate [list [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]] {
                lassign $candidate qx qy
                if {$qx > $cx0 && $qx < $cx1 && $qy > $cy0 && $qy < $cy1} {
                    lappend next [list $qx $qy [expr {$distance + abs($qx - $px) + abs($qy - $py)}]]
                }
            }
        }
        set paths $next
    }
    return $best
}

proc trunk_place {inst x y} {
    lassign [trunk_snap $x $y] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc trunk_buffer {name master x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    trunk_place $inst $x $y
    set net [trunk_net ${name}_clk]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

proc trunk_centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# k-means on points {x y item}, seeded along the longer side; returns the groups of items
proc trunk_split {points count} {
    if {$count <= 1} {
        return [list [lmap point $points {lindex $point 2}]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set point [lindex $sorted [expr {int(([llength $sorted] - 1) * ($k + 0.5) / $count)}]]
        lappend centres [lrange $point 0 1]
    }
    for {set round 0} {$round < 12} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y pin
            set best 0
            set best_distance 1e18
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] kx ky
                set distance [expr {abs($x - $kx) + abs($y - $ky)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $k
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        foreach group $members {
            if {[llength $group] == 0} {
                lappend centres {1e18 1e18}
                continue
            }
            lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]]
        }
    }
    set groups {}
    foreach group $members {
        if {[llength $group]} {
            lappend groups [lmap point $group {lindex $point 2}]
        }
    }
    return $groups
}

# groups of at most size pins and span microns a side, by splitting in two until each fits
proc trunk_groups {pins size span} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set side [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $pins] <= $size && $side <= $span * [[ord::get_db_block] getDbUnitsPerMicron]} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend points [list $x $y $pin]
    }
    set halves [trunk_split $points 2]
    if {[llength $halves] < 2} {
        return [list $pins]
    }
    set groups {}
    foreach half $halves {
        lappend groups {*}[trunk_groups $half $size $span]
    }
    return $groups
}

# The tree builder leaves a small net unbuffered, so its flops would be clocked a level
# early: a group of under an eighth of the size joins the nearest larger group.
proc trunk_merge {groups size} {
    set large {}
    set small {}
    foreach group $groups {
        if {[llength $group] * 8 >= $size} {
            lappend large $group
        } else {
            lappend small {*}$group
        }
    }
    if {[llength $large] == 0} {
        return [list [concat {*}$groups]]
    }
    set centres [lmap group $large {trunk_centroid $group}]
    foreach pin $small {
        lassign [$pin getAvgXY] found x y
        set best 0
        set best_distance 1e18
        for {set k 0} {$k < [llength $large]} {incr k} {
            lassign [lindex $centres $k] kx ky
            set distance [expr {abs($x - $kx) + abs($y - $ky)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $k
            }
        }
        lset large $best [concat [lindex $large $best] [list $pin]]
    }
    return $large
}

# controller's own flops on clk_core get a buffer beside the pin, so the port net
# carries only that buffer and the functional gate
set port_net [$block findNet clk_core]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set occ_flops {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend occ_flops $iterm
    }
}
set occ_net [trunk_buffer occ_core_flops BUFx12_ASAP7_75t_SL $pin_x [expr {$pin_y + 6 * $dbu}] $port_net]
foreach iterm $occ_flops {
    $iterm disconnect
    $iterm connect $occ_net
}

# sinks of clk_core behind the controller, by the gate that drives them
set root_net [$block findNet core_clk]
set free_pins {}
set lane_gates {}
set bank_gates {}
set history_gate ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend free_pins $iterm
    } elseif {[string match *u_lane.u_gate.u_icg $name]} {
        lappend lane_gates $inst
    } elseif {[string match *u_bank_gate_*.u_icg $name]} {
        lappend bank_gates $inst
    } elseif {[string match *u_history_gate.u_icg $name]} {
        set history_gate $inst
    } else {
        utl::error FLW 930 "unexpected clock gate $name on core_clk"
    }
}
if {[llength $lane_gates] != 4 || [llength $bank_gates] != 4 || $history_gate eq ""} {
    utl::error FLW 931 "expected 4 lane gates, 4 bank gates and a history gate on core_clk"
}

# Trunk of two H levels over the box that holds the flops, fed straight from the
# controller's or gate. Each H net has its four loads at equal distance from its driver,
# so the trunk is balanced by its shape. The box leaves out the outermost hundredth of the
# flops on each side, so that a few flops in a channel do not stretch it over a macro row.
set box_xs {}
set box_ys {}
set box_pins $free_pins
foreach gate $lane_gates {
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$pin isOutputSignal]} {
            lappend box_pins $pin
        }
    }
}
foreach pin $box_pins {
    lassign [$pin getAvgXY] found x y
    lappend box_xs $x
    lappend box_ys $y
}
set box_xs [lsort -real $box_xs]
set box_ys [lsort -real $box_ys]
set low [expr {[llength $box_pins] / 100}]
set high [expr {[llength $box_pins] - 1 - $low}]
set ::trunk_box [list [lindex $box_xs $low] [lindex $box_ys $low] [lindex $box_xs $high] [lindex $box_ys $high]]
lassign $::trunk_box box_x0 box_y0 box_x1 box_y1
set width [expr {$box_x1 - $box_x0}]
set height [expr {$box_y1 - $box_y0}]
set centre_x [expr {($box_x0 + $box_x1) / 2.0}]
set centre_y [expr {($box_y0 + $box_y1) / 2.0}]
utl::info FLW 933 [format "clk_core trunk over %.1f %.1f to %.1f %.1f um" \
    [expr {$box_x0 / double($dbu)}] [expr {$box_y0 / double($dbu)}] [expr {$box_x1 / double($dbu)}] [expr {$box_y1 / double($dbu)}]]
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
set nodes [list [list $centre_x $centre_y [trunk_buffer trunk_0_0 BUFx24_ASAP7_75t_SL $centre_x $centre_y $root_net]]]
foreach level {1 2} {
    set dx [expr {$width / (2.0 ** ($level + 1))}]
    set dy [expr {$height / (2.0 ** ($level + 1))}]
    set next {}
    foreach node $nodes {
        lassign $node x y net
        foreach side_y {-1 1} {
            foreach side_x {-1 1} {
                set nx [expr {$x + $side_x * $dx}]
                set ny [expr {$y + $side_y * $dy}]
                lappend next [list $nx $ny [trunk_buffer trunk_${level}_[llength $next] $trunk_master $nx $ny $net]]
            }
        }
    }
    set nodes $next
}

# every sink belongs to the tap of its grid cell
set tap_count [llength $nodes]
proc trunk_tap {x y} {
    lassign $::trunk_box x0 y0 x1 y1
    set column [expr {min(3, max(0, int(4 * ($x - $x0) / ($x1 - $x0))))}]
    set row [expr {min(3, max(0, int(4 * ($y - $y0) / ($y1 - $y0))))}]
    return [dict get $::trunk_grid $column,$row]
}
set ::trunk_grid {}
for {set index 0} {$index < $tap_count} {incr index} {
    lassign [lindex $nodes $index] x y
    set column [expr {int(4 * ($x - $box_x0) / $width)}]
    set row [expr {int(4 * ($y - $box_y0) / $height)}]
    dict set ::trunk_grid $column,$row $index
}

set clock_nets {}
set leaf_roots 0

# free flops in groups below their tap, each behind a buffer standing in for a gate
set group_size $::env(TRUNK_GROUP_SIZE)
set group_span $::env(TRUNK_GROUP_SPAN)
set by_tap {}
foreach pin $free_pins {
    lassign [$pin getAvgXY] found x y
    dict lappend by_tap [trunk_tap $x $y] $pin
}
dict for {index pins} $by_tap {
    set part 0
    lassign [lindex $nodes $index] x y tap_net
    foreach group [trunk_merge [trunk_groups $pins $group_size $group_span] $group_size] {
        set net [trunk_buffer free_${index}_$part $free_master $x $y $tap_net]
        foreach pin $group {
            $pin connect $net
        }
        lappend clock_nets [$net getName]
        incr part
        incr leaf_roots
    }
}

# Each lane's flops are split into groups as the free ones are, and the lane gate is
# copied for each group, on the tap of the group's centre. The copies share the gate's
# enable and test enable, so the lane is still gated as one.
set lane 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lane_gates] {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach pin [$gated_net getITerms] {
        if {![$pin isOutputSignal]} {
            lappend pins $pin
        }
    }
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm GCLK] disconnect
    set part 0
    foreach group [trunk_merge [trunk_groups $pins $group_size $group_span] $group_size] {
        if {$part == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$part]
            [$copy findITerm ENA] connect $enable
            [$copy findITerm SE] connect $test_enable
        }
        lassign [lindex $nodes [trunk_tap {*}[trunk_centroid $group]]] x y tap_net
        set net [trunk_net lane${lane}_clk_$part]
        [$copy findITerm CLK] connect $tap_net
        [$copy findITerm GCLK] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        trunk_place $copy $x $y
        lappend clock_nets [$net getName]
        incr leaf_roots
        incr part
    }
    odb::dbNet_destroy $gated_net
    incr lane
}

# The bank gates and a copy of the history gate for each history macro stand at the tap
# of the macro's clock pin. Two buffers, one at the gate and one beside the pin, stand in
# for the two levels that the tree builder puts below the other gates, so that the macro
# is clocked with the flops.
set macro_gates {}
foreach gate $bank_gates {
    lappend macro_gates $gate [[$gate findITerm GCLK] getNet]
}
set history_net [[$history_gate findITerm GCLK] getNet]
set history_pins {}
foreach iterm [$history_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend history_pins $iterm
    }
}
set copies 0
foreach pin [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $history_pins] {
    if {$copies == 0} {
        lappend macro_gates $history_gate $history_net
    } else {
        set copy [odb::dbInst_create $block $gate_master [$history_gate getName]_copy$copies]
        [$copy findITerm ENA] connect [[$history_gate findITerm ENA] getNet]
        [$copy findITerm SE] connect [[$history_gate findITerm SE] getNet]
        set net [trunk_net history_clk_$copies]
        $pin disconnect
        $pin connect $net
        [$copy findITerm GCLK] connect $net
        lappend macro_gates $copy $net
    }
    incr copies
}
foreach {gate net} $macro_gates {
    $gate swapMaster $gate_master
    set pin ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin $iterm
        }
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [lindex $nodes [trunk_tap $pin_x $pin_y]] x y tap_net
    [$gate findITerm CLK] connect $tap_net
    trunk_place $gate $x $y
    set name [[$pin getInst] getName]_[[$pin getMTerm] getName]
    $pin disconnect
    set branch [trunk_buffer ${name}_branch BUFx12_ASAP7_75t_SL $x $y $net]
    $pin connect [trunk_buffer ${name}_leaf BUFx12_ASAP7_75t_SL $pin_x $pin_y $branch]
}

# A tap with more than TRUNK_TAP_FANOUT roots gets more buffers beside it, each for the
# roots of one part of the tap's area. Its roots move to their sinks' centre in the tree
# builder, and one buffer for all of them left the far ones 40 ps late.
set fanout $::env(TRUNK_TAP_FANOUT)
set tap_buffers 0
for {set index 0} {$index < $tap_count} {incr index} {
    lassign [lindex $nodes $index] x y tap_net
    set points {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set loads {}
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach load [[$output getNet] getITerms] {
                    if {![$load isOutputSignal]} {
                        lappend loads $load
                    }
                }
            }
        }
        if {[llength $loads]} {
            lappend points [list {*}[trunk_centroid $loads] $iterm]
        } else {
            lappend points [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    set input [[[[$tap_net getFirstOutput] getInst] findITerm A] getNet]
    set part 0
    foreach group [trunk_split $points [expr {int(ceil([llength $points] / double($fanout)))}]] {
        if {$part > 0} {
            set net [trunk_buffer trunk_2_${index}_$part $trunk_master $x $y $input]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
        }
        incr part
        incr tap_buffers
    }
}

utl::info FLW 932 "clk_core trunk: 5 buffers to $tap_count taps of $tap_buffers buffers, $leaf_roots gated and free roots"

# the tree builder works only below the roots, on the other clocks as before
lappend clock_nets clk_rx rx_clk hclk reg_clk scan_clk
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
