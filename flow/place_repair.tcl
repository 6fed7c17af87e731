# ==============================================================================
# place_repair.tcl
# Setup repair with margin before detailed placement
# ==============================================================================

# The stock placement stage repairs only slew, capacitance and fanout. Setup
# is repaired here with the margin of the 137.5 MHz revision, and the detailed
# placement that follows legalizes what the repair moved or added.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(GSQ_SETUP_MARGIN) -repair_tns 100 -verbose
report_worst_slack -max -digits 3
report_tns -digits 3

# Spare cells, fixed before detailed placement
source $::env(FLOW_ROOT)/spares.tcl
