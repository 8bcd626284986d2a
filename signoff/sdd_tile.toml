# ----------------------------------------------------------------------
# sdd_tile.toml    Sign-off configuration of the decoder tile
# ----------------------------------------------------------------------

include = "signoff/sdd_tile.limits.toml"
design  = "designs/sdd_tile.json"

[files]
synth = "build/sdd_tile/synth/sdd_tile.v"
def   = "build/sdd_tile/results/asap7/sdd_tile/base/6_final.def"
gds   = "build/sdd_tile/results/asap7/sdd_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sdd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdd_tile_shift.sdc"]

# Port budgets of the tile, from the wires that the top spends on the
# codeword bus (dispatch register to the farthest tile) and on the result
# bus (tile to the collector through the row OR)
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
