# ==============================================================================
# ties.tcl
# Shared tie cells, at most eight loads each
# ==============================================================================

# Loads that have no place yet share a location, so that the first pass (at the
# floorplan) groups standard cells in netlist order and macro pins by position,
# and the pass after global placement regroups everything by position.
proc share_ties {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set created 0
    set loads_total 0

    foreach {master_name pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
        set master [$db findMaster $master_name]
        set loads {}
        set old_nets {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} {
                continue
            }
            set net [[$inst findITerm $pin] getNet]
            odb::dbInst_destroy $inst
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                lappend loads [list [tie_load_location $iterm] $iterm]
            }
            foreach bterm [$net getBTerms] {
                lappend loads [list [tie_load_location $bterm] $bterm]
            }
            lappend old_nets $net
        }
        incr loads_total [llength $loads]

        set prefix [string map {sg13g2_tielo tie_low sg13g2_tiehi tie_high} $master_name]
        set index 0
        # A group spans 100 um at most, so that no tie serves macro pins on
        # both sides of a macro row (a queue and a vertex-array bit mask broke
        # the SRAM pins' slew limit that way)
        foreach group [split_by_location $loads 8 [expr {100 * [$block getDbUnitsPerMicron]}]] {
            # Verilog keeps instances and nets in one name space, so the net
            # of a tie cell never takes the cell's name
            while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_output_$index] ne "NULL"} {
                incr index
            }
            set tie [odb::dbInst_create $block $master ${prefix}_$index]
            set net [odb::dbNet_create $block ${prefix}_output_$index]
            [$tie findITerm $pin] connect $net
            set x_sum 0
            set y_sum 0
            foreach load $group {
                lassign $load location term
                $term connect $net
                incr x_sum [lindex $location 0]
                incr y_sum [lindex $location 1]
            }
            set count [llength $group]
            if {$x_sum > 0 || $y_sum > 0} {
                $tie setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
                $tie setPlacementStatus PLACED
            }
            incr created
        }
        foreach net $old_nets {
            odb::dbNet_destroy $net
        }
    }
    utl::info FLW 911 "Tie cells: $created cells for $loads_total loads."
}

proc tie_load_location {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve along the wider side until each group has at most limit loads and,
# where a span is given, spans at most that many database units
proc split_by_location {loads limit {span 0}} {
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 0 0]
        lappend ys [lindex $load 0 1]
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && max($x_span, $y_span) > $span}]
    if {[llength $loads] <= $limit && !($wide && [llength $loads] > 1)} {
        return [list $loads]
    }
    set axis [expr {$x_span >= $y_span ? 0 : 1}]
    set sorted [lsort -integer -index [list 0 $axis] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_by_location [lrange $sorted $half end] $limit $span]]
}
