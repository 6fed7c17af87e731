# ==============================================================================
# report_placed.tcl
# Placed timing at the slow corner, two core periods
# ==============================================================================

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set report [open $report_file w]

# Path classes by their start and end
set macro_cells [get_cells -filter "is_memory == true || ref_name =~ RM_IHPSG13*" *]
set sram_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
set state_gates [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" {u_state.*}] -filter "lib_pin_name == GATE"]
set port_inputs [get_ports {dma_* rast_ready hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set queue_outputs [get_pins -of_objects [get_cells {*u_ptq*}] -filter "direction == output"]

foreach period {7.575 7.273} {
    set ::env(GSQ_CORE_PERIOD) $period
    read_sdc $::env(GSQ_SDC)
    estimate_parasitics -placement

    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    sta::redirect_string_begin
    report_checks -path_delay max -slack_max 0.30 -group_path_count 100000 -endpoint_path_count 1 -format end
    set near [regexp -all {\((MET|VIOLATED)\)} [sta::redirect_string_end]]
    puts $report "period $period ns: $near endpoints with under 0.30 ns of setup slack"
    puts $report "period $period ns: setup WNS [format %.3f [expr {$setup * 1e9}]] ns, TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns, hold WNS [format %.3f [expr {$hold * 1e9}]] ns"

    foreach {label options} [list \
        "SRAM read to capture register" [list -from $sram_outputs] \
        "decode and state-load fanout" [list -from [get_cells {u_parser.*}] -to $state_gates] \
        "vertex-array distribution" [list -from [get_cells {*u_varray*}] -to [get_cells {*u_xform* *u_light*}]] \
        "matrix broadcast" [list -from [get_cells {*u_state*}] -to [get_cells {*u_xform* *u_light*}]] \
        "queue to the east port" [list -from $queue_outputs] \
        "input ports" [list -from $port_inputs] \
        "output ports" [list -to [all_outputs]] \
        "worst" {}] {
        sta::redirect_string_begin
        if {[catch {report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
                        -fields {fanout cap slew} -digits 3 {*}$options} message]} {
            puts "no path: $message"
        }
        set text [sta::redirect_string_end]
        set slack ""
        regexp {(-?[0-9.]+)\s+slack} $text -> slack
        puts $report "  $label: slack $slack ns"
        puts $report $text
    }
}
close $report
puts "Placed timing written to $report_file"
