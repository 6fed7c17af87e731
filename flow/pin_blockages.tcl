# ==============================================================================
# pin_blockages.tcl
# Placement blockages along the pin spans of each edge
# ==============================================================================

# A cell in the edge row beside a pin leaves the router no room between its
# own pin and the edge pin: a tie cell at the south edge ended the route one
# Metal2 spacing short of hrdata[4] (run 012). Each edge's pins get a hard
# placement blockage 4 um deep over their span.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [expr {4 * $dbu}]
set margin [expr {1 * $dbu}]

foreach edge {south north west east} {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set on_edge [dict create \
                    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
                    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
                if {![dict get $on_edge $edge]} {
                    continue
                }
                set along [expr {$edge in {south north} ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
                set low [expr {$low eq "" ? [lindex $along 0] : min($low, [lindex $along 0])}]
                set high [expr {$high eq "" ? [lindex $along 1] : max($high, [lindex $along 1])}]
            }
        }
    }
    if {$low eq ""} {
        continue
    }
    set low [expr {$low - $margin}]
    set high [expr {$high + $margin}]
    switch $edge {
        south {set area [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]]}
        north {set area [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]]}
        west  {set area [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high]}
        east  {set area [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high]}
    }
    odb::dbBlockage_create $block {*}$area
    utl::info FLW 982 "Pins: $edge edge blocked from [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um."
}
