# The controllers' capture count registers join the ends of the clk_core chains, each pair
# the chain whose end lies nearest. They are clocked by scan_clk alone, on a branch that the
# tree balanced with the clk_core chain flops' arrival in shift (about 380 ps at SS), so a
# clk_core chain's last flop can feed them without a hold miss. The clk_rx and hclk chains
# arrive 90 and 180 ps earlier and would need that much delay at the join. Sourced by the
# ECO's first round.
set block [ord::get_db_block]
set stitched [file join $::env(RESULTS_DIR) scan_chains.txt]
set described [file join $::env(RESULTS_DIR) scan_chains_final.txt]
set controllers {u_occ_core u_occ_rx u_occ_hclk}
set count_domain clk_core
set join_buffers 5
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# instances by the names that the chain description uses
set by_name [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# chains as the flow stitched them
set handle [open $stitched]
set lines [split [read -nonewline $handle] \n]
close $handle
set chain_clock [dict create]
set chain_last [dict create]
foreach line $lines {
    if {[regexp {^chain ([0-9]+) (\S+) \S+ \S+ ([0-9]+)$} $line -> chain clock length]} {
        dict set chain_clock $chain $clock
    } elseif {[regexp {^order ([0-9]+)$} $line -> current]} {
        continue
    } elseif {[regexp {^  [0-9]+ (true|inverted) (\S+)$} $line -> polarity name]} {
        dict set chain_last $current $name
    } elseif {![regexp {^(#.*)?$} $line]} {
        error "$stitched: line not understood: $line"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Inversions on the way from a net back to the chain's last flop, through the buffers and
# inverters that the stitch and the later repairs put ahead of scan_out. Those may also
# drive functional loads, so the chain is taken off at the port and not at the flop.
proc inversions_back {net tail port} {
    set inversions 0
    for {set depth 0} {$net ne $tail} {incr depth} {
        set driver [$net getFirstOutput]
        if {$depth > 16 || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName] -> kind]} {
            error "scan counts: $port is not driven from [$tail getName] through buffers and inverters"
        }
        if {$kind eq "INV"} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $inversions
}

# the cells left without a load once the port is taken off
proc remove_unloaded {net} {
    while {[llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $input
    }
}

set stitched_last $chain_last
set appended [dict create]
set touched_by_counts {}
foreach controller $controllers {
    set counts {}
    dict for {name inst} $by_name {
        if {[regexp {^(u_occ_[a-z]+)\.pulse_count\[([0-9]+)\]} $name -> owner bit] && $owner eq $controller} {
            lappend counts [list $bit $name $inst]
        }
    }
    set counts [lsort -integer -index 0 $counts]
    if {[llength $counts] != 2} {
        error "scan counts: [llength $counts] count registers of $controller, expected 2"
    }
    set here [centre [lindex $counts 0 2]]

    # nearest clk_core chain end
    set chain ""
    foreach candidate [dict keys $chain_clock] {
        if {[dict get $chain_clock $candidate] ne $count_domain} {
            continue
        }
        set last [dict get $by_name [dict get $chain_last $candidate]]
        set gap [distance [centre $last] $here]
        if {$chain eq "" || $gap < $best} {
            set chain $candidate
            set best $gap
        }
    }
    if {$chain eq ""} {
        error "scan counts: no chain on $count_domain"
    }
    set last [dict get $by_name [dict get $chain_last $chain]]
    set port "scan_out\[$chain\]"
    set tail [[$last findITerm QN] getNet]

    # the port and the inversions between it and the last flop
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set inversions [inversions_back $port_net $tail $port]

    # the scan enable of the nearest scan flop
    set enable ""
    foreach flop $scan_flops {
        set gap [distance [centre $flop] $here]
        if {$enable eq "" || $gap < $enable_gap} {
            set enable [[$flop findITerm SE] getNet]
            set enable_gap $gap
        }
    }

    # The chain flops' clock arrives up to 60 ps before the count registers' in shift, so
    # the join takes a string of delay buffers beside the first register. A join after
    # another controller's registers needs none.
    set net $tail
    set first [centre [lindex $counts 0 2]]
    set buffers [expr {[regexp {^u_occ_[a-z]+\.pulse_count\[} [dict get $chain_last $chain]] ? 0 : $join_buffers}]
    for {set stage_index 0} {$stage_index < $buffers} {incr stage_index} {
        set buffer [odb::dbInst_create $block $delay_master "scan_count_delay_${chain}_${controller}_$stage_index"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_count_delay_${chain}_${controller}_${stage_index}_net"]
        [$buffer findITerm Y] connect $net
        $buffer setLocation [lindex $first 0] [lindex $first 1]
        $buffer setPlacementStatus PLACED
        lappend touched_by_counts $net
    }

    # swap each register for its scan twin in place; swapMaster refuses a master with more pins
    set names {}
    foreach register $counts {
        lassign $register bit name inst
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
            error "scan counts: $name is a $master, which has no scan twin"
        }
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set odb_name [$inst getName]
        set pins {}
        foreach pin {CLK D QN} {
            dict set pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $odb_name]
        dict set by_name $name $inst
        dict for {pin pin_net} $pins {
            [$inst findITerm $pin] connect $pin_net
            lappend touched_by_counts $pin_net
        }
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $net
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [dict get $pins QN]
        lappend names $name
    }
    # a new driver with the old path's polarity takes the port from the last register
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster \
        [expr {$inversions % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]] "scan_count_out_${chain}_$controller"]
    [$driver findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_count_out_${chain}_${controller}_net"]
    [$driver findITerm Y] connect $out_net
    lassign [centre [dict get $by_name [lindex $names end]]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    $bterm disconnect
    $bterm connect $out_net
    remove_unloaded $port_net
    lappend touched_by_counts $out_net
    lappend touched_by_counts $tail $enable
    dict lappend appended $chain {*}$names
    set after [dict get $chain_last $chain]
    dict set chain_last $chain [lindex $names end]
    utl::info FLW 984 "scan counts: [join $names {, }] appended to chain $chain after $after,\
        enable from [$enable getName]"
}

# the chain description with the count registers in place
set handle [open $described w]
puts $handle "# [file tail $stitched] with the controllers' count registers appended by the ECO"
set current ""
foreach line $lines {
    if {[regexp {^chain ([0-9]+) (\S+ \S+ \S+) ([0-9]+)$} $line -> chain middle length]} {
        if {[dict exists $appended $chain]} {
            set line "chain $chain $middle [expr {$length + [llength [dict get $appended $chain]]}]"
        }
        puts $handle $line
        continue
    }
    regexp {^order ([0-9]+)$} $line -> current
    puts $handle $line
    if {[regexp {^  ([0-9]+) (true|inverted) (\S+)$} $line -> position polarity name] &&
            [dict exists $appended $current] && $name eq [dict get $stitched_last $current]} {
        foreach added [dict get $appended $current] {
            incr position
            puts $handle "  $position [expr {$position % 2 ? "inverted" : "true"}] $added"
        }
    }
}
close $handle
