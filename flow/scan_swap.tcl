# ==============================================================================
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ==============================================================================

# This runs on the synthesized database before the floorplan reads it with the
# SDC. Replaced inside a session, an instance takes the SDC exceptions that name
# its pins with it, and the exception widens to every path from its clock.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin of sg13g2_dfrbpq_1 is sg13g2_sdfrbpq_1. Its extra pins are SCE,
# tied here to scan_en, and SCD, which the stitch connects after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_df* [$master getName]]} {
        continue
    }
    set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "[$master getName] has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flip-flops replaced by scan flip-flops."
if {$swapped} {
    write_db $::env(RESULTS_DIR)/1_synth.odb
}
