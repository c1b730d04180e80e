# =============================================================================
# func.sdc : functional mode constraints
# =============================================================================

# The macros' Liberty is in ns and pF, so fix the units here to keep every
# number below in ps and fF whichever library is read first.
set_cmd_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# In functional mode both clock muxes pass their functional clock, the reset
# synchronizers are in use and every scan flop loads its functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# Ring clock
# -----------------------------------------------------------------------------

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold  10 [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The three macros have only a typical view, so they take twice the derate
# of the standard cells at the slow and fast corners.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

# The packet engine and the neighbouring ring nodes drive and receive these
# pins through their own port cells. A BUFx2 stands in for that driver, and
# 4 fF for its input pin and the short wire to it across the block edge.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Ingress stream
set ingress_inputs  [get_ports {in_valid in_data[*]}]
set ingress_outputs [get_ports in_ready]
set_input_delay  {*}$core_clock -max 360 $ingress_inputs
set_input_delay  {*}$core_clock -min 0   $ingress_inputs
set_output_delay {*}$core_clock -max 360 $ingress_outputs
set_output_delay {*}$core_clock -min 0   $ingress_outputs

# RX_DELIV update stream
set update_inputs  [get_ports upd_ready]
set update_outputs [get_ports {upd_valid upd_data[*]}]
set_input_delay  {*}$core_clock -max 405 $update_inputs
set_input_delay  {*}$core_clock -min 0   $update_inputs
set_output_delay {*}$core_clock -max 405 $update_outputs
set_output_delay {*}$core_clock -min 0   $update_outputs

# Delivery stream
set delivery_inputs  [get_ports dlv_ready]
set delivery_outputs [get_ports {dlv_valid dlv_data[*]}]
set_input_delay  {*}$core_clock -max 405 $delivery_inputs
set_input_delay  {*}$core_clock -min 0   $delivery_inputs
set_output_delay {*}$core_clock -max 405 $delivery_outputs
set_output_delay {*}$core_clock -min 0   $delivery_outputs

# Release stream
set release_inputs  [get_ports rel_ready]
set release_outputs [get_ports {rel_valid rel_data[*]}]
set_input_delay  {*}$core_clock -max 495 $release_inputs
set_input_delay  {*}$core_clock -min 0   $release_inputs
set_output_delay {*}$core_clock -max 495 $release_outputs
set_output_delay {*}$core_clock -min 0   $release_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max 2500 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 2500 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through a two-flop
# synchronizer, so they keep only a bound of one period of their own domain
# from the pin to the synchronizer and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The chains carry no data with scan_en low, but their ports keep 40% of the
# period each way, as in shift mode. A chain that starts or ends among the
# ring flops falls under the crossing bound below.
set_input_delay  {*}$core_clock -max 360 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Core and ring crossings
# -----------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Their functional paths all end in a
# two-flop synchronizer (request, acknowledge, core-ready) or in the address
# and data that the handshake holds while its request is high, so they need
# only a skew bound. One core period keeps the data settled before the
# synchronized request in either direction. Scan chains that pass between the
# domains are bounded alike.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
