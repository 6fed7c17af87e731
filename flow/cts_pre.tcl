# ==============================================================================
# cts_pre.tcl
# SRAM clock pins off the balanced tree
# ==============================================================================

# The tree builder would balance the SRAM clock pins with the registers. The
# SRAMs are clocked early instead (cts_post.tcl), so their clock pins leave
# the clock net here and join the built tree after. Each pin's net is kept by
# name for that step.
set block [ord::get_db_block]
set ::gsq_sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 961 "[$inst getName]/A_CLK is not connected"
    }
    dict set ::gsq_sram_clock_nets [$inst getName] [$net getName]
    $clock_pin disconnect
}
utl::info FLW 962 "SRAM clocks: [dict size $::gsq_sram_clock_nets] clock pins taken off the tree."
