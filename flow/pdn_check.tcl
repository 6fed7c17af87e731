# ==============================================================================
# pdn_check.tcl
# Supply pins on TopMetal1 and grid connectivity
# ==============================================================================

# pdngen also makes pins of the Metal1 rails and Metal5 straps that end on the
# die edge. The block's supply pins are the TopMetal1 straps alone, so the
# others are removed.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        set edge_boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                lappend edge_boxes $box
            }
        }
        foreach box $edge_boxes {
            odb::dbBox_destroy $box
        }
    }
}

# The grid draws the TopMetal1 straps and their pins 0.22 um past the south
# and north edges, to the outer edge of a rail on the outline that no row
# now carries. Each supply shape and pin is therefore cut at the outline, so
# that no shape of the block lies outside its abstract.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc outside_die {box die_box} {
    lassign $die_box x1 y1 x2 y2
    return [expr {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2}]
}

proc clipped {box die_box} {
    lassign $die_box x1 y1 x2 y2
    return [list [expr {max([$box xMin], $x1)}] [expr {max([$box yMin], $y1)}] \
                 [expr {min([$box xMax], $x2)}] [expr {min([$box yMax], $y2)}]]
}

set trimmed_wires 0
set trimmed_pins 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || ![outside_die $box $die_box]} {
                continue
            }
            lassign [clipped $box $die_box] x1 y1 x2 y2
            odb::dbSBox_create $swire [$box getTechLayer] $x1 $y1 $x2 $y2 [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr trimmed_wires
        }
    }
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        set shapes {}
        set outside 0
        foreach box [$bpin getBoxes] {
            lappend shapes [concat [list [$box getTechLayer]] [clipped $box $die_box]]
            if {[outside_die $box $die_box]} {
                set outside 1
            }
        }
        if {!$outside} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set new_pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            odb::dbBox_create $new_pin $layer $x1 $y1 $x2 $y2
        }
        $new_pin setPlacementStatus $status
        incr trimmed_pins
    }
}
utl::info FLW 991 "Supply shapes cut at the outline: $trimmed_wires wires and $trimmed_pins pins."

# Nothing of the grid may remain outside the outline
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[outside_die $box $die_box]} {
                utl::error FLW 992 "A $net grid shape lies outside the outline after the cut."
            }
        }
    }
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[outside_die $box $die_box]} {
                utl::error FLW 993 "A $net pin shape lies outside the outline after the cut."
            }
        }
    }
}

foreach net {VDD VSS} {
    check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/2_pdn_$net.rpt
}
