# ==============================================================================
# views_supply_check.tcl
# Supply connections of the LVS netlist
# ==============================================================================

set failures 0

proc result {name passed detail} {
    global failures
    puts [format "%s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc statements {path} {
    set input [open $path]
    set text [read $input]
    close $input
    return [split $text ";"]
}

# Instance statements: master, name and the connections in parentheses
proc instances {path} {
    set found {}
    foreach statement [statements $path] {
        set statement [string trim $statement]
        if {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections]} {
            if {$master ni {module input output inout wire assign}} {
                lappend found [list $master $name $connections]
            }
        }
    }
    return $found
}

set netlist $::env(GSQ_NETLIST)
set supplies {VDD VSS}

# Supply ports of the block
set ports 0
foreach statement [statements $netlist] {
    if {[regexp {^\s*inout\s+(VDD|VSS)\s*$} $statement]} {
        incr ports
    }
}
result "supply ports" [expr {$ports == 2}] "$ports of VDD and VSS declared inout in $netlist"

# Every cell and macro on both rails
set cells 0
set macros 0
set macro_pins 0
set missing {}
foreach instance [instances $netlist] {
    lassign $instance master name connections
    set rails {}
    set pins 0
    foreach {- pin net} [regexp -all -inline {\.\s*(\\\S+|\w+)\s*\(\s*([^()\s]+)\s*\)} $connections] {
        if {$net in $supplies} {
            dict set rails $net 1
            incr pins
        }
    }
    if {[string match "RM_*" $master]} {
        incr macros
        incr macro_pins $pins
        if {$pins != 3} {
            lappend missing "$master $name: $pins of VDD!, VDDARRAY! and VSS!"
        }
    } else {
        incr cells
    }
    if {[dict size $rails] != 2} {
        set rails [expr {[dict size $rails] ? [join [dict keys $rails]] : "no rail"}]
        lappend missing "$master $name: $rails"
    }
}
result "cell supplies" [expr {[llength $missing] == 0}] \
    "$cells cells and $macros macros ($macro_pins macro supply pins), [llength $missing] without both rails"
foreach line [lrange $missing 0 9] {
    puts "      $line"
}
result "macros" [expr {$macros == 8}] "$macros SRAM macros"

# Same cells as the logical netlist, plus the fill cells
if {[info exists ::env(GSQ_LOGICAL_NETLIST)]} {
    set logical [llength [instances $::env(GSQ_LOGICAL_NETLIST)]]
    set fills 0
    foreach instance [instances $netlist] {
        if {[string match "sg13g2_fill_*" [lindex $instance 0]]} {
            incr fills
        }
    }
    set total [expr {$cells + $macros}]
    result "instances" [expr {$total == $logical + $fills}] \
        "$total in the LVS netlist, $logical in the logical netlist and $fills fill cells"
}

if {$failures} {
    puts "FAIL  supply_netlist           $failures check(s) failed on $netlist"
    exit 1
}
puts "PASS  supply_netlist           $netlist connects every cell and macro to VDD and VSS"
