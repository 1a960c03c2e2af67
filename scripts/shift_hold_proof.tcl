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

set database [setting PROOF_DB [file join $project build flow results 6_final.odb]]
set chains [setting PROOF_CHAINS [file join $project build flow results scan_chains.txt]]
foreach file [list $database $chains] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# scan flops of the chain description; the controllers' count registers run on scan_clk
# alone, so the exception between domains does not name them
set described 0
set counts {}
set handle [open $chains]
while {[gets $handle line] >= 0} {
    if {[regexp {^  [0-9]+ (true|inverted) (u_occ_[a-z]+\.pulse_count\S+)$} $line -> polarity name]} {
        lappend counts $name
    } elseif {[regexp {^  [0-9]+ (true|inverted) \S+$} $line]} {
        incr described
    }
}
close $handle
if {$described == 0} {
    fail "no scan flop in $chains"
}

# slow libraries, which give the cells' functions
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain [file join $kit asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]]]
        if {[llength $found] == 0} {
            fail "no SS library for $group ${flavour}VT"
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

# fault for the proof's own test: one scan flop's enable leaves scan_en
if {[setting PROOF_BREAK ""] eq "enable"} {
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SE]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin ne "NULL"} {
            $pin disconnect
            puts "cut: [$inst getName]/SE"
            break
        }
    }
}

# The shift constraints declare hold false on the D inputs of scan flops between domains.
# A scan flop loads SI while SE is 1, so that exception is exact if the mode's own case
# analysis holds SE at 1 on every flop that the exception names.
suppress_message STA 1212
set ::clock_tree_built 1
source [file join $project constraints shift.sdc]

set named 0
set open {}
foreach controller {u_occ_core u_occ_rx u_occ_hclk} {
    if {![info exists scan_flops($controller)]} {
        fail "the shift constraints keep no scan flops of $controller"
    }
    foreach cell $scan_flops($controller) {
        incr named
        set pin [get_pins -quiet [get_full_name $cell]/SE]
        if {$pin eq ""} {
            lappend open "[get_full_name $cell] has no SE"
        } elseif {[sta::pin_sim_logic_value $pin] ne "1"} {
            lappend open "[get_full_name $pin] at [sta::pin_sim_logic_value $pin]"
        }
    }
}
foreach name $counts {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/SE"]
    if {$pin eq ""} {
        lappend open "count register $name has no SE"
    } elseif {[sta::pin_sim_logic_value $pin] ne "1"} {
        lappend open "[get_full_name $pin] at [sta::pin_sim_logic_value $pin]"
    }
}
if {$named != $described} {
    fail "the exception names $named scan flops, the chains hold $described"
}
if {[llength $open]} {
    puts "FAIL [llength $open] of $named scan flops not held on SI in shift: [lrange $open 0 9]"
    exit 1
}
puts "shift hold proof: pass, SE at 1 on $named of $described scan flops and on [llength $counts] count registers"
