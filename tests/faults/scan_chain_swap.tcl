# ==============================================================================
# scan_chain_swap.tcl
# Deliberate test bug: two scan inputs swapped
# ==============================================================================

# Damages the signed-off database in place, in the copy that the faults
# check makes: the scan shift must then fail.
set database build/flow/results/ihp-sg13g2/gsq/closed/6_final.odb
read_db $database
set block [ord::get_db_block]

# First two chained scan flops by name, the held spares left out
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend flops [$inst getName]
    }
}
set flops [lsort $flops]
set first [$block findInst [lindex $flops 0]]
set second [$block findInst [lindex $flops 1]]

# Swapped scan inputs
set first_pin [$first findITerm SCD]
set second_pin [$second findITerm SCD]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "scan_chain_swap: SCD of [$first getName] and [$second getName] swapped"

write_db $database
