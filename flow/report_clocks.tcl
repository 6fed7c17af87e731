# ==============================================================================
# report_clocks.tcl
# Insertion delay, skew and clock slew at one corner
# ==============================================================================

# One corner a session, since a session with several mixes their latencies
set corner $::env(GSQ_CORNER)
set stage $::env(GSQ_STAGE)
set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(fast) $::env(FAST_LIB_FILES)
set libraries(typ)  $::env(TYP_LIB_FILES)
define_corners $corner
foreach library $libraries($corner) {
    read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The slow corner's estimates carry the wire scaling of the repairing stages
if {$corner eq "slow"} {
    source $::env(FLOW_ROOT)/wire_rc.tcl
}

set ::clock_tree_built 1
source $::env(GSQ_SDC)

# Parasitics: the sign-off extraction of this corner where given, else estimates
if {[info exists ::env(GSQ_SPEF)] && $::env(GSQ_SPEF) ne ""} {
    read_spef $::env(GSQ_SPEF)
    set parasitics "extracted ($::env(GSQ_SPEF))"
} elseif {[string match 6_* $stage] || [string match 5_* $stage]} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set report_file $::env(REPORTS_DIR)/${stage}_clocks_$corner.rpt
set report [open $report_file w]
puts $report "Clock report of $stage at the $corner corner, $parasitics parasitics."
puts $report "Arrivals are late rising arrivals with the SDC's 5% derate, in ns."
puts $report ""

proc summary {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# ==============================================================================
# Registers
# ==============================================================================

set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *]
set macro_names [lmap cell $macro_cells {get_full_name $cell}]
set slew_limit 0.150
set over_limit 0
set worst_slew 0.0
set worst_pin ""

puts $report [format "%-10s %8s %8s %8s %8s %8s %10s" clock registers min mean max skew "max slew"]
foreach clock {clk_core hclk} {
    set arrivals {}
    set slews {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {$instance in $macro_names} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max]
        lappend slews $slew
        if {$slew > $slew_limit} {
            incr over_limit
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    lassign [summary $arrivals] low average high
    set mean($clock) $average
    puts $report [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f %10.3f" $clock [llength $arrivals] \
        $low $average $high [expr {$high - $low}] [lindex [lsort -real $slews] end]]
}
puts $report ""
puts $report [format "Register clock pins over %.0f ps of slew: %d (worst %.3f ns at %s)" \
    [expr {$slew_limit * 1000}] $over_limit $worst_slew $worst_pin]
puts $report ""

# ==============================================================================
# Clock gates and SRAM clock pins
# ==============================================================================

set gate_arrivals {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == CLK"] {
    lappend gate_arrivals [get_property $pin arrival_max_rise]
}
lassign [summary $gate_arrivals] low gate_mean high
puts $report [format "Clock gates: %d, clock pin arrival %.3f to %.3f ns" [llength $gate_arrivals] $low $high]
puts $report ""

puts $report "SRAM clock pins against the clk_core register mean of [format %.3f $mean(clk_core)] ns:"
puts $report [format "%-28s %8s %8s %8s" instance arrival lead slew]
foreach cell $macro_cells {
    set pin [get_pins [get_full_name $cell]/A_CLK]
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-28s %8.3f %8.3f %8.3f" [get_full_name $cell] $arrival \
        [expr {$mean(clk_core) - $arrival}] [get_property $pin slew_max]]
}
close $report
puts "Clock report written to $report_file"
