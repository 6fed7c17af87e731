# ==============================================================================
# pdn.tcl
# Core grid and per-instance SRAM grids
# ==============================================================================

# ==============================================================================
# Supply connections
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# The block's supply pins are the TopMetal1 straps. TopMetal2 is the chip's.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 straps sit at mid-row, between the Metal1 rails. On a rail they take
# the landing pads of the rail-to-TopMetal1 stacks, and the rail loses them.
add_pdn_stripe -grid core -layer Metal5    -width 1.2 -pitch 60.48 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6  -offset 20.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ==============================================================================
# SRAM grids
# ==============================================================================

# The SRAM supply pins are Metal4 bars that do not run the full macro height:
# VDDARRAY! covers only the part away from the pin edge. The straps are
# therefore placed per instance, in each band between pin ends, one VDD and
# one VSS strap per 30 um of band, and each pin is checked to be crossed.
set strap_width   2.0
set strap_spacing 2.0
set band_pitch    30.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]

    # Supply bars of this instance, relative to its lower edge
    set bars {}
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [[$iterm getNet] getName]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal4"} {
                continue
            }
            set low  [expr {[$rect yMin] / double($dbu) - $bottom}]
            set high [expr {[$rect yMax] / double($dbu) - $bottom}]
            lappend bars [list $net $low $high]
            lappend edges $low $high
        }
    }
    set edges [lsort -real -unique $edges]

    # Straps in each band wide enough for a pair
    set grid macro_[string map {. _} [$inst getName]]
    define_pdn_grid -name $grid -macro -instances [list [$inst getName]] -halo 2.0
    set straps {}
    set pair [expr {2 * $strap_width + $strap_spacing}]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set length [expr {$high - $low}]
        if {$length < $pair + 2.0} {
            continue
        }
        set count [expr {max(1, int($length / $band_pitch))}]
        set step [expr {$length / $count}]
        for {set index 0} {$index < $count} {incr index} {
            set center [expr {round(100 * ($low + ($index + 0.5) * $step)) / 100.0}]
            set power  [expr {$center - ($strap_width + $strap_spacing) / 2.0}]
            set ground [expr {$center + ($strap_width + $strap_spacing) / 2.0}]
            add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -nets {VDD} \
                -offset $power -pitch [expr {2 * $pair}] -number_of_straps 1
            add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -nets {VSS} \
                -offset $ground -pitch [expr {2 * $pair}] -number_of_straps 1
            lappend straps [list VDD $power] [list VSS $ground]
        }
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}

    # Every supply bar crossed by a whole strap of its net
    foreach bar $bars {
        lassign $bar net low high
        set crossed 0
        foreach strap $straps {
            lassign $strap strap_net center
            if {$strap_net eq $net
                && $center - $strap_width / 2.0 >= $low
                && $center + $strap_width / 2.0 <= $high} {
                set crossed 1
            }
        }
        if {!$crossed} {
            utl::error FLW 931 "[$inst getName]: $net bar from $low to $high um has no strap"
        }
    }
}
