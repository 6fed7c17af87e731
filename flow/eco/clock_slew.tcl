# ==============================================================================
# clock_slew.tcl
# Clock slew repair on the extracted routed tree
# ==============================================================================

# The tree's buffers were sized on estimates. On run 032's sign-off
# extraction 42 clock pins passed the 150 ps limit at the slow corner: the
# outputs of three clock gates, which have one size, driving balance chains
# and the S2-row roots of their subtrees, the buffers below them, and
# registers driven by the closing round's trim cells. The closing round
# reads the slews on the extraction and repairs each clock net whose worst
# load passes GSQ_ECO_CLOCK_SLEW: a buffer driver is sized up one step, a
# gate driver gets an sg13g2_buf_8 beside it that drives the net's wire, and
# a net whose driver is already sg13g2_buf_16 has its far loads split off.
# Each net keeps its extracted wire, so the slews are read again after each
# pass. Cells are changed in the database, as the trim changes them, since
# replace_cell marks its nets for the estimator and the repair after it then
# stops (EST-0104, inconsistent parasitics state). Sourced by
# eco_timing.tcl before the arrival trim, inside the router's incremental
# mode.
set slew_target $::env(GSQ_ECO_CLOCK_SLEW)
set size_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# Worst input slew on each clock net over the target, with its driver
proc clock_nets_over {limit} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                set pin [get_pins [$iterm getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driver ne "" && $worst > $limit} {
            lappend over [list $net $driver $worst]
        }
    }
    return $over
}

# A gate's output moves to a short net that feeds a buffer beside it, and the
# buffer drives the gate's former net, which keeps its extracted wire
proc buffer_gate_output {net driver} {
    set block [ord::get_db_block]
    set gate [$driver getInst]
    set name [$net getName]_gate_buffer
    set short [odb::dbNet_create $block ${name}_net]
    $short setSigType CLOCK
    set buffer [odb::dbInst_create $block $::gate_buffer_master $name]
    $driver disconnect
    $driver connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# A net whose driver is already of the largest size is held back by its
# wire. Its loads beyond half the farthest load's distance from the driver
# are far. Far loads are grouped by direction: a load joins a group when it
# lies nearer the group's first load than half its own distance from the
# driver. Each group moves to an sg13g2_buf_16 halfway between the driver
# and the group's centroid, since one buffer between far loads on opposite
# sides stays beside the driver and shortens neither wire. The net's
# extraction no longer fits it, so it is repaired once and read again only
# at sign-off.
# A point inside a macro row moves to the row's open end. The vertical
# routing layers do not cross a macro, so a wire between the rows' two sides
# runs round that end, and a buffer left at the straight midpoint would be
# legalized beside the row on one side with the detour still on one net.
proc clear_of_macros {x y} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    for {set step 0} {$step < 8} {incr step} {
        set inside ""
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
                && $y >= [$box yMin] && $y <= [$box yMax]} {
                set inside $box
                break
            }
        }
        if {$inside eq ""} {
            return $x
        }
        set west [expr {[$inside xMin] - $margin}]
        set east [expr {[$inside xMax] + $margin}]
        if {[$inside xMin] <= [$die xMin]} {
            set x $east
        } elseif {[$inside xMax] >= [$die xMax]} {
            set x $west
        } elseif {$x - $west < $east - $x} {
            set x $west
        } else {
            set x $east
        }
    }
    return $x
}

proc split_far_loads {net driver} {
    set block [ord::get_db_block]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
        }
    }
    set reach [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]

    # Far loads, farthest first
    set far {}
    foreach load [lsort -real -decreasing -index 1 $loads] {
        if {[lindex $load 1] > $reach / 2} {
            lappend far $load
        }
    }

    # Groups by direction
    set groups {}
    foreach load $far {
        lassign $load iterm distance x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            lassign [lindex $group 0] seed_iterm seed_distance seed_x seed_y
            if {abs($x - $seed_x) + abs($y - $seed_y) < $distance / 2} {
                lset groups $index [linsert $group end $load]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $load]
        }
    }

    # One buffer a group
    set count 0
    foreach group $groups {
        set x_sum 0
        set y_sum 0
        foreach load $group {
            incr x_sum [lindex $load 2]
            incr y_sum [lindex $load 3]
        }
        set x [expr {($driver_x + $x_sum / [llength $group]) / 2}]
        set y [expr {($driver_y + $y_sum / [llength $group]) / 2}]
        set x [clear_of_macros $x $y]
        set name [$net getName]_split_buffer
        if {$count > 0} {
            append name _$count
        }
        set buffer [odb::dbInst_create $block $::split_buffer_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
    }
    return $count
}
set split_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

set sized 0
set gate_buffers 0
set split_buffers 0
set split_nets {}
set unrepaired {}
for {set pass 0} {$pass < 4} {incr pass} {
    set over [clock_nets_over $slew_target]
    if {![llength $over]} {
        break
    }
    set changed 0
    set unrepaired {}
    foreach entry $over {
        lassign $entry net driver worst
        if {[$net getName] in $split_nets} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set index [lsearch $size_steps $master]
        if {$index >= 0 && $index + 1 < [llength $size_steps]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $size_steps [expr {$index + 1}]]]
            incr sized
            incr changed
        } elseif {[string match sg13g2_*lgcp* $master]} {
            buffer_gate_output $net $driver
            incr gate_buffers
            incr changed
        } elseif {$index + 1 == [llength $size_steps]} {
            incr split_buffers [split_far_loads $net $driver]
            lappend split_nets [$net getName]
            incr changed
        } else {
            lappend unrepaired [format "%s (%s, %.3f ns)" [$net getName] $master $worst]
        }
    }
    if {!$changed} {
        break
    }
}
set remaining {}
foreach entry [clock_nets_over $slew_target] {
    if {[[lindex $entry 0] getName] ni $split_nets} {
        lappend remaining $entry
    }
}
utl::info FLW 1011 [format "Clock slew: %d size steps, %d gate buffers, %d nets split by %d buffers, %d clock nets over %.3f ns left%s." \
    $sized $gate_buffers [llength $split_nets] $split_buffers [llength $remaining] $slew_target \
    [expr {[llength $unrepaired] ? " ([join $unrepaired {, }])" : ""}]]
