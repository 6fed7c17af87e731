# ==============================================================================
# blockages.tcl
# Halos, keep-out and shared ties
# ==============================================================================

# The stock macro placer runs after the macro script and counts any blockage
# as lost area on top of the macros under it, so blockages come after it.
source $::env(PLAN_DIR)/blockages.tcl

source $::env(FLOW_ROOT)/ties.tcl
share_ties
