# ==============================================================================
# grt_post.tcl
# Clock slew, detour drivers, overflow gate and timing after routing
# ==============================================================================

# ==============================================================================
# Clock slew at the routed estimate
# ==============================================================================

# The tree's stages were sized on the placement estimate. Against the
# sign-off extraction of run 026, the clock pins' slew read at most 1.24
# times the global-route estimate, and up to 3.6 times the placement
# estimate where a branch detours round a macro. Every tree buffer whose
# slew at the global-route estimate passes GSQ_CLOCK_SLEW_TARGET_GRT, the
# 150 ps limit over 1.24, is therefore sized up a step until none does.
set ::clock_tree_built 1
source $::env(GSQ_SDC)
estimate_parasitics -global_routing
set block [ord::get_db_block]
set size_masters {}
foreach name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    lappend size_masters [[ord::get_db] findMaster $name]
}

proc clock_buffers_over {limit} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
            }
        }
        if {$driver ne "" && $worst > $limit && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend over $driver
        }
    }
    return $over
}

global_route -start_incremental
set resized 0
for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach inst [clock_buffers_over $::env(GSQ_CLOCK_SLEW_TARGET_GRT)] {
        set index [lsearch $size_masters [$inst getMaster]]
        if {$index + 1 < [llength $size_masters]} {
            replace_cell [$inst getName] [[lindex $size_masters [expr {max($index, -1) + 1}]] getName]
            incr changed
        }
    }
    incr resized $changed
    if {!$changed} {
        break
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_slew.rpt
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_slew.rpt
set remaining [llength [clock_buffers_over 0.150]]
utl::info FLW 977 "Clock slew at global route: $resized tree buffers sized up, $remaining clock nets over 150 ps."

# ==============================================================================
# Drivers of detouring nets
# ==============================================================================

source $::env(FLOW_ROOT)/detour_buffers.tcl

# ==============================================================================
# Overflow gate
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

# ==============================================================================
# Setup gate
# ==============================================================================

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
