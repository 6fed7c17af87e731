# ==============================================================================
# handoff_model.tcl
# Timing model figures of a revision at one corner
# ==============================================================================

# One corner a session: with several loaded, every timing model gets the
# slow corner's clock-to-output and hides hold misses at the chip level
set corner $::env(GSQ_CORNER)
set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(fast) $::env(FAST_LIB_FILES)
set libraries(typ)  $::env(TYP_LIB_FILES)
foreach library $libraries($corner) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

set views   $::env(GSQ_VIEWS_DIR)
set reports $views/reports
file mkdir $reports
set design $::env(DESIGN_NAME)
set spef   $::env(GSQ_SPEF)

# ==============================================================================
# Functional constraints without port budgets and input drivers
# ==============================================================================

# The chip supplies its own budgets and drivers, so the SDC's are not read.
# Their commands do nothing while the SDC is sourced, because OpenSTA can
# neither unset a delay set against a reference pin nor take a driving cell
# off. The derates, loads and exceptions are read as sign-off reads them.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_spef $spef
set port_commands {set_input_delay set_output_delay set_driving_cell}
foreach command $port_commands {
    rename $command sdc_$command
    proc $command {args} {}
}
source $::env(FLOW_ROOT)/constraints/gsq_func.sdc
foreach command $port_commands {
    rename $command {}
    rename sdc_$command $command
}
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# ==============================================================================
# Frame of the models
# ==============================================================================

# The writer gives the ports, their loads and the arcs, but it sets the
# derates aside and has one clock-to-output table, from the latest path.
# Every figure of this frame is replaced from the measurements below.
write_timing_model -library_name ${design}_$corner $reports/model_${corner}_frame.lib

set figures [open $reports/model_${corner}_figures.tsv w]
set clock_names {clk_core hclk}

proc nanoseconds {seconds} {
    return [format %.7f [expr {$seconds * 1e9}]]
}

proc write_figure {args} {
    puts $::figures [join $args "\t"]
}

# ==============================================================================
# Setup and hold of each input
# ==============================================================================

# Each input is launched at 0 ns by each clock in turn, and only the checks
# captured by that clock are kept. The figure is taken as the writer takes
# it, from the path ends, here with the derates in force.
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_names} {
        continue
    }
    foreach clock $clock_names {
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
                    write_figure $kind $name $clock $transition [nanoseconds $worst]
                }
            }
        }
        unset_input_delay $port
    }
}

# ==============================================================================
# Clock insertion
# ==============================================================================

# Earliest and latest edge of each clock at its registers, counted from
# that edge at the clock pin
array set insertion {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
            if {$path eq "NULL"} {
                continue
            }
            if {![regexp {[v^](?:min|max) (\S+) } [$path tag] -> clock] || $clock ni $clock_names} {
                continue
            }
            set edge 0.0
            if {$transition eq "fall"} {
                set edge [lindex [[get_clocks $clock] waveform] 1]
            }
            set value [expr {[$path arrival] - $edge}]
            set key $side,$clock,$transition
            if {![info exists insertion($key)]
                || ($side eq "min" && $value < $insertion($key))
                || ($side eq "max" && $value > $insertion($key))} {
                set insertion($key) $value
            }
        }
    }
}
foreach key [lsort [array names insertion]] {
    lassign [split $key ,] side clock transition
    write_figure insertion_$side $clock $clock $transition [nanoseconds $insertion($key)]
}

# ==============================================================================
# Clock-to-output at each load
# ==============================================================================

# The earliest and latest arrival at each output, with the slew there, at
# the loads of the model's tables and midway between them. The midpoints
# show how far the delay bends away from the straight line that a chip
# timer draws between two table loads.
set loads {0.000 0.005 0.010 0.015 0.020 0.030 0.040 0.060 0.080 0.120 0.160 0.230 0.300}
foreach load $loads {
    set_load $load [all_outputs]

    # A load set after the extraction is timed wrongly until the extraction
    # is read again
    read_spef $spef
    sta::find_timing

    foreach port [all_outputs] {
        set name [get_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach transition {rise fall} {
            foreach side {min max} {
                array unset arrivals
                set iterator [sta::Vertex_path_iterator $vertex $transition $side]
                while {[$iterator has_next]} {
                    set path [$iterator next]
                    if {![regexp {[v^](?:min|max) (\S+) } [$path tag] -> clock] || $clock ni $clock_names} {
                        continue
                    }
                    set value [$path arrival]
                    if {![info exists arrivals($clock)]
                        || ($side eq "min" && $value < $arrivals($clock))
                        || ($side eq "max" && $value > $arrivals($clock))} {
                        set arrivals($clock) $value
                    }
                }
                $iterator finish
                set slew [nanoseconds [$vertex slew $transition $side]]
                foreach clock [lsort [array names arrivals]] {
                    write_figure clock_output_$side $name $clock $transition $load \
                        [nanoseconds $arrivals($clock)] $slew
                }
            }
        }
    }
}
close $figures

file copy -force $spef $views/${design}_$corner.spef
utl::info FLW 981 "Timing model figures at the $corner corner written to $reports."
