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

source [file join $::env(FLOW_SCRIPTS) cts_trunk.tcl]
detailed_placement
global_connect
