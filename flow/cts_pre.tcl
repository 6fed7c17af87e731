# ==============================================================================
# cts_pre.tcl
# SRAM clock pins off the balanced tree
# ==============================================================================

source $::env(FLOW_ROOT)/wire_rc.tcl

# The tree builder would balance the SRAM clock pins with the registers. The
# SRAMs are clocked early instead (cts_post.tcl), so their clock pins leave
# the clock net here and join the built tree after. Each pin's net is kept by
# name for that step.
set block [ord::get_db_block]
set ::gsq_sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 961 "[$inst getName]/A_CLK is not connected"
    }
    dict set ::gsq_sram_clock_nets [$inst getName] [$net getName]
    $clock_pin disconnect
}
utl::info FLW 962 "SRAM clocks: [dict size $::gsq_sram_clock_nets] clock pins taken off the tree."

# ==============================================================================
# Channel N clock root
# ==============================================================================

# Channel N is walled in by the N1 and N2 macro rows and open only at its
# east end, so tree branches that serve it cross those rows and come out up
# to 0.9 ns late, on the DMA port registers too. Its ungated registers get a
# net of their own, driven by a buffer at the channel's mouth, and the tree
# builder treats that buffer as one sink with a subtree below it.
set die_top [[$block getDieArea] yMax]
set band_high $die_top
set band_low 0
set channel_east 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] == $die_top} {
        set band_high [expr {min($band_high, [$box yMin])}]
    } elseif {[$box yMax] > $band_low} {
        set band_low [$box yMax]
        set channel_east [$box xMax]
    }
}

set root_net [$block findNet clk_core]
set channel_net [odb::dbNet_create $block clk_core_channel_n]
$channel_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] channel_n_clock_root]
[$root findITerm A] connect $root_net
[$root findITerm X] connect $channel_net
$root setLocation [expr {$channel_east + 10 * [$block getDbUnitsPerMicron]}] [expr {($band_low + $band_high) / 2}]
$root setPlacementStatus PLACED

set moved 0
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $band_low && $y < $band_high && $x < $channel_east} {
        $iterm disconnect
        $iterm connect $channel_net
        incr moved
    }
}
global_connect
utl::info FLW 965 "Channel N: $moved registers on their own clock root."

# ==============================================================================
# Channel S clock root
# ==============================================================================

# Channel S lies between the south macro row and the S2 row above it, and
# opens to the core only through the vertical channel between the S2
# macros. The vertical routing layers do not cross a macro, so a branch
# from above reached the rasterizer port registers east of that opening by
# a detour and came out 0.7 ns after the register mean at sign-off, against
# 0.1 ns at the tree's own estimate (run 015). Its ungated registers get a
# net of their own, driven by a buffer where the vertical channel opens.
set die_bottom [[$block getDieArea] yMin]
set south_top $die_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $die_bottom} {
        set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
    }
}
set row_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $south_top} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
}

# The opening is the widest gap between the macros of that row
set row_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $row_bottom} {
        lappend row_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set row_macros [lsort -integer -index 0 $row_macros]
set opening_west 0
set opening_east 0
foreach west [lrange $row_macros 0 end-1] east [lrange $row_macros 1 end] {
    if {[lindex $east 0] - [lindex $west 1] > $opening_east - $opening_west} {
        set opening_west [lindex $west 1]
        set opening_east [lindex $east 0]
    }
}
if {$opening_east <= $opening_west} {
    utl::error FLW 967 "Channel S: no opening found in the macro row at y = [expr {$row_bottom / [$block getDbUnitsPerMicron]}] um"
}

# The row and its opening, for the gated registers' leaves in cts_post.tcl
set row_top $row_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $row_bottom} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}
set ::gsq_s2_row [list $row_bottom $row_top $opening_west $opening_east $south_top]

set south_net [odb::dbNet_create $block clk_core_channel_s]
$south_net setSigType CLOCK
set south_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] channel_s_clock_root]
[$south_root findITerm A] connect $root_net
[$south_root findITerm X] connect $south_net
$south_root setLocation [expr {($opening_west + $opening_east) / 2}] [expr {($south_top + $row_bottom) / 2}]
$south_root setPlacementStatus PLACED

set moved 0
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y < $row_bottom} {
        $iterm disconnect
        $iterm connect $south_net
        incr moved
    }
}
global_connect
utl::info FLW 968 "Channel S: $moved registers on their own clock root."
