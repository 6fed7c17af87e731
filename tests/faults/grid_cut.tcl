# ==============================================================================
# grid_cut.tcl
# Deliberate test bug: one supply shape removed
# ==============================================================================

# Damages the closing round's database in place, in the copy that the
# faults check makes: the ECO cap and grid check must then fail.
set database build/flow/results/ihp-sg13g2/gsq/closed/6_final.odb
read_db $database
set block [ord::get_db_block]

# First special wire of VDD
set net [$block findNet VDD]
set wire [lindex [$net getSWires] 0]
set shapes [llength [$wire getWires]]
odb::dbSWire_destroy $wire
puts "grid_cut: one VDD special wire of $shapes shapes removed"

write_db $database
