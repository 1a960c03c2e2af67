source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(ECO_MODE)
if {$mode ni {func shift capture}} {
    error "ECO_MODE is $mode, not func, shift or capture"
}
foreach name {ECO_INPUT ECO_OUTPUT} {
    if {![env_var_exists_and_non_empty $name]} {
        error "$name is not set"
    }
}

# libraries of both corners and the routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints of the mode
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1, which
# would leave the registers behind it untimed. Such pins get a rising case, and the file is
# read again so that the port budgets count from the mean arrival over all registers.
set ::clock_tree_built 1
set sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
log_cmd source $sdc
suppress_message STA 1521
set opened {}
foreach pin [get_pins -of_objects [get_cells -filter is_clock_gate] -filter {name == ENA || name == SE}] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_case_analysis rising $pin
        lappend opened [get_full_name $pin]
    }
}
utl::info FLW 970 "$mode: [llength $opened] clock gate pins held at 1 given a rising case"
if {[llength $opened]} {
    log_cmd source $sdc
}
set_propagated_clock [all_clocks]

# routed parasitics, read for each corner
proc extract {stem} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stem.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc worst_slack {side corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no constrained $side path at the $corner corner"
    }
    return $worst
}

proc worst_endpoint_slack {pin} {
    set worst ""
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay max -scenes $corner -to $pin] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        return 1e9
    }
    return $worst
}

proc report_slack {label} {
    set figures {}
    foreach {side corner} {min slow min fast max slow max fast} {
        dict set figures $side $corner [worst_slack $side $corner]
    }
    utl::info FLW 971 [format "%s %s: hold %.1f ps slow, %.1f ps fast; setup %.1f ps slow, %.1f ps fast" \
        $::mode $label [dict get $figures min slow] [dict get $figures min fast] \
        [dict get $figures max slow] [dict get $figures max fast]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return $figures
}

set stem [file rootname $::env(ECO_OUTPUT)]
set spef $::env(RESULTS_DIR)/${stem}_before.spef
set swaps_file $::env(RESULTS_DIR)/${stem}_swaps.txt
set splits_file $::env(RESULTS_DIR)/${stem}_splits.txt
set delays_file $::env(RESULTS_DIR)/${stem}_delays.txt

proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

proc vt_base {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# The second session reads the routed database again and swaps the masters that the first
# chose. A swap between Vt flavours keeps the footprint and the pins, so every wire stays.
if {[env_var_equals ECO_APPLY 1]} {
    set wired [wired_nets]
    global_route -start_incremental
    set handle [open $swaps_file]
    set swapped 0
    foreach line [split [read -nonewline $handle] \n] {
        lassign $line name master
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "$mode: no instance $name to swap"
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr swapped
    }
    close $handle
    if {[wired_nets] != $wired} {
        error "$mode: [expr {$wired - [wired_nets]}] nets lost their wires in the swaps"
    }
    utl::info FLW 974 "$mode: $swapped Vt swaps applied, $wired routed nets kept"

    set handle [open $splits_file]
    set splits [split [read -nonewline $handle] \n]
    close $handle
    set handle [open $delays_file]
    set delays [split [read -nonewline $handle] \n]
    close $handle
    set scan_counts [env_var_equals ECO_SCAN_COUNTS 1]
    if {[llength $splits] == 0 && [llength $delays] == 0 && !$scan_counts} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
        report_slack after
        log_cmd write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
        exit
    }

    # the choosing session's extraction, for the setup repair ahead of the routing
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    est::set_parasitics_src placement

    # Each split net keeps the loads nearer its driver, and a copy of the driver's cell
    # takes the others from their centre. Each delayed input gets a buffer of its own
    # beside it. Only the new buffers may move in legalization.
    remove_fillers
    set block [ord::get_db_block]
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set touched {}
    set count 0
    if {$scan_counts} {
        source [file join $::env(FLOW_SCRIPTS) scan_counts.tcl]
        lappend touched {*}$touched_by_counts
    }
    foreach name $splits {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        lassign [$driver getAvgXY] found driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
            }
        }
        if {[llength $loads] < 2} {
            utl::warn FLW 985 "$mode: $name has [llength $loads] cell loads and is not split"
            continue
        }
        set loads [lsort -real -index 0 $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set sum_x 0
        set sum_y 0
        set moved [dict create]
        foreach load $far {
            lassign $load distance x y iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            dict set moved $iterm 1
        }
        set pins {}
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[dict exists $moved [sta::sta_to_db_pin $pin]]} {
                lappend pins $pin
            }
        }
        if {[llength $pins] != [llength $far]} {
            error "$mode: [llength $pins] of the [llength $far] far loads of $name found in the timer"
        }
        set scale [$block getDbUnitsPerMicron]
        set location [list [expr {$sum_x / [llength $far] / double($scale)}] [expr {$sum_y / [llength $far] / double($scale)}]]
        incr count
        set buffer eco_split_$count
        insert_buffer -buffer_cell [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0] \
            -load_pins $pins -location $location -buffer_name $buffer -net_name ${buffer}_net
        set new_net [[lindex $far 0 3] getNet]
        if {$new_net eq "NULL" || $new_net eq $net} {
            error "$mode: the far loads of $name did not move to a new net"
        }
        lappend touched $net $new_net
        utl::info FLW 978 "$mode: $name split, [llength $far] of [llength $loads] loads behind $buffer at $location"
    }
    set delay_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
    foreach pin_name $delays {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "$mode: $pin_name not found in the timer"
        }
        set pins [list $pin]
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set scale [$block getDbUnitsPerMicron]
        incr count
        set buffer eco_hold_$count
        insert_buffer -buffer_cell $delay_cell -load_pins $pins -location [list [expr {$x / double($scale)}] \
            [expr {$y / double($scale)}]] -buffer_name $buffer -net_name ${buffer}_net
        set new_net [$iterm getNet]
        if {$new_net eq "NULL" || $new_net eq $net} {
            error "$mode: $pin_name did not move to a new net"
        }
        lappend touched $net $new_net
        utl::info FLW 981 "$mode: $pin_name delayed by $buffer"
    }

    # A round that routes the block again may also size and buffer on setup paths, since
    # every wire is laid anew. The resizer reads the routed parasitics and estimates the nets
    # that it changes from placement, so it aims above the margin for the loss that routing
    # brings to them (rows-7: Vt swaps alone left -35.7 ps on a select tree whose routed
    # stages took 80 ps of wire each). Cells that it resizes or adds are legalized with those
    # that the edits above left movable (the count registers' scan twins and the edits'
    # buffers among them), the others stay where they are. No buffer is removed, so the
    # edits' buffers stay; none of them is locked or marked dont_touch, since the repair
    # may size them and later rounds may swap them.
    set setup_aim 15
    set kept [dict create]
    set unlocked [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set kept $name [[$inst getMaster] getName]
        if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"
                && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
            dict set unlocked $name 1
        }
    }
    report_slack "before sizing"
    repair_timing -setup -setup_margin $setup_aim -skip_pin_swap -skip_last_gasp -skip_buffer_removal -verbose
    set resized 0
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $kept $name]} {
            incr added
            continue
        }
        set master [[$inst getMaster] getName]
        set old [dict get $kept $name]
        if {$master ne $old && [vt_base $master] ne [vt_base $old]} {
            incr resized
        } elseif {[dict exists $unlocked $name]} {
            $inst setPlacementStatus LOCKED
        }
    }
    report_slack "sized"
    utl::info FLW 987 "$mode: setup repair resized $resized cells and added $added"
    detailed_placement

    # a cell left locked on top of another is caught here, not by sign-off after routing
    check_placement -verbose
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
    global_route -end_incremental

    # The router, run on a routed block to route only the touched nets, wrote every net back
    # without its patch shapes and left short path ends that the GDS writer dropped (rows-3).
    # So every signal wire is removed and the block is routed again in full on the global
    # routes, as the routing stage does.
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    utl::info FLW 982 "$mode: wires of $cleared nets removed, [llength $touched] nets global-routed again"

    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    set drc_report $::env(RESULTS_DIR)/${stem}_drc.rpt
    log_cmd detailed_route -output_drc $drc_report {*}$route_args -verbose 1
    if {[repair_antennas]} {
        log_cmd detailed_route -output_drc $drc_report {*}$route_args -verbose 1
    }
    if {[check_antennas]} {
        error "$mode: antenna violations after the second routing"
    }
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    if {$markers} {
        error "$mode: $markers routing violations after the splits, see $drc_report"
    }
    if {![design_is_routed]} {
        error "$mode: nets left unrouted after the splits"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    utl::info FLW 979 "$mode: [llength $splits] nets split and [llength $delays] inputs delayed, [wired_nets] routed nets"

    # Extraction re-encodes every wire without the router's patch shapes, so the database
    # is written before it. The new routing moves wires all over the block, so a miss may
    # appear anywhere. The next round repairs it, and only the last round stops on one.
    log_cmd write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    extract ${stem}_after
    set after [report_slack after]
    set misses {}
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
        lappend misses "slew or capacitance"
    }
    if {min([dict get $after min slow], [dict get $after min fast]) < 0} {
        lappend misses hold
    }
    if {[llength $misses] && [env_var_equals ECO_LAST 1]} {
        error "$mode: [join $misses { and }] misses remain after the edits of the last round"
    }
    if {[llength $misses]} {
        utl::warn FLW 983 "$mode: [join $misses { and }] misses after the edits, left to the next round"
    }
    exit
}

extract ${stem}_before
set before [report_slack before]
set hold_worst [expr {min([dict get $before min slow], [dict get $before min fast])}]
set setup_worst [expr {min([dict get $before max slow], [dict get $before max fast])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach file [list $swaps_file $splits_file $delays_file] {
    close [open $file w]
}

# A hold miss is mended by a buffer in front of the input, which the next session places
# and routes. SI is read only in shift, where setup has room, and inputs within 2 ps are
# taken too, for the difference between this extraction and sign-off's. Any other input
# is delayed only where its setup slack in this mode leaves room for the buffer.
set hold_margin 2
set setup_room 40
set delays {}
set port_misses {}
if {$hold_worst < $hold_margin} {
    # the paths are read out before any further query, which frees them (rows-5)
    set misses {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
            set pin [get_property $path endpoint]
            lappend misses [list [get_full_name $pin] [get_property $path slack] [get_property $pin is_port]]
        }
    }
    foreach miss $misses {
        lassign $miss name slack is_port
        if {[string match */SI $name]} {
            lappend delays $name
            continue
        }
        if {$slack >= 0 && !$is_port} {
            continue
        }
        if {$is_port} {
            lappend port_misses $name
            continue
        }
        set setup [worst_endpoint_slack [get_pins $name]]
        if {$setup < $setup_room} {
            error [format "%s: hold %.1f ps at %s, whose setup slack %.1f ps leaves no room for a buffer" \
                $mode $slack $name $setup]
        }
        lappend delays $name
    }
    set delays [lsort -unique $delays]
    if {[llength $delays] > 200} {
        error "$mode: [llength $delays] inputs under $hold_margin ps of hold"
    }
    set port_misses [lsort -unique $port_misses]
    utl::info FLW 980 "$mode: [llength $delays] inputs under $hold_margin ps of hold, to be delayed, and [llength $port_misses] output ports"
}
set handle [open $delays_file w]
foreach name $delays {
    puts $handle $name
}
close $handle
# Setup is repaired to a margin above zero: in eco-1 sign-off's own extraction read one
# shift endpoint 0.18 ps worse than this stage's, after the swaps had left it at -0.0 ps.
set setup_margin 3
if {$hold_worst >= 0 && $setup_worst >= $setup_margin && $electrical == 0 && [llength $delays] == 0 \
        && [llength $port_misses] == 0} {
    utl::info FLW 972 "$mode: routed database meets setup by $setup_margin ps, hold, slew and capacitance, no repair"
    exit
}

# Setup is repaired by Vt swaps alone, which keep every wire. The resizer undoes a rejected
# move through the database journal, which drops the wires of its nets, so this session
# only chooses the swaps and the next one applies them to the routed database.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# An output port that misses hold cannot take a buffer in front of it here, so the cells
# that drive it, up to four back from the port and short of its register, go one Vt
# flavour slower. Shift's port
# budget counts from the mean scan_clk arrival, which the long clk_core tree sets, while the
# clk_rx and hclk chain ends are clocked earlier (rows-6: scan_out[12], -6.1 ps at FF).
set slower {SL L L R}
foreach name $port_misses {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set slowed {}
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            break
        }
        if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base flavour]} {
            set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower $flavour]]
            if {$master ne "NULL"} {
                $inst swapMaster $master
                lappend slowed [$inst getName]
            }
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    if {![llength $slowed]} {
        error "$mode: hold miss at the output port $name, and no cell within four of it has a slower flavour"
    }
    utl::info FLW 984 "$mode: output port $name, [llength $slowed] drivers one Vt flavour slower: $slowed"
}

# A slew or capacitance miss is repaired by taking the driver of the net, and the driver
# ahead of it, to SLVT, which also keeps the wires. In the first routed run of the rows
# floorplan with the controller moved, a placement buffer drove 93 pins at 332 ps against 320.
proc violating_pins {check} {
    utl::redirectStringBegin
    report_check_types $check -violators
    set text [utl::redirectStringEnd]
    return [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text]
}
# The repair aims a tenth under the 320 ps limit, since a round that splits a net routes the
# block again in full and moves wires everywhere (rows-6: each of three rounds found a new
# net over the limit). Nets still over the aim are split only in a round that routes anyway,
# for a real miss, a delayed input or the count registers' joins.
set slew_limit 320
set slew_aim 288
set_max_transition $slew_aim [current_design]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
proc swap_to_slvt {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
        return 0
    }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$master eq "NULL"} {
        return 0
    }
    $inst swapMaster $master
    return 1
}
# a violator is a cell pin or an output port
proc violator_net {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    } else {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$::mode: $name is neither a pin nor a port"
        }
        set net [$bterm getNet]
    }
    if {$net eq "NULL"} {
        error "$::mode: no net at $name"
    }
    return $net
}

for {set round 1} {$electrical > 0 && $round <= 3} {incr round} {
    set drivers [dict create]
    foreach pin_name [concat [violating_pins -max_slew] [violating_pins -max_capacitance]] {
        set driver [[violator_net $pin_name] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        dict set drivers [[$driver getInst] getName] [$driver getInst]
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
                set upstream [[[$input getNet] getFirstOutput] getInst]
                dict set drivers [$upstream getName] $upstream
            }
        }
    }
    set swapped 0
    foreach inst [dict values $drivers] {
        incr swapped [swap_to_slvt $inst]
    }
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    utl::info FLW 976 "$mode: round $round of slew repair, $swapped drivers to SLVT, $electrical misses left"
    if {$swapped == 0} {
        break
    }
}

# A net whose far loads still miss the limit is split: the next session puts its farther
# half of the loads behind a new buffer and routes the block again. Setup swaps are chosen
# in the same round, so that a split round needs no second routing for setup.
set_max_transition $slew_limit [current_design]
set real_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_max_transition $slew_aim [current_design]
set splits {}
if {$real_misses > 0 || [llength $delays] || [env_var_equals ECO_SCAN_COUNTS 1]} {
    set nets [dict create]
    foreach pin_name [concat [violating_pins -max_slew] [violating_pins -max_capacitance]] {
        set net [violator_net $pin_name]
        if {[$net getSigType] eq "CLOCK"} {
            utl::warn FLW 986 "$mode: clock net [$net getName] over the slew aim at $pin_name, not split"
            continue
        }
        dict set nets [$net getName] 1
    }
    set splits [dict keys $nets]
    report_check_types -max_slew -max_capacitance -violators
    utl::info FLW 977 "$mode: $electrical slew or capacitance misses on [llength $splits] nets, to be split: $splits"
}
set_max_transition $slew_limit [current_design]
if {[llength $delays] == 0} {
    est::set_parasitics_src placement
    repair_timing_helper -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_buffering \
        -skip_buffer_removal -skip_gate_cloning -skip_size_down -skip_last_gasp
    report_slack repaired
}
set handle [open $splits_file w]
foreach net $splits {
    puts $handle $net
}
close $handle

set handle [open $swaps_file w]
set swaps 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        error "$mode: the repair added $name, a Vt swap adds no cell"
    }
    set old [dict get $masters $name]
    if {$old eq $master} {
        continue
    }
    if {[vt_base $old] ne [vt_base $master]} {
        error "$mode: $name went from $old to $master, not a Vt swap"
    }
    puts $handle [list $name $master]
    incr swaps
}
close $handle
utl::info FLW 975 "$mode: $swaps Vt swaps chosen"
