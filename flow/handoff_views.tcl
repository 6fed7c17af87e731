# ==============================================================================
# handoff_views.tcl
# Hand-off views of a revision at one corner and mode
# ==============================================================================

# One corner a session: with several loaded, every timing model gets the
# slow corner's clock-to-output and hides hold misses at the chip level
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

# The timing model is written from the functional constraints without their
# input drivers, since the chip's own drivers would otherwise be counted
# twice. The SDC's set_driving_cell is made a no-op in that session because
# set_drive 0 does not take a driving cell off in this OpenSTA.
if {$mode eq "model"} {
    set ::env(SIGNOFF_MODE) func
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    source $::env(FLOW_ROOT)/constraints/gsq_func.sdc
    read_spef $spef
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
    file copy -force $spef $views/${design}_$corner.spef
    set summary [open $reports/model_${corner}_summary.rpt w]
    puts $summary "model  $corner written from [llength [all_inputs]] inputs without drivers"
    close $summary
    utl::info FLW 981 "Timing model at the $corner corner written to $views."
    exit
}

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
