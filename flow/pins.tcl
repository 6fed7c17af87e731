# ==============================================================================
# pins.tcl
# Pin places of the block
# ==============================================================================

# Every pin keeps its place in release 1.1's abstract. The IO placer would
# move pins inside their edge regions as the placement changes, so each pin
# is placed here and the placer finds none left to place. The regions of the
# plan are not read, since the placer stops on a region that has no free
# slot (PPL-0111). The places were chosen inside those regions and clear of
# the grid's via stacks on the south edge, and the global placement's check
# compares every pin with them.
source $::env(FLOW_ROOT)/pin_places.tcl
utl::info FLW 1240 "Pins: [llength [[ord::get_db_block] getBTerms]] terminals, places of release 1.1 kept."
