# ==============================================================================
# handoff_views.tcl
# Hand-off views of the final database at one corner
# ==============================================================================

# One corner a session: with several loaded, every timing model gets the
# slow corner's clock-to-output and hides hold misses at the chip level
set corner $::env(GSQ_CORNER)
set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(fast) $::env(FAST_LIB_FILES)
set libraries(typ)  $::env(TYP_LIB_FILES)
foreach library $libraries($corner) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(GSQ_VIEWS_DIR)
file mkdir $views
set design $::env(DESIGN_NAME)

# Functional constraints on the sign-off extraction of this corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_spef $::env(GSQ_SPEF)
source $::env(GSQ_SDC)
read_spef $::env(GSQ_SPEF)

# Corner-free views, written once
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/${design}_func.sdc
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    file copy -force $::env(RESULTS_DIR)/6_final.gds $views/$design.gds
}

# Timing model
# The input drivers of the SDC are taken off, since the chip's own drivers
# would otherwise be counted twice, and the clock source latency is left to
# the chip.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
file copy -force $::env(GSQ_SPEF) $views/${design}_$corner.spef
utl::info FLW 981 "Hand-off views of the $corner corner written to $views."
