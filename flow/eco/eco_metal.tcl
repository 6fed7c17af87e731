# ==============================================================================
# eco_metal.tcl
# Release 1.1 AHB change on spare cells, metal only
# ==============================================================================

set base $::env(GSQ_ECO_BASE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set round_start [clock seconds]

# ==============================================================================
# Libraries, database and constraints
# ==============================================================================

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $base/6_final.odb

# Read twice for the port budgets, as in the timing round
set ::clock_tree_built 1
read_spef -corner slow $::env(GSQ_SPEF_SLOW)
read_spef -corner fast $::env(GSQ_SPEF_FAST)
source $::env(GSQ_SDC)
read_spef -corner slow $::env(GSQ_SPEF_SLOW)
read_spef -corner fast $::env(GSQ_SPEF_FAST)

source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ==============================================================================
# Procedures
# ==============================================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Centres of instances and port pins, in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

proc port_centre {bterm} {
    set box [$bterm getBBox]
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Where a net is driven: its driving instance or its input port
proc source_point {net} {
    set iterm [driver $net]
    if {$iterm ne "NULL"} {
        return [inst_centre [$iterm getInst]]
    }
    return [port_centre [lindex [$net getBTerms] 0]]
}

proc signal_mterms {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# A held instance or net refuses connections, so the hold is lifted for
# the edit and restored after it
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set ::touched_nets [$old getName] 1
    }
    if {$net ne "NULL"} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        dict set ::touched_nets [$net getName] 1
    }
    $inst setDoNotTouch $inst_held
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1201 "Metal ECO: no net $name in the start database."
    }
    return $net
}

# A register's output net, checked to be driven by a flop's Q
proc register_net {name} {
    set net [find_net $name]
    set iterm [driver $net]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "Q" ||
        ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 1202 "Metal ECO: net $name is not driven by a register."
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 1203 "Metal ECO: no port $name with a net in the start database."
    }
    return [$bterm getNet]
}

# ==============================================================================
# Start timing and snapshot
# ==============================================================================

utl::info FLW 1210 "Start timing, sign-off extraction of $base:"
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -format end -group_path_count 1 -digits 3
    report_checks -scenes $corner -path_delay min -format end -group_path_count 1 -digits 3
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
utl::info FLW 1211 "Snapshot: [dict size $start_cells] instances, [dict size $start_pins] signal nets."

# ==============================================================================
# Existing logic
# ==============================================================================

# The router follows every edit from here
global_route -start_incremental

set ::touched_nets {}
set nets {}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set nets d$bit [register_net "u_ahb.data_offset\\\[$bit\\\]"]
}
dict set nets data_phase [register_net u_ahb.data_phase]
set data_phase_flop [[driver [dict get $nets data_phase]] getInst]

# Ports held by a tie cell, or by a buffer from one, today
proc tie_driven {net} {
    set iterm [driver $net]
    return [expr {$iterm ne "NULL" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
}

foreach port {hreadyout hresp} {
    set iterm [driver [port_net $port]]
    set held 0
    if {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set held 1
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [tie_driven [[$inst findITerm A] getNet]]} {
            set held 1
        }
    }
    if {!$held} {
        utl::error FLW 1204 "Metal ECO: port $port is not held by a tie cell."
    }
    dict set port_drivers $port $iterm
}

# A port's net is taken over from its tie driver. The tie cell can hold
# other pins too, as on run 033's base, where the hreadyout tie held the
# reset of u_ahb.config_hold_budget[13], so those pins move with the tie to
# a net of their own and the port's net keeps only the port.
proc release_port {port} {
    set net [port_net $port]
    set driver [dict get $::port_drivers $port]
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend others $iterm
        }
    }
    if {[llength $others]} {
        set kept [odb::dbNet_create [ord::get_db_block] [$net getName]_kept]
        reconnect $driver $kept
        foreach iterm $others {
            reconnect $iterm $kept
        }
        utl::info FLW 1216 "Metal ECO: [llength $others] other loads of the $port tie moved to [$kept getName]."
    } else {
        reconnect $driver NULL
    }
    return $net
}

# Read data bits 0 and 1: logic, port buffer and port
foreach bit {0 1} {
    set port "hrdata\[$bit\]"
    set bterm [$block findBTerm $port]
    set net [port_net $port]
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        utl::error FLW 1205 "Metal ECO: port $port has no driver."
    }
    dict set read_bits $bit [list $bterm $iterm]
}

# ==============================================================================
# Free spares
# ==============================================================================

# A spare is free while its inputs sit on tie-low nets and its outputs are open
set free {}
foreach inst [$block getInsts] {
    if {![string match $::env(GSQ_SPARE_PATTERN) [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
        continue
    }
    set usable 1
    foreach name [signal_mterms $master INPUT] {
        set net [[$inst findITerm $name] getNet]
        if {$net eq "NULL"} {
            set usable 0
            continue
        }
        if {![tie_driven $net]} {
            set usable 0
        }
    }
    foreach name [signal_mterms $master OUTPUT] {
        set net [[$inst findITerm $name] getNet]
        if {$net ne "NULL" && [loads $net] > 0} {
            set usable 0
        }
    }
    if {$usable} {
        dict set free [$inst getName] $inst
    }
}
utl::info FLW 1212 "Spares: [dict size $free] free."

# Nearest free spare of a master family to a point; ties go by name
proc pick_spare {pattern point} {
    set best {}
    foreach name [lsort [dict keys $::free]] {
        set inst [dict get $::free $name]
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set length [distance $point [inst_centre $inst]]
        if {$best eq "" || $length < [lindex $best 1] - 1e-6} {
            set best [list $inst $length]
        }
    }
    if {$best eq ""} {
        utl::error FLW 1206 "Metal ECO: no free spare of $pattern left."
    }
    return $best
}

proc take_spare {inst} {
    set ::free [dict remove $::free [$inst getName]]
}

# ==============================================================================
# Mapping
# ==============================================================================

# Each gate: role, master family, input pins with their nets, output net.
# An input names a data_offset bit, data_phase, or an earlier gate's output.
# The clusters hold no AND or OR gate, so the read data and the response
# use multiplexers, whose unused input stays on its tie-low net. Sign-off
# wants a buffer between logic and every port, so spare buffers drive
# hreadyout and hresp.
set gates {
    upper_zero     sg13g2_nor4_*  {A d9 B d8 C d7 D d6}                         u_ahb.upper_zero
    middle_zero    sg13g2_nor3_*  {A d5 B d4 C d3}                              u_ahb.middle_zero
    low_not_seven  sg13g2_nand3_* {A d2 B d1 C d0}                              u_ahb.low_not_seven
    unmapped       sg13g2_nand3_* {A upper_zero B middle_zero C low_not_seven}  u_ahb.data_unmapped
    ready          sg13g2_nand2_* {A data_phase B unmapped}                     u_ahb.ready
    ready_port     sg13g2_buf_*   {A ready}                                     hreadyout
    error_first    sg13g2_inv_*   {A ready}                                     u_ahb.error_first
    low_zero       sg13g2_nor3_*  {A d2 B d1 C d0}                              u_ahb.low_zero
    offset_nonzero sg13g2_nand3_* {A upper_zero B middle_zero C low_zero}       u_ahb.offset_nonzero
    offset_zero    sg13g2_inv_*   {A offset_nonzero}                            u_ahb.offset_zero
}

set used {}
set mapping {}
proc record {role inst length} {
    dict set ::used $role $inst
    lappend ::mapping [list $role [$inst getName] [[$inst getMaster] getName] $length]
    take_spare $inst
}

proc input_point {key} {
    if {[dict exists $::used $key]} {
        return [inst_centre [dict get $::used $key]]
    }
    return [source_point [dict get $::nets $key]]
}

foreach {role pattern inputs output} $gates {
    set points {}
    foreach {pin key} $inputs {
        lappend points [input_point $key]
    }
    if {$output eq "hreadyout"} {
        lappend points [port_centre [$block findBTerm hreadyout]]
    }
    lassign [pick_spare $pattern [mean_point $points]] inst length
    record $role $inst $length

    # Output net: a port net is taken over from its old driver
    set output_pin [lindex [signal_mterms [$inst getMaster] OUTPUT] 0]
    if {$output eq "hreadyout"} {
        set net [release_port hreadyout]
    } else {
        set net [odb::dbNet_create $block $output]
    }
    reconnect [$inst findITerm $output_pin] $net
    dict set nets $role $net
    foreach {pin key} $inputs {
        reconnect [$inst findITerm $pin] [dict get $nets $key]
    }
}

# ==============================================================================
# Error flop
# ==============================================================================

set point [mean_point [list [inst_centre $data_phase_flop] [inst_centre [dict get $used error_first]]]]
lassign [pick_spare sg13g2_sdfrbpq_* $point] flop length
record error_second $flop $length
set error_second [odb::dbNet_create $block u_ahb.error_second]
dict set nets error_second $error_second
reconnect [$flop findITerm Q] $error_second
reconnect [$flop findITerm D] [dict get $nets error_first]
set flop_point [inst_centre $flop]

# Nets reached from a port through buffers, with their driver
proc buffered_nets {port} {
    set found {}
    set pending [list [port_net $port]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

# Nearest net of a buffer tree with room for one more load (Liberty fanout
# 8), or an empty list where none has room
proc nearest_with_room {candidates point what} {
    set best {}
    foreach net $candidates {
        if {[loads $net] >= 8 || [driver $net] eq "NULL"} {
            continue
        }
        set length [distance $point [source_point $net]]
        if {$best eq "" || $length < [lindex $best 1] - 1e-6} {
            set best [list $net $length]
        }
    }
    return $best
}

# Clock: an hclk leaf net, one that drives register clock pins
set leaves {}
foreach net [buffered_nets hclk] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}
lassign [nearest_with_room $leaves $flop_point "hclk leaf"] clock_net clock_length
if {$clock_net eq ""} {
    utl::error FLW 1207 "Metal ECO: no hclk leaf net with fewer than 8 loads."
}
reconnect [$flop findITerm CLK] $clock_net
utl::info FLW 1213 "Error flop clock: [$clock_net getName], driver [format %.1f $clock_length] um away, [loads $clock_net] loads."

# Reset: data_phase's own reset net, or the nearest hresetn net with room
set reset_net [[$data_phase_flop findITerm RESET_B] getNet]
if {[loads $reset_net] >= 8} {
    lassign [nearest_with_room [buffered_nets hresetn] $flop_point "hresetn"] reset_net reset_length
    if {$reset_net eq ""} {
        utl::error FLW 1207 "Metal ECO: no hresetn net with fewer than 8 loads."
    }
}
reconnect [$flop findITerm RESET_B] $reset_net
utl::info FLW 1214 "Error flop reset: [$reset_net getName], [loads $reset_net] loads."

# ==============================================================================
# Response and read data
# ==============================================================================

# hresp = error_first ? error_first : error_second, through a buffer
set points [list [inst_centre [dict get $used error_first]] $flop_point [port_centre [$block findBTerm hresp]]]
lassign [pick_spare sg13g2_mux2_* [mean_point $points]] inst length
record response $inst $length
set response [odb::dbNet_create $block u_ahb.response]
reconnect [$inst findITerm X] $response
reconnect [$inst findITerm S] [dict get $nets error_first]
reconnect [$inst findITerm A1] [dict get $nets error_first]
reconnect [$inst findITerm A0] $error_second

set points [list [inst_centre $inst] [port_centre [$block findBTerm hresp]]]
lassign [pick_spare sg13g2_buf_* [mean_point $points]] buffer length
record response_port $buffer $length
reconnect [$buffer findITerm X] [release_port hresp]
reconnect [$buffer findITerm A] $response

# The ID word's bit 0 is cleared and bit 1 set: bit 0 = word 0 ? 0 : old,
# with 0 from the tie-low A0, and bit 1 = word 0 ? 1 : old. Each gate goes
# between the old logic and the port buffer, since sign-off wants a buffer
# between logic and every port.
set read_gates {
    0 id_bit0 sg13g2_mux2_* A1 {S offset_nonzero}
    1 id_bit1 sg13g2_mux2_* A0 {S offset_zero A1 offset_zero}
}
foreach {bit role pattern old_pin selects} $read_gates {
    lassign [dict get $read_bits $bit] bterm port_driver
    set port_inst [$port_driver getInst]
    if {![regexp {^sg13g2_buf_} [[$port_inst getMaster] getName]]} {
        utl::error FLW 1231 "Metal ECO: port hrdata\[$bit\] is not driven by a buffer."
    }
    set logic_net [[$port_inst findITerm A] getNet]
    set ends [list [source_point $logic_net] [inst_centre $port_inst]]
    set select_point [inst_centre [dict get $used [lindex $selects 1]]]
    lassign [pick_spare $pattern [mean_point [concat $ends [list $select_point]]]] inst length
    set wire [expr {[distance [lindex $ends 0] [inst_centre $inst]] + [distance [inst_centre $inst] [lindex $ends 1]]}]
    record $role $inst $length

    set output_pin [lindex [signal_mterms [$inst getMaster] OUTPUT] 0]
    set new_net [odb::dbNet_create $block u_ahb.read_data_$bit]
    reconnect [$port_inst findITerm A] $new_net
    reconnect [$inst findITerm $old_pin] $logic_net
    reconnect [$inst findITerm $output_pin] $new_net
    foreach {pin key} $selects {
        reconnect [$inst findITerm $pin] [dict get $nets $key]
    }
    utl::info FLW 1215 "hrdata\[$bit\] gate [$inst getName] between [$logic_net getName] and [$port_inst getName], [format %.1f $wire] um from logic to buffer through it."
}

# ==============================================================================
# Scan chain 7
# ==============================================================================

# Chain 7 in order, from scan_in[7] through any buffers
proc scan_next {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return NULL
}

set chain {}
set iterm [scan_next [port_net "scan_in\[7\]"]]
while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    if {$inst in $chain} {
        utl::error FLW 1217 "Metal ECO: chain 7 loops at [$inst getName]."
    }
    lappend chain $inst
    set iterm [scan_next [[$inst findITerm Q] getNet]]
}
utl::info FLW 1218 "Chain 7: [llength $chain] flops traced from scan_in\[7\]."

set scan_mode $::env(GSQ_METAL_SCAN)
if {$scan_mode ni {join off}} {
    utl::error FLW 1230 "Metal ECO: GSQ_METAL_SCAN is '$scan_mode', not join or off."
}
set scan_choice "off the chains"
if {$scan_mode eq "join"} {
    # Between the two neighbours that lengthen the chain least
    set best {}
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set previous [lindex $chain $index]
        set next [lindex $chain [expr {$index + 1}]]
        set detour [expr {[distance [inst_centre $previous] $flop_point] + [distance $flop_point [inst_centre $next]] -
                          [distance [inst_centre $previous] [inst_centre $next]]}]
        if {$best eq "" || $detour < [lindex $best 2] - 1e-6} {
            set best [list $previous $next $detour]
        }
    }
    lassign $best previous next detour
    set next_scan [$next findITerm SCD]
    set scan_net [$next_scan getNet]
    reconnect [$flop findITerm SCD] $scan_net
    reconnect $next_scan $error_second

    set enable_candidates [list [[$previous findITerm SCE] getNet] [[$next findITerm SCE] getNet]]
    set enable_net {}
    foreach net $enable_candidates {
        if {[loads $net] < 8} {
            set enable_net $net
            break
        }
    }
    if {$enable_net eq ""} {
        lassign [nearest_with_room [buffered_nets scan_en] $flop_point "scan_en"] enable_net enable_length
    }

    # Where every scan_en net holds its eight loads, as on a base whose gates
    # of synthesis take scan_en too, a spare buffer takes the next flop's
    # place on its enable net and drives that flop and the new one
    if {$enable_net eq ""} {
        set full_net [[$next findITerm SCE] getNet]
        lassign [pick_spare sg13g2_buf_* $flop_point] enable_buffer enable_length
        record scan_enable $enable_buffer $enable_length
        set enable_net [odb::dbNet_create $block u_ahb.error_second_scan_enable]
        reconnect [$enable_buffer findITerm X] $enable_net
        reconnect [$next findITerm SCE] $enable_net
        reconnect [$enable_buffer findITerm A] $full_net
    }
    if {$enable_net eq ""} {
        utl::error FLW 1207 "Metal ECO: no scan_en net with fewer than 8 loads."
    }
    reconnect [$flop findITerm SCE] $enable_net
    set scan_choice "chain 7 between [$previous getName] and [$next getName] ([format %.1f $detour] um longer), enable [$enable_net getName]"

    set channel [open $::env(GSQ_SCAN_REPORT)]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set report [open $reports/3_scan_chains.rpt w]
    foreach line $lines {
        if {[regexp {^chain 7 (\S+) (\d+) flops$} $line -> clock length]} {
            if {$length != [llength $chain]} {
                utl::error FLW 1219 "Metal ECO: the chain report gives chain 7 $length flops, the database [llength $chain]."
            }
            set line "chain 7 $clock [expr {$length + 1}] flops"
        }
        puts $report $line
    }
    close $report
} else {
    file copy -force $::env(GSQ_SCAN_REPORT) $reports/3_scan_chains.rpt
}
utl::info FLW 1220 "Error flop scan: $scan_choice."

# ==============================================================================
# Mapping report
# ==============================================================================

# Distance from the spare's centre to the mean place of the logic it joins
set channel [open $reports/6_metal_spares.rpt w]
puts $channel "Spares used"
puts $channel [format "  %-16s %-24s %-18s %14s" role spare master "distance (um)"]
foreach entry $mapping {
    lassign $entry role name master length
    set line [format "%-16s %-24s %-18s %14.1f" $role $name $master $length]
    puts $channel "  $line"
    utl::info FLW 1221 "Spare $line"
}
puts $channel "\nError flop"
puts $channel "  clock  [$clock_net getName], [loads $clock_net] loads"
puts $channel "  reset  [$reset_net getName], [loads $reset_net] loads"
puts $channel "  scan   $scan_choice"
close $channel

# Touched nets: new ones and those whose pins changed, against the snapshot
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
foreach name [dict keys $::touched_nets] {
    if {[lsearch -exact [lmap net $touched {$net getName}] $name] < 0} {
        utl::error FLW 1229 "Metal ECO: net $name was edited but its pins did not change."
    }
}

# Fanout of every touched net
foreach net $touched {
    if {[loads $net] > 8} {
        utl::error FLW 1222 "Metal ECO: net [$net getName] has [loads $net] loads, over the fanout limit of 8."
    }
}

# ==============================================================================
# Routing of touched nets
# ==============================================================================

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set rerouted [llength $touched]
set names [lsort [lmap net $touched {$net getName}]]
utl::info FLW 1223 "Metal ECO: $rerouted nets touched and rerouted: $names"
set channel [open $reports/6_metal_spares.rpt a]
puts $channel "\nNets touched and rerouted ($rerouted)"
foreach name $names {
    puts $channel "  $name"
}
close $channel

global_route -end_incremental -congestion_report_file $reports/congestion_metal.rpt
write_db $results/6_metal_1_grt.odb

detailed_route -output_drc $reports/6_metal_route_drc.rpt \
    -output_maze $results/maze_metal.log \
    -droute_end_iter 64 -verbose 1
write_db $results/6_metal_2_route.odb

# A diode would be a new cell, so an antenna miss stops the round
set antenna_violations [check_antennas -report_file $reports/6_metal_antennas.log]

# ==============================================================================
# Cells unchanged
# ==============================================================================

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start_cells $name] ne $now} {
        lappend changed "$name [dict get $start_cells $name] -> $now"
    }
}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend changed "$name removed"
    }
}
if {[llength $changed]} {
    utl::error FLW 1224 "Metal ECO: [llength $changed] cells added, removed, moved or resized, first [lindex $changed 0]."
}
utl::info FLW 1225 "Metal ECO: every one of the [dict size $start_cells] instances kept its master, place and orientation."

# ==============================================================================
# Results
# ==============================================================================

set violations 0
set channel [open $reports/6_metal_route_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# ==============================================================================
# Timing
# ==============================================================================

# Every net is extracted again with the flow's rules, one figure for both
# corners, since the sign-off extraction no longer matches the touched nets.
# The extraction rewrites every wire of the database and drops the router's
# patches, so it runs only once the results are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_metal_rcx.spef
read_spef -corner slow $results/6_metal_rcx.spef
read_spef -corner fast $results/6_metal_rcx.spef

# Worst path of each group, the worst through the spares, and the chain
# links of the new flop
proc report_into {file title args} {
    set channel [open $file a]
    puts $channel "\n==== $title"
    close $channel
    report_checks {*}$args -digits 3 >> $file
}

set timing $reports/6_metal_timing.rpt
close [open $timing w]
set outputs {}
foreach role [dict keys $used] {
    set inst [dict get $used $role]
    lappend outputs [$inst findITerm [lindex [signal_mterms [$inst getMaster] OUTPUT] 0]]
}
set output_pins [get_pins [lmap iterm $outputs {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
foreach corner {slow fast} {
    foreach delay {max min} {
        report_into $timing "$corner $delay: worst of each group" \
            -scenes $corner -path_delay $delay -group_path_count 1 -format end
        report_into $timing "$corner $delay: worst through the spares" \
            -scenes $corner -path_delay $delay -through $output_pins
        if {$scan_mode eq "join"} {
            report_into $timing "$corner $delay: chain 7 link into [$flop getName]" \
                -scenes $corner -path_delay $delay -to [get_pins [$flop getName]/SCD] -format end
            report_into $timing "$corner $delay: chain 7 link into [$next getName]" \
                -scenes $corner -path_delay $delay -to [get_pins [$next getName]/SCD] -format end
        }
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts [exec grep -A6 "^====" $timing]

utl::info FLW 1226 "Metal ECO: [llength $mapping] spares used, $rerouted nets rerouted, $violations route violations, $antenna_violations antenna violations, [expr {[clock seconds] - $round_start}] s."
if {$violations} {
    utl::error FLW 1227 "Detailed routing left $violations violations; see $reports/6_metal_route_drc.rpt."
}
if {$antenna_violations} {
    utl::error FLW 1228 "Antenna check left $antenna_violations violations; see $reports/6_metal_antennas.log."
}
