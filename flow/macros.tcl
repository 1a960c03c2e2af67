set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# the one macro of this master whose instance name matches
proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "[llength $found] macros of $master match $pattern"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] / double([[$master getLib] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
    set master [$inst getMaster]
    return [expr {[$master getHeight] / double([[$master getLib] getDbUnitsPerMicron])}]
}

# Place a macro with its lower left corner at x y from the core's origin, snapped to the
# sites and rows, and fix it. Every fakeram has all its pins on its west edge, so MY
# turns them to face east.
proc put_macro {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x [expr {[$core xMin] / double($dbu) + round($x / 0.054) * 0.054}]
    set y [expr {[$core yMin] / double($dbu) + round($y / 0.27) * 0.27}]
    # pins go on M4 tracks, which can lift a macro flush with the north edge out of the core
    set top [expr {[$core yMax] / double($dbu) - [macro_height $inst]}]
    if {$y > $top} {
        set y [expr {$top - 0.048}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# crossing FIFO, flush with the west edge beside the ingress pins, read side facing east
set fifo_low [find_macro *u_fifo*u_ram_lo*u_macro fakeregfile_128x64]
set fifo_high [find_macro *u_fifo*u_ram_hi*u_macro fakeregfile_128x64]
# place_macro puts the pins on tracks, which can move a macro by a fraction of a row, so
# stacked macros keep a small gap
set stack_gap 1.08
set fifo_y [expr {($core_height - [macro_height $fifo_low] - [macro_height $fifo_high] - $stack_gap) / 2}]
put_macro $fifo_low 0 $fifo_y MY
put_macro $fifo_high 0 [expr {$fifo_y + [macro_height $fifo_low] + $stack_gap}] MY

# Context store spine, four columns in the middle of the core. The outer columns hold the
# state banks and face the lanes on either side. The inner ones hold the history store and
# face each other across a central channel for the fetch mux and the hold buffers.
set channel 30.0
set back 2.0
set bank_width [macro_width [find_macro *u_bank_0*u_macro fakeram7_64x256]]
set history_width [macro_width [find_macro *u_hist_0*u_macro fakeram_256x64]]
set spine_width [expr {2 * $bank_width + 2 * $back + 2 * $history_width + $channel}]
set spine_x [expr {($core_width - $spine_width) / 2}]

set columns [list \
    [list $spine_x R0 west {*u_bank_0*u_macro *u_hist_0*u_macro *u_bank_1*u_macro}] \
    [list [expr {$spine_x + $bank_width + $back}] MY east {*u_hist_1*u_macro *u_hist_2*u_macro *u_hist_3*u_macro}] \
    [list [expr {$spine_x + $bank_width + $back + $history_width + $channel}] R0 west {*u_hist_4*u_macro *u_hist_5*u_macro *u_hist_6*u_macro}] \
    [list [expr {$spine_x + $spine_width - $bank_width}] MY east {*u_bank_2*u_macro *u_hist_7*u_macro *u_bank_3*u_macro}]]

foreach column $columns {
    lassign $column x orientation facing patterns
    set insts {}
    set height 0.0
    foreach pattern $patterns {
        set inst [find_macro $pattern [expr {[string match *bank* $pattern] ? "fakeram7_64x256" : "fakeram_256x64"}]]
        lappend insts $inst
        set height [expr {$height + [macro_height $inst] + $stack_gap}]
    }
    # narrower macros line up on the pin edge of their column
    set column_width [tcl::mathfunc::max {*}[lmap inst $insts {macro_width $inst}]]
    set y [expr {($core_height - $height + $stack_gap) / 2}]
    foreach inst $insts {
        set offset [expr {$facing eq "east" ? $column_width - [macro_width $inst] : 0}]
        put_macro $inst [expr {$x + $offset}] $y $orientation
        set y [expr {$y + [macro_height $inst] + $stack_gap}]
    }
}

# reorder buffer near the egress pins, one macro flush with each of the south and north
# edges, pins facing east across a channel that holds the egress registers
set egress_channel 24.0
set rob_low [find_macro *u_rob*u_ram_0*u_macro fakeram_256x128]
set rob_high [find_macro *u_rob*u_ram_1*u_macro fakeram_256x128]
set rob_x [expr {$core_width - $egress_channel - [macro_width $rob_low]}]
put_macro $rob_low $rob_x 0 MY
put_macro $rob_high $rob_x [expr {$core_height - [macro_height $rob_high]}] MY
