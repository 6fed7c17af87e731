# ==============================================================================
# pdn_check.tcl
# Power grid connectivity of macros and rails
# ==============================================================================

foreach net {VDD VSS} {
    check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/2_pdn_$net.rpt
}
