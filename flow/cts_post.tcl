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
set fanout_limit 8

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
# Clock port buffers
# ==============================================================================

# Sign-off drives every input port with sg13g2_buf_4. The tree builder puts
# its root near the middle of the registers, so the port's net ran 640 um to
# it and the clk_core port's slew read 0.22 ns at the slow corner. Each clock
# port therefore drives one buffer placed at its pin, and that buffer drives
# what the port drove. The buffer stands at the nearest point to the pin that
# no macro or placement blockage covers, so that legalization does not move
# it away. The sizing below gives it the size that its wire needs.
proc covered {x y} {
    set block [ord::get_db_block]
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach box $boxes {
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
            && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

proc free_point {x y} {
    set step [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    for {set ring 0} {$ring < 100} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]] {
                set point_x [expr {$x + $dx * $step}]
                set point_y [expr {$y + $dy * $step}]
                if {![covered $point_x $point_y]} {
                    return [list $point_x $point_y]
                }
            }
        }
    }
    utl::error FLW 976 "No free place within 500 um of the clock pin at $x $y"
}

foreach port_name {clk_core hclk} {
    set port_net [$block findNet $port_name]
    set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    lassign [free_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] x y
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${port_name}_port_buffer]
    set buffered_net [odb::dbNet_create $block ${port_name}_port_buffered]
    $buffered_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $buffered_net
        }
    }
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm X] connect $buffered_net
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
utl::info FLW 975 "Clock ports: clk_core and hclk each drive one buffer at their pin."

# ==============================================================================
# Gated registers across the S2 row
# ==============================================================================

# The trees of the transform engine's and the queue assembly's clock gates
# served registers on both sides of the S2 row from branches that crossed
# the row, where the vertical layers cannot (run 018). At sign-off those
# registers came out up to 0.55 ns after the register mean, and no later
# than the mean at the placement estimate. A gate's registers on its
# minority side of the row therefore leave the built tree: they get leaf
# buffers of their own, in groups of eight by place, under a root buffer at
# that end of the opening, fed from the gate's output. Tree buffers left
# without loads are removed, and a tree buffer whose loads all lie across
# the row moves among them, so that one wire at most crosses the row on
# each branch.
lassign $::gsq_s2_row row_bottom row_top opening_west opening_east south_top
set row_middle [expr {($row_bottom + $row_top) / 2}]
set opening_x [expr {($opening_west + $opening_east) / 2}]
set side_y(south) [expr {($south_top + $row_bottom) / 2 - 10 * $dbu}]
set side_y(north) [expr {$row_top + 20 * $dbu}]
set side_master [[ord::get_db] findMaster sg13g2_buf_8]

proc row_side {y} {
    return [expr {$y < $::gsq_row_middle ? "south" : "north"}]
}
set ::gsq_row_middle $row_middle

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Register clock pins below a net, through the tree's buffers
proc registers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match sg13g2_*df* $master]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# One level of buffers over a list of {location iterm} loads: groups of
# eight by place, a buffer at each group's centroid
proc buffer_level {name loads} {
    set block [ord::get_db_block]
    set level {}
    set index 0
    foreach group [split_by_location $loads 8] {
        set buffer [odb::dbInst_create $block $::gsq_side_master ${name}_$index]
        set net [odb::dbNet_create $block ${name}_${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        set x_sum 0
        set y_sum 0
        foreach load $group {
            lassign $load location iterm
            $iterm disconnect
            $iterm connect $net
            incr x_sum [lindex $location 0]
            incr y_sum [lindex $location 1]
        }
        set x [expr {$x_sum / [llength $group]}]
        set y [expr {$y_sum / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend level [list [list $x $y] [$buffer findITerm A]]
        incr index
    }
    return $level
}

set ::gsq_side_master $side_master
set moved 0
set split_gates {}
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sides(north) {}
    set sides(south) {}
    foreach iterm [registers_below $gated_net] {
        set location [tie_load_location $iterm]
        lappend sides([row_side [lindex $location 1]]) [list $location $iterm]
    }
    if {![llength $sides(north)] || ![llength $sides(south)]} {
        continue
    }
    set minority [expr {[llength $sides(north)] < [llength $sides(south)] ? "north" : "south"}]
    set name [$gated_net getName]_$minority
    set loads [buffer_level ${name}_leaf $sides($minority)]
    set level 0
    while {[llength $loads] > 8} {
        incr level
        set loads [buffer_level ${name}_level$level $loads]
    }
    # The gate is a weak cell, so the root hangs on the output of the first
    # tree buffer below it where that has a free load, else on the gate
    set feed $gated_net
    foreach iterm [$gated_net getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
            && [$output getNet] ne "NULL" && [net_loads [$output getNet]] < 8} {
            set feed [$output getNet]
            break
        }
    }
    set root [odb::dbInst_create $block $side_master ${name}_clock_root]
    set root_net [odb::dbNet_create $block ${name}_clock_root_net]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $feed
    [$root findITerm X] connect $root_net
    $root setLocation $opening_x $side_y($minority)
    $root setPlacementStatus PLACED
    foreach load $loads {
        [lindex $load 1] connect $root_net
    }
    incr moved [llength $sides($minority)]
    lappend split_gates [$gate getName]
}

# Tree buffers without loads, then tree buffers whose loads lie across the
# row. The clock port buffers stay beside their pins: in run 029 this step
# moved the clk_core port buffer 420 um from its pin, and the port read
# 0.171 ns of slew at the slow corner.
set removed 0
set pruning 1
while {$pruning} {
    set pruning 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]} {
            continue
        }
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set pruning 1
        }
    }
}

set relocated 0
for {set pass 0} {$pass < 10} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match *_port_buffer [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        lassign [$inst getLocation] x y
        set own_side [row_side $y]
        set load_sides {}
        set x_sum 0
        set y_sum 0
        set count 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [tie_load_location $iterm] load_x load_y
            lappend load_sides [row_side $load_y]
            incr x_sum $load_x
            incr y_sum $load_y
            incr count
        }
        set load_sides [lsort -unique $load_sides]
        if {$count && [llength $load_sides] == 1 && $load_sides ne $own_side} {
            $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
            incr relocated
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}
estimate_parasitics -placement
utl::info FLW 969 "S2 row: $moved registers of [llength $split_gates] clock gates on their own leaves ([join $split_gates {, }]), $removed empty tree buffers removed, $relocated tree buffers moved across."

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
# Delay chains of the tree builder
# ==============================================================================

# The builder balances its subtrees with chains of delay buffers of the root
# buffer's size, sg13g2_buf_8. In run 029 its 71 chain cells took 0.91 mW,
# 12.9 uW each, against 2.4 uW for an sg13g2_buf_2 of the balance chains. A
# chain cell drives one tree buffer, and an sg13g2_buf_2 there has about the
# same delay, so each is set to sg13g2_buf_2 before the sizing below, which
# sizes it up again where its slew needs it, and before the balance, which
# absorbs the change of delay.
set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
set chain_cells 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
        continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 1} {
        replace_cell [$inst getName] sg13g2_buf_2
        incr chain_cells
    }
}
utl::info FLW 960 "Delay chains: $chain_cells chain cells of the tree builder set to sg13g2_buf_2."

# ==============================================================================
# Clock buffer sizes by load
# ==============================================================================

# The tree is built of sg13g2_buf_4, and a stage whose output slew at the
# slow corner passes GSQ_CLOCK_SLEW_TARGET at the placement estimate is
# sized up. The target lies below the 150 ps limit by the gap between the
# estimate and the sign-off extraction. Sizing down to sg13g2_buf_2 was
# tried and left out: it lengthened the insertion delay by 0.85 ns and
# spread the subtrees over 1.16 ns (trials B1 and C2). SRAM clock chains and
# channel roots keep their sizes, which the SRAM lead and the channel
# balance count on.
#
# A resized cell drops the wire estimate of the nets on its pins, so the
# stages are sized one depth at a time, deepest first, and every step is
# judged after a new estimate. A stage is then sized on the input pins that
# its loads finally have.
set size_masters {}
foreach name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    lappend size_masters [[ord::get_db] findMaster $name]
}
set slew_target $::env(GSQ_CLOCK_SLEW_TARGET)

proc output_slew {inst} {
    set worst 0.0
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [$iterm getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

set depths [dict create]
set sized 0
foreach clock_net [$block getNets] {
    if {[$clock_net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
            || [string match *_clock_tap* [$inst getName]] || [string match *_clock_root [$inst getName]]} {
            continue
        }
        dict lappend depths [lindex [tree_root $inst] 1] $inst
        incr sized
    }
}

# A stage is only ever sized up from the builder's choice, one size at a
# time, so that the builder's balance holds wherever the slew allows
set upsized 0
foreach depth [lsort -integer -decreasing [dict keys $depths]] {
    set pending [dict get $depths $depth]
    while {[llength $pending]} {
        estimate_parasitics -placement
        set next {}
        foreach inst $pending {
            set index [lsearch $size_masters [$inst getMaster]]
            if {[output_slew $inst] > $slew_target && $index + 1 < [llength $size_masters]} {
                replace_cell [$inst getName] [[lindex $size_masters [expr {max($index, -1) + 1}]] getName]
                lappend next $inst
                incr upsized
            }
        }
        set pending $next
    }
}
set counts [dict create]
foreach depth [dict keys $depths] {
    foreach inst [dict get $depths $depth] {
        dict incr counts [[$inst getMaster] getName]
    }
}
estimate_parasitics -placement
utl::info FLW 974 "Clock buffer sizes: $upsized size steps on $sized tree buffers, $counts."

# ==============================================================================
# Subtree latency balance
# ==============================================================================

# The tree builder balances the clock gates' subtrees against each other by
# timing the new tree before its wires have parasitics. Subtrees with long
# wires therefore came out early: at sign-off the lighting engine's 623
# registers arrived 0.23 ns before the register mean and 0.3 to 0.55 ns
# before the state registers (run 018), so paths from them needed hold
# buffers and paths into them lost setup slack. The subtrees are balanced
# again here on the placement estimate, after the sizing, which moves their
# delays. A subtree holds the registers below one clock gate or root buffer,
# or the ungated ones of the main tree, and its input is the highest cell
# that serves no other subtree. Each subtree whose mean arrival lies more
# than half a stage ahead of the latest subtree's mean gets a chain of
# sg13g2_buf_2 ahead of that input, at most twelve, in two passes.
set balance_master [[ord::get_db] findMaster sg13g2_buf_2]
set balance_stage_limit 12

source $::env(FLOW_ROOT)/clock_balance.tcl

set ::gsq_balance_master $balance_master
estimate_parasitics -placement
lassign [clock_subtrees $block] subtrees shared
set target 0.0
puts "Subtree register means before the balance:"
dict for {entry_id pins} $subtrees {
    set input [odb::dbITerm_getITerm $block $entry_id]
    set mean [mean_arrival $pins]
    set target [expr {max($target, $mean)}]
    puts [format "  %-60s registers %4d mean %.3f ns" [[$input getInst] getName] [llength $pins] $mean]
}

# Two passes, since a chain's delay depends on the wire to the cell it feeds
set balanced {}
set chain_cells 0
set stage_delay 0.10
foreach pass {1 2} {
    if {$pass > 1} {
        lassign [clock_subtrees $block] subtrees shared
    }
    dict for {entry_id pins} $subtrees {
        set input [odb::dbITerm_getITerm $block $entry_id]
        set before [mean_arrival $pins]
        set stages [expr {min(int(round(($target - $before) / $stage_delay)), $balance_stage_limit)}]
        if {$stages < 1} {
            continue
        }
        insert_delay_chain $input $stages $pass
        incr chain_cells $stages
        estimate_parasitics -placement
        set after [mean_arrival $pins]
        set stage_delay [expr {max(0.05, ($after - $before) / $stages)}]
        lappend balanced [format "  pass %d %-53s %d stages, %.3f to %.3f ns" $pass [[$input getInst] getName] $stages $before $after]
    }
}
puts "Subtree balance to [format %.3f $target] ns:"
foreach line $balanced {
    puts $line
}
utl::info FLW 970 "Subtree balance: $chain_cells chain cells on [llength $balanced] subtree entries toward [format %.3f $target] ns ($shared registers on shared cells left out)."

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
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
set tap_step [expr {250 * $dbu}]
set tap_stage_delay 0.14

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
