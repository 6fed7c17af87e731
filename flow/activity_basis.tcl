# ==============================================================================
# activity_basis.tcl
# Workload activity on a basis common to two netlists
# ==============================================================================

# Sourced as GSQ_ACTIVITY by report_power_estimate.tcl. It reads the activity
# file of an earlier sign-off run (GSQ_ACTIVITY_SOURCE) and applies it on one
# of two bases (GSQ_ACTIVITY_PINS):
#   all      every pin that the file names, as the file itself does
#   outputs  ports and the outputs of registers, SRAMs and the RTL's gates
# A resynthesized netlist keeps its register names but not its logic names,
# so on the first basis its logic takes the timer's activity while the
# netlist that the file came from keeps the simulated one. The second basis
# gives the timer the logic of both alike.
set source_file $::env(GSQ_ACTIVITY_SOURCE)
set basis $::env(GSQ_ACTIVITY_PINS)
if {$basis ni {all outputs}} {
    utl::error FLW 993 "GSQ_ACTIVITY_PINS is $basis, not all or outputs"
}
if {![file exists $source_file]} {
    utl::error FLW 994 "No activity file at $source_file"
}

# Entries only; the file's own loop would apply every one
set activity_file [open $source_file]
set entries 0
while {[gets $activity_file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr entries
    }
}
close $activity_file
if {$entries == 0} {
    utl::error FLW 995 "No activity entries in $source_file"
}

proc activity_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

# ==============================================================================
# Ports and pins
# ==============================================================================

set applied 0
foreach port [get_ports *] {
    set name [activity_name $port]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
        incr applied
    }
}

foreach pin [get_pins -hierarchical *] {
    if {$basis eq "outputs"} {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(sg13g2_s?df|sg13g2_s?lgcp|RM_IHPSG13)} $cell]} {
            continue
        }
    }
    set name [activity_name $pin]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr applied
    }
}
utl::info FLW 996 "Activity basis $basis: $applied of $entries entries applied."

# ==============================================================================
# Branches of the synthesis clock gates
# ==============================================================================

# The registers behind a synthesis clock gate keep their names, and the file
# gives their clock pins the ungated clock. On the first basis each branch,
# registers included, takes the activity that the timer propagates to its
# gate's output.
if {$basis eq "all"} {
    set gated_pins 0
    foreach gate [get_cells -quiet synth_clock_gate_*] {
        set gated_clock [get_pins -of_objects $gate -filter "direction==output"]
        lassign [get_property $gated_clock activity] density duty
        set pending [list [get_nets -of_objects $gated_clock]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                sta::set_power_pin_activity $load $density $duty
                incr gated_pins
                set load_cell [get_cells -of_objects $load]
                if {[string match sg13g2_buf_* [get_property $load_cell ref_name]]} {
                    set output [get_pins -of_objects $load_cell -filter "direction==output"]
                    sta::set_power_pin_activity $output $density $duty
                    lappend pending [get_nets -of_objects $output]
                }
            }
        }
    }
    utl::info FLW 997 "Activity basis all: $gated_pins pins behind synthesis clock gates take their gate's activity."
}
