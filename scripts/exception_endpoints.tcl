# ==============================================================================
# exception_endpoints.tcl
# Endpoints covered by each timing exception
# ==============================================================================

# One mode and corner a session. GSQ_MODE is func or shift, read with
# SIGNOFF_MODE set as sign-off reads them, or flow, the functional
# constraints as the flow reads them.
set mode    $::env(GSQ_MODE)
set corner  $::env(GSQ_CORNER)
set sdc     [file normalize $::env(GSQ_SDC)]
set output  $::env(GSQ_EXCEPTIONS_OUT)

if {$mode ni {func shift flow}} {
    error "exception endpoints: unknown mode '$mode'"
}
foreach file [list $::env(GSQ_CELL_LIB) $::env(GSQ_DATABASE) $::env(GSQ_SPEF) $sdc] {
    if {![file isfile $file]} {
        error "exception endpoints: no such file $file"
    }
}

# ==============================================================================
# Design and parasitics
# ==============================================================================

read_liberty $::env(GSQ_CELL_LIB)
read_db $::env(GSQ_DATABASE)

# Each macro of the database by its own Liberty at this corner
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$master getName] 1
    }
}
foreach macro [dict keys $macros] {
    set library $::env(GSQ_MACRO_LIB_DIR)/${macro}_$::env(GSQ_MACRO_CORNER).lib
    if {![file isfile $library]} {
        error "exception endpoints: no Liberty for macro $macro at $library"
    }
    read_liberty $library
}

read_spef $::env(GSQ_SPEF)

# ==============================================================================
# Exception recorder
# ==============================================================================

# Delay limits are applied as they are read, since they remove no path.
# False paths, multicycle paths and clock groups are held back until every
# exception has been counted, so that none hides the paths of another.
set exceptions {}
set applied_now {set_max_delay set_min_delay}
set held_back   {set_false_path set_multicycle_path set_clock_groups}
set refused     {set_disable_timing set_data_check unset_path_exceptions}

# Call site in the constraints, innermost sourced line
proc call_site {} {
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
            return [list [dict get $frame file] [dict get $frame line]]
        }
    }
    error "exception endpoints: an exception was called from no sourced file"
}

# The timer reads its own call frames as lists, so the real command is
# called through eval on a list rather than with an expanded argument.
proc record_exception {command original args} {
    lassign [call_site] file line
    lappend ::exceptions [list $command $file $line $original $args]
    if {$command in $::applied_now} {
        set call [linsert $args 0 $original]
        eval $call
    }
}

proc refuse_exception {command args} {
    lassign [call_site] file line
    error "$file:$line: $command is an exception this script cannot count"
}

# Case analysis is listed with the exceptions, and applied at once
set constants {}
proc record_constant {command original args} {
    lassign [call_site] file line
    lappend ::constants [list $command $file $line $args]
    set call [linsert $args 0 $original]
    eval $call
}

foreach command {set_case_analysis set_logic_zero set_logic_one} {
    set original [namespace origin ::$command]
    rename ::$command {}
    interp alias {} ::$command {} record_constant $command $original
}

foreach command [concat $applied_now $held_back] {
    set original [namespace origin ::$command]
    rename ::$command {}
    interp alias {} ::$command {} record_exception $command $original
}
foreach command $refused {
    if {[info commands ::$command] ne ""} {
        rename ::$command {}
    }
    interp alias {} ::$command {} refuse_exception $command
}

# ==============================================================================
# Constraints
# ==============================================================================

if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
} else {
    set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
source $sdc

# A load set after the first reading is timed wrongly until it is read again
read_spef $::env(GSQ_SPEF)

# ==============================================================================
# Arguments of each exception
# ==============================================================================

# Object lists of a filter, as names grouped by kind
proc object_names {objects} {
    set names {}
    foreach object $objects {
        set type [sta::object_type $object]
        if {$type eq "Clock"} {
            lappend names "clock:[get_name $object]"
        } elseif {$type eq "Pin" && [$object is_top_level_port]} {
            lappend names "port:[get_full_name $object]"
        } elseif {$type eq "Port"} {
            lappend names "port:[get_full_name $object]"
        } elseif {$type eq "Pin"} {
            lappend names "pin:[get_full_name $object]"
        } elseif {$type eq "Instance"} {
            lappend names "cell:[get_full_name $object]"
        } elseif {$type eq "Net"} {
            lappend names "net:[get_full_name $object]"
        } else {
            error "object of kind $type"
        }
    }
    return $names
}

# Splits the arguments into the path filter, the checks that the exception
# touches and the rest. Any option not listed here stops the run.
proc parse_exception {command file line arguments} {
    set filter {}
    set described {}
    set setup 1
    set hold 1
    set value ""
    set groups {}
    set flags_setup {-setup}
    set flags_hold {-hold}
    set flags_kept {-ignore_clock_latency -start -end -reset_path -rise -fall -asynchronous
                    -logically_exclusive -physically_exclusive -allow_paths}

    if {$command eq "set_max_delay"} {
        set hold 0
    } elseif {$command eq "set_min_delay"} {
        set setup 0
    }

    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            set objects [lindex $arguments [incr at]]
            if {[llength $objects] == 0} {
                error "$file:$line: $command $word names no object"
            }
            if {[catch { object_names $objects } names]} {
                error "$file:$line: $command $word: $names"
            }
            lappend filter $word $objects
            lappend described $word $names
        } elseif {$word eq "-group"} {
            set clocks [lindex $arguments [incr at]]
            if {[llength $clocks] == 0} {
                error "$file:$line: $command -group names no clock"
            }
            lappend groups $clocks
            lappend described -group [object_names $clocks]
        } elseif {$word in {-comment -name}} {
            incr at
        } elseif {$word in $flags_setup} {
            set hold 0
            lappend described $word {}
        } elseif {$word in $flags_hold} {
            set setup 0
            lappend described $word {}
        } elseif {$word in $flags_kept} {
            lappend described $word {}
        } elseif {[string is double -strict $word] && $value eq ""} {
            set value $word
        } else {
            error "$file:$line: $command: cannot parse '$word'"
        }
    }

    if {$command in {set_max_delay set_min_delay set_multicycle_path} && $value eq ""} {
        error "$file:$line: $command has no value"
    }
    if {$command eq "set_clock_groups" && [llength $groups] == 0} {
        error "$file:$line: set_clock_groups has no -group"
    }
    if {$command ne "set_clock_groups" && [llength $filter] == 0} {
        error "$file:$line: $command has no -from, -through or -to"
    }

    # One filter for each ordered pair of clock groups
    set filters [list $filter]
    if {$command eq "set_clock_groups"} {
        if {[llength $groups] == 1} {
            set others {}
            foreach clock [all_clocks] {
                if {$clock ni [lindex $groups 0]} {
                    lappend others $clock
                }
            }
            lappend groups $others
        }
        set filters {}
        foreach first $groups {
            foreach second $groups {
                if {$first ne $second} {
                    lappend filters [list -from $first -to $second]
                }
            }
        }
    }

    set sides {}
    if {$setup} {
        lappend sides max
    }
    if {$hold} {
        lappend sides min
    }
    return [list $filters $sides $value $described]
}

# ==============================================================================
# Endpoints of each exception
# ==============================================================================

set report [open $output w]
puts $report [join [list session $mode $corner $sdc $::env(GSQ_DATABASE) $::env(GSQ_SPEF)] \t]

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc endpoints_of {filters side} {
    set pins {}
    foreach filter $filters {
        set ends [find_timing_paths -path_delay $side {*}$filter \
                      -group_path_count 100000000 -endpoint_path_count 1]
        foreach end $ends {
            dict set pins [get_full_name [$end pin]] [$end pin]
        }
    }
    return $pins
}

foreach constant $constants {
    lassign $constant command file line arguments
    puts $report [join [list constant $command $file $line \
                            [string trim [lindex [split [read_text $file] \n] $line-1]]] \t]
}

set number 0
set covered {}
foreach exception $exceptions {
    lassign $exception command file line original arguments
    incr number
    lassign [parse_exception $command $file $line $arguments] filters sides value described

    puts $report [join [list exception $number $command $file $line $value $sides $described \
                            [string trim [lindex [split [read_text $file] \n] $line-1]]] \t]
    foreach side {max min} {
        set pins [endpoints_of $filters $side]
        dict set covered $number $side $pins
        puts $report [join [list covers $number $side [dict size $pins]] \t]
        foreach pin [lsort [dict keys $pins]] {
            puts $report [join [list endpoint $number $side $pin] \t]
        }
    }
}

# ==============================================================================
# Held-back exceptions and slack
# ==============================================================================

foreach exception $exceptions {
    lassign $exception command file line original arguments
    if {$command in $held_back} {
        set call [linsert $arguments 0 $original]
        eval $call
    }
}

proc slack_text {value} {
    if {$value > 1e20 || $value < -1e20} {
        return none
    }
    format %.3f [sta::time_sta_ui $value]
}

foreach side {max min} {
    set worst [slack_text [sta::worst_slack_cmd $side]]
    set total [slack_text [sta::total_negative_slack_cmd $side]]
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    puts $report [join [list design $side $worst $total [llength $ends]] \t]
}

# Worst slack at the endpoints of each exception, as finally constrained
foreach number [dict keys $covered] {
    foreach side {max min} {
        set pins [dict get $covered $number $side]
        set worst none
        if {[dict size $pins]} {
            set ends [find_timing_paths -path_delay $side -to [dict values $pins] \
                          -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                set slack [$end slack]
                if {$worst eq "none" || $slack < $worst_value} {
                    set worst_value $slack
                    set worst [slack_text $slack]
                }
            }
        }
        puts $report [join [list slack $number $side $worst] \t]
    }
}

puts $report end
close $report
puts "exception endpoints: [llength $exceptions] exceptions of mode $mode at $corner written to $output"
