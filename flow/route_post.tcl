# ==============================================================================
# route_post.tcl
# Stop on any violation left by detailed routing
# ==============================================================================

# The router can end its last pass with violations and the stage still
# writes its database, so the final report is counted here.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
if {$violations} {
    utl::error FLW 991 "Detailed routing left $violations violations; see $report."
}
utl::info FLW 992 "Detailed routing: no violation left."
