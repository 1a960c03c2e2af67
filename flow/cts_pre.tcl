# clock wires are estimated on M5, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Macro clock pins that share a net with flops leave the net while the tree is built, and
# are joined to the leaf net of their nearest flop afterwards. The tree builder would put
# them on a macro tree of their own, clocked well ahead of the flops, and hold repair
# would then pad every macro input.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set flops {}
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$sink isClocked] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend flops [$sink getInst]
            }
        }
        if {[llength $flops] == 0} {
            continue
        }
        $iterm disconnect
        lappend ::macro_clock_pins [list $iterm $net $flops]
    }
}
utl::info FLW 920 "[llength $::macro_clock_pins] macro clock pins held out of the tree"

# Each controller's gates stand beside their clock pin, at the drive of a tree root. The
# placer had left the functional gate and the or gate of clk_core 120 ps of wire apart.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach {controller port} {u_occ_core clk_core u_occ_rx clk_rx u_occ_hclk hclk} {
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach {name master} {u_func_gate.u_icg ICGx3_ASAP7_75t_SL u_scan_gate.u_icg ICGx3_ASAP7_75t_SL u_mux.u_or OR2x6_ASAP7_75t_SL} {
        set inst [$block findInst $controller.$name]
        if {$inst eq "NULL"} {
            utl::error FLW 922 "no cell $controller.$name"
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setLocation $x $y
    }
    utl::info FLW 923 "$controller gates at [expr {$x / 1000.0}] [expr {$y / 1000.0}] beside $port"
}

# The clk_core controller's own registers are clocked from a buffer beside the pin, which
# the tree builder leaves as it is. Where the placer had put them, that buffer's net reached
# them with 158.5 ps of clock slew at TT (rows-1). They join their gates beside the pin, with
# each logic cell whose every load is already in the controller, taken to a fixed point:
# a cell that also drives the rest of the block stays where it is.
proc controller_cells {block controller} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[string match $controller.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            dict set cells [$inst getName] $inst
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach name [dict keys $cells] {
            foreach iterm [[dict get $cells $name] getITerms] {
                if {![$iterm isInputSignal] || [$iterm isClocked]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[dict exists $cells [$inst getName]] || [$master isBlock] || [$master isSequential]
                    || [$inst isFixed]} {
                    continue
                }
                set exclusive [expr {[llength [$net getBTerms]] == 0}]
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal] && ![dict exists $cells [[$sink getInst] getName]]} {
                        set exclusive 0
                    }
                }
                if {$exclusive} {
                    dict set cells [$inst getName] $inst
                    set grown 1
                }
            }
        }
    }
    return [dict values $cells]
}
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
set moved 0
set span 0
foreach inst [controller_cells $block u_occ_core] {
    if {[lsearch {u_occ_core.u_func_gate.u_icg u_occ_core.u_scan_gate.u_icg u_occ_core.u_mux.u_or} [$inst getName]] >= 0} {
        continue
    }
    lassign [$inst getLocation] old_x old_y
    set span [expr {max($span, abs($old_x - $x) + abs($old_y - $y))}]
    $inst setLocation $x $y
    incr moved
}
utl::info FLW 925 "u_occ_core: $moved cells moved beside clk_core, the farthest from [expr {$span / [$block getDbUnitsPerMicron]}] um"

source [file join $::env(FLOW_SCRIPTS) cts_trunk.tcl]
detailed_placement
global_connect
