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
