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

set database [setting SE_COUNT_DB [file join $project build flow placed.odb]]
set chains [setting SE_COUNT_CHAINS [file join $project build flow results scan_chains.txt]]
foreach file [list $database $chains] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# scan flops of the chain description
set described 0
set number 0
set handle [open $chains]
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^(#.*)?$} $line] || [regexp {^chain [0-9]+ \S+ \S+ \S+ [0-9]+$} $line] || [regexp {^order [0-9]+$} $line]} {
        continue
    }
    if {![regexp {^  [0-9]+ (true|inverted) \S+$} $line]} {
        fail "$chains line $number not understood: $line"
    }
    incr described
}
close $handle
if {$described == 0} {
    fail "no scan flop in $chains"
}

# slow libraries and the database
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain [file join $kit asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]]
        if {[llength $found] != 1} {
            fail "expected one SS library for $group ${flavour}VT, found [llength $found]"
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

# the scan enable pins as the capture constraints select them
set enables [get_pins -of_objects [all_registers -edge_triggered] -filter {direction == input && name == SE}]
set masters {}
foreach pin $enables {
    dict incr masters [get_property [get_cells -of_objects $pin] ref_name]
}
puts "scan flops in $chains: $described"
puts "SE pins selected in $database: [llength $enables] ([join [lmap {master count} $masters {list $count $master}] {, }])"
if {[llength $enables] != $described} {
    fail "[llength $enables] SE pins selected against $described scan flops in the chains"
}
puts "scan enable count: pass"
