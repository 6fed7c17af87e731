# ==============================================================================
# port_buffers.tcl
# Input buffers moved beside their pins
# ==============================================================================

# Timing-driven placement pulls each input buffer toward its loads, so the
# wire from the pin to the buffer can cross the block. That wire hangs on
# the chip's driver, which no repair can size or buffer, and on rast_ready
# it held 0.42 pF and cost 0.77 ns at global route. Each input buffer more
# than 50 um from its pin is therefore put beside the pin, where the repair
# after placement sizes it for the wire that it then drives. Detailed
# placement legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set limit [expr {50 * $dbu}]
set moved 0
set longest 0

foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} {
        continue
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match input* [$inst getName]]} {
        continue
    }

    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {abs(([$box xMin] + $width / 2) - $pin_x) + abs(([$box yMin] + $height / 2) - $pin_y)}]
    if {$distance <= $limit} {
        continue
    }

    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
    set longest [expr {max($longest, $distance)}]
}
utl::info FLW 995 "Input buffers: $moved moved beside their pins, the farthest from [format %.0f [expr {double($longest) / $dbu}]] um."
