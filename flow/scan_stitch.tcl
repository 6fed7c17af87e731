# ==============================================================================
# scan_stitch.tcl
# Eight scan chains stitched by location
# ==============================================================================

# The port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# South to north along the west half of a group, and back south along the east
# half, in bands of 15 um taken in alternating directions
proc order_up_and_down {flops} {
    set xs {}
    foreach flop $flops {
        lappend xs [lindex $flop 1]
    }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set band [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]

    set ordered {}
    foreach side {west east} {
        set half {}
        foreach flop $flops {
            set west_side [expr {[lindex $flop 1] < $middle}]
            if {($side eq "west") == $west_side} {
                lappend half [list {*}$flop [expr {[lindex $flop 2] / $band}]]
            }
        }
        set rows [lsort -integer -unique [lmap flop $half {lindex $flop 3}]]
        if {$side eq "east"} {
            set rows [lreverse $rows]
        }
        set direction increasing
        foreach row $rows {
            set members [lsearch -all -inline -exact -index 3 $half $row]
            lappend ordered {*}[lsort -$direction -integer -index 1 $members]
            set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
        }
    }
    return $ordered
}

# Scan ports are reached through their port buffers where the flow added them
proc scan_input_net {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# A scan output that the RTL ties low has no port buffer, so it gets one
# beside its pin, and no port meets a flop's output directly
proc scan_output_term {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }
    set block [ord::get_db_block]
    regexp {\[([0-9]+)\]} [$bterm getName] -> index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_output_buffer_$index]
    set port_net [odb::dbNet_create $block scan_output_$index]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm X] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

set block [ord::get_db_block]

# ==============================================================================
# Scan flops by clock domain
# ==============================================================================

set domains [dict create clk_core {} hclk {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        utl::error FLW 941 "[$inst getName] is clocked from '$port', not from clk_core or hclk"
    }
    set location [$inst getLocation]
    dict lappend domains $port [list $inst [lindex $location 0] [lindex $location 1]]
    set clock($inst) $port
}

# A synchronizer first stage takes its D input straight from a flop of the
# other clock, and a reset synchronizer's first stage takes a tie cell, since
# only a flop that an asynchronous reset clears keeps a constant D through
# synthesis. No chain may end on either, since its output must feed only the
# second stage outside shift.
foreach port {clk_core hclk} {
    foreach flop [dict get $domains $port] {
        set inst [lindex $flop 0]
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set source [$iterm getInst]
            if {![$iterm isOutputSignal]} {
                continue
            }
            if {[info exists clock($source)] && $clock($source) ne $port} {
                lappend first_stages $inst
            } elseif {[string match sg13g2_tie* [[$source getMaster] getName]]} {
                lappend first_stages $inst
            }
        }
    }
}
utl::info FLW 944 "Scan chains: [llength $first_stages] synchronizer first stages kept off the chain ends."

# ==============================================================================
# Chains: 0 to 6 on clk_core in strips west to east, 7 on hclk
# ==============================================================================

set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
set groups {}
for {set strip 0} {$strip < 7} {incr strip} {
    set first [expr {$strip * $count / 7}]
    set last [expr {($strip + 1) * $count / 7 - 1}]
    lappend groups [order_up_and_down [lrange $core_flops $first $last]]
}

# Strips go to scan ports 0 to 6 in the order of the ports along the south edge
set core_ports {}
for {set index 0} {$index < 7} {incr index} {
    set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend core_ports [list $index [$pin_box xMin]]
}
set chain_of_group [lmap entry [lsort -integer -index 1 $core_ports] {lindex $entry 0}]

set chains [dict create]
foreach group $groups chain $chain_of_group {
    dict set chains $chain $group
}
dict set chains 7 [order_up_and_down [dict get $domains hclk]]

# ==============================================================================
# Stitch
# ==============================================================================

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
dict for {chain flops} $chains {
    set members [lmap flop $flops {lindex $flop 0}]
    if {[lindex $members end] in $first_stages} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }
    if {[lindex $members end] in $first_stages} {
        utl::error FLW 943 "chain $chain still ends on a synchronizer first stage"
    }

    set previous_net [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous_net
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
        set previous_net [$output getNet]
    }
    [scan_output_term [$block findBTerm "scan_out\[$chain\]"]] connect $previous_net

    puts $report "chain $chain $clock([lindex $members 0]) [llength $members] flops"
}
close $report
utl::info FLW 942 "Scan chains: [dict size $chains] chains stitched."
