# ==============================================================================
# detail_place_post.tcl
# Setup repair after legalization and the full grid check
# ==============================================================================

# The stage read the platform's wire figures after its first hook
source $::env(FLOW_ROOT)/wire_rc.tcl

# Legalization costs the repaired paths about 0.1 ns, so setup is repaired
# again on the legal placement with the same margin and legalized once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(GSQ_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Every cell now sits on a row, so the grid check includes the rails' cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_pdn_$net.rpt
}
