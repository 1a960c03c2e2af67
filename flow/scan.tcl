namespace eval scan {
    # chains of each functional clock, in scan port order
    variable chains {clk_core {0 11} clk_rx {12 13} hclk {14 15}}
}

# The functional clock port behind a clock net, found through buffers, clock gates (their
# CLK input only) and the controllers' or gates. Results are kept for each net.
proc scan::domain {net} {
    variable domains
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[info exists domains($name)]} {
        return $domains($name)
    }
    set domains($name) ""
    set found ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in [dict keys $scan::chains]} {
            set found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$found ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set gate [string match ICG* [[$driver getMaster] getName]]
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || ($gate && [[$input getMTerm] getName] ne "CLK")} {
                continue
            }
            set found [scan::domain [$input getNet]]
            if {$found ne ""} {
                break
            }
        }
    }
    set domains($name) $found
    return $found
}

# The controllers' own flops (capture pulse count and scan enable synchroniser) stay out
# of the chains, since a chain must not load the circuit that clocks it.
proc scan::excluded {inst} {
    return [regexp {^u_occ_(core|rx|hclk)[./]} [$inst getName]]
}

# every synchroniser is a sync_2ff, whose first register is stage_1
proc scan::first_stage {inst} {
    return [regexp {\.stage_1(\\?\[|\$|$)} [$inst getName]]
}

proc scan::port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 901 "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# swap every functional flop for its scan twin, enable on scan_en, SI left for stitching
proc scan::swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan::port_net $block scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
            continue
        }
        if {[scan::excluded $inst] || [scan::domain [[$inst findITerm CLK] getNet]] eq ""} {
            incr kept
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            utl::error FLW 902 "no scan twin for $master"
        }
        # swapMaster refuses a master with more pins, so the flop is made anew under its name
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    foreach inst [$block getInsts] {
        if {[string match {DFF*} [[$inst getMaster] getName]] && ![scan::excluded $inst]} {
            utl::warn FLW 903 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    utl::info FLW 904 "scan: $swapped flops swapped, $kept controller or unclocked flops kept"
}

# Order a chain's flops as a loop within its slab, up the west half and down the east
# half, so that both ends lie on the south side where the scan ports are.
proc scan::loop_order {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $up $down]
}

# stitch the scan flops by location into the chains of their clock
proc scan::stitch {description} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [scan::domain [[$inst findITerm CLK] getNet]]
        lassign [$inst getLocation] x y
        dict lappend flops $clock [list $inst $x $y]
    }

    set report {}
    dict for {clock range} $scan::chains {
        if {![dict exists $flops $clock]} {
            utl::error FLW 905 "no scan flops on $clock"
        }
        lassign $range first last
        set count [expr {$last - $first + 1}]
        set members [lsort -real -index 1 [dict get $flops $clock]]
        set total [llength $members]
        for {set index 0} {$index < $count} {incr index} {
            set chain [expr {$first + $index}]
            set from [expr {$index * $total / $count}]
            set to [expr {($index + 1) * $total / $count - 1}]
            set order [scan::loop_order [lrange $members $from $to]]

            # a synchroniser's first stage must not drive the scan output
            set end [expr {[llength $order] - 1}]
            while {$end > 0 && [scan::first_stage [lindex $order $end 0]]} {
                incr end -1
            }
            set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

            set net [scan::port_net $block "scan_in\[$chain\]"]
            set names {}
            foreach item $order {
                set inst [lindex $item 0]
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $names]"]
                    [$inst findITerm QN] connect $net
                }
                lappend names [string map {\\ {}} [$inst getName]]
            }
            scan::drive_output $block $chain $net [llength $names] [lindex $order end]
            lappend report [list $chain $clock [llength $names] $names]
        }
    }
    scan::remove_dead_ties $block
    scan::write_description $description $report
}

# Each flop has only QN, so a chain inverts once per flop. An inverter drives scan_out
# after an odd number of flops, so every chain passes its input unchanged.
proc scan::drive_output {block chain net length last} {
    set port [scan::port_net $block "scan_out\[$chain\]"]
    foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set cell [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "scan_out_driver_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $port
    lassign [lrange $last 1 2] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
}

# the constants that tied the scan outputs low are left without a load
proc scan::remove_dead_ties {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
                continue
            }
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set out [$iterm getNet]
                    set loads [expr {[llength [$out getITerms]] + [llength [$out getBTerms]] - 1}]
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                set removed 1
            }
        }
    }
}

# hand-off view: one line per chain, then its flops from scan_in to scan_out; a flop
# holds the bit shifted in, inverted once for each flop before it
proc scan::write_description {file report} {
    set out [open $file w]
    puts $out "# chain clock scan_in scan_out length"
    foreach chain $report {
        lassign $chain index clock length names
        puts $out "chain $index $clock scan_in\[$index\] scan_out\[$index\] $length"
    }
    foreach chain $report {
        lassign $chain index clock length names
        puts $out ""
        puts $out "order $index"
        set position 0
        foreach name $names {
            puts $out "  $position [expr {$position % 2 ? "inverted" : "true"}] $name"
            incr position
        }
    }
    close $out
}
