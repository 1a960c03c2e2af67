set project [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

set failures 0
set database [setting CLOCK_DB [file join $project build flow results 6_final.odb]]
set constraints_dir [setting CLOCK_CONSTRAINTS [file join $project constraints]]
set spef [setting CLOCK_SPEF ""]
set skew_limit [setting CLOCK_SKEW_LIMIT 80]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]

# domain, controller, skew limit in ps (hclk is reported only)
set domains [list clk_core u_occ_core $skew_limit clk_rx u_occ_rx $skew_limit hclk u_occ_hclk none]
set clock_ports {clk_core clk_rx hclk scan_clk}
set limited_insertion {func capture}

# Without CLOCK_MODE the script runs itself once for each mode, side by side, and judges
# the lines they print. A mode that crashes or leaves out a figure fails.
if {![info exists ::env(CLOCK_MODE)]} {
    set modes [setting CLOCK_MODES {func shift capture}]
    set threads [expr {max(1, [setting CLOCK_THREADS 4] / [llength $modes])}]
    set started [clock seconds]
    foreach mode_name $modes {
        set ::env(CLOCK_MODE) $mode_name
        set runs($mode_name) [open "|[info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] 2>@1"]
    }
    unset ::env(CLOCK_MODE)

    set results {}
    set errors {}
    foreach mode_name $modes {
        set text [read $runs($mode_name)]
        set status [catch {close $runs($mode_name)}]
        puts $text
        set reasons [regexp -all -inline -line {^FAIL .*$} $text]
        foreach {domain controller limit} $domains {
            foreach figure {skew insertion} {
                set pattern "^$figure $domain $mode_name \[0-9.\]+ ps (limit \[0-9.\]+ (pass|fail)|no limit)\$"
                set lines [regexp -all -inline -line -- $pattern $text]
                if {[llength $lines] != 3} {
                    lappend errors "FAIL $figure of $domain in $mode_name is missing from its run"
                    continue
                }
                lappend results [lindex $lines 0]
                if {[string match "* fail" [lindex $lines 0]]} {
                    lappend reasons [lindex $lines 0]
                }
            }
        }
        foreach line [regexp -all -inline -line {^FAIL .*$} $text] {
            lappend errors "$line ($mode_name)"
        }
        if {$status && ![llength $reasons]} {
            lappend errors "FAIL $mode_name run ended with an error and no reason"
        }
    }

    puts "summary"
    set over 0
    foreach line $results {
        puts "  $line"
        if {[string match "* fail" $line]} {
            incr over
        }
    }
    foreach line $errors {
        puts $line
    }
    puts "runtime [expr {[clock seconds] - $started}] s for [join $modes {, }] with $threads threads each"
    if {$over || [llength $errors]} {
        puts "clock report: fail, $over figures over their limits and [llength $errors] errors"
        exit 1
    }
    puts "clock report: pass"
    exit 0
}

set mode_name $::env(CLOCK_MODE)
suppress_message STA 1212
suppress_message STA 1521
set started [clock seconds]
puts "mode $mode_name"

# database
if {![file exists $database]} {
    fail "database $database not found"
    exit 1
}
if {[catch {read_db $database} message]} {
    fail "database $database can't be read: $message"
    exit 1
}
set block [ord::get_db_block]

# slow libraries of the kit for the Vt flavours and macros in use
set kit [file join $::env(FLOW_HOME) platforms asap7]
set flavours {}
set masters {}
set macros {}
set macro_masters {}
set clock_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict set masters $name 1
    if {[$master isBlock]} {
        lappend macros [$inst getName]
        dict set macro_masters $name 1
    } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
        dict set flavours $flavour 1
    }
    if {[string match ICG* $name]} {
        lappend clock_gates [$inst getName]
    }
}
set libraries {}
foreach flavour [dict keys $flavours] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain [file join $kit lib NLDM asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]]
        if {[llength $found] != 1} {
            fail "expected one SS library for $group $flavour, found [llength $found]"
            exit 1
        }
        lappend libraries {*}$found
    }
}
foreach name [dict keys $macro_masters] {
    lappend libraries [file join $kit lib NLDM $name.lib]
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "library $library can't be read: $message"
        exit 1
    }
}
foreach name [dict keys $masters] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [sta::find_liberty_cell $name] eq "NULL"} {
        fail "$name has no timing model"
    }
}
if {$failures} {
    exit 1
}
set macro_cells {}
foreach name $macros {
    dict set macro_cells [get_full_name [get_cells $name]] 1
}

# fault for measure-test, which cuts the input of the last clock buffer met on the
# clk_core tree that drives flops
if {[setting CLOCK_BREAK ""] eq "cut"} {
    set nets [list [[[$block findInst u_occ_core.u_mux.u_or] findITerm Y] getNet]]
    set cut ""
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                lappend nets [$output getNet]
                foreach load [[$output getNet] getITerms] {
                    if {[$load isClocked]} {
                        set cut $iterm
                    }
                }
            }
        }
    }
    if {$cut eq ""} {
        fail "no clock buffer on the clk_core tree to cut"
        exit 1
    }
    puts "cut: [[$cut getInst] getName]/[[$cut getMTerm] getName] from [[$cut getNet] getName]"
    $cut disconnect
}

# parasitics
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "parasitics $spef not found"
        exit 1
    }
    if {[catch {read_spef $spef} message]} {
        fail "parasitics $spef can't be read: $message"
        exit 1
    }
    puts "parasitics from $spef"
} else {
    source [file join $kit setRC.tcl]
    # clock wires as the tree was built, on M5 rather than the platform's average layer
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]
    estimate_parasitics -placement
    puts "parasitics estimated from placement, clock wires on [setting CLOCK_WIRE_LAYER M5]"
}

# constraints of the mode
set sdc_file [file join $constraints_dir $mode_name.sdc]
if {![file exists $sdc_file]} {
    fail "constraints $sdc_file not found"
    exit 1
}
if {[catch {read_sdc $sdc_file} message]} {
    fail "constraints $sdc_file failed to load: $message"
    exit 1
}
foreach clock [all_clocks] {
    if {[llength [$clock sources]] == 0} {
        fail "clock [get_name $clock] of $sdc_file has no source"
    }
}
foreach port $clock_ports {
    if {$port eq "scan_clk" && $mode_name eq "func"} {
        continue
    }
    if {[sta::find_clock $port] eq "NULL"} {
        fail "$sdc_file defines no clock $port"
    }
}
if {$failures} {
    exit 1
}
set_propagated_clock [all_clocks]

# OpenSTA drops the rising edge through an ICG whose enable or test enable is held at 1,
# because the kit's conditional arcs for that state are fall only and they disable the
# default arc. Such pins get a rising case instead, so the open gate passes both edges.
set opened {}
foreach gate $clock_gates {
    foreach pin_name {ENA SE} {
        set pin [sta::find_pin $gate/$pin_name]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            set_case_analysis rising $pin
            lappend opened [get_full_name $pin]
        }
    }
}
puts "clock gates held open, given a rising case: [llength $opened]"
foreach name $opened {
    puts "  $name"
}

# sinks and clock gates of each tree, found through buffers and inverters
proc leaf_pins {net} {
    set found {}
    foreach pin [get_pins -of_objects $net] {
        if {[$pin is_load]} {
            lappend found $pin
        }
    }
    return $found
}

proc output_nets {inst} {
    set found {}
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver] && [$pin net] ne "NULL"} {
            lappend found [$pin net]
        }
    }
    $pins finish
    return $found
}

# sinks, clock gates and other loads below a net, stopping at the gates if asked
proc walk {start {stop_at_gates 0}} {
    set sinks {}
    set gates {}
    set others {}
    set nets [list $start]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [leaf_pins $net] {
            set inst [$pin instance]
            set cell [$inst liberty_cell]
            set port [$pin liberty_port]
            if {$cell eq "NULL"} {
                lappend others $pin
            } elseif {[$cell is_buffer] || [$cell is_inverter]} {
                lappend nets {*}[output_nets $inst]
            } elseif {[string match ICG* [get_name $cell]] && [get_name $port] eq "CLK"} {
                lappend gates $pin
                if {!$stop_at_gates} {
                    lappend nets {*}[output_nets $inst]
                }
            } elseif {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
                lappend sinks $pin
            } else {
                lappend others $pin
            }
        }
    }
    return [list $sinks $gates $others]
}

set owner {}
foreach {domain controller limit} $domains {
    set start [sta::find_pin $controller.u_mux.u_or/Y]
    if {$start eq "NULL" || [$start net] eq "NULL"} {
        fail "$controller.u_mux.u_or/Y not found"
        exit 1
    }
    lassign [walk [$start net]] tree_sinks($domain) tree_gates($domain) tree_others($domain)
    foreach pin $tree_sinks($domain) {
        dict lappend owner $pin $domain
    }
}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port not found"
        exit 1
    }
    lassign [walk [sta::find_net [[$bterm getNet] getName]] 1] port_sinks($port) port_gates($port) port_others($port)
    foreach pin $port_sinks($port) {
        dict lappend owner $pin "$port port"
    }
}

# every register and macro clock pin must hang on one of these trees
set expected [sta::all_registers -clock_pins]
foreach name [dict keys $macro_cells] {
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        if {[get_property $pin is_clock]} {
            lappend expected $pin
        }
    }
}
set expected [lsort -unique $expected]
set stray {}
foreach pin $expected {
    if {![dict exists $owner $pin]} {
        lappend stray [get_full_name $pin]
    }
}
if {[llength $stray]} {
    fail "[llength $stray] sequential clock pins on no clock tree, first [lrange [lsort $stray] 0 4]"
}
dict for {pin owners} $owner {
    if {[llength $owners] > 1} {
        fail "[get_full_name $pin] is on several trees: $owners"
    }
}

# active edge of a sink, from its clock-to-output arcs and timing checks
proc active_edge {pin} {
    set key "[get_name [[$pin instance] liberty_cell]]/[get_name [$pin liberty_port]]"
    if {[info exists ::edge_of($key)]} {
        return $::edge_of($key)
    }
    set active ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {$active eq "" && [$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    set ::edge_of($key) $active
    return $active
}

# early and late latency of each clock at the pin on the given edge, from the clock's
# edge at its port
proc latencies {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> clock mark kind]} {
                continue
            }
            if {$kind ne "prop"} {
                set ::ideal_paths 1
            }
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
            if {![dict exists $found $clock]} {
                dict set found $clock [list $time $time]
            }
            lassign [dict get $found $clock] early late
            if {$side eq "min"} {
                set early [expr {min($early, $time)}]
            } else {
                set late [expr {max($late, $time)}]
            }
            dict set found $clock [list $early $late]
        }
        $paths finish
    }
    return $found
}

proc figure {name domain mode_name seconds limit} {
    set value [ps $seconds]
    if {$limit eq "none"} {
        puts "$name $domain $mode_name $value ps no limit"
    } elseif {$value <= $limit} {
        puts "$name $domain $mode_name $value ps limit $limit pass"
    } else {
        puts "$name $domain $mode_name $value ps limit $limit fail"
        incr ::failures
    }
}

set ideal_paths 0
sta::find_timing

foreach {domain controller limit} $domains {
    set sinks $tree_sinks($domain)
    puts ""
    if {[llength $sinks] == 0} {
        fail "$domain has no sinks behind $controller"
        continue
    }
    set macro_pins 0
    set by_clock {}
    foreach pin $sinks {
        if {[dict exists $macro_cells [get_full_name [$pin instance]]]} {
            incr macro_pins
        }
        set edge [active_edge $pin]
        if {$edge eq ""} {
            fail "[get_full_name $pin] has no active clock edge"
            continue
        }
        dict for {clock times} [latencies $pin $edge] {
            dict lappend by_clock $clock [list {*}$times $pin]
        }
    }

    # the clock that reaches most sinks is the domain's clock in this mode
    set clock ""
    set reached 0
    dict for {name rows} $by_clock {
        if {[llength $rows] > $reached} {
            set clock $name
            set reached [llength $rows]
        }
    }
    puts "$domain: [llength $sinks] sinks behind $controller ([expr {[llength $sinks] - $macro_pins}] flops, $macro_pins macro clock pins), [llength $tree_gates($domain)] clock gates listed apart"
    dict for {name rows} $by_clock {
        if {$name ne $clock} {
            puts "  $name also reaches [llength $rows] sinks on their active edge"
        }
    }
    if {$clock eq ""} {
        fail "no clock reaches the sinks of $domain in $mode_name"
        continue
    }
    if {$reached < [llength $sinks]} {
        fail "[expr {[llength $sinks] - $reached}] sinks of $domain get no $clock edge in $mode_name"
    }
    set rows [lsort -real -index 1 [dict get $by_clock $clock]]
    lassign [lindex $rows 0] - earliest first_pin
    lassign [lindex $rows end] - latest last_pin
    set early_times [lmap row $rows {lindex $row 0}]
    set earliest_early [tcl::mathfunc::min {*}$early_times]
    set spread_early [expr {[tcl::mathfunc::max {*}$early_times] - $earliest_early}]
    puts "  clock $clock, late arrivals"
    puts "  latest   [ps $latest] ps  [get_full_name $last_pin]"
    puts "  earliest [ps $earliest] ps  [get_full_name $first_pin]"
    puts "  spread of early arrivals [ps $spread_early] ps"
    puts "  latest late less earliest early arrival [ps [expr {$latest - $earliest_early}]] ps, derates included"
    foreach pin $tree_gates($domain) {
        set times [latencies $pin rise]
        if {[dict exists $times $clock]} {
            puts "  gate [ps [lindex [dict get $times $clock] 1]] ps  [get_full_name $pin]"
        } else {
            puts "  gate, no $clock edge  [get_full_name $pin]"
        }
    }
    if {[llength $tree_others($domain)]} {
        puts "  [llength $tree_others($domain)] other loads, first [get_full_name [lindex $tree_others($domain) 0]]"
    }

    figure skew $domain $mode_name [expr {$latest - $earliest}] $limit
    figure insertion $domain $mode_name $latest [expr {$mode_name in $limited_insertion ? $insertion_limit : "none"}]
}

# controllers' own flops, on the clock ports ahead of the controllers
puts ""
foreach port $clock_ports {
    set times {}
    foreach pin $port_sinks($port) {
        set edge [active_edge $pin]
        if {$edge ne "" && [dict exists [latencies $pin $edge] $port]} {
            lappend times [lindex [dict get [latencies $pin $edge] $port] 1]
        }
    }
    if {[llength $times]} {
        puts "$port port: [llength $port_sinks($port)] flops ahead of the controllers, late arrival [ps [tcl::mathfunc::min {*}$times]] to [ps [tcl::mathfunc::max {*}$times]] ps"
    } else {
        puts "$port port: [llength $port_sinks($port)] flops ahead of the controllers, no $port edge"
    }
}

if {$ideal_paths} {
    fail "ideal clock arrivals found after set_propagated_clock"
}
puts "runtime $mode_name [expr {[clock seconds] - $started}] s"
if {$failures} {
    exit 1
}
