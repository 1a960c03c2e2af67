set database $::env(SDF_DB)
set spef $::env(SDF_SPEF)
set corner $::env(SDF_CORNER)
set sdf $::env(SDF_FILE)

foreach file [list $database $spef] {
    if {![file isfile $file]} {
        puts stderr "write_sdf: no file at $file"
        exit 1
    }
}
if {$corner ni {SS FF}} {
    puts stderr "write_sdf: corner $corner is neither SS nor FF"
    exit 1
}

# libraries of the corner, the releases the flow reads
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [file join $kit asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib.gz]
    }
    read_liberty [file join $kit asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib]
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty [file join $kit $macro.lib]
}
read_db $database

# No clock and no case analysis is set, so that the arcs of both modes are written and
# every slew is propagated rather than taken from an ideal clock. The inputs see the
# driver that the port constraints assume.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
read_spef $spef

# a failed run must not leave an older file behind
file delete -force $sdf
write_sdf -no_timestamp -digits 2 $sdf
puts "write_sdf: $corner delays of [llength [get_cells *]] instances from $database and $spef"
