# ==============================================================================
# global_place_post.tcl
# Scan chains, shared ties and checks after global placement
# ==============================================================================

source $::env(FLOW_ROOT)/port_buffers.tcl

source $::env(FLOW_ROOT)/scan_stitch.tcl

source $::env(FLOW_ROOT)/ties.tcl
share_ties

global_connect

source $::env(FLOW_ROOT)/flow_checks.tcl
