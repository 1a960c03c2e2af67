set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# port names that match any of the patterns
proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# extent of the macros of a master, in um
proc macro_span {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set low {}
    set high {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set box [$inst getBBox]
        lappend low [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        lappend high [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    return [list \
        [tcl::mathfunc::min {*}[lmap point $low {lindex $point 0}]] \
        [tcl::mathfunc::min {*}[lmap point $low {lindex $point 1}]] \
        [tcl::mathfunc::max {*}[lmap point $high {lindex $point 0}]] \
        [tcl::mathfunc::max {*}[lmap point $high {lindex $point 1}]]]
}

# Core clock in the opening of the south macro row nearest the middle of the edge, so
# that its net reaches the controller in the band above without crossing a macro.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set south_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] - [$core yMin] < $dbu} {
        lappend south_macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set south_macros [lsort -real -index 0 $south_macros]
set clock_x {}
foreach left [lrange $south_macros 0 end-1] right [lrange $south_macros 1 end] {
    set x0 [lindex $left 1]
    set x1 [lindex $right 0]
    if {$x1 - $x0 < 10.0} {
        continue
    }
    set x [expr {($x0 + $x1) / 2}]
    if {$clock_x eq "" || abs($x - $die_width / 2) < abs($clock_x - $die_width / 2)} {
        set clock_x $x
    }
}
if {$clock_x eq ""} {
    utl::error FLW 940 "no opening in the south macro row for clk_core"
}
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location [list $clock_x 0] \
    -pin_size {0.024 0.48} -force_to_die_boundary

# ingress on the west, split around the FIFO macros that sit flush with that edge
lassign [macro_span fakeregfile_128x64] fifo_x0 fifo_y0 fifo_x1 fifo_y1
set margin 4.0
set low_bits {}
set high_bits {}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend [expr {$bit < 64 ? "low_bits" : "high_bits"}] "rx_data\[$bit\]"
}
set_io_pin_constraint -pin_names [concat [ports {clk_rx rx_rst_n rx_valid rx_sync}] $low_bits] \
    -region left:0-[expr {$fifo_y0 - $margin}]
set_io_pin_constraint -pin_names $high_bits -region left:[expr {$fifo_y1 + $margin}]-$die_height

# egress on the east
set_io_pin_constraint -pin_names [ports {m_axis_*}] -region right:*

# AHB, clocks, resets and test on the south, west of the store's south row
set south [ports {h* irq core_rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region bottom:0-[expr {[lindex $south_macros 0 0] - $margin}]
