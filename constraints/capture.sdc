# =============================================================================
# capture.sdc : scan capture mode constraints
# =============================================================================

# The macros' Liberty is in ns and pF, so fix the units here to keep every
# number below in ps and fF whichever library is read first.
set_cmd_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# In capture both clock muxes pass scan_clk, the reset synchronizers are
# bypassed and every scan flop loads its functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------

# scan_clk reaches the core and the ring domain through their clock muxes,
# so the whole block is one domain in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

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

# The packet engine, the ring nodes and the chip's scan pins drive and
# receive these pins through their own port cells. A BUFx2 stands in for
# that driver, and 4 fF for its input pin and the short wire to it.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Scan chains. They carry no data with scan_en low, but keep the shift
# budget of 40% of the scan_clk period each way.
set_input_delay  {*}$scan_clock -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_clock -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0    [get_ports {scan_out[*]}]

# The streams and the ring keep their functional budgets against scan_clk.
# The tester forces and strobes these pins around the capture pulse.
set_input_delay  {*}$scan_clock -max 360  [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$scan_clock -min 0    [get_ports {in_valid in_data[*]}]
set_output_delay {*}$scan_clock -max 360  [get_ports in_ready]
set_output_delay {*}$scan_clock -min 0    [get_ports in_ready]

set_input_delay  {*}$scan_clock -max 405  [get_ports upd_ready]
set_input_delay  {*}$scan_clock -min 0    [get_ports upd_ready]
set_output_delay {*}$scan_clock -max 405  [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$scan_clock -min 0    [get_ports {upd_valid upd_data[*]}]

set_input_delay  {*}$scan_clock -max 405  [get_ports dlv_ready]
set_input_delay  {*}$scan_clock -min 0    [get_ports dlv_ready]
set_output_delay {*}$scan_clock -max 405  [get_ports {dlv_valid dlv_data[*]}]
set_output_delay {*}$scan_clock -min 0    [get_ports {dlv_valid dlv_data[*]}]

set_input_delay  {*}$scan_clock -max 495  [get_ports rel_ready]
set_input_delay  {*}$scan_clock -min 0    [get_ports rel_ready]
set_output_delay {*}$scan_clock -max 495  [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$scan_clock -min 0    [get_ports {rel_valid rel_data[*]}]

set_input_delay  {*}$scan_clock -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$scan_clock -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$scan_clock -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$scan_clock -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# With the synchronizers bypassed, rst_n and ring_rst_n drive their domains
# directly. The tester holds both high from the last shift through the
# capture pulse, so they keep only a bound of one scan_clk period and no
# hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Core and ring crossings
# -----------------------------------------------------------------------------

# No exception. One scan_clk edge clocks both sides of the register access
# handshake, through the core and the ring trees, so its held data and its
# synchronizers are timed as ordinary paths for setup and hold.
