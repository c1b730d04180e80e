# ==============================================================================
# modes.tcl : every mode and its scenes against the built tree
# ==============================================================================

source [file join [file dirname [info script]] routed_timing.tcl]

# Port budgets count from the registers' mean clock arrival, which the
# constraints read from the tree once it is built, so every mode is read
# afresh. Shift and capture get scenes of their own at both corners, so that
# the repair sees the scan paths and the capture paths with the tree that
# scan_clk drives. Capture times the core and ring crossings for hold.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

set_mode shift
define_scene shift_slow -mode shift -liberty $lib_files(slow)
define_scene shift_fast -mode shift -liberty $lib_files(fast)
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

set_mode capture
define_scene capture_slow -mode capture -liberty $lib_files(slow)
define_scene capture_fast -mode capture -liberty $lib_files(fast)
read_sdc -mode capture $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
set_mode func
