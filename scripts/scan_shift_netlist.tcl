# ==============================================================================
# scan_shift_netlist.tcl
# Gate-level netlist of a database for scan simulation
# ==============================================================================

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# Verilator refuses an instance named like a net, as the flow names its tie
# cells, so such instances are renamed in this copy only
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename "${name}_cell"
        incr renamed
    }
}
puts "scan netlist: $renamed instances renamed apart from their nets"

write_verilog $::env(SCAN_NETLIST)
