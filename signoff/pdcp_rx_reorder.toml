# ------------------------------------------------------------------------------
# pdcp_rx_reorder.toml : sign-off configuration of the reorder engine
# ------------------------------------------------------------------------------

include = "signoff/pdcp_rx_reorder.limits.toml"
design  = "design.json"
patience = 3

# The layout stage read: final for sign-off, route for CI's layout checks
[vars]
stage = "final"

[files]
synth = "build/pdcp_rx_reorder/synth/synth.v"
def   = "build/pdcp_rx_reorder/$stage/$stage.def"
gds   = "build/pdcp_rx_reorder/final/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
