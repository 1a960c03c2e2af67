# Placed timing at the slow corner, with scan flops, clock gates, derates and uncertainty.
#
#   openroad -exit scripts/report_timing.tcl
#
# The flow's own constraints are used: OpenSTA passes no clock edge through a gate whose
# enable is held at 1, so the functional mode file leaves the registers untimed here.

set project [file dirname [file dirname [file normalize [info script]]]]
set results [file join $project build flow results]
set database [expr {[info exists ::env(TIMING_DB)] ? $::env(TIMING_DB) : [file join $results 3_place.odb]}]
set kit [file join $::env(FLOW_HOME) platforms asap7]

foreach vt {L R SL} {
    foreach library [glob [file join $kit lib NLDM asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty [file join $kit lib NLDM $macro.lib]
}
read_db $database
set ::env(CONSTRAINTS_DIR) [file join $project constraints]
read_sdc [file join $project constraints flow.sdc]
# functional paths only: the scan enable has its own bound
set_case_analysis 0 [get_ports scan_en]
source [file join $kit setRC.tcl]
estimate_parasitics -placement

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
puts "\nworst setup path"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
puts "\nworst hold path"
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
