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
