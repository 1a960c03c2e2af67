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

# Context store in two rows, flush with the north and south edges, so that no net of the
# store or of the buses between the scheduler and the lanes has to cross a macro from west
# to east. Macros stand in face-to-face pairs, pins towards a vertical channel that opens
# onto the middle band, where the scheduler and the lanes are placed. Pairs stand back to
# back two sites apart, since their backs have no pins, and the rows end two halos short
# of the reorder buffer.
set back 0.108
set bank_channel $::env(STORE_BANK_CHANNEL)
set history_channel $::env(STORE_HISTORY_CHANNEL)
set rob_width [macro_width [find_macro *u_rob*u_ram_0*u_macro fakeram_256x128]]
set row_end [expr {$core_width - $::env(EGRESS_CHANNEL) - $rob_width - 2 * $::env(MACRO_ROWS_HALO_X)}]

# pairs of a row from west to east, each {west macro, east macro, channel}
proc bank {index} {
    return [find_macro *u_bank_${index}*u_macro fakeram7_64x256]
}
proc history {index} {
    return [find_macro *u_hist_${index}*u_macro fakeram_256x64]
}
switch $::env(STORE_ROWS) {
    split {
        # banks along the south edge, with an opening between their pairs for clk_core
        set rows [list \
            south [list [list [bank 0] [bank 1] $bank_channel] $::env(STORE_CLOCK_OPENING) [list [bank 2] [bank 3] $bank_channel]] \
            north [list [list [history 0] [history 1] $history_channel] [list [history 2] [history 3] $history_channel] \
                [list [history 4] [history 5] $history_channel] [list [history 6] [history 7] $history_channel]]]
    }
    mixed {
        # a bank pair between two history pairs in each row
        set rows [list \
            south [list [list [history 0] [history 1] $history_channel] [list [bank 0] [bank 1] $bank_channel] \
                [list [history 2] [history 3] $history_channel]] \
            north [list [list [history 4] [history 5] $history_channel] [list [bank 2] [bank 3] $bank_channel] \
                [list [history 6] [history 7] $history_channel]]]
    }
    default {
        utl::error FLW 911 "unknown STORE_ROWS $::env(STORE_ROWS)"
    }
}

set ::store_channels {}
foreach {edge pairs} $rows {
    set width [expr {-$back}]
    foreach pair $pairs {
        if {[llength $pair] == 1} {
            set width [expr {$width + $pair - $back}]
            continue
        }
        lassign $pair west east channel
        set width [expr {$width + [macro_width $west] + $channel + [macro_width $east] + $back}]
    }
    set x [expr {$row_end - $width}]
    foreach pair $pairs {
        if {[llength $pair] == 1} {
            set x [expr {$x + $pair - $back}]
            continue
        }
        lassign $pair west east channel
        foreach inst [list $west $east] orientation {MY R0} {
            set y [expr {$edge eq "south" ? 0 : $core_height - [macro_height $inst]}]
            put_macro $inst $x $y $orientation
            set x [expr {$x + [macro_width $inst] + ($inst eq $west ? $channel : $back)}]
        }
        set low [expr {max([macro_height $west], [macro_height $east])}]
        set y0 [expr {$edge eq "south" ? 0 : $core_height - $low}]
        set channel_x1 [expr {$x - $back - [macro_width $east]}]
        lappend ::store_channels [list [expr {$channel_x1 - $channel}] $y0 $channel_x1 [expr {$y0 + $low}]]
    }
}

# The channels carry the macros' nets out to the band, so the global placer keeps logic
# out of them. The blockages are soft, and the hold buffers on those nets are still
# legalized into the channels.
set origin_x [expr {[$core xMin] / double($dbu)}]
set origin_y [expr {[$core yMin] / double($dbu)}]
foreach channel $::store_channels {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($origin_x + $x0 + $::env(MACRO_ROWS_HALO_X)) * $dbu)}] [expr {round(($origin_y + $y0) * $dbu)}] \
        [expr {round(($origin_x + $x1 - $::env(MACRO_ROWS_HALO_X)) * $dbu)}] [expr {round(($origin_y + $y1) * $dbu)}]]
    $blockage setSoft
}
utl::info FLW 912 "[llength $::store_channels] store channels kept free for the global placer"

# reorder buffer near the egress pins, one macro flush with each of the south and north
# edges, pins facing east across a channel that holds the egress registers
set egress_channel $::env(EGRESS_CHANNEL)
set rob_low [find_macro *u_rob*u_ram_0*u_macro fakeram_256x128]
set rob_high [find_macro *u_rob*u_ram_1*u_macro fakeram_256x128]
set rob_x [expr {$core_width - $egress_channel - [macro_width $rob_low]}]
put_macro $rob_low $rob_x 0 MY
put_macro $rob_high $rob_x [expr {$core_height - [macro_height $rob_high]}] MY
