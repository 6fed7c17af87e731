# ==============================================================================
# check_spares.tcl
# Spare cells of one database against the placement report
# ==============================================================================

# Reads GSQ_SPARE_DATABASE and the spare report of the resize stage
# (GSQ_SPARE_REPORT), prints one line of counts and exits with 1 on a miss.
read_db $::env(GSQ_SPARE_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ==============================================================================
# Placement report
# ==============================================================================

set expected [dict create]
set channel [open $::env(GSQ_SPARE_REPORT)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+(spare_\d+_\S+)\s+(\S+)\s+spare_\d+\s+(\S+)\s+(\S+)$} $line -> name master x y]} {
        dict set expected $name [list $master [expr {round($x * $units)}] [expr {round($y * $units)}]]
    }
}
close $channel

# ==============================================================================
# Instances
# ==============================================================================

set found 0
set missing 0
set resized 0
set moved 0
set free 0
set unheld 0
dict for {name entry} $expected {
    lassign $entry master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    incr found
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne [list $x $y]} {
        incr moved
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        incr free
    }
    if {![$inst isDoNotTouch]} {
        incr unheld
    }
}

# ==============================================================================
# Connections
# ==============================================================================

# Supplies connected, every input on a held net of its own cluster's tie,
# every output open, at most eight loads a tie
set unsupplied 0
set loose_inputs 0
set driven_outputs 0
set tie_overload 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $expected $name]} {
        continue
    }
    set cluster [lindex [split $name _] 1]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL"} {
                incr unsupplied
            }
            continue
        }
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                if {$net eq "NULL" || [llength [$net getITerms]] > 9 || ![$net isDoNotTouch]} {
                    incr tie_overload
                }
            } elseif {$net ne "NULL"} {
                incr driven_outputs
            }
            continue
        }
        if {$net eq "NULL" || ![string match spare_${cluster}_tie_*_low [$net getName]] || ![$net isDoNotTouch]} {
            incr loose_inputs
        }
    }
}

# Other cells named as spares
set extra 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
        incr extra
    }
}

set misses [expr {$unsupplied + $missing + $resized + $moved + $free + $unheld + $loose_inputs + $driven_outputs + $tie_overload + $extra}]
puts [format "spares %-28s listed %d found %d missing %d resized %d moved %d not_fixed %d not_held %d unsupplied %d loose_inputs %d driven_outputs %d tie_faults %d extra %d" \
    [file tail $::env(GSQ_SPARE_DATABASE)] [dict size $expected] $found $missing $resized $moved $free $unheld \
    $unsupplied $loose_inputs $driven_outputs $tie_overload $extra]
if {[dict size $expected] == 0 || $misses > 0} {
    exit 1
}
