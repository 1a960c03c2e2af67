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

set database [setting CAPTURE_DB [file join $project build flow results 6_final.odb]]
set spef [setting CAPTURE_SPEF ""]
set chains [setting CAPTURE_CHAINS [file join $project build flow results scan_chains.txt]]
set corner [setting CAPTURE_CORNER SS]
if {$corner ni {SS FF}} {
    fail "CAPTURE_CORNER is $corner, not SS or FF"
}
foreach file [list $database $chains] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$spef ne "" && ![file readable $spef]} {
    fail "cannot read $spef"
}

# scan flops of the chain description
set described 0
set handle [open $chains]
while {[gets $handle line] >= 0} {
    if {[regexp {^  [0-9]+ (true|inverted) \S+$} $line]} {
        incr described
    }
}
close $handle
if {$described == 0} {
    fail "no scan flop in $chains"
}

# Libraries of the corner, one corner a session. The kit holds two FF issues of the SIMPLE
# group, and the platform reads the earlier one, as here.
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain [file join $kit asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]]]
        if {[llength $found] == 0} {
            fail "no $corner library for $group ${flavour}VT"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty [file join $kit $macro.lib]
}
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]

# fault for the report's own test: one scan flop's enable leaves scan_en
if {[setting CAPTURE_BREAK ""] eq "enable"} {
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SE]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin ne "NULL"} {
            $pin disconnect
            puts "cut: [$inst getName]/SE"
            break
        }
    }
}

# capture constraints on the built trees
suppress_message STA 1212
set ::clock_tree_built 1
source [file join $project constraints capture.sdc]
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    estimate_parasitics -placement
}

proc worst {paths} {
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# each controller's functional gate enable, at its own clock's period
set failures 0
foreach controller {u_occ_core u_occ_rx u_occ_hclk} {
    set pin [get_pins $controller.u_func_gate.u_icg/ENA]
    foreach {side label} {max setup min hold} {
        set slack [worst [find_timing_paths -path_delay $side -to $pin -group_path_count 1]]
        if {$slack eq ""} {
            puts "FAIL no $label path to $controller.u_func_gate.u_icg/ENA"
            incr failures
            continue
        }
        set verdict [expr {$slack >= 0 ? "pass" : "fail"}]
        puts [format "gate %s %s %s %.1f ps %s" $controller $label $corner $slack $verdict]
        if {$slack < 0} {
            incr failures
        }
    }
}

# scan_en to every scan flop's enable
set enables [get_pins -of_objects [all_registers -edge_triggered] -filter {direction == input && name == SE}]
set paths [find_timing_paths -path_delay max -from [get_ports scan_en] -to $enables \
    -group_path_count [expr {2 * $described}] -endpoint_path_count 1 -unique_paths_to_endpoint]
set reached [llength $paths]
set slack [worst $paths]
if {$reached != $described} {
    puts "FAIL scan_en reaches $reached scan enables with a bound, the chains hold $described flops"
    incr failures
}
if {$slack eq ""} {
    puts "FAIL no bounded path from scan_en"
    incr failures
} else {
    set verdict [expr {$slack >= 0 ? "pass" : "fail"}]
    puts [format "scan_en %s %d of %d enables, worst %.1f ps %s" $corner $reached $described $slack $verdict]
    if {$slack < 0} {
        incr failures
    }
}

if {$failures} {
    puts "capture report: fail, $failures"
    exit 1
}
puts "capture report: pass"
