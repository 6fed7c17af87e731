# ==============================================================================
# grt_post.tcl
# Overflow gate and timing after global routing
# ==============================================================================

# The router writes a congestion report only where demand passes capacity
# after its last pass, and each repair's incremental route writes its own.
# The numbered snapshots of earlier passes are left out, and so are reports
# older than this stage's input.
set start [file mtime $::env(RESULTS_DIR)/4_cts.odb]
set overflowed {}
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt] {
    if {[file mtime $report] < $start} {
        continue
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp {violation type} $text]} {
        lappend overflowed [file tail $report]
    }
}
if {[llength $overflowed]} {
    utl::error FLW 971 "Global route overflow in [join $overflowed {, }]; detailed routing is not started."
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Detailed routing starts only with setup nearly met at these estimates:
# within 2% of the core period. The global-route estimate reads short nets
# at up to 2.4 times their extracted capacitance at the slow corner (median
# of the nets under 5 fF), and a base at -0.001 ns here signed off at
# +0.066 ns (run 012).
set setup_floor -0.15
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $setup_floor} {
    utl::error FLW 973 "Setup WNS [format %.3f $worst] ns at global route is below $setup_floor ns; detailed routing is not started."
}
utl::info FLW 972 "Global route: no overflow, setup WNS [format %.3f $worst] ns."
