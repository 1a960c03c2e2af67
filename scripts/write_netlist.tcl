set database $::env(FLUSH_DB)
set netlist $::env(FLUSH_NETLIST)

if {![file isfile $database]} {
    puts stderr "write_netlist: no database at $database"
    exit 1
}
read_db $database

# a failed run must not leave an older netlist behind
file delete -force $netlist
write_verilog $netlist
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances from $database"
