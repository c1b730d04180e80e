# ------------------------------------------------------------------------------
# pdcp_rx_reorder_eco.limits.toml : targets of the reorder engine after its ECO
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000      # twice the 80,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"    # M8 and M9 carry the chip's grid

# ------------------------------------------------------------------------------
# Macro power for drop analysis
# ------------------------------------------------------------------------------

[power]
macro_mw.fakeram_256x64     = 2.5
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32    = 1.2

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.900
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.000
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.000
uncertainty_ns = [0.010, 0.027]

# ------------------------------------------------------------------------------
# Stream interfaces, south edge
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name      = "dlv_*"
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name      = "rel_*"
modes     = ["func"]
input_ns  = [0.0, 0.495]
output_ns = [0.0, 0.495]

# ------------------------------------------------------------------------------
# Register ring, west in and east out
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 2.500]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.500]

# ------------------------------------------------------------------------------
# Sustained workload throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_accepted_per_kcycle"
min    = 800

[[goal]]
figure = "bench_delivered_per_kcycle"
min    = 800

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Die 305.586 x 219.510 um (1.39:1, long edge south), from 58% utilization
# of the frozen seven-walker netlist and its 42 macros
[[goal]]
figure = "die_area_um2"
max    = 67080
