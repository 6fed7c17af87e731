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

foreach net {VDD VSS} {
    check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/2_pdn_$net.rpt
}
