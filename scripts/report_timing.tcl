# Timing at the slow corner (or TIMING_CORNER=FF), with scan flops, clock gates, derates
# and uncertainty. The placed database is timed with ideal clocks and placement
# parasitics, a database with TIMING_SPEF with its built trees and those parasitics.
#
#   openroad -exit scripts/report_timing.tcl
#
# The flow's own constraints are used: OpenSTA passes no clock edge through a gate whose
# enable is held at 1, so the functional mode file leaves the registers untimed here.

set project [file dirname [file dirname [file normalize [info script]]]]
set results [file join $project build flow results]
set database [expr {[info exists ::env(TIMING_DB)] ? $::env(TIMING_DB) : [file join $results 3_place.odb]}]
set kit [file join $::env(FLOW_HOME) platforms asap7]

set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
foreach vt {L R SL} {
    set libraries [glob -nocomplain [file join $kit lib NLDM asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]]
    if {[llength $libraries] == 0} {
        error "no $vt libraries at corner $corner"
    }
    foreach library $libraries {
        read_liberty $library
    }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty [file join $kit lib NLDM $macro.lib]
}
read_db $database
set ::env(CONSTRAINTS_DIR) [file join $project constraints]
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc [file join $project constraints flow.sdc]
# functional paths only: the scan enable has its own bound
set_case_analysis 0 [get_ports scan_en]
if {$spef ne ""} {
    source [file join $project constraints flow_tree.sdc]
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    source [file join $kit setRC.tcl]
    estimate_parasitics -placement
}

report_tns
report_wns

# failing endpoints by register, worst first
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    regsub {\$.*} $endpoint {} register
    regsub {\[[0-9]+\]$} $register {} register
    set slack [get_property $path slack]
    if {![dict exists $groups $register]} {
        dict set groups $register [list $slack 0 [get_full_name [get_property $path startpoint]]]
    }
    lassign [dict get $groups $register] worst count start
    if {$slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
    }
    dict set groups $register [list $worst [incr count] $start]
}
puts "\nfailing endpoints by register: worst slack, count, register, start of the worst path"
set rows {}
dict for {register row} $groups {
    lappend rows [list {*}$row $register]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
    lassign $row worst count start register
    puts [format "%8.1f %6d  %s  <- %s" $worst $count $register $start]
}
foreach clock {clk_core clk_rx hclk scan_clk} {
    puts "\nworst setup paths to $clock"
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 5 -format end
}
# address and enables of the RAM macros, the context store's fed from the header register alone
set macro_pins {}
foreach pattern {addr_in* ce_in we_in} {
    lappend macro_pins {*}[get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ fakeram*}] -filter "name =~ $pattern"]
}
if {[llength $macro_pins] == 0} {
    error "no macro address or enable pins found"
}
puts "\nmacro address and enable pins: [llength $macro_pins]"
report_checks -path_delay max -to $macro_pins -format end -group_path_count 3
report_checks -path_delay min -to $macro_pins -format end -group_path_count 3

puts "\nworst setup path"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
puts "\nworst hold path"
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
