# ==============================================================================
# views_sdc_check.tcl
# Written SDC read back on Liberty and netlist
# ==============================================================================

set sdc $::env(GSQ_SDC_VIEW)
set failures 0

proc result {name passed detail} {
    global failures
    puts [format "%s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

# Words of the sign-off helpers, and anything sourced or read from outside
set input [open $sdc]
set text [read $input]
close $input
set helpers {}
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp {(at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|\msource\M|::env)} $line]} {
        lappend helpers "line $number: $line"
    }
}
result "helpers" [expr {[llength $helpers] == 0}] "[llength $helpers] lines of $sdc need the sign-off helpers or variables"
foreach line [lrange $helpers 0 9] {
    puts "      $line"
}

# A fresh session with the cells' Liberty and the netlist only
foreach library $::env(GSQ_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(GSQ_NETLIST)
link_design gsq_top

# A name that matches nothing is only a warning to read_sdc, so any warning fails
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
result "read" [expr {$status == 0}] "read_sdc $sdc[expr {$status ? ": $message" : ""}]"
result "warnings" [expr {[llength $warnings] == 0}] "[llength $warnings] warnings while reading"
foreach line [lrange $warnings 0 9] {
    puts "      $line"
}

# What the constraints hold once read
if {$status == 0} {
    set clocks [get_clocks *]
    set names {}
    foreach clock $clocks {
        lappend names "[get_full_name $clock] [get_property $clock period]"
    }
    result "clocks" [expr {[llength $clocks] == 2}] "[join $names {, }] ns"
    sta::redirect_string_begin
    check_setup -verbose
    set findings [string trim [sta::redirect_string_end]]
    set lines [expr {$findings eq "" ? 0 : [llength [split $findings "\n"]]}]
    # Findings of the mode itself, such as ports bounded by set_max_delay
    # alone, are listed for the reader and judged by sign-off
    puts [format "INFO  %-24s %s" "check_setup" "$lines lines of findings"]
    foreach line [lrange [split $findings "\n"] 0 19] {
        puts "      $line"
    }
}

if {$failures} {
    puts "FAIL  sdc_check                $failures check(s) failed on $sdc"
    exit 1
}
puts "PASS  sdc_check                $sdc reads alone"
