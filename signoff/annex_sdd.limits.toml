# ----------------------------------------------------------------------
# annex_sdd.limits.toml    Annex-SDD macro limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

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

# APB clock
[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# West LLR input
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.330]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4.0

# East decoded output
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# APB, own access at the north edge
[[timing.port]]
name      = "apb_n_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Throughput and decode latency
[[goal]]
figure = "bench_coded_gbps"
min    = 272.0

[[goal]]
figure = "bench_max_decode_latency"
max    = 28

[[goal]]
figure = "decode_latency_spread"
value  = "bench_max_decode_latency - bench_min_decode_latency"
max    = 0

# Outline, fixed at RTL freeze: 415.8 x 166.32 um (2.5:1)
[[goal]]
figure = "die_area_um2"
min    = 69155.0
max    = 69156.5
