# ==============================================================================
# compare_liberty.tcl
# Port timing of the block at one corner
# ==============================================================================

foreach library $::env(GSQ_CELL_LIBS) {
    read_liberty $library
}
read_db $::env(GSQ_ODB)

# Functional constraints on the sign-off extraction
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_spef $::env(GSQ_SPEF)

# Port budgets and input drivers left out of a copy of the SDC, as the
# models are written without them. The budgets are set against a reference
# pin, and OpenSTA can neither replace nor unset such a delay, and set_drive
# 0 does not take a driving cell off. The false hold paths to outputs are
# left out too, since the earliest model gives every output an earliest
# clock-to-output, and the block's figure is wanted there as well.
set sdc_file [open $::env(GSQ_SDC)]
set kept {}
set removed 0
set output_holds 0
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*(set_(input|output)_delay|set_driving_cell)\s} $line]} {
        incr removed
    } elseif {[regexp {^\s*set_false_path\s+-hold\s+-to\s} $line]} {
        incr output_holds
    } else {
        lappend kept $line
    }
}
close $sdc_file
if {$removed == 0} {
    utl::error FLW 983 "No port budget found in $::env(GSQ_SDC)."
}
set budget_free [file join [file dirname $::env(GSQ_PORT_TIMING)] func_without_budgets.sdc]
set sdc_copy [open $budget_free w]
puts $sdc_copy [join $kept "\n"]
close $sdc_copy
source $budget_free
utl::info FLW 984 "$removed port budget and input driver lines and $output_holds output hold exceptions left out of the SDC."

set figures [open $::env(GSQ_PORT_TIMING) w]
set clock_names {clk_core hclk}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $clock_names} {
        lappend data_inputs $port
    }
}

# ==============================================================================
# Figures
# ==============================================================================

proc nanoseconds {seconds} {
    return [format %.7f [expr {$seconds * 1e9}]]
}

proc write_figure {kind port clock transition value} {
    puts $::figures [join [list $kind $port $clock $transition [nanoseconds $value]] "\t"]
}

# Setup and hold requirement of each input against the clock at its port.
# The input is launched at 0 ns by each clock in turn, and only the checks
# captured by that clock are kept, so that no alignment of the two clocks'
# edges enters the figure.
proc input_figures {} {
    foreach port $::data_inputs {
        set name [get_name $port]
        foreach clock $::clock_names {
            set_input_delay 0 -clock $clock $port
            foreach transition {rise fall} {
                foreach {kind side} {setup max hold min} {
                    set worst {}
                    set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                                  -group_path_count 100000 -endpoint_path_count 1 \
                                  -unique_paths_to_endpoint]
                    foreach end $ends {
                        if {![$end is_check] && ![$end is_path_delay]} {
                            continue
                        }
                        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
                            continue
                        }
                        set arrival [[$end path] arrival]
                        set latency [$end target_clk_delay]
                        set margin [$end margin]
                        if {$kind eq "setup"} {
                            set value [expr {$arrival - $latency + $margin}]
                        } else {
                            set value [expr {$latency - $arrival + $margin}]
                        }
                        if {$worst eq "" || $value > $worst} {
                            set worst $value
                        }
                    }
                    if {$worst ne ""} {
                        write_figure $kind $name $clock $transition $worst
                    }
                }
            }
            unset_input_delay $port
        }
    }
}

# Clock-to-output of each output, launched and captured by one clock
proc output_figures {} {
    foreach port [all_outputs] {
        set name [get_name $port]
        foreach clock $::clock_names {
            set_output_delay 0 -clock $clock $port
            foreach transition {rise fall} {
                foreach {kind side} {clock_output_max max clock_output_min min} {
                    set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to $port \
                                  -path_delay $side -group_path_count 10 -endpoint_path_count 1]
                    foreach end $ends {
                        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
                            continue
                        }
                        write_figure $kind $name $clock $transition [[$end path] arrival]
                    }
                }
            }
            unset_output_delay $port
        }
    }
}

# Earliest and latest edge of each clock at its registers, from that edge
proc insertion_figures {} {
    array set figures {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            foreach side {min max} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
                if {$path eq "NULL"} {
                    continue
                }
                if {![regexp {[v^](?:min|max) (\S+) } [$path tag] -> clock]} {
                    continue
                }
                if {$clock ni $::clock_names} {
                    continue
                }
                set value [$path arrival]
                if {$transition eq "fall"} {
                    set value [expr {$value - [lindex [[get_clocks $clock] waveform] 1]}]
                }
                set key $side,$clock,$transition
                if {![info exists figures($key)]
                    || ($side eq "min" && $value < $figures($key))
                    || ($side eq "max" && $value > $figures($key))} {
                    set figures($key) $value
                }
            }
        }
    }
    foreach key [lsort [array names figures]] {
        lassign [split $key ,] side clock transition
        write_figure insertion_$side $clock $clock $transition $figures($key)
    }
}

# ==============================================================================
# Block with the SDC's derates, drivers left out and loads kept
# ==============================================================================

input_figures
output_figures
insertion_figures
close $figures
utl::info FLW 982 "Port timing of the block written."
