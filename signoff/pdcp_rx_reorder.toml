# ------------------------------------------------------------------------------
# pdcp_rx_reorder.toml : sign-off configuration of the reorder engine
# ------------------------------------------------------------------------------

include = "signoff/pdcp_rx_reorder.limits.toml"
design  = "design.json"
patience = 3

# The build folder and the layout stage read
[vars]
out   = "build/pdcp_rx_reorder"
stage = "final"

[files]
synth = "$out/synth/synth.v"
def   = "$out/$stage/$stage.def"
gds   = "$out/final/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# The locked limits bind scan_clk in shift only. Capture runs it at the same
# period and uncertainty.
[[timing.clock]]
name           = "scan_clk"
modes          = ["capture"]
period_ns      = 10.000
uncertainty_ns = [0.010, 0.027]

# ------------------------------------------------------------------------------
# Macros, with the project's behavioural models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Ports that the locked budgets leave out: resets, test pins, scan chains
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# Scan chains. In functional mode they take the catch-all 360 ps; in shift the
# chip's scan pins and their wiring take 40% of the scan_clk period each way.
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 4.000]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.000]

# Streams and ring in shift. Their port flops shift with the chains, so the
# shift constraints keep the functional budgets against scan_clk.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "upd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name      = "dlv_*"
modes     = ["shift"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name      = "rel_*"
modes     = ["shift"]
input_ns  = [0.0, 0.495]
output_ns = [0.0, 0.495]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 2.500]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.500]

# Scan chains in capture. They carry no data with scan_en low, and keep the
# shift budget of 40% of the scan_clk period each way.
[[timing.port]]
name     = "scan_in*"
modes    = ["capture"]
input_ns = [0.0, 4.000]

[[timing.port]]
name      = "scan_out*"
modes     = ["capture"]
output_ns = [0.0, 4.000]

# Streams and ring in capture. The tester forces and strobes them around the
# capture pulse, and the capture constraints keep the functional budgets
# against scan_clk.
[[timing.port]]
name      = "in_*"
modes     = ["capture"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "upd_*"
modes     = ["capture"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name      = "dlv_*"
modes     = ["capture"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name      = "rel_*"
modes     = ["capture"]
input_ns  = [0.0, 0.495]
output_ns = [0.0, 0.495]

[[timing.port]]
name     = "ring_in_*"
modes    = ["capture"]
input_ns = [0.0, 2.500]

[[timing.port]]
name      = "ring_out_*"
modes     = ["capture"]
output_ns = [0.0, 2.500]

# Resets. Both assert asynchronously and carry no port delay: the constraints
# bound each by set_max_delay of one period of its own domain in functional
# mode (900 and 5000 ps) and of one scan_clk period in shift and capture, with
# no hold check.
[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# Test pins. Case analysis holds them in every mode (0 and 0 in functional
# mode, 1 and 1 in shift, 1 and 0 in capture), so no path starts at them.
[[timing.port]]
name   = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

# The scan clock reaches the registers only in shift and capture. In functional
# mode the clock muxes deselect it and it is neither a clock nor timed.
[[timing.port]]
name   = "scan_clk"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_rst_sync.stages"]
modes  = ["func"]
reason = "the core reset pin enters only its two-flop synchroniser, asserted asynchronously and released on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.stages"]
modes  = ["func"]
reason = "the ring reset pin enters only its two-flop synchroniser, asserted asynchronously and released on ring_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses both synchronisers, and the tester holds both resets high while it shifts and through the capture pulse"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.core_ready"]
reason = "the four-phase request and acknowledge and the core-ready level each pass a two-flop synchroniser into the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.hold_addr", "u_cdc.hold_write", "u_cdc.hold_wdata"]
to     = ["u_cdc.acc_addr", "u_cdc.acc_write", "u_cdc.acc_wdata"]
reason = "address, data and direction stay stable while the request is high, and the core loads them only once the synchronised request has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.response_rdata", "u_cdc.response_status"]
to     = ["u_cdc.ring_rdata", "u_cdc.ring_status"]
reason = "read data and status stay stable while the acknowledge is high, and the ring side loads them only once the synchronised acknowledge has risen"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "each chain ends on its last flop that is neither crossing logic nor a synchroniser's first stage, which can be a core flop and which the layout picks, and scan_out is read only in shift mode, where scan_clk clocks both domains"

# ------------------------------------------------------------------------------
# Bench goals
# ------------------------------------------------------------------------------

# The ingress stall behind a held stream and beside gap fillers, against the
# specification's target of 1,024 cycles; its derived bound L of 1,457 cycles
# is the testbench's own assertion. The expiries keep a margin under their
# bounds, and the last expiry of the gap-filler phase under its bound.
[[goal]]
figure = "bench_max_ingress_stall_max_cycles"
max    = 1024

[[goal]]
figure = "bench_turn_ingress_stall_max_cycles"
max    = 1024

[[goal]]
figure = "bench_min_expiry_bound_margin_cycles"
min    = 0

[[goal]]
figure = "bench_turn_expiry_last_cycles"
max    = 8681
