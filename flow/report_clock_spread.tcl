# ==============================================================================
# report_clock_spread.tcl
# Clock arrival spread by root, gating and stage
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

# Paths are timed as sign-off times the functional mode
set ::env(SIGNOFF_MODE) func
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

set path_count 20
if {[info exists ::env(GSQ_PATH_COUNT)]} {
    set path_count $::env(GSQ_PATH_COUNT)
}

set report_file $::env(REPORTS_DIR)/${stage}_clock_spread_$corner.rpt
set report [open $report_file w]
puts $report "Clock spread of $stage ($::env(RESULTS_DIR)) at the $corner corner, $parasitics parasitics."
puts $report "Arrivals are late rising arrivals with the SDC's 5% derate, in ns."
puts $report ""

proc summary {values} {
    if {![llength $values]} {
        return [list 0 - - - -]
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

proc summary_line {name values} {
    lassign [summary $values] count low average high spread
    if {!$count} {
        return [format "%-34s %9d %8s %8s %8s %8s" $name 0 - - - -]
    }
    return [format "%-34s %9d %8.3f %8.3f %8.3f %8.3f" $name $count $low $average $high $spread]
}

proc summary_header {first} {
    return [format "%-34s %9s %8s %8s %8s %8s" $first registers min mean max spread]
}

# ==============================================================================
# Tree walk
# ==============================================================================

# Each clock net's driver chain is walked up to the clock port. A net's path
# records its root buffer (the channel roots of cts_pre.tcl or the main
# tree), its nearest clock gate and its depth in cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_pattern sg13g2_*lgcp*

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match $::gate_pattern $master]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc net_path {net} {
    if {[dict exists $::net_paths [$net getName]]} {
        return [dict get $::net_paths [$net getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set path [dict create root core gate "" depth 0 source [$net getName]]
    } else {
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set path [dict create root core gate "" depth 0 source [$net getName]]
        } else {
            set path [net_path [$input getNet]]
            dict incr path depth
            set name [$inst getName]
            if {$name eq "channel_n_clock_root"} {
                dict set path root channel_n
            } elseif {$name eq "channel_s_clock_root"} {
                dict set path root channel_s
            }
            if {[string match $::gate_pattern [[$inst getMaster] getName]]} {
                dict set path gate $name
            }
        }
    }
    dict set ::net_paths [$net getName] $path
    return $path
}
set ::net_paths [dict create]

set root_names {channel_n "channel N root" channel_s "channel S root" core "core band (main root)"}

# Bands by place: channel N lies between the two north macro rows and west
# of the inner row's east end, channel S below the S2 row (the row whose
# macros stand clear of the south edge)
set die_top [[$block getDieArea] yMax]
set die_bottom [[$block getDieArea] yMin]
set north_low $die_top
set north_high 0
set north_east 0
set south_top $die_bottom
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] == $die_top} {
        set north_low [expr {min($north_low, [$box yMin])}]
    } elseif {[$box yMin] == $die_bottom} {
        continue
    } elseif {[$box yMin] > ($die_top + $die_bottom) / 2} {
        set north_high [expr {max($north_high, [$box yMax])}]
        set north_east [expr {max($north_east, [$box xMax])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set south_row_bottom $die_top
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] > $die_bottom && [$box yMax] <= $south_top} {
        set south_row_bottom [expr {min($south_row_bottom, [$box yMin])}]
    }
}

proc band {x y} {
    if {$y >= $::north_high && $y < $::north_low && $x < $::north_east} {
        return channel_n
    } elseif {$y < $::south_row_bottom} {
        return channel_s
    }
    return core
}
set band_names {channel_n "in channel N" channel_s "in channel S" core "in the core band"}

# ==============================================================================
# Register arrivals
# ==============================================================================

set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *]
set macro_names [lmap cell $macro_cells {get_full_name $cell}]

# Rows: pin arrival root gate depth leaf leaf_input x y iterm band
set rows(clk_core) {}
set rows(hclk) {}
set early_arrivals(clk_core) {}
set early_arrivals(hclk) {}
foreach clock {clk_core hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance_name [get_full_name [get_cells -of_objects $pin]]
        if {$instance_name in $macro_names} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set path [net_path $net]
        set arrival [get_property $pin arrival_max_rise]
        lappend early_arrivals($clock) [get_property $pin arrival_min_rise]
        set driver [net_driver $net]
        set leaf ""
        set leaf_input $arrival
        if {$driver ne ""} {
            set leaf [[$driver getInst] getName]
            set input [clock_input [$driver getInst]]
            set leaf_input [get_property [get_pins $leaf/[[$input getMTerm] getName]] arrival_max_rise]
        }
        lassign [$inst getLocation] x y
        lappend rows($clock) [list [get_full_name $pin] $arrival [dict get $path root] [dict get $path gate] \
            [dict get $path depth] $leaf $leaf_input [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm \
            [band $x $y]]
    }
}

proc column {rows index} {
    return [lmap row $rows {lindex $row $index}]
}

proc leaf_stages {rows} {
    return [lmap row $rows {expr {[lindex $row 1] - [lindex $row 6]}}]
}

proc select {rows index value} {
    set chosen {}
    foreach row $rows {
        if {[lindex $row $index] eq $value} {
            lappend chosen $row
        }
    }
    return $chosen
}

proc select_gated {rows gated} {
    set chosen {}
    foreach row $rows {
        if {([lindex $row 3] ne "") == $gated} {
            lappend chosen $row
        }
    }
    return $chosen
}

set core_rows $rows(clk_core)
lassign [summary [column $core_rows 1]] count low core_mean high spread
set period [get_property [get_clocks clk_core] period]

puts $report "The clk_core registers' clock pins (SRAMs excluded) are grouped below by the root"
puts $report "buffer their branch leaves from, and by whether a clock gate lies on it."
puts $report [summary_header "clk_core group"]
puts $report [summary_line "all registers" [column $core_rows 1]]
foreach {root name} $root_names {
    puts $report [summary_line $name [column [select $core_rows 2 $root] 1]]
}
puts $report [summary_line "ungated" [column [select_gated $core_rows 0] 1]]
puts $report [summary_line "gated" [column [select_gated $core_rows 1] 1]]
foreach {root name} $root_names {
    foreach gated {0 1} label {ungated gated} {
        set chosen [select_gated [select $core_rows 2 $root] $gated]
        if {[llength $chosen]} {
            puts $report [summary_line "$name, $label" [column $chosen 1]]
        }
    }
}
puts $report ""
puts $report "The same registers grouped by where they are placed:"
puts $report [summary_header "clk_core place"]
foreach {place name} $band_names {
    foreach gated {0 1} label {ungated gated} {
        set chosen [select_gated [select $core_rows 10 $place] $gated]
        puts $report [summary_line "$name, $label" [column $chosen 1]]
    }
}
puts $report [format "Spread %.3f ns is %.1f%% of the %.3f ns period." $spread [expr {100.0 * $spread / $period}] $period]
puts $report ""

# ==============================================================================
# Trunk and leaves
# ==============================================================================

# The trunk part is the arrival at the input of the cell that drives the
# register's clock net (a leaf buffer, or the clock gate itself); the leaf
# part is that cell's delay plus the wire to the register.
puts $report "Trunk (arrival at the leaf driver's input) and leaf stage (leaf driver input to register):"
puts $report [format "%-34s %9s %8s %8s %8s %8s   %8s %8s %8s %8s" group registers \
    "trunk min" mean max spread "leaf min" mean max spread]
proc stage_line {name rows} {
    lassign [summary [column $rows 6]] count low average high spread
    lassign [summary [leaf_stages $rows]] leaf_count leaf_low leaf_average leaf_high leaf_spread
    if {!$count} {
        return [format "%-34s %9d" $name 0]
    }
    return [format "%-34s %9d %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f %8.3f" $name $count \
        $low $average $high $spread $leaf_low $leaf_average $leaf_high $leaf_spread]
}
puts $report [stage_line "all registers" $core_rows]
foreach {root name} $root_names {
    puts $report [stage_line $name [select $core_rows 2 $root]]
}
puts $report [stage_line "ungated" [select_gated $core_rows 0]]
puts $report [stage_line "gated" [select_gated $core_rows 1]]
puts $report ""

# Depth in cells from the clock port, buffers and gates counted
puts $report "clk_core registers by depth (cells from the clock port to the register):"
puts $report [summary_header depth]
set depths [lsort -integer -unique [column $core_rows 4]]
foreach depth $depths {
    puts $report [summary_line "depth $depth" [column [select $core_rows 4 $depth] 1]]
}
puts $report ""

# ==============================================================================
# Clock gates
# ==============================================================================

puts $report "Clock gates: arrival at CLK and at their registers."
puts $report "Registers in channel N or S are also given apart (place, count, min, mean, max)."
puts $report [format "%-44s %9s %8s %8s %8s %8s %8s" gate registers CLK min mean max spread]
set gate_names [lsort -unique [lsearch -all -inline -not -exact [column $core_rows 3] ""]]
foreach gate $gate_names {
    set chosen [select $core_rows 3 $gate]
    lassign [summary [column $chosen 1]] count low average high spread
    set clock_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    puts $report [format "%-44s %9d %8.3f %8.3f %8.3f %8.3f %8.3f" $gate $count $clock_arrival \
        $low $average $high $spread]
    foreach place {channel_n channel_s} {
        set apart [select $chosen 10 $place]
        if {[llength $apart]} {
            lassign [summary [column $apart 1]] count low average high spread
            puts $report [format "  %-42s %9d %8s %8.3f %8.3f %8.3f %8.3f" [dict get $band_names $place] \
                $count "" $low $average $high $spread]
        }
    }
}
puts $report ""

# ==============================================================================
# Earliest and latest registers
# ==============================================================================

set sorted [lsort -real -index 1 $core_rows]
foreach {title chosen} [list "Earliest clk_core registers:" [lrange $sorted 0 9] \
                             "Latest clk_core registers:" [lreverse [lrange $sorted end-9 end]]] {
    puts $report $title
    puts $report [format "%-56s %8s %-10s %5s %8s %8s %8s %8s  %s" pin arrival root depth trunk leaf "x um" "y um" gate]
    foreach row $chosen {
        lassign $row pin arrival root gate depth leaf leaf_input x y
        puts $report [format "%-56s %8.3f %-10s %5d %8.3f %8.3f %8.1f %8.1f  %s" $pin $arrival $root $depth \
            $leaf_input [expr {$arrival - $leaf_input}] $x $y $gate]
    }
    puts $report ""
}

# Clock path of the earliest and the latest register, cell by cell
proc clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [clock_input $inst]
        lappend chain [list $inst $input]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [lreverse $chain]
}

foreach {title row} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    set pin_name [lindex $row 0]
    puts $report "Clock path of the $title register, $pin_name:"
    puts $report [format "%-60s %-16s %8s %8s %8s" cell master "x um" "y um" "input"]
    foreach link [clock_chain [lindex $row 9]] {
        lassign $link inst input
        lassign [$inst getLocation] x y
        set name [$inst getName]
        puts $report [format "%-60s %-16s %8.1f %8.1f %8.3f" $name [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [get_property [get_pins $name/[[$input getMTerm] getName]] arrival_max_rise]]
    }
    puts $report ""
}

# ==============================================================================
# hclk and SRAM clock pins
# ==============================================================================

puts $report "hclk registers, arrival and then trunk and leaf stage:"
puts $report [summary_header "hclk group"]
puts $report [summary_line "all registers" [column $rows(hclk) 1]]
puts $report [format "%-34s %9s %8s %8s %8s %8s   %8s %8s %8s %8s" group registers \
    "trunk min" mean max spread "leaf min" mean max spread]
puts $report [stage_line "all registers" $rows(hclk)]
puts $report ""

set leads {}
foreach cell $macro_cells {
    lappend leads [expr {$core_mean - [get_property [get_pins [get_full_name $cell]/A_CLK] arrival_max_rise]}]
}
lassign [summary $leads] count low average high spread
puts $report [format "SRAM clock pins: %d, lead over the register mean of %.3f ns from %.3f to %.3f ns (mean %.3f)." \
    $count $core_mean $low $high $average]
puts $report ""

# ==============================================================================
# Cell counts
# ==============================================================================

# Clock cells are found by walking down from the clock ports; hold buffers
# are the delay cells the flow's hold repair inserted (named hold*).
set clock_buffers 0
set clock_gates 0
set pending {}
foreach port {clk_core hclk} {
    lappend pending [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            incr clock_buffers
        } elseif {[string match $gate_pattern $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr clock_gates
        } else {
            continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

set hold_named 0
set delay_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dlygate* $master]} {
        incr delay_cells
        if {[string match hold* [$inst getName]]} {
            incr hold_named
        }
    }
}
puts $report [format "Clock buffers and inverters: %d, clock gates: %d." $clock_buffers $clock_gates]
puts $report [format "Hold buffers (hold*, sg13g2_dlygate*): %d, delay cells in all: %d." $hold_named $delay_cells]
puts $report ""

# ==============================================================================
# Clock term of the worst paths
# ==============================================================================

# The skew of a path is the capture clock's latency at its endpoint less the
# launch clock's latency at its startpoint (late launch and early capture for
# setup, the reverse for hold). It adds to setup slack and takes from hold
# slack, and the common path pessimism credit (CRPR) adds to both; CRPR is
# read as the endpoint's slack change with the credit turned off. Ports are
# timed against the register mean arrival (at_mean_arrival), so a port's
# latency is counted as that mean, and paths under set_max_delay
# -ignore_clock_latency carry no clock term.
proc clock_latency {start check} {
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
        return ""
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {$clock_pin eq ""} {
        return ""
    }
    return [get_property [lindex $clock_pin 0] arrival_${check}_rise]
}

set mean_arrival(clk_core) [expr {([lindex [summary [column $core_rows 1]] 2] + [lindex [summary $early_arrivals(clk_core)] 2]) / 2}]
set mean_arrival(hclk) [expr {([lindex [summary [column $rows(hclk) 1]] 2] + [lindex [summary $early_arrivals(hclk)] 2]) / 2}]

foreach {check title other} {max setup min min hold max} {
    set ends [find_timing_paths -path_delay $check -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$path_count - 1}]]
    if {![llength $ends]} {
        utl::error FLW 974 "No $title paths found at the $corner corner."
    }
    # Path ends are read out before any other timing query, which frees them
    set read_out {}
    foreach end $ends {
        lappend read_out [list [sta::time_sta_ui [$end slack]] [get_property $end startpoint] \
            [get_property $end endpoint] [get_name [get_property $end startpoint_clock]] \
            [get_name [get_property $end endpoint_clock]] [sta::time_sta_ui [$end target_clk_delay]] \
            [$end is_path_delay] [$end is_output_delay]]
    }
    set found {}
    foreach entry $read_out {
        lassign $entry slack start finish start_clock end_clock capture path_delay output_delay
        set launch [clock_latency $start $check]
        if {$launch eq "" && !$path_delay} {
            set launch $mean_arrival($start_clock)
        }
        if {$output_delay} {
            set capture $mean_arrival($end_clock)
        }
        lappend found [list $slack $start $finish $launch $capture $path_delay]
    }

    # CRPR credit of each endpoint
    sta::set_crpr_enabled 0
    set rows_out {}
    foreach entry $found {
        lassign $entry slack start finish launch capture path_delay
        set plain [lindex [find_timing_paths -path_delay $check -to $finish -endpoint_path_count 1] 0]
        set crpr [expr {$slack - [sta::time_sta_ui [$plain slack]]}]
        lappend rows_out [list $slack $start $finish $launch $capture $path_delay $crpr]
    }
    sta::set_crpr_enabled 1

    puts $report "The $path_count worst $title paths at the $corner corner, in ns. The clock term is"
    puts $report "the clock's part of the slack: [expr {$check eq "max" ? "skew + CRPR" : "CRPR - skew"}], skew = capture - launch."
    puts $report [format "%8s %8s %8s %8s %8s %8s  %-50s %s" slack launch capture skew crpr term startpoint endpoint]
    set terms {}
    set slacks {}
    foreach row $rows_out {
        lassign $row slack start finish launch capture path_delay crpr
        if {$path_delay} {
            set term 0.0
            puts $report [format "%8.3f %8s %8s %8s %8.3f %8.3f  %-50s %s" $slack - - - $crpr $term \
                [get_full_name $start] "[get_full_name $finish] (set_max_delay, no clock latency)"]
        } else {
            set skew [expr {$capture - $launch}]
            set term [expr {($check eq "max" ? $skew : -$skew) + $crpr}]
            puts $report [format "%8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %-50s %s" $slack $launch $capture $skew \
                $crpr $term [get_full_name $start] [get_full_name $finish]]
        }
        lappend terms $term
        lappend slacks $slack
    }
    lassign [summary $terms] count low average high spread
    set worst_slack [lindex $slacks 0]
    set worst_term [lindex $terms 0]
    puts $report [format "Worst %s slack %.3f ns, of which the clock term is %.3f ns (%.3f ns without it)." \
        $title $worst_slack $worst_term [expr {$worst_slack - $worst_term}]]
    puts $report [format "Clock term over these %d paths: %.3f to %.3f ns, mean %.3f ns." $count $low $high $average]
    puts $report ""
}

# ==============================================================================
# Hold buffers by endpoint
# ==============================================================================

# Each hold buffer chain is followed to the pins it feeds, and the worst hold
# path to each such pin gives the clock term that the chain makes up for.
proc is_hold_buffer {inst} {
    return [expr {[string match hold* [$inst getName]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

set endpoint_buffers [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set pending [list $inst]
    set endpoints {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[is_hold_buffer [$load getInst]]} {
                    lappend pending [$load getInst]
                } else {
                    lappend endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            foreach port [[$output getNet] getBTerms] {
                lappend endpoints [$port getName]
            }
        }
    }
    foreach endpoint [lsort -unique $endpoints] {
        dict lappend endpoint_buffers $endpoint [$inst getName]
    }
}

# Pin kinds: register data, register scan data, SRAM input, output port, and
# inputs of logic (where a chain feeds logic and not an endpoint)
set classes [dict create]
foreach {endpoint buffers} $endpoint_buffers {
    set pin [get_pins -quiet $endpoint]
    set kind "logic input"
    if {$pin eq ""} {
        set pin [get_ports -quiet $endpoint]
        set kind "output port"
    }
    set term ""
    if {$pin ne ""} {
        set ends [find_timing_paths -path_delay min -to $pin -endpoint_path_count 1]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            set start [get_property $end startpoint]
            set capture [sta::time_sta_ui [$end target_clk_delay]]
            set path_delay [$end is_path_delay]
            set launch [clock_latency $start min]
            if {$launch ne "" && !$path_delay} {
                set term [expr {$launch - $capture}]
            }
        }
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin -quiet] ref_name]]} {
            set kind "SRAM input"
        } elseif {[get_property $pin lib_pin_name] eq "SCD"} {
            set kind "register scan data"
        } elseif {[get_property $pin lib_pin_name] eq "D"} {
            set kind "register data"
        }
    }
    if {$term eq ""} {
        set bin "no register-to-register path"
    } elseif {$term < -0.1} {
        set bin "skew over 0.1 ns against"
    } elseif {$term < 0.0} {
        set bin "skew up to 0.1 ns against"
    } else {
        set bin "skew in favour"
    }
    dict lappend classes [list $kind $bin] [llength $buffers]
}
puts $report "Hold buffers by the pins they feed, and the skew (capture - launch) of each such"
puts $report "endpoint's worst hold path at this corner, without CRPR. A buffer feeding several"
puts $report "pins counts once for each."
puts $report [format "%-20s %-30s %10s %12s" pin skew pins "hold buffers"]
foreach key [lsort [dict keys $classes]] {
    set counts [dict get $classes $key]
    set sum 0
    foreach count $counts {
        incr sum $count
    }
    puts $report [format "%-20s %-30s %10d %12d" [lindex $key 0] [lindex $key 1] [llength $counts] $sum]
}
puts $report ""

close $report
puts "Clock spread report written to $report_file"
