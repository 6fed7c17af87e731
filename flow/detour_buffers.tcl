# ==============================================================================
# detour_buffers.tcl
# Buffers beside drivers of nets that detour round macros
# ==============================================================================

# A net whose driver and loads lie on opposite sides of a macro row is
# routed round the row's end, often four to six times its bounding box.
# Placement and its repair see only the box, so a small gate can be left to
# drive over 1 mm of wire: on rast_ready an sg13g2_nand2_2 drove 257 fF with
# 1.36 ns of slew (run 029). Each net whose global route runs more than
# 300 um and twice its bounding box beyond that box, and whose driver has
# less setup slack than GSQ_DETOUR_SLACK at the slow corner, therefore gets
# an sg13g2_buf_8 beside its driver. A buffer that does not raise the
# driver's slack is taken out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slack_limit $::env(GSQ_DETOUR_SLACK)
set detour_limit [expr {300 * $dbu}]

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc detour_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    return $length
}

proc bounding_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [box_center [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [box_center [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Candidate nets. replace_cell in the clock slew step leaves its nets marked
# for a new estimate, which only the placement estimate clears, and
# insert_buffer stops on any marked net (EST-0104, inconsistent parasitics
# state). The placement estimate therefore runs first.
estimate_parasitics -placement
estimate_parasitics -global_routing
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set instance [$driver getInst]
    if {[[$instance getMaster] isBlock] || [$instance isFixed]} {
        continue
    }
    set routed [detour_length $net]
    set box [bounding_length $net]
    if {$routed - $box < $detour_limit || $routed < 2 * $box} {
        continue
    }
    set pin [get_pins [$instance getName]/[[$driver getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack < $slack_limit} {
        lappend candidates [list [$net getName] [$instance getName] [get_full_name $pin] $slack]
    }
}

# Buffers beside the drivers. insert_buffer legalizes each buffer with the
# detailed placer's data, and stops the tool (signal 8) where the placer has
# not run in the session, so it runs once first, as the stock stage runs it,
# inside an incremental route. insert_buffer routes its own nets, so it is
# called outside an incremental route.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_detour.rpt
estimate_parasitics -global_routing
set inserted {}
foreach candidate $candidates {
    lassign $candidate net_name instance_name pin_name before
    set instance [$block findInst $instance_name]
    lassign [box_center [$instance getBBox]] x y

    # insert_buffer appends a number to the name that it is given
    set made [insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name detour_buffer_]
    set buffer_name [get_full_name $made]
    lappend inserted [list $buffer_name $net_name $pin_name $before]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_detour.rpt

# A buffer that does not raise its driver's slack is taken out again.
# remove_buffers strips every buffer when given no name, so it is called
# only with names that exist.
estimate_parasitics -global_routing
set removed {}
foreach entry $inserted {
    lassign $entry buffer_name net_name pin_name before
    set after [get_property [get_pins $pin_name] slack_max]
    if {$after <= $before && [$block findInst $buffer_name] ne "NULL"} {
        lappend removed $buffer_name
    }
    utl::info FLW 978 [format "Detour buffer %s on %s: driver slack %.3f to %.3f ns." \
                           $buffer_name $net_name $before $after]
}
if {[llength $removed]} {
    remove_buffers {*}$removed
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_detour.rpt
    estimate_parasitics -global_routing
}
utl::info FLW 979 "Detour buffers: [llength $candidates] nets under $slack_limit ns, [expr {[llength $inserted] - [llength $removed]}] buffers kept, [llength $removed] taken out."
