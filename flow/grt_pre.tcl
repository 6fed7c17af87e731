# ==============================================================================
# grt_pre.tcl
# Wire estimates and repair margins for global routing
# ==============================================================================

source $::env(FLOW_ROOT)/wire_rc.tcl

# A net that detours around a macro row in detailed routing reads up to 2.2
# times its global-route capacitance at sign-off (95th percentile of the nets
# over 100 fF, run 010), so the repair at global route keeps half of the
# capacitance and slew limits spare.
set ::env(CAP_MARGIN) 50
set ::env(SLEW_MARGIN) 50
