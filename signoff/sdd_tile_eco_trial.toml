# ----------------------------------------------------------------------
# sdd_tile_eco_trial.toml    Sign-off of the tile's trial metal-only ECO
# ----------------------------------------------------------------------

include = "signoff/sdd_tile.limits.toml"
design  = "designs/sdd_tile.json"

[files]
synth = "build/sdd_tile/synth/sdd_tile.v"
def   = "build/sdd_tile/results/asap7/sdd_tile/eco_trial/6_final.def"
gds   = "build/sdd_tile/results/asap7/sdd_tile/eco_trial/6_final.gds"

# The patch is routed on M2 to M4, the layers of the spare clusters' tie
# nets, which are routed again when a spare input leaves them. M5, with
# its straps, and the vias to it stay as released.
[frozen]
start  = "build/sdd_tile/results/asap7/sdd_tile/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5"]

# The patch only rewires placed spare cells
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[mode]]
name = "func"
sdc  = ["constraints/sdd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdd_tile_shift.sdc"]

# Port budgets as at the release tile
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name     = "cw_*"
input_ns = [0.02, 0.600]

[[timing.port]]
name     = "rst_n"
input_ns = [0.02, 0.600]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.02, 0.600]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "res_data*"
output_ns = [0.0, 0.650]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The SRAM belongs to the top, whose RTL runs the tile's bench
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
