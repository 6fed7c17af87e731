# ==============================================================================
# flow_checks.tcl
# Constraint, macro and supply checks that stop the flow
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# ==============================================================================
# Constraints
# ==============================================================================

# The project's SDC is read again on the stitched netlist; a query that
# matches nothing warns, and every such warning is a failure
utl::redirectStringBegin
read_sdc $::env(GSQ_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend failures "constraint: $line"
    }
}

# Asynchronous inputs have a bound and no input delay, so that check is left out
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    lappend failures "check_setup: unconstrained endpoints, unclocked registers or loops"
}

# ==============================================================================
# Macros
# ==============================================================================

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is in orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        lappend failures "macro $name is off the 5 nm manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}

# ==============================================================================
# Supplies
# ==============================================================================

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

foreach failure $failures {
    puts "FLOW CHECK FAILED: $failure"
}
if {[llength $failures]} {
    utl::error FLW 951 "[llength $failures] flow checks failed after global placement."
}
utl::info FLW 952 "Flow checks passed: constraints, macros and supplies."
