# ==============================================================================
# handoff_views.tcl
# Hand-off views of a revision at one corner and mode
# ==============================================================================

# Libraries of this corner only
set corner $::env(GSQ_CORNER)
set mode   $::env(GSQ_MODE)
set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(fast) $::env(FAST_LIB_FILES)
set libraries(typ)  $::env(TYP_LIB_FILES)
foreach library $libraries($corner) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

set views   $::env(GSQ_VIEWS_DIR)
set reports $views/reports
file mkdir $reports
set design $::env(DESIGN_NAME)
set spef   $::env(GSQ_SPEF)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ==============================================================================
# Constraints of the mode on the sign-off extraction of this corner
# ==============================================================================

# The port budgets count from the propagated clock arrival, so the extraction
# is read before the SDC, and again after it, since a load set after the
# extraction is timed wrongly until the extraction is read again
set ::clock_tree_built 1
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
source $::env(FLOW_ROOT)/constraints/gsq_$mode.sdc
read_spef $spef

# ==============================================================================
# Timing reports
# ==============================================================================

set prefix $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format full_clock \
    -fields {slew capacitance fanout input_pin} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock \
    -fields {slew capacitance fanout input_pin} -digits 3 > ${prefix}_hold.rpt

set summary [open ${prefix}_summary.rpt w]
puts -nonewline $summary [format "%-6s %-5s" $mode $corner]
foreach side {max min} {
    set worst [sta::format_time [sta::worst_slack_cmd $side] 3]
    set total [sta::format_time [sta::total_negative_slack_cmd $side] 3]
    set count [sta::endpoint_violation_count $side]
    puts -nonewline $summary [format " %9s %9s %6d" $worst $total $count]
}
puts $summary ""
close $summary

# ==============================================================================
# Constraints as written
# ==============================================================================

# Written flat, with the reference pins that the mean arrival chose at the
# slow corner, so the chip reads them without the sign-off helpers
if {$corner eq "slow"} {
    write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
}

# Abstract, netlists and layout, once a revision
if {$mode eq "func" && $corner eq "slow"} {
    source $::env(FLOW_ROOT)/handoff_abstract.tcl
}

utl::info FLW 981 "Hand-off views of $mode at the $corner corner written to $views."
