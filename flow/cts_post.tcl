# ==============================================================================
# cts_post.tcl
# SRAM clock taps, leaf cleanup and repair after the tree
# ==============================================================================

# Port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
source $::env(GSQ_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ==============================================================================
# Clock nets over the fanout limit
# ==============================================================================

# The tree builder can give a small net's root all its branch buffers (32 on
# hclk), over the fanout limit of 8. Such a net's loads are split by place
# into groups of eight at most, each behind a buffer of its own, so every
# branch below it gains the same one stage.
source $::env(FLOW_ROOT)/ties.tcl
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
foreach clock_net [$block getNets] {
    if {[$clock_net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [tie_load_location $iterm] $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set group_index 0
    foreach group [split_by_location $loads 8] {
        set name [$clock_net getName]_branch$group_index
        set buffer [odb::dbInst_create $block $branch_master ${name}_buffer]
        set branch_net [odb::dbNet_create $block $name]
        $branch_net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm X] connect $branch_net
        set x_sum 0
        set y_sum 0
        foreach load $group {
            lassign $load location iterm
            $iterm disconnect
            $iterm connect $branch_net
            incr x_sum [lindex $location 0]
            incr y_sum [lindex $location 1]
        }
        $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr group_index
    }
    incr split
}
utl::info FLW 966 "Clock fanout: $split nets over eight loads split by place."

# ==============================================================================
# SRAM clock taps
# ==============================================================================

# Each SRAM is clocked ahead of the registers' mean arrival by
# GSQ_SRAM_CLOCK_LEAD at the slow corner. The lead goes to the read path, the
# tightest path of most macros, and clears the SRAM input hold time (0.80 ns
# slow, 0.31 ns fast), which no register's clock-to-output covers. The early
# buffers of the tree lie near the middle of the block and the SRAM pins on
# its north and south edges, so each clock pin gets a chain of its own, one
# buffer every 250 um, from the tree buffer whose estimate comes nearest the
# target. The three best estimates are built in turn and the nearest kept.
set lead $::env(GSQ_SRAM_CLOCK_LEAD)
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_step [expr {250 * $dbu}]
set tap_stage_delay 0.14
set fanout_limit 8

# Tree buffers below a net, stopping at clock gates, registers and chains
proc tree_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match *_clock_tap* [$inst getName]]
                || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend found $inst
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A chain of stages buffers from a tree buffer to a macro clock pin, placed
# evenly on the straight line between them
proc build_tap_chain {macro source stages} {
    set block [ord::get_db_block]
    set clock_pin [[$block findInst $macro] findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    lassign [$source getLocation] source_x source_y
    set net [[$source findITerm X] getNet]
    set created {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $::gsq_tap_master ${macro}_clock_tap$stage]
        set fraction [expr {($stage - 0.5) / $stages}]
        $buffer setLocation [expr {round($source_x + $fraction * ($pin_x - $source_x))}] \
                            [expr {round($source_y + $fraction * ($pin_y - $source_y))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${macro}_clock$stage]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        lappend created $buffer $net
    }
    $clock_pin connect $net
    return $created
}

proc remove_tap_chain {created} {
    foreach {buffer net} $created {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

set ::gsq_tap_master $tap_master
set report [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
dict for {macro net_name} $::gsq_sram_clock_nets {
    set clock_pin [[$block findInst $macro] findITerm A_CLK]
    set clock_name [get_name [get_clocks $net_name]]
    set target [expr {[mean_clock_arrival $clock_name slow] - $lead}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y

    set candidates {}
    foreach buffer [tree_buffers [$block findNet $net_name]] {
        if {[net_loads [[$buffer findITerm X] getNet]] >= $fanout_limit} {
            continue
        }
        lassign [$buffer getLocation] x y
        set stages [expr {max(1, int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / double($tap_step))))}]
        set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
        set estimate [expr {$arrival + $stages * $tap_stage_delay}]
        lappend candidates [list [expr {abs($estimate - $target)}] $buffer $stages]
    }

    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
        lassign $candidate estimate_error buffer stages
        set created [build_tap_chain $macro $buffer $stages]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
        remove_tap_chain $created
        if {abs($arrival - $target) < $best_error} {
            set best [list $buffer $stages $arrival]
            set best_error [expr {abs($arrival - $target)}]
        }
    }
    if {$best eq ""} {
        utl::error FLW 963 "$macro: no tree buffer with a free load for its clock chain"
    }
    lassign $best buffer stages arrival
    build_tap_chain $macro $buffer $stages
    puts $report [format "%-28s from %-36s %d stages target %.3f ns arrival %.3f ns" \
        $macro [$buffer getName] $stages $target $arrival]
}
close $report
estimate_parasitics -placement
global_connect

# ==============================================================================
# Leaf buffers near their registers
# ==============================================================================

# The tree builder can leave a leaf buffer hundreds of microns from its
# registers where a gated net's registers sit in groups far apart (the
# vertex-array captures north and south), and their clock slew then breaks
# the 150 ps limit. A register far from its leaf buffer moves to a leaf at the
# same depth below the same root whose registers lie near it, and a leaf
# buffer far from its registers moves to their centroid.
set leaf_reach [expr {150 * $dbu}]
set leaf_offset [expr {60 * $dbu}]

proc tree_root {inst} {
    set depth 0
    while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        incr depth
        set input_net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list [$input_net getName] $depth]
        }
        set inst $driver
    }
    return [list [$inst getName] $depth]
}

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Distance from a point to the box of a leaf's registers
proc leaf_distance {net x y} {
    set distance 1e12
    foreach iterm [register_sinks $net] {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set distance [expr {min($distance, abs($x - $sink_x) + abs($y - $sink_y))}]
    }
    return $distance
}

set leaves {}
foreach clock_net [$block getNets] {
    if {[$clock_net getSigType] ne "CLOCK" || ![llength [register_sinks $clock_net]]} {
        continue
    }
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $clock_net [$iterm getInst] {*}[tree_root [$iterm getInst]]]
        }
    }
}

set moved 0
foreach leaf $leaves {
    lassign $leaf clock_net driver root depth
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [register_sinks $clock_net] {
        lassign [[$iterm getInst] getLocation] x y
        set own_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$own_distance <= $leaf_reach} {
            continue
        }
        set nearest ""
        set nearest_distance [expr {$own_distance - $leaf_reach}]
        foreach other $leaves {
            lassign $other other_net other_driver other_root other_depth
            if {$other_root ne $root || $other_depth != $depth || $other_net eq $clock_net
                || [net_loads $other_net] >= $fanout_limit} {
                continue
            }
            set distance [leaf_distance $other_net $x $y]
            if {$distance < $nearest_distance} {
                set nearest $other_net
                set nearest_distance $distance
            }
        }
        if {$nearest ne ""} {
            $iterm disconnect
            $iterm connect $nearest
            incr moved
        }
    }
}

set relocated 0
foreach leaf $leaves {
    lassign $leaf clock_net driver
    set sinks [register_sinks $clock_net]
    if {![llength $sinks]} {
        continue
    }
    set x_sum 0
    set y_sum 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set x [expr {$x_sum / [llength $sinks]}]
    set y [expr {$y_sum / [llength $sinks]}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_offset} {
        $driver setLocation $x $y
        incr relocated
    }
}
utl::info FLW 964 "Clock leaves: $moved registers moved to a nearer leaf, $relocated leaf buffers moved to their registers."

# ==============================================================================
# Timing repair
# ==============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(GSQ_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
