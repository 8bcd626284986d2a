# ----------------------------------------------------------------------
# annex_sdd.toml    Sign-off configuration of the Annex-SDD macro
# ----------------------------------------------------------------------

include = "signoff/annex_sdd.limits.toml"
design  = "designs/annex_sdd.json"

[files]
synth = "build/annex_sdd/synth/annex_sdd.v"
def   = "build/annex_sdd/results/asap7/annex_sdd/base/6_final.def"
gds   = "build/annex_sdd/results/asap7/annex_sdd/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/annex_sdd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/annex_sdd_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------
# Clocks and ports beyond the specification's limits
# ----------------------------------------------------------------------

# Virtual clock of the APB feedthrough and the forwarded APB clock
[[timing.clock]]
name           = "apb_feedthrough"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk_s"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "apb_n_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Feedthrough pins: the south responses arrive 100 ps after the edge at
# the copy's north pins, and forward outputs lead the next copy's clock.
[[timing.port]]
name      = "apb_s_*"
input_ns  = [0.0, 0.1]
output_ns = [-0.03, 9.6]

[[timing.port]]
name      = "p*_s"
output_ns = [0.0, 9.7]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "sdd_tile"
lef  = "build/sdd_tile/views/sdd_tile.lef"
gds  = "build/sdd_tile/results/asap7/sdd_tile/base/6_final.gds"
lib  = { slow = "build/sdd_tile/views/sdd_tile_slow.lib", typical = "build/sdd_tile/views/sdd_tile_typical.lib", fast = "build/sdd_tile/views/sdd_tile_fast.lib" }
