# ==============================================================================
# handoff_abstract.tcl
# Abstract, netlists and layout of a revision
# ==============================================================================

# ==============================================================================
# Keep-out in the database
# ==============================================================================

# The keep-out box is carved out of the abstract beyond the outline too where
# it meets the die edge, so nothing of the block may lie in that extension
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set keepout {}
foreach value $::env(GSQ_KEEPOUT) {
    lappend keepout [expr {round($value * $dbu)}]
}
set far 1000000000
set carve $keepout
foreach index {0 1} {
    if {[lindex $keepout $index] <= [lindex $die_box $index]} {
        lset carve $index [expr {-$far}]
    }
}
foreach index {2 3} {
    if {[lindex $keepout $index] >= [lindex $die_box $index]} {
        lset carve $index $far
    }
}

proc enters_box {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

set found [dict create instances 0 pins 0 special 0 routed 0 obstructions 0]
set check [open $reports/keepout_database.rpt w]
puts $check "Keep-out box (um): $::env(GSQ_KEEPOUT), carved beyond the die edge it meets"

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[enters_box $box $carve]} {
        dict incr found instances
        puts $check "instance [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[enters_box $box $carve]} {
                dict incr found pins
                puts $check "pin [$bterm getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[enters_box $box $carve]} {
                dict incr found special
                puts $check "special wire [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set shape  [odb::dbWirePathShape]
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            incr shapes
            set box [[$shape cget -shape] getBox]
            if {[enters_box $box $carve]} {
                dict incr found routed
                puts $check "routed wire [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}

# The keep-out's own routing obstructions are listed, not counted
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[enters_box $box $carve]} {
        set inside [expr {[$box xMin] >= [lindex $keepout 0] && [$box yMin] >= [lindex $keepout 1] &&
                          [$box xMax] <= [lindex $keepout 2] && [$box yMax] <= [lindex $keepout 3]}]
        set layer [[$box getTechLayer] getName]
        if {$inside} {
            puts $check "keep-out obstruction $layer (expected)"
        } else {
            dict incr found obstructions
            puts $check "obstruction $layer reaching out of the keep-out"
        }
    }
}

puts $check "Read [llength [$block getInsts]] instances, [llength [$block getBTerms]] pins and $shapes routed shapes"
dict for {kind count} $found {
    puts $check [format "%-13s %d in the keep-out" $kind $count]
}
close $check
if {[tcl::mathop::+ {*}[dict values $found]]} {
    utl::error FLW 982 "The database has shapes in the keep-out: see $reports/keepout_database.rpt."
}

# ==============================================================================
# Abstract
# ==============================================================================

# Rectangles of a box less another, in database units
proc subtract_box {box cut} {
    lassign $box x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {!($x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1)} {
        return [list $box]
    }
    set pieces {}
    if {$x0 < $cx0} {
        lappend pieces [list $x0 $y0 $cx0 $y1]
    }
    if {$x1 > $cx1} {
        lappend pieces [list $cx1 $y0 $x1 $y1]
    }
    set middle_x0 [expr {max($x0, $cx0)}]
    set middle_x1 [expr {min($x1, $cx1)}]
    if {$y0 < $cy0} {
        lappend pieces [list $middle_x0 $y0 $middle_x1 $cy0]
    }
    if {$y1 > $cy1} {
        lappend pieces [list $middle_x0 $cy1 $middle_x1 $y1]
    }
    return $pieces
}

proc lef_rect {box dbu} {
    set words {}
    foreach value $box {
        lappend words [expr {$value / double($dbu)}]
    }
    return "     RECT  [join $words] ;"
}

# The bloated abstract blocks Metal1 to TopMetal1 over the whole die, so the
# keep-out is carved out of each obstruction afterwards, and an OVERLAP
# outline of the die less the keep-out lets the chip place cells there
set bloated $reports/${design}_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set input [open $bloated]
set lines [split [read $input] "\n"]
close $input

set output {}
set in_obstructions 0
foreach line $lines {
    set words [string map {";" " ; "} $line]
    if {[string trim $line] eq "OBS"} {
        set in_obstructions 1
        lappend output $line
        continue
    }
    if {!$in_obstructions} {
        lappend output $line
        continue
    }
    if {[lindex $words 0] eq "LAYER"} {
        lappend output $line
        continue
    }
    if {[lindex $words 0] eq "RECT" && [llength $words] == 6} {
        set box {}
        foreach value [lrange $words 1 4] {
            lappend box [expr {round($value * $dbu)}]
        }
        foreach piece [subtract_box $box $carve] {
            lappend output [lef_rect $piece $dbu]
        }
        continue
    }
    if {[string trim $line] eq "END"} {
        lappend output "    LAYER OVERLAP ;"
        foreach piece [subtract_box $die_box $keepout] {
            lappend output [lef_rect $piece $dbu]
        }
        lappend output $line
        set in_obstructions 0
        continue
    }
    utl::error FLW 983 "Unexpected line in the abstract's obstructions: $line"
}
set abstract [open $views/$design.lef w]
puts -nonewline $abstract [join $output "\n"]
close $abstract

# ==============================================================================
# Netlists and layout
# ==============================================================================

# Fill cells are physical only, so only the supply netlist for LVS keeps them
write_verilog -remove_cells $::env(FILL_CELLS) $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v
file copy -force $::env(RESULTS_DIR)/6_final.gds $views/$design.gds
