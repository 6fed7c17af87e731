# ==============================================================================
# report_power_estimate.tcl
# Workload power estimate of a stage by cell class
# ==============================================================================

# This is the flow's own estimate for judging a stage before routing: the
# typical corner, the stage's wire estimate and a workload activity file
# written by an earlier sign-off run (GSQ_ACTIVITY). Names that the stage
# lacks take the activity that the timer propagates. Sign-off's figure is
# taken on the routed layout with its own simulation, and only it counts.
# The typical libraries are read as the one scene that the wire settings
# name, so that wires carry the capacitance scaled to the extraction
set stage $::env(GSQ_STAGE)
define_corners slow
foreach library $::env(TYP_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_ROOT)/wire_rc.tcl

set ::clock_tree_built [expr {![string match 3_* $stage]}]
source $::env(GSQ_SDC)

if {[string match 5_* $stage] || [string match 6_* $stage]} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

if {![file exists $::env(GSQ_ACTIVITY)]} {
    utl::error FLW 991 "No activity file at $::env(GSQ_ACTIVITY)"
}
namespace eval ::so {}
source $::env(GSQ_ACTIVITY)

# ==============================================================================
# Power by class
# ==============================================================================

proc cell_class {name cell} {
    if {[string match RM_IHPSG13* $cell]} { return "SRAMs" }
    if {[string match spare* $name]} { return "spare cells" }
    if {[regexp {fill|tap|tie} $cell]} { return "fill, taps and ties" }
    if {[regexp {^sg13g2_s?df} $cell]} { return "registers" }
    if {[string match *lgcp* $cell]} { return "clock gates" }
    if {[regexp {^(clkbuf|clknet|delaybuf|clkload)} $name] || [regexp {_clock_(tap|root)|_branch[0-9]+_buffer} $name]} {
        return "clock tree"
    }
    if {[string match place* $name]} { return "placement repair buffers" }
    if {[string match hold* $name]} { return "hold buffers" }
    if {[regexp {^(rebuffer|detour_buffer|split|wire|input|output|gate_clone|sizeup)} $name]} { return "setup, wire and port buffers" }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} { return "other buffers and inverters" }
    return "logic"
}

array set power {}
array set cells {}
set total 0.0
set table [open $::env(REPORTS_DIR)/${stage}_power_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage watts
    puts $table [join [list $name $cell $internal $switching $leakage $watts] \t]
    set class [cell_class $name $cell]
    if {![info exists power($class)]} {
        set power($class) 0.0
        set cells($class) 0
    }
    set power($class) [expr {$power($class) + $watts * 1e3}]
    incr cells($class)
    set total [expr {$total + $watts * 1e3}]
}

close $table

set report [open $::env(REPORTS_DIR)/${stage}_power_estimate.rpt w]
puts $report "Power estimate of $stage, typical corner, $parasitics, activity $::env(GSQ_ACTIVITY)."
puts $report [format "%-32s %7s %9s %7s" class cells mW share]
foreach class [lsort [array names power]] {
    puts $report [format "%-32s %7d %9.3f %6.1f%%" $class $cells($class) $power($class) [expr {100 * $power($class) / $total}]]
}
puts $report [format "%-32s %7s %9.3f" total "" $total]
close $report
utl::info FLW 992 [format "Power estimate of %s: %.3f mW" $stage $total]
