# ==============================================================================
# gsq_func.sdc
# Functional mode constraints for gsq_top
# ==============================================================================

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

# The core period can be set to 7.273 ns to report the 137.5 MHz revision
set core_period 7.575
if {[info exists ::env(GSQ_CORE_PERIOD)]} {
    set core_period $::env(GSQ_CORE_PERIOD)
}
set hclk_period 10.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.228 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05  [get_clocks clk_core]
set_clock_uncertainty -setup 0.30  [get_clocks hclk]
set_clock_uncertainty -hold  0.05  [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# Port drivers and loads
# ==============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ==============================================================================
# clk_core: DMA stream
# ==============================================================================

set core_outside [at_mean_arrival clk_core]

set dma_inputs [get_ports {dma_valid dma_data[*] dma_last}]
set_input_delay  {*}$core_outside -max [expr {0.45 * $core_period}] $dma_inputs
set_input_delay  {*}$core_outside -min 0.0 $dma_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports dma_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports dma_ready]

# ==============================================================================
# clk_core: rasterizer port
# ==============================================================================

set rast_outputs [get_ports {rast_valid rast_data[*]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports rast_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports rast_ready]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $rast_outputs
set_output_delay {*}$core_outside -min 0.0 $rast_outputs

# ==============================================================================
# clk_core: scan chains 0 to 6
# ==============================================================================

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# ==============================================================================
# hclk: AHB-Lite slave and interrupt
# ==============================================================================

set hclk_outside [at_mean_arrival hclk]

set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay  {*}$hclk_outside -max 5.0 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 5.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# ==============================================================================
# hclk: scan chain 7
# ==============================================================================

set_input_delay  {*}$hclk_outside -max [expr {0.40 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# ==============================================================================
# Test controls
# ==============================================================================

# Sign-off holds scan_en and test_mode at 0 in this mode. The flow leaves them
# free, so that the scan shift paths are repaired for hold with the others.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_enable
    set_input_delay {*}$core_outside -min 0.0 $scan_enable
    set_input_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] $scan_enable -add_delay
    set_input_delay {*}$hclk_outside -min 0.0 $scan_enable -add_delay

    # The tester drives scan_en for each clock's flops in step with that
    # clock; a change launched for one clock is never captured by the other.
    set_false_path -from [get_clocks clk_core] -through $scan_enable -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through $scan_enable -to [get_clocks clk_core]

    # test_mode is static in operation and only selects the reset path, so it
    # gets the bound of an asynchronous input
    set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
}

# ==============================================================================
# Asynchronous core reset
# ==============================================================================

# rst_n is asserted asynchronously and released through the two flops of the
# core reset synchronizer, so its arrival only needs a bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ==============================================================================
# Crossings between hclk and clk_core
# ==============================================================================

# Each crossing is a request and acknowledge handshake through a two-flop
# synchronizer, with the data held stable in a holding register until the far
# side has captured it. The synchronizer first stages and the captures of held
# data are bounded to one core period, so that the data settles before the
# request arrives, and are not checked for hold, which the handshake provides.
set core_first_stages [get_pins {*u_config_request_sync.stage1*/D *u_status_ack_sync.stage1*/D}]
set hclk_first_stages [get_pins {*u_config_ack_sync.stage1*/D *u_status_request_sync.stage1*/D}]
set hclk_holding      [get_cells {*config_hold_*}]
set core_holding      [get_cells {*status_hold_*}]

set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_first_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $hclk_first_stages
set_max_delay $core_period -ignore_clock_latency -from $hclk_holding -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from $core_holding -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $hclk_first_stages
set_false_path -hold -from $hclk_holding -to [get_clocks clk_core]
set_false_path -hold -from $core_holding -to [get_clocks hclk]
