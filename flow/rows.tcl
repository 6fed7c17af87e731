# ==============================================================================
# rows.tcl
# Rows cut at macros, halos and the keep-out
# ==============================================================================

cut_rows

# Rows under a hard blockage would carry rails that no strap reaches, so each
# row is split around the blockages and segments under ten sites are dropped.
set block [ord::get_db_block]
set minimum_sites 10
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set removed 0
set created 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach area $blocked {
        lassign $area x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
            lappend cuts [list $x1 $x2]
        }
    }
    if {![llength $cuts]} {
        continue
    }

    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set start [$box xMin]
    set stop [$box xMax]
    odb::dbRow_destroy $row
    incr removed

    set segment 0
    foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $stop $stop]]] {
        lassign $cut cut_start cut_stop
        set sites [expr {($cut_start - $start) / $site_width}]
        if {$sites >= $minimum_sites} {
            odb::dbRow_create $block ${name}_$segment $site $start $y $orient HORIZONTAL $sites $site_width
            incr segment
            incr created
        }
        set next [expr {int(ceil(double($cut_stop - [$box xMin]) / $site_width)) * $site_width + [$box xMin]}]
        if {$next > $start} {
            set start $next
        }
    }
}

utl::info FLW 921 "Rows: $removed rows split around blockages into $created segments."
