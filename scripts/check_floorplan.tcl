# Holds the placed design and the flow's settings to the floorplan and scan plan.
#
#   openroad -exit scripts/check_floorplan.tcl
#
# Environment: CHECK_DB (placed database), CHECK_STAGE (global for a database after global
# placement, whose cells are not yet legal), CHECK_START_DB (floorplan database for the
# starting utilization), CHECK_CONFIG (flow settings), CHECK_BREAK (a fault to inject,
# for the check's own test). Exits 1 on any failure, including one to run.

set project [file dirname [file dirname [file normalize [info script]]]]
set build [file join $project build flow results]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build 3_place.odb]}]
set start_db [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : [file join $build 2_1_floorplan.odb]}]
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : [file join $project flow config.mk]}]
set fault [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detailed"}]
if {$stage ni {global detailed}} {
    puts "FAIL CHECK_STAGE is $stage, not global or detailed"
    exit 1
}

set target_utilization 56.0
set utilization_tolerance 1.5
set edge_clearance 14.0
set channel 20.0
set halo 2.0

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flow settings
proc setting {name} {
    global config
    set file [open $config]
    set text [read $file]
    close $file
    if {![regexp -line "^export\\s+$name\\s*=\\s*(.*)\$" $text -> value]} {
        error "$name is not set in $config"
    }
    return [string trim $value]
}

# starting utilization: cells with scan flops and macros, before taps and repair
proc starting_utilization {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set scale [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set used 0.0
    set scan 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $scale / $scale}]
        incr scan [string match SDFH* [$master getName]]
    }
    set core_area [expr {[$core dx] * double([$core dy]) / $scale / $scale}]
    odb::dbDatabase_destroy $db
    return [list [expr {100.0 * $used / $core_area}] $scan]
}

# The next link of a chain from a flop's output net: the one SI pin that the net reaches
# through buffers and inverters, or the scan output port. Repair puts buffers on these
# nets, so the search passes them.
proc chain_next {net port} {
    set found {}
    set ended 0
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                set ended 1
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] > 1} {
        fail "[$net getName] reaches [llength $found] scan inputs"
        return {none {}}
    }
    if {[llength $found] == 1} {
        return [list flop [lindex $found 0]]
    }
    return [list [expr {$ended ? "end" : "none"}] {}]
}

proc run_checks {} {
    global placed_db start_db fault stage target_utilization utilization_tolerance edge_clearance channel halo project

    # routing layers
    set top [setting MAX_ROUTING_LAYER]
    set bottom [setting MIN_ROUTING_LAYER]
    if {$fault eq "layers"} {
        set top M8
    }
    if {$top eq "M7" && $bottom in {M1 M2}} {
        pass "signal routing $bottom to $top"
    } else {
        fail "signal routing is $bottom to $top, planned M1 to M7"
    }

    lassign [starting_utilization $start_db] utilization scan_flops
    if {$fault eq "utilization"} {
        set utilization [expr {$utilization + 5}]
    }
    if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
        pass [format "starting utilization %.2f%% with %d scan flops" $utilization $scan_flops]
    } else {
        fail [format "starting utilization %.2f%%, planned %.1f%% within %.1f" $utilization $target_utilization $utilization_tolerance]
    }
    if {$scan_flops == 0} {
        fail "the floorplan database has no scan flops"
    }

    read_db $placed_db
    source [file join $project flow scan.tcl]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {$fault eq "orientation"} {
        set inst [lindex $macros 0]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    }
    if {$fault eq "edge"} {
        set inst [lindex $macros 0]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {[$core xMin] + 5000}] $y
    }
    if {[llength $macros] != 16} {
        fail "[llength $macros] macros, planned 16"
    }

    # macros: inside the core, flush with an edge or clear of it, halo and keep-out
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        set coords [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        dict set boxes $name $coords
        lassign $coords x0 y0 x1 y1
        lassign $core_box cx0 cy0 cx1 cy1
        set gaps [list [expr {$x0 - $cx0}] [expr {$y0 - $cy0}] [expr {$cx1 - $x1}] [expr {$cy1 - $y1}]]
        set good 1
        foreach gap $gaps {
            # a gap narrower than one row leaves no row without taps
            if {$gap < -1e-6 || ($gap >= 0.27 && $gap < $edge_clearance)} {
                set good 0
            }
        }
        if {!$good} {
            fail "$name lies [join [lmap gap $gaps {format %.2f $gap}] { }] um from the core edges (W S E N), planned flush or $edge_clearance um"
        }
    }
    pass "macro edges checked for [dict size $boxes] macros"

    # pin sides and orientation: every fakeram has its pins on its own west edge
    set facing {
        *u_fifo*u_ram_*      east
        *u_bank_0*           east
        *u_bank_1*           west
        *u_bank_2*           east
        *u_bank_3*           west
        *u_hist_0*           east
        *u_hist_1*           west
        *u_hist_2*           east
        *u_hist_3*           west
        *u_hist_4*           east
        *u_hist_5*           west
        *u_hist_6*           east
        *u_hist_7*           west
        *u_rob*u_ram_*       east
    }
    # channels in front of the pins, less the snap to the site grid
    set channels {
        *u_bank_*            23.9
        *u_hist_*            18.4
    }
    foreach inst $macros {
        set name [$inst getName]
        set want ""
        dict for {pattern side} $facing {
            if {[string match $pattern $name]} {
                set want $side
                break
            }
        }
        set side [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
        if {[$inst getOrient] ni {R0 MY}} {
            fail "$name is oriented [$inst getOrient]"
        } elseif {$want eq ""} {
            fail "$name is not in the macro plan"
        } elseif {$side ne $want} {
            fail "$name faces $side, planned $want"
        } else {
            lassign [dict get $boxes $name] x0 y0 x1 y1
            set pin_x [expr {$side eq "east" ? $x1 : $x0}]
            set clear 1e9
            dict for {other coords} $boxes {
                lassign $coords ox0 oy0 ox1 oy1
                if {$other eq $name || $oy1 <= $y0 || $oy0 >= $y1} {
                    continue
                }
                if {$side eq "east" && $ox0 >= $x1} {
                    set clear [expr {min($clear, $ox0 - $x1)}]
                }
                if {$side eq "west" && $ox1 <= $x0} {
                    set clear [expr {min($clear, $x0 - $ox1)}]
                }
            }
            set planned $channel
            dict for {pattern width} $channels {
                if {[string match $pattern $name]} {
                    set planned $width
                }
            }
            if {$clear < $planned} {
                fail [format "%s has %.2f um in front of its pins, planned %.1f" $name $clear $planned]
            }
        }
    }
    set east_pin_x [um [$die xMax]]
    foreach name [dict keys $boxes] {
        if {[string match *u_rob* $name]} {
            lassign [dict get $boxes $name] x0 y0 x1 y1
            if {$east_pin_x - $x1 < $channel} {
                fail [format "%s is %.2f um from the east pins" $name [expr {$east_pin_x - $x1}]]
            }
        }
    }
    pass "macro orientation and channels checked"

    # keep-out: no standard cell within the halo of a macro. Global placement ignores the
    # halo, so at that stage no row may reach into it, which keeps the detailed placer out.
    if {$stage eq "global"} {
        if {$fault eq "halo"} {
            set row [lindex [$block getRows] 0]
            lassign [lindex [dict values $boxes] 0] x0 y0 x1 y1
            set scale [$block getDbUnitsPerMicron]
            odb::dbRow_create $block halo_fault [$row getSite] [expr {round(($x0 - 1.0) * $scale)}] \
                [expr {round(($y0 + 2.0) * $scale)}] R0 HORIZONTAL 20 [[$row getSite] getWidth]
        }
        set crowded 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set rx0 [um [$box xMin]]
            set ry0 [um [$box yMin]]
            set rx1 [um [$box xMax]]
            set ry1 [um [$box yMax]]
            dict for {name coords} $boxes {
                lassign $coords x0 y0 x1 y1
                if {$rx0 < $x1 + $halo - 0.2 && $rx1 > $x0 - $halo + 0.2 && $ry0 < $y1 + $halo - 0.2 && $ry1 > $y0 - $halo + 0.2} {
                    incr crowded
                    if {$crowded <= 5} {
                        fail "row [$row getName] reaches within the halo of $name"
                    }
                }
            }
        }
        if {$crowded == 0} {
            pass "no row within $halo um of a macro"
        }
    } else {
        if {$fault eq "halo"} {
            lassign [lindex [dict values $boxes] 0] x0 y0 x1 y1
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
                    $inst setLocation [expr {round(($x1 + 0.5) * [$block getDbUnitsPerMicron])}] [expr {round(($y0 + 2.0) * [$block getDbUnitsPerMicron])}]
                    break
                }
            }
        }
        set crowded 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict for {name coords} $boxes {
                lassign $coords x0 y0 x1 y1
                if {$cx > $x0 - $halo + 0.2 && $cx < $x1 + $halo - 0.2 && $cy > $y0 - $halo + 0.2 && $cy < $y1 + $halo - 0.2} {
                    incr crowded
                    if {$crowded <= 5} {
                        fail "[$inst getName] sits within the halo of $name"
                    }
                }
            }
        }
        if {$crowded == 0} {
            pass "no cell within $halo um of a macro"
        }
    }

    # pin sides
    if {$fault eq "pin"} {
        set bterm [$block findBTerm m_axis_tvalid]
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            $pin setPlacementStatus PLACED
            odb::dbBox_destroy [lindex [$pin getBoxes] 0]
            odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] 0 [$box yMin] [$box dx] [expr {[$box yMin] + [$box dy]}]
        }
    }
    set sides {
        west  {clk_rx rx_rst_n rx_data* rx_valid rx_sync}
        east  {m_axis_*}
        south {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp irq clk_core core_rst_n scan_clk scan_en test_mode scan_in* scan_out*}
    }
    set wrong 0
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set want ""
        dict for {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set want $side
                }
            }
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fail "$name has no pin"
            incr wrong
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        incr counted
        if {$want eq ""} {
            fail "$name is not in the pin plan"
            incr wrong
        } elseif {$side ne $want} {
            fail "$name is on the $side edge, planned $want"
            incr wrong
        }
        # clk_core in the opening of the south macro row, clear of every macro above it
        if {$name eq "clk_core"} {
            set middle [expr {([$die xMin] + [$die xMax]) / 2}]
            if {abs($x - $middle) > 0.1 * [$die dx]} {
                fail [format "clk_core is %.1f um from the middle of the south edge" [um [expr {abs($x - $middle)}]]]
            }
            foreach inst $macros {
                set box [$inst getBBox]
                if {[$box yMin] - [$core yMin] < 1000 && $x > [$box xMin] - 2000 && $x < [$box xMax] + 2000} {
                    fail "clk_core lies under [$inst getName]"
                }
            }
        }
        foreach pin $pins {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {![regexp {^M[1-7]$} $layer]} {
                    fail "$name has a pin on $layer"
                }
            }
        }
    }
    if {$wrong == 0} {
        pass "$counted pins on their planned edges"
    }

    # chains: one clock each, from its scan_in to its scan_out, no controller flops
    if {$fault eq "chain"} {
        set core_flop ""
        set rx_flop ""
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            set clock [scan::domain [[$inst findITerm CLK] getNet]]
            if {$clock eq "clk_core" && $core_flop eq ""} {
                set core_flop $inst
            }
            if {$clock eq "clk_rx" && $rx_flop eq ""} {
                set rx_flop $inst
            }
        }
        set net [[$core_flop findITerm SI] getNet]
        [$core_flop findITerm SI] disconnect
        [$rx_flop findITerm SI] disconnect
        [$rx_flop findITerm SI] connect $net
    }
    set on_chain {}
    dict for {clock range} $scan::chains {
        lassign $range first last
        for {set chain $first} {$chain <= $last} {incr chain} {
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set length 0
            set last_flop ""
            set ended 0
            set mixed 0
            for {set step 0} {$step < 100000} {incr step} {
                lassign [chain_next $net "scan_out\[$chain\]"] kind inst
                if {$kind eq "end"} {
                    set ended 1
                    break
                }
                if {$kind eq "none"} {
                    break
                }
                if {$kind eq "flop"} {
                    if {[dict exists $on_chain [$inst getName]]} {
                        fail "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
                        break
                    }
                    dict set on_chain [$inst getName] $chain
                    set flop_clock [scan::domain [[$inst findITerm CLK] getNet]]
                    if {$flop_clock ne $clock} {
                        incr mixed
                        if {$mixed <= 3} {
                            fail "chain $chain ($clock) holds [$inst getName] on $flop_clock"
                        }
                    }
                    if {[scan::excluded $inst]} {
                        fail "chain $chain holds the controller flop [$inst getName]"
                    }
                    incr length
                    set last_flop $inst
                    set net [[$inst findITerm QN] getNet]
                }
                if {$net eq "" || $net eq "NULL"} {
                    break
                }
            }
            if {!$ended} {
                fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
            } elseif {$last_flop ne "" && [scan::first_stage $last_flop]} {
                fail "chain $chain ends on the synchroniser stage [$last_flop getName]"
            } elseif {$length == 0} {
                fail "chain $chain is empty"
            } elseif {$mixed == 0} {
                pass "chain $chain: $length flops on $clock"
            }
        }
    }
    set loose 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
            incr loose
        }
    }
    if {$loose} {
        fail "$loose scan flops are on no chain"
    }

    # supplies: every power and ground pin of every cell and macro on VDD or VSS
    if {$fault eq "supply"} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] eq "POWER"} {
                        $iterm disconnect
                        break
                    }
                }
                break
            }
        }
    }
    set unconnected 0
    set supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr supplies
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                incr unconnected
                if {$unconnected <= 3} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
            }
        }
    }
    if {$supplies == 0} {
        fail "no supply pins found"
    } elseif {$unconnected == 0} {
        pass "$supplies supply pins on VDD and VSS"
    } else {
        fail "$unconnected supply pins unconnected"
    }
}

if {[catch run_checks message]} {
    puts "FAIL the check could not run: $message"
    exit 1
}
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
exit 0
