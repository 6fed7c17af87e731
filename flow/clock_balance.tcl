# ==============================================================================
# clock_balance.tcl
# Subtree latency balance of the clock trees
# ==============================================================================

# A subtree holds the registers below one clock gate or channel root, or the
# ungated ones of the main tree. Its entry is the highest cell that serves no
# other subtree. A chain of sg13g2_buf_2 ahead of the entry delays the
# subtree, and the chain's cells are named ENTRY_balancePASS_STAGE.

proc is_subtree_root {inst} {
    return [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]
                  || [string match *_clock_root [$inst getName]]}]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_input_of {inst} {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# Registers by subtree input: each register's cells up to the clock port,
# the subtree (nearest root) each cell serves, then the highest cell on the
# register's way up that serves its subtree alone
proc clock_subtrees {block} {
    set ways {}
    set served [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set cells {}
        set subtree main
        set net [$iterm getNet]
        while {[set driver [clock_driver $net]] ne ""} {
            lappend cells $driver
            if {$subtree eq "main" && [is_subtree_root $driver]} {
                set subtree [$driver getName]
            }
            set net [[clock_input_of $driver] getNet]
        }
        foreach cell $cells {
            dict set served [$cell getName] $subtree 1
        }
        lappend ways [list $pin $cells]
    }

    set subtrees [dict create]
    set shared 0
    foreach way $ways {
        lassign $way pin cells
        set entry ""
        foreach cell $cells {
            if {[dict size [dict get $served [$cell getName]]] > 1} {
                break
            }
            set entry [clock_input_of $cell]
        }
        if {$entry eq ""} {
            incr shared
            continue
        }
        dict lappend subtrees [$entry getId] $pin
    }
    return [list $subtrees $shared]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A chain of stages buffers ahead of an input pin, placed beside its cell
proc insert_delay_chain {input stages pass} {
    set block [ord::get_db_block]
    set inst [$input getInst]
    lassign [$inst getLocation] x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set name [$inst getName]_balance${pass}_$stage
        set buffer [odb::dbInst_create $block $::gsq_balance_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm X] connect $net
        $input disconnect
        $input connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
