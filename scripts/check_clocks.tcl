# ==============================================================================
# check_clocks.tcl
# Clock tree slew and register spread at one corner
# ==============================================================================

# One mode and corner a session, since a session with several mixes their
# latencies. The figures go to GSQ_CLOCK_CHECK_OUT, and
# scripts/clock_check_report.py judges them.
set mode     $::env(GSQ_MODE)
set corner   $::env(GSQ_CORNER)
set sdc      [file normalize $::env(GSQ_SDC)]
set database $::env(GSQ_DATABASE)
set spef     $::env(GSQ_SPEF)
set output   $::env(GSQ_CLOCK_CHECK_OUT)
set spread   [expr {[info exists ::env(GSQ_CLOCK_SPREAD)] && $::env(GSQ_CLOCK_SPREAD) eq "1"}]
set spare_pattern spare_*

if {$mode ni {func shift}} {
    error "clock check: unknown mode '$mode'"
}
foreach file [list $::env(GSQ_CELL_LIB) $database $spef $sdc] {
    if {![file isfile $file]} {
        error "clock check: no such file $file"
    }
}

# ==============================================================================
# Design and parasitics
# ==============================================================================

read_liberty $::env(GSQ_CELL_LIB)
read_db $database

# Each macro of the database by its own Liberty at this corner
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macro_masters [$master getName] 1
    }
}
foreach macro [dict keys $macro_masters] {
    set library $::env(GSQ_MACRO_LIB_DIR)/${macro}_$::env(GSQ_MACRO_CORNER).lib
    if {![file isfile $library]} {
        error "clock check: no Liberty for macro $macro at $library"
    }
    read_liberty $library
}

read_spef $spef

# ==============================================================================
# Constraints
# ==============================================================================

# The clock path limits are taken as the constraints set them, clock by clock
set ::clock_path_limits [dict create]
proc record_max_transition {original args} {
    if {"-clock_path" in $args} {
        set value [lindex $args end-1]
        foreach clock [lindex $args end] {
            dict set ::clock_path_limits [get_name $clock] $value
        }
    }
    set call [linsert $args 0 $original]
    eval $call
}
set original [namespace origin ::set_max_transition]
rename ::set_max_transition {}
interp alias {} ::set_max_transition {} record_max_transition $original

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc

# A load set after the first reading is timed wrongly until it is read again
read_spef $spef

set report [open $output w]
puts $report "session $mode $corner"
puts $report "database $database"
puts $report "spef $spef"
puts $report "sdc $sdc"
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $::clock_path_limits $name]} {
        puts $report "limit $name [dict get $::clock_path_limits $name]"
    } else {
        puts $report "limit $name none"
    }
}

# ==============================================================================
# Parasitics on the clock nets
# ==============================================================================

# A clock net that has loads but no extracted parasitics would be timed as
# an ideal wire, so each such net is listed and fails the check
set unannotated [dict create]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
        dict set unannotated $driver 1
    }
}

# ==============================================================================
# Clock tree pins
# ==============================================================================

# Every pin on a net that the timer traces a clock through, the clock ports
# included: buffer, inverter, gate and mux pins, register and SRAM clock pins
proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [$pin instance]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} {
        return sram
    }
    set library_cell [get_lib_cells -of_objects $cell]
    if {[string match *lgcp* [$master getName]]} {
        return gate
    }
    if {[get_property $pin is_register_clock]} {
        return register
    }
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        return buffer
    }
    return logic
}

set pin_count 0
set kinds [dict create]
set clock_pins [dict create]
set tree_cells [dict create]
set worst_slew -1.0
set worst_pin ""
foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets [$db_net getName]]
    set pins [get_pins -quiet -of_objects $net]
    foreach port [get_ports -quiet -of_objects $net] {
        lappend pins [sta::get_port_pin $port]
    }

    # Loads are instance inputs and output ports
    set loads 0
    foreach pin $pins {
        set input [expr {[get_property $pin direction] in {input inout}}]
        if {$input != [$pin is_top_level_port]} {
            incr loads
        }
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        set kind [pin_kind $pin]
        set slew [get_property $pin slew_max]
        incr pin_count
        dict incr kinds $kind
        dict set clock_pins $name 1
        if {$kind in {buffer gate logic}} {
            dict set tree_cells [get_full_name [$pin instance]] [$pin instance]
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$loads && [dict exists $unannotated $name]} {
            puts $report "unannotated $name [$db_net getName]"
        }

        # The tightest limit of the clocks that reach the pin
        set limit ""
        foreach clock [get_property $pin clocks] {
            set clock_name [get_name $clock]
            if {[dict exists $::clock_path_limits $clock_name]} {
                set clock_limit [dict get $::clock_path_limits $clock_name]
                if {$limit eq "" || $clock_limit < $limit} {
                    set limit $clock_limit
                }
            }
        }
        set clock_names [join [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
        if {$clock_names eq ""} {
            set clock_names -
        }
        if {$limit eq ""} {
            puts $report [format "unlimited %.4f %s %s %s" $slew $name $kind $clock_names]
        } elseif {$slew > $limit} {
            puts $report [format "over %.4f %.4f %s %s %s" $slew $limit $name $kind $clock_names]
        }
    }
}
puts $report "pins $pin_count"
foreach kind {port buffer gate logic register sram} {
    puts $report "kind $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]"
}
if {$pin_count} {
    puts $report [format "worst %.4f %s" $worst_slew $worst_pin]
} else {
    puts $report "worst - -"
}

# The other pins of tree cells (clock gate enables, mux selects) carry
# data, which the clock path limit does not cover. They are read and listed
# but not judged.
set data_count 0
set data_worst -1.0
set data_worst_pin ""
dict for {cell_name cell} $tree_cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
        set name [get_full_name $pin]
        if {[dict exists $clock_pins $name] || [get_property $pin direction] ni {input output inout}
            || [$pin net] eq "NULL"} {
            continue
        }
        incr data_count
        set slew [get_property $pin slew_max]
        if {$slew > $data_worst} {
            set data_worst $slew
            set data_worst_pin $name
        }
    }
}
puts $report [format "data %d %.4f %s" $data_count $data_worst [expr {$data_count ? $data_worst_pin : "-"}]]

# ==============================================================================
# clk_core register spread
# ==============================================================================

# Late rising arrivals with the constraints' derate. The SRAM clock pins are
# clocked early on purpose and are listed apart against the register mean.
# Spare flops have their clock pins tied low and are off the tree. One that
# a metal change has put on clk_core is timed as a register.
if {$spread} {
    set arrivals {}
    set earliest ""
    set latest ""
    set spares_on_core 0
    set srams {}
    set registers {}
    if {[llength [get_clocks -quiet clk_core]]} {
        set registers [all_registers -clock clk_core -clock_pins]
    } else {
        puts $report "error clk_core is not a clock of $sdc"
    }
    foreach pin $registers {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            lappend srams $pin
            continue
        }
        if {[string match $spare_pattern [get_full_name $cell]]} {
            incr spares_on_core
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
            puts $report "error no clk_core arrival at [get_full_name $pin]"
            continue
        }
        lappend arrivals $arrival
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    set spare_flops 0
    set spares_off_tree 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $spare_pattern [$inst getName]] && [string match *df* [[$inst getMaster] getName]]} {
            incr spare_flops
            if {![dict exists $clock_pins [$inst getName]/CLK]} {
                incr spares_off_tree
            }
        }
    }
    puts $report "spares $spare_flops $spares_off_tree $spares_on_core"
    if {[llength $arrivals]} {
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        set mean [expr {$sum / [llength $arrivals]}]
        puts $report [format "spread %d %.4f %.4f %.4f %.4f %s %s" [llength $arrivals] [lindex $earliest 0] \
            $mean [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
            [lindex $earliest 1] [lindex $latest 1]]
        foreach pin $srams {
            set arrival [get_property $pin arrival_max_rise]
            puts $report [format "offset %s %.4f %.4f %.4f" [get_full_name $pin] $arrival \
                [expr {$mean - $arrival}] [get_property $pin slew_max]]
        }
    } else {
        puts $report "spread 0"
    }
}

puts $report "end"
close $report
puts "Clock check of $mode at the $corner corner written to $output"
