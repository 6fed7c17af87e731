# ==============================================================================
# report_clock_gates.tcl
# Slack after the tree and clock-gate enable checks
# ==============================================================================

# Both corners, the slow one with the wire estimates that the flow repairs
# with, and the SDC as the flow reads it once the tree is built. The enable
# check of each clock gate is the setup of its GATE pin to its clock.
set stage $::env(GSQ_STAGE)
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_ROOT)/wire_rc.tcl

set report_file $::env(REPORTS_DIR)/${stage}_clock_gates.rpt
set report [open $report_file w]

set synthesis_gates [get_cells -quiet synth_clock_gate_*]
set rtl_gates {}
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    if {![string match synth_clock_gate_* [get_full_name $gate]]} {
        lappend rtl_gates $gate
    }
}
puts $report "$stage: [llength $synthesis_gates] synthesis clock gates, [llength $rtl_gates] RTL clock gates"

# Worst slack over some pins, and the pin
proc worst_check {pins min_max} {
    set worst ""
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin slack_$min_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        return "none"
    }
    return [format "%.3f ns at %s" $worst $worst_pin]
}

# Registers on a gate's branch, through the tree's buffers
proc branch_registers {output} {
    set count 0
    set arrival_sum 0.0
    set pending [list [get_nets -of_objects $output]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            } elseif {[string match sg13g2_sdf* $master]} {
                incr count
                set arrival_sum [expr {$arrival_sum + [get_property $load arrival_max_rise]}]
            }
        }
    }
    return [list $count [expr {$count ? $arrival_sum / $count : 0.0}]]
}

foreach period {7.575 7.273} {
    set ::env(GSQ_CORE_PERIOD) $period
    set ::clock_tree_built 1
    source $::env(GSQ_SDC)
    estimate_parasitics -placement

    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    puts $report ""
    puts $report [format "period %s ns: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $period $setup $tns $hold]

    set synthesis_enables [get_pins -quiet -of_objects $synthesis_gates -filter "lib_pin_name == GATE"]
    set rtl_enables [get_pins -quiet -of_objects $rtl_gates -filter "lib_pin_name == GATE"]
    puts $report "  synthesis gate enables: setup [worst_check $synthesis_enables max], hold [worst_check $synthesis_enables min]"
    puts $report "  RTL gate enables:       setup [worst_check $rtl_enables max], hold [worst_check $rtl_enables min]"

    # Each synthesis gate: its enable slack, its clock arrival and its registers
    if {[llength $synthesis_gates]} {
        puts $report [format "  %-22s %9s %9s %9s %9s %9s" gate "setup ns" "hold ns" "CLK ns" registers "mean ns"]
        foreach gate $synthesis_gates {
            set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
            set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
            set slack [get_property $enable slack_max]
            set hold_slack [get_property $enable slack_min]
            set arrival [get_property $clock_pin arrival_max_rise]
            lassign [branch_registers [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] registers mean
            puts $report [format "  %-22s %9.3f %9.3f %9.3f %9d %9.3f" [get_full_name $gate] $slack $hold_slack $arrival $registers $mean]
        }
    }

    # The worst enable path of a synthesis gate from a clk_core register
    if {[llength $synthesis_enables]} {
        set worst_pin [lindex [worst_check $synthesis_enables max] end]
        puts $report ""
        sta::redirect_string_begin
        report_checks -path_delay max -from [get_clocks clk_core] -to [get_pins $worst_pin] -format full_clock_expanded -digits 3
        puts $report [sta::redirect_string_end]
    }
}
close $report
puts "Clock gate report written to $report_file"
