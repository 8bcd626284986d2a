# ----------------------------------------------------------------------
# sdd_tile.limits.toml    Decoder tile limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline, fixed at RTL freeze: 76.68 x 76.68 um at 52% utilization
[[goal]]
figure = "die_area_um2"
min    = 5879.0
max    = 5880.5
