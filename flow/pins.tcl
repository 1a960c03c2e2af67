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

# core clock at the middle of the south edge, below the spine's central channel
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2}] 0] \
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

# AHB, clocks, resets and test on the south, clear of the reorder buffer flush with that edge
lassign [macro_span fakeram_256x128] rob_x0
set south [ports {h* irq core_rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region bottom:0-[expr {$rob_x0 - $margin}]
