# ==============================================================================
# spares.tcl
# Spare-cell clusters for metal-only changes
# ==============================================================================

package require json

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ==============================================================================
# Cluster contents
# ==============================================================================

# Each cluster serves a small change of function on its own: a next-state
# term of a few gates and one or two registers. The registers are the scan
# flop with asynchronous reset that the design uses.
set ::spare_mix {
    inv     sg13g2_inv_1      2
    nand2   sg13g2_nand2_1    2
    nand3   sg13g2_nand3_1    2
    nor2    sg13g2_nor2_1     1
    nor3    sg13g2_nor3_1     1
    nor4    sg13g2_nor4_1     1
    a21oi   sg13g2_a21oi_1    1
    o21ai   sg13g2_o21ai_1    1
    mux2    sg13g2_mux2_1     1
    xor2    sg13g2_xor2_1     1
    buf     sg13g2_buf_2      1
    flop    sg13g2_sdfrbpq_1  2
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Spares are 1.5% of the placed standard cells, counted without ties
set spare_share 0.015

# ==============================================================================
# Cluster footprint
# ==============================================================================

# The cells of a cluster sit side by side on two abutting rows, the widest
# first, each on the row that is shorter so far. Ties follow their loads.
set cells {}
set input_count 0
foreach {role master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1101 "Spares: master $master_name not found"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list ${role}_$index $master]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr input_count
            }
        }
    }
}
set logic_per_cluster [llength $cells]
set ties_per_cluster [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $ties_per_cluster} {incr index} {
    lappend cells [list tie_$index $tie_master]
}

set row_width {0 0}
set slots {}
foreach cell [lsort -command {apply {{a b} {
    set width_a [[lindex $a 1] getWidth]
    set width_b [[lindex $b 1] getWidth]
    if {$width_a != $width_b} {
        return [expr {$width_b - $width_a}]
    }
    return [string compare [lindex $a 0] [lindex $b 0]]
}}} $cells] {
    set row [expr {[lindex $row_width 1] < [lindex $row_width 0] ? 1 : 0}]
    lappend slots [list [lindex $cell 0] [lindex $cell 1] $row [lindex $row_width $row]]
    lset row_width $row [expr {[lindex $row_width $row] + [[lindex $cell 1] getWidth]}]
}
set footprint_width [tcl::mathfunc::max {*}$row_width]

# ==============================================================================
# Free rows
# ==============================================================================

# Rows are already cut at the macros, halos, keep-out and outline edges.
# Hard blockages and fixed cells are taken out again, so that no spare sits
# where the flow keeps cells away.
set obstacles {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free spans of each row height: y -> list of {x_low x_high row}
proc free_spans {row obstacles} {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach area $obstacles {
        lassign $area x1 y1 x2 y2
        if {$y1 >= [$box yMax] || $y2 <= [$box yMin]} {
            continue
        }
        set next {}
        foreach span $spans {
            lassign $span low high
            if {$x2 <= $low || $x1 >= $high} {
                lappend next $span
                continue
            }
            if {$x1 > $low} {
                lappend next [list $low $x1]
            }
            if {$x2 < $high} {
                lappend next [list $x2 $high]
            }
        }
        set spans $next
    }
    return $spans
}

set ::row_spans [dict create]
set row_height 0
set site_width 0
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    set row_height [expr {[[$row getBBox] yMax] - $y}]
    set site_width [[$row getSite] getWidth]
    foreach span [free_spans $row $obstacles] {
        dict lappend ::row_spans $y [list {*}$span $row]
    }
}
set row_ys [lsort -integer [dict keys $::row_spans]]

# ==============================================================================
# Regions
# ==============================================================================

# The regions of the floorplan come from the plan, so that each gets its
# own clusters: a cell is served only by a cluster in its own region, since
# the macro rows wall the channels off from the core band.
set channel [open $::env(PLAN_DIR)/floorplan.json]
set plan [json::json2dict [read $channel]]
close $channel

proc plan_units {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set blocked [dict get $plan blocked]
set south_top [plan_units [lindex [dict get $blocked u_ptq0] 3]]
set s2_bottom [plan_units [lindex [dict get $blocked u_vpos0] 1]]
set s2_top [plan_units [lindex [dict get $blocked u_vpos0] 3]]
set n2_top [plan_units [lindex [dict get $blocked u_cmdbuf1] 3]]
set n2_east [plan_units [lindex [dict get $blocked u_cmdbuf1] 2]]
set keepout_west [plan_units [lindex [dict get $plan keepout_cells] 0]]
set ::region_names {core_band channel_n s2_channel s1_gap channel_s east}
set ::region_bounds [list $south_top $s2_bottom $s2_top $n2_top $n2_east $keepout_west]

proc region_of {x y} {
    lassign $::region_bounds south_top s2_bottom s2_top n2_top n2_east keepout_west
    if {$y < $south_top} {
        return s1_gap
    }
    if {$y < $s2_bottom} {
        return channel_s
    }
    if {$y < $s2_top} {
        return s2_channel
    }
    if {$x >= $keepout_west} {
        return east
    }
    if {$y >= $n2_top && $x < $n2_east} {
        return channel_n
    }
    return core_band
}

# ==============================================================================
# Demand points
# ==============================================================================

# The standard-cell area is sampled every 10 um along every third row. Spans
# narrower than a cluster (slivers beside a halo) are left out.
set step [expr {10 * $units}]
set points {}
foreach y [lsort -integer [dict keys $::row_spans]] {
    if {([lsearch -exact $row_ys $y] % 3) != 0} {
        continue
    }
    foreach span [dict get $::row_spans $y] {
        lassign $span low high
        if {$high - $low < $footprint_width} {
            continue
        }
        for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
            set ymid [expr {$y + $row_height / 2}]
            lappend points [list $x $ymid [region_of $x $ymid]]
        }
    }
}

# ==============================================================================
# Cluster sites
# ==============================================================================

# A site is a free span of one row with the row above free over the same x.
# Returns {x y distance region} of the footprint nearest to (x, y) in one
# of regions.
proc nearest_site {x y regions width height taken} {
    set best {}
    set ys [lsort -integer [dict keys $::row_spans]]
    foreach row_y $ys {
        set upper_y [expr {$row_y + $height}]
        if {![dict exists $::row_spans $upper_y]} {
            continue
        }
        set dy [expr {abs($row_y + $height - $y)}]
        if {$best ne {} && $dy >= [lindex $best 2]} {
            continue
        }
        foreach lower [dict get $::row_spans $row_y] {
            foreach upper [dict get $::row_spans $upper_y] {
                set low [expr {max([lindex $lower 0], [lindex $upper 0])}]
                set high [expr {min([lindex $lower 1], [lindex $upper 1])}]
                foreach area $taken {
                    lassign $area x1 y1 x2 y2
                    if {$y1 < $upper_y + $height && $y2 > $row_y && $x1 < $high && $x2 > $low} {
                        # Keep the longer side of the taken footprint
                        if {$x1 - $low >= $high - $x2} {
                            set high $x1
                        } else {
                            set low $x2
                        }
                    }
                }
                if {$high - $low < $width} {
                    continue
                }
                set site [lindex $::site_grid 0]
                set left [expr {max($low, min($high - $width, $x - $width / 2))}]
                set left [expr {(($left + $site - 1) / $site) * $site}]
                if {$left + $width > $high} {
                    set left [expr {$left - $site}]
                }
                if {$left < $low || $left + $width > $high} {
                    continue
                }
                set region [region_of [expr {$left + $width / 2}] [expr {$row_y + $height}]]
                if {$region ni $regions} {
                    continue
                }
                set distance [expr {abs($left + $width / 2 - $x) + $dy}]
                if {$best eq {} || $distance < [lindex $best 2]} {
                    set best [list $left $row_y $distance $region]
                }
            }
        }
    }
    return $best
}
set ::site_grid [list $site_width]

# ==============================================================================
# Cluster count and centres
# ==============================================================================

set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        incr placed_cells
    }
}
set cluster_count [expr {int(ceil($spare_share * $placed_cells / $logic_per_cluster))}]

# Manhattan distance of each point to its nearest centre in its region
proc serve {points centres} {
    set distances {}
    foreach point $points {
        lassign $point x y region
        set best -1
        foreach centre $centres {
            lassign $centre cx cy centre_region
            if {$centre_region ne $region} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
            }
        }
        lappend distances $best
    }
    return $distances
}

proc centre_of {site width height} {
    lassign $site left bottom distance region
    return [list [expr {$left + $width / 2}] [expr {$bottom + $height}] $region]
}

# One centre per region first, at the free point nearest the region's
# middle, then farthest-point choice: each new centre goes to the point
# farthest from every centre, a deterministic k-centre rule.
set height $row_height
set centres {}
set taken {}
foreach region $::region_names {
    set xs {}
    set ys {}
    foreach point $points {
        if {[lindex $point 2] eq $region} {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    if {$xs eq {}} {
        continue
    }
    set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set site [nearest_site $mx $my [list $region] $footprint_width $height $taken]
    if {$site eq {}} {
        continue
    }
    lappend centres [centre_of $site $footprint_width $height]
    lappend taken [list [lindex $site 0] [lindex $site 1] [expr {[lindex $site 0] + $footprint_width}] [expr {[lindex $site 1] + 2 * $height}]]
}

set distances [serve $points $centres]
while {[llength $centres] < $cluster_count} {
    set far -1
    set far_index -1
    set index 0
    foreach distance $distances {
        if {$distance < 0} {
            set distance 1e12
        }
        if {$distance > $far} {
            set far $distance
            set far_index $index
        }
        incr index
    }
    lassign [lindex $points $far_index] x y region
    set site [nearest_site $x $y [list $region] $footprint_width $height $taken]
    if {$site eq {}} {
        utl::error FLW 1102 "Spares: no free site near [expr {$x / $units}] [expr {$y / $units}] um"
    }
    set centre [centre_of $site $footprint_width $height]
    lappend centres $centre
    lappend taken [list [lindex $site 0] [lindex $site 1] [expr {[lindex $site 0] + $footprint_width}] [expr {[lindex $site 1] + 2 * $height}]]
    set served [serve $points [list $centre]]
    set index 0
    foreach distance $distances new_distance $served {
        if {$new_distance >= 0 && ($distance < 0 || $new_distance < $distance)} {
            lset distances $index $new_distance
        }
        incr index
    }
}

# Refinement: each centre moves to the middle of the points it serves, in
# the 45-degree frame where the Manhattan radius is smallest, and a round is
# kept only when the largest distance falls.
proc worst {distances} {
    return [tcl::mathfunc::max {*}$distances]
}
set best_worst [worst [serve $points $centres]]
for {set round 0} {$round < 20} {incr round} {
    set assigned [dict create]
    foreach point $points {
        lassign $point x y region
        set best -1
        set best_index -1
        set index 0
        foreach centre $centres {
            if {[lindex $centre 2] eq $region} {
                set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set best_index $index
                }
            }
            incr index
        }
        dict lappend assigned $best_index [list [expr {$x + $y}] [expr {$x - $y}]]
    }
    set moved {}
    set moved_taken {}
    set index 0
    foreach centre $centres {
        set region [lindex $centre 2]
        if {![dict exists $assigned $index]} {
            lappend moved $centre
            incr index
            continue
        }
        set us {}
        set vs {}
        foreach uv [dict get $assigned $index] {
            lappend us [lindex $uv 0]
            lappend vs [lindex $uv 1]
        }
        set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
        set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
        set site [nearest_site [expr {($u + $v) / 2}] [expr {($u - $v) / 2}] [list $region] $footprint_width $height $moved_taken]
        if {$site eq {}} {
            set site [list [expr {[lindex $centre 0] - $footprint_width / 2}] [expr {[lindex $centre 1] - $height}] 0 $region]
        }
        lappend moved [centre_of $site $footprint_width $height]
        lappend moved_taken [list [lindex $site 0] [lindex $site 1] [expr {[lindex $site 0] + $footprint_width}] [expr {[lindex $site 1] + 2 * $height}]]
        incr index
    }
    set moved_worst [worst [serve $points $moved]]
    if {$moved_worst >= $best_worst} {
        break
    }
    set centres $moved
    set best_worst $moved_worst
}

# ==============================================================================
# Cells, ties and holds
# ==============================================================================

# Clusters are numbered from north-west to south-east
set centres [lsort -command {apply {{a b} {
    if {[lindex $a 1] != [lindex $b 1]} {
        return [expr {[lindex $b 1] - [lindex $a 1]}]
    }
    return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $centres]

proc row_at {x y} {
    foreach span [dict get $::row_spans $y] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            return [lindex $span 2]
        }
    }
    return NULL
}

# Every input is tied low: a spare register is held in reset with its clock
# pin on a constant, so that no spare toggles or loads the clock tree.
set spares {}
set cluster 0
foreach centre $centres {
    lassign $centre cx cy region
    set left [expr {$cx - $footprint_width / 2}]
    set bottom [expr {$cy - $height}]
    set name [format spare_%02d $cluster]
    set inputs {}
    set ties {}
    foreach slot $slots {
        lassign $slot role master row offset
        set inst [odb::dbInst_create $block $master ${name}_$role]
        set y [expr {$bottom + $row * $height}]
        set orient [[row_at [expr {$left + $offset}] $y] getOrient]
        $inst setOrient $orient
        $inst setLocation [expr {$left + $offset}] $y
        $inst setPlacementStatus FIRM
        lappend spares [list $inst $cluster $region]
        if {$master eq $tie_master} {
            lappend ties $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }

    # Each tie serves the next eight inputs in footprint order
    set index 0
    foreach tie [lsort -command {apply {{a b} {
        return [string compare [$a getName] [$b getName]]
    }}} $ties] {
        set net [odb::dbNet_create $block ${name}_tie_${index}_low]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
    }
    incr cluster
}

# Held only once wired, supplies too, since the pins of a held cell are
# never connected (global_connect skips it with ODB-0383)
global_connect
foreach spare $spares {
    [lindex $spare 0] setDoNotTouch 1
}

# ==============================================================================
# Report
# ==============================================================================

set report [open $::env(REPORTS_DIR)/3_4_spares.rpt w]
set spare_count [llength $spares]
set logic_count [expr {$cluster_count * $logic_per_cluster}]
puts $report "Spare cells"
puts $report ""
puts $report [format "%-36s %d" "clusters" [llength $centres]]
puts $report [format "%-36s %d" "logic cells a cluster" $logic_per_cluster]
puts $report [format "%-36s %d" "tie cells a cluster" $ties_per_cluster]
puts $report [format "%-36s %.2f x %.2f um" "cluster footprint" [expr {double($footprint_width) / $units}] [expr {2.0 * $height / $units}]]
puts $report [format "%-36s %d" "placed cells before spares" $placed_cells]
puts $report [format "%-36s %d" "spare cells with ties" $spare_count]
puts $report [format "%-36s %d" "spare logic cells" [expr {[llength $centres] * $logic_per_cluster}]]
puts $report [format "%-36s %.2f%%" "logic spares of placed cells" [expr {100.0 * [llength $centres] * $logic_per_cluster / ($placed_cells + $spare_count)}]]
puts $report [format "%-36s %.2f%%" "spares with ties of placed cells" [expr {100.0 * $spare_count / ($placed_cells + $spare_count)}]]
puts $report ""

puts $report "Cells by master"
set by_master [dict create]
foreach spare $spares {
    dict incr by_master [[[lindex $spare 0] getMaster] getName]
}
foreach master [lsort [dict keys $by_master]] {
    puts $report [format "  %-24s %4d" $master [dict get $by_master $master]]
}
puts $report ""

puts $report "Largest Manhattan distance to the nearest cluster in the same region"
puts $report [format "  %-12s %8s %6s %9s %9s" region clusters points "distance" "at (um)"]
set distances [serve $points $centres]
foreach region $::region_names {
    set far -1
    set far_point {}
    set count 0
    foreach distance $distances point $points {
        if {[lindex $point 2] eq $region && $distance > $far} {
            set far $distance
            set far_point $point
        }
        if {[lindex $point 2] eq $region} {
            incr count
        }
    }
    set clusters 0
    foreach centre $centres {
        if {[lindex $centre 2] eq $region} {
            incr clusters
        }
    }
    if {$far_point eq {}} {
        puts $report [format "  %-12s %8d %6d %9s" $region $clusters $count "none"]
        continue
    }
    puts $report [format "  %-12s %8d %6d %9.1f %4.0f,%4.0f" $region $clusters $count \
        [expr {double($far) / $units}] [expr {double([lindex $far_point 0]) / $units}] [expr {double([lindex $far_point 1]) / $units}]]
}
puts $report ""

puts $report "Clusters (centre of the footprint)"
set cluster 0
foreach centre $centres {
    puts $report [format "  spare_%02d  %-12s %9.2f %9.2f" $cluster [lindex $centre 2] \
        [expr {double([lindex $centre 0]) / $units}] [expr {double([lindex $centre 1]) / $units}]]
    incr cluster
}
puts $report ""

puts $report "Instances (lower-left corner)"
foreach spare $spares {
    lassign $spare inst cluster region
    lassign [$inst getLocation] x y
    puts $report [format "  %-22s %-18s spare_%02d %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        $cluster [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $report

utl::info FLW 1103 "Spares: [llength $centres] clusters, $spare_count cells with ties, largest distance [format %.1f [expr {double([worst $distances]) / $units}]] um."
