# ==============================================================================
# report_routed.tcl
# Routed slack at both periods and the ECO cone count
# ==============================================================================

# One corner a session, with the sign-off extraction of that corner
set corner $::env(GSQ_CORNER)
set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(fast) $::env(FAST_LIB_FILES)
foreach library $libraries($corner) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# One period a session too. The functional constraints are read as sign-off
# reads them, with the mean clock arrival taken on the extracted parasitics,
# and the parasitics are read again after them, since a load set after the
# first reading is timed wrongly until then.
set period $::env(GSQ_CORE_PERIOD)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_spef $::env(GSQ_SPEF)
source $::env(GSQ_SDC)
read_spef $::env(GSQ_SPEF)
set margin 0.30

set report_file $::env(REPORTS_DIR)/6_routed_timing_${corner}_$period.rpt
set report [open $report_file w]

# Standard cells: every instance that is not a macro or a filler
set standard_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        incr standard_cells
    }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Endpoints within the ECO margin, each by its worst path
set near {}
set on_paths {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend near [get_property $path endpoint]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![string match RM_IHPSG13* [get_property $cell ref_name]]
            && ![regexp {^(clkbuf|delaybuf|clkload)} $name] && ![string match *_clock_tap* $name]
            && ![string match sg13g2_slgcp* [get_property $cell ref_name]]} {
            dict set on_paths $name 1
        }
    }
}
puts $report [format "%-6s %-8s %10.3f %10.3f %10.3f %10.3f %12d" $corner $period \
    $setup $setup_total $hold $hold_total [llength $near]]

# ==============================================================================
# ECO cone count
# ==============================================================================

# The cells that an ECO at 7.273 ns may have to touch: the fan-in cone of
# every endpoint under the margin, back to its launching registers, ports
# and macros, with the clock network left out
if {$corner eq "slow" && $period == 7.273} {
    set all_registers {}
    foreach cell [all_registers -cells] {
        dict set all_registers [get_full_name $cell] 1
    }
    set cone {}
    set registers {}
    set clock_cells 0
    foreach endpoint $near {
        set cells [get_fanin -to $endpoint -flat -only_cells -trace_arcs timing]
        set end_cell [get_cells -quiet -of_objects $endpoint]
        foreach cell [concat $cells $end_cell] {
            set name [get_full_name $cell]
            if {[string match RM_IHPSG13* [get_property $cell ref_name]]} {
                continue
            }
            if {[regexp {^(clkbuf|delaybuf|clkload)} $name] || [string match *_clock_tap* $name]} {
                incr clock_cells
            } elseif {[dict exists $all_registers $name]} {
                dict set registers $name 1
            } else {
                dict set cone $name 1
            }
        }
    }
    set cap [expr {int(0.04 * $standard_cells)}]
    set total [expr {[dict size $cone] + [dict size $registers]}]
    puts $report ""
    puts $report "ECO cone at 7.273 ns, slow corner: [llength $near] endpoints under $margin ns of setup slack"
    puts $report [format "  combinational cells in the cones   %6d" [dict size $cone]]
    puts $report [format "  registers at their ends            %6d" [dict size $registers]]
    puts $report [format "  cone total                         %6d" $total]
    puts $report [format "  standard-cell instances            %6d" $standard_cells]
    puts $report [format "  ECO cap, 4%% of them                %6d" $cap]
    puts $report [format "  cone total against the cap         %6.1f%%" [expr {100.0 * $total / $cap}]]
    puts $report "  clock-network cells met and left out: $clock_cells"
    puts $report [format "  cells on the worst path of each    %6d (%.1f%% of the cap)" \
        [dict size $on_paths] [expr {100.0 * [dict size $on_paths] / $cap}]]
}
close $report
puts "Routed timing written to $report_file"
