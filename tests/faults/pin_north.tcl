# ==============================================================================
# pin_north.tcl
# Deliberate test bug: one pin moved north
# ==============================================================================

# Damages the signed-off database in place, in the copy that the faults
# check makes: the floorplan check must then fail on the pin edges.
set database build/flow/results/ihp-sg13g2/gsq/closed/6_final.odb
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# irq pin onto the north edge
set bterm [$block findBTerm irq]
set old_pin [lindex [$bterm getBPins] 0]
set box [lindex [$old_pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [$die yMax]
odb::dbBPin_destroy $old_pin
set new_pin [odb::dbBPin_create $bterm]
odb::dbBox_create $new_pin $layer $x [expr {$y - $height}] [expr {$x + $width}] $y
$new_pin setPlacementStatus PLACED
puts "pin_north: irq moved to ($x, $y) on [$layer getName]"

write_db $database
