# ==============================================================================
# pins.tcl
# Pin edges by interface group
# ==============================================================================

source $::env(PLAN_DIR)/pins.tcl

# The grid joins the bottom row's rail to each TopMetal1 strap by a via
# stack whose Metal2 pad sits on the south edge, so south pins keep 2 um
# clear of every strap that reaches it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_bottom [[$block getDieArea] yMin]
set clearance [expr {2 * $dbu}]
set excluded {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "TopMetal1"
                || [$wire yMin] > $die_bottom || [$wire getDX] > [$wire getDY]} {
                continue
            }
            set low [expr {([$wire xMin] - $clearance) / double($dbu)}]
            set high [expr {([$wire xMax] + $clearance) / double($dbu)}]
            lappend excluded -exclude bottom:[format %.2f $low]-[format %.2f $high]
        }
    }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]
utl::info FLW 981 "Pins: [expr {[llength $excluded] / 2}] strap stacks kept clear on the south edge."
