# ==============================================================================
# wire_rc.tcl
# Slow-corner wire estimates scaled to the sign-off extraction
# ==============================================================================

# The platform's wire figures read long nets' capacitance about 27% below the
# sign-off extraction at the slow corner (maximum RC), and a state-load path
# built of weak buffers on long wires came out 1.06 ns slower there than at
# the flow's estimates (run 009). Every stage that repairs therefore estimates
# the slow corner with 1.25 times the platform's wire capacitance. The fast
# corner keeps the platform's figures, which lie above the sign-off's minimum
# RC and so leave hold repair on the safe side.
#
# At global route each routing layer has a capacitance of its own, scaled to
# the sign-off extraction of run 018 by a least-squares fit of routed wire
# capacitance on length (record 019). The platform's figures read Metal2 40%
# above the extraction and Metal5 at 39% of it, so long Metal5 nets read at
# 40% of their extracted capacitance and slew with one scale for all.
source $::env(PLATFORM_DIR)/setRC.tcl

set capacitance_scale 1.25
set layer_scales {Metal2 0.71 Metal3 1.00 Metal4 0.94 Metal5 2.60}
set tech [ord::get_db_tech]

# SI units from the estimator, kilohm and picofarad per micron to the setter
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set scale [dict get $layer_scales $name]
    set_layer_rc -layer $name -corner slow \
        -resistance [expr {[est::layer_resistance $layer slow] * 1e-9}] \
        -capacitance [expr {[est::layer_capacitance $layer slow] * 1e6 * $scale}]
}
set_wire_rc -signal -corner slow \
    -resistance [expr {[est::wire_signal_resistance slow] * 1e-9}] \
    -capacitance [expr {[est::wire_signal_capacitance slow] * 1e6 * $capacitance_scale}]
set_wire_rc -clock -corner slow \
    -resistance [expr {[est::wire_clk_resistance slow] * 1e-9}] \
    -capacitance [expr {[est::wire_clk_capacitance slow] * 1e6 * $capacitance_scale}]
