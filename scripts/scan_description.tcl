set project [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set database [setting SCAN_DB [file join $project build flow results 6_final.odb]]
set chains [setting SCAN_CHAINS [file join $project build flow results scan_chains.txt]]
set output [setting SCAN_OUTPUT [file join $project build flow handoff scan_chains.txt]]
file delete -force $output
foreach file [list $database $chains] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# chains as the flow stitched them
set number 0
set handle [open $chains]
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^(#.*)?$} $line]} {
        continue
    }
    if {[regexp {^chain ([0-9]+) (\S+) (\S+) (\S+) ([0-9]+)$} $line -> chain clock scan_in scan_out length]} {
        set stitched($chain) [list $clock $scan_in $scan_out $length]
        set stitched_order($chain) {}
    } elseif {[regexp {^order ([0-9]+)$} $line -> current]} {
        if {![info exists stitched($current)]} {
            fail "$chains line $number: order of chain $current, which has no chain line"
        }
    } elseif {[regexp {^  ([0-9]+) (true|inverted) (\S+)$} $line -> position polarity name]} {
        if {![info exists current] || $position != [llength $stitched_order($current)]} {
            fail "$chains line $number: flop $position out of order"
        }
        lappend stitched_order($current) $name
    } else {
        fail "$chains line $number not understood: $line"
    }
}
close $handle
if {![array size stitched]} {
    fail "no chain in $chains"
}

if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]

# buffers and inverters that a chain or a clock tree may pass through, with their inversion
proc stage_inversion {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return 0
    }
    if {[regexp {^INV} $master]} {
        return 1
    }
    return ""
}

proc single_pins {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return [list $inputs $outputs]
}

# The controller whose clock mux drives a net, or the port that drives it, found back
# through buffers, inverters and clock gates (their CLK input). Kept for each net.
proc clock_source {net} {
    global sources
    set name [$net getName]
    if {[info exists sources($name)]} {
        return $sources($name)
    }
    set sources($name) ""
    set found ""
    foreach bterm [$net getBTerms] {
        set found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {$found ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set name_of_driver [plain [$driver getName]]
        if {[regexp {^(u_occ_[a-z]+)\.u_mux\.} $name_of_driver -> controller]} {
            set found [list controller $controller]
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            set found [clock_source [[$driver findITerm CLK] getNet]]
        } elseif {[stage_inversion $driver] ne ""} {
            set found [clock_source [[lindex [single_pins $driver] 0 0] getNet]]
        }
    }
    set sources($name) $found
    return $found
}

# a controller's domain is the port behind its functional gate
proc controller_domain {controller} {
    set gate [[ord::get_db_block] findInst $controller.u_func_gate.u_icg]
    if {$gate eq "NULL"} {
        fail "$controller has no functional clock gate $controller.u_func_gate.u_icg"
    }
    lassign [clock_source [[$gate findITerm CLK] getNet]] kind port
    if {$kind ne "port"} {
        fail "the functional clock of $controller comes from no port"
    }
    return $port
}

proc flop_domain {inst} {
    lassign [clock_source [[$inst findITerm CLK] getNet]] kind name
    if {$kind eq "controller"} {
        return [list [controller_domain $name] $name]
    }
    if {$kind eq "port"} {
        return [list $name -]
    }
    fail "[plain [$inst getName]] has a clock from neither a controller nor a port"
}

# The scan input or scan_out port that a net reaches through buffers and inverters, with
# the inversions on the way. A chain net also feeds functional logic, which is left out.
proc chain_successor {net parity} {
    set found {}
    set queue [list [list $net $parity]]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
                continue
            }
            set inversion [stage_inversion $inst]
            if {$inversion eq ""} {
                continue
            }
            foreach out [lindex [single_pins $inst] 1] {
                lappend queue [list [$out getNet] [expr {($parity + $inversion) % 2}]]
            }
        }
    }
    return $found
}

# each chain traced from its scan input in the final database
set description {}
foreach chain [lsort -integer [array names stitched]] {
    lassign $stitched($chain) clock scan_in scan_out length
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain: port $scan_in is missing or unconnected in $database"
    }
    set net [$bterm getNet]
    set parity 0
    set flops {}
    set domains {}
    while 1 {
        set next [chain_successor $net $parity]
        if {[llength $next] != 1} {
            fail "chain $chain: [llength $next] scan inputs or ports follow flop [llength $flops] in place of one"
        }
        lassign [lindex $next 0] kind object parity
        if {$kind eq "port"} {
            if {$object ne $scan_out} {
                fail "chain $chain ends at $object in place of $scan_out"
            }
            break
        }
        set name [plain [$object getName]]
        if {[info exists holder($name)]} {
            fail "$name is on chain $chain and on chain [lindex $holder($name) 0]"
        }
        set holder($name) [list $chain [llength $flops] [expr {$parity ? "inverted" : "true"}]]
        lappend flops [list $name [expr {$parity ? "inverted" : "true"}]]
        # a count register runs on scan_clk alone and belongs to no functional domain
        if {![regexp {^u_occ_[a-z]+\.pulse_count\[} $name]} {
            dict set domains [flop_domain $object] 1
        }
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain: $name has no QN net"
        }
        set parity [expr {1 - $parity}]
    }

    # the database against the flow's description
    if {[dict size $domains] != 1} {
        fail "chain $chain mixes domains: [join [dict keys $domains] {, }]"
    }
    lassign [lindex [dict keys $domains] 0] domain controller
    if {$domain ne $clock} {
        fail "chain $chain is on $domain in the database and on $clock in $chains"
    }
    if {[llength $flops] != $length || [llength $stitched_order($chain)] != $length} {
        fail "chain $chain has [llength $flops] flops in the database, $length and [llength $stitched_order($chain)] in $chains"
    }
    set position 0
    foreach flop $flops stitched_name $stitched_order($chain) {
        if {[lindex $flop 0] ne $stitched_name} {
            fail "chain $chain position $position is [lindex $flop 0] in the database and $stitched_name in $chains"
        }
        incr position
    }
    lappend description [list $chain $domain $controller $scan_in $scan_out $length \
        [expr {$parity ? "inverted" : "true"}] $flops]
}

# every scan flop must be on a chain
set unchained {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![info exists holder([plain [$inst getName]])]} {
        lappend unchained [plain [$inst getName]]
    }
}
if {[llength $unchained]} {
    fail "[llength $unchained] scan flops are on no chain, the first [lindex $unchained 0]"
}

# pulse count registers of the controllers
set counts {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_occ_[a-z]+)\.pulse_count\[([0-9]+)\]} [plain [$inst getName]] -> controller bit]} {
        lappend counts [list $controller $bit [plain [$inst getName]] $inst]
    }
}
if {![llength $counts]} {
    fail "no controller pulse count register (u_occ_*.pulse_count) in $database"
}
set counts [lsort -index 0 [lsort -integer -index 1 $counts]]
foreach count $counts {
    if {![info exists holder([lindex $count 2])]} {
        fail "count register [lindex $count 2] is on no chain"
    }
}

# the description
file mkdir [file dirname $output]
set handle [open $output w]
puts $handle "# [file tail $database]"
puts $handle "# position 0 is the flop next to scan_in; a flop holds the bit shifted in (true) or its inverse (inverted)"
puts $handle ""
puts $handle [format "%-6s %-9s %-11s %-13s %-13s %-7s %s" chain domain controller scan_in scan_out length scan_out_polarity]
foreach chain $description {
    lassign $chain index domain controller scan_in scan_out length polarity
    puts $handle [format "%-6s %-9s %-11s %-13s %-13s %-7s %s" $index $domain $controller $scan_in $scan_out $length $polarity]
}
puts $handle ""
puts $handle [format "%-11s %-9s %-4s %-38s %-9s %-6s %-9s %s" controller domain bit flop clock chain position polarity]
foreach count $counts {
    lassign $count controller bit name inst
    set clock [lindex [flop_domain $inst] 0]
    lassign $holder($name) chain position polarity
    puts $handle [format "%-11s %-9s %-4s %-38s %-9s %-6s %-9s %s" $controller [controller_domain $controller] \
        $bit $name $clock $chain $position $polarity]
}
foreach chain $description {
    lassign $chain index domain controller scan_in scan_out length polarity flops
    puts $handle ""
    puts $handle "order $index"
    set position 0
    foreach flop $flops {
        puts $handle "  $position [lindex $flop 1] [lindex $flop 0]"
        incr position
    }
}
close $handle

set total 0
foreach chain $description {
    incr total [lindex $chain 5]
}
puts "scan description: [llength $description] chains, $total flops, traced in $database, written to $output"
