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

# Virtual clocks of the APB feedthrough and of presetn, and the forwarded
# APB clock
[[timing.clock]]
name           = "apb_feedthrough"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "apb_reset"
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
# the copy's north pins, and forward outputs trail pclk_s by 0 to 125 ps,
# whose output delays give back pclk_s's own 8 ps of hold uncertainty.
[[timing.port]]
name      = "apb_s_*"
input_ns  = [0.0, 0.1]
output_ns = [0.008, 9.6]

[[timing.port]]
name      = "p*_s"
output_ns = [0.0, 9.7]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ----------------------------------------------------------------------
# Goals beyond the specification's limits
# ----------------------------------------------------------------------

# Power of the top's own cells at TT on the bench's workload, every beat
# valid: the macro's power less that of its tiles and SRAMs
[[goal]]
figure = "top_own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.0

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

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_s_psel[7]"]
reason = "the select shifts by one copy, so its top bit leaves as 0 (Annex-SDD specification, section 9)"

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# Resets: each clears the first two flops of its domain's synchronizer,
# whose last flop drives every reset inside the domain.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.u_reset_sync.stage1", "u_core_reset.u_reset_sync.stage2"]
reason = "core reset, asserted asynchronously and released through sdd_reset_sync (Annex-SDD specification, section 8.1)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "APB reset, asserted asynchronously and released through sdd_reset_sync (Annex-SDD specification, section 8.2)"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "presetn"]
reason = "both resets are held high while the chains shift (Annex-SDD specification, section 10)"

# Handshakes: request, acknowledge and resend of the configuration
# transfer and of the counter snapshot, and the core's ready bit, each
# into an sdd_sync of two flops.
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sender.request", "u_config_receiver.acknowledge", "u_config_receiver.resend",
          "u_apb_slave.count_request", "u_counters.acknowledge", "u_core_reset.u_reset_sync.stage4"]
reason = "single-bit handshake and status signals, each registered in its own domain (Annex-SDD specification, sections 7.2 and 7.3)"

# Held words: loaded only on the edge that sees the synchronized request
# or acknowledge, and stable from before the request rises until the
# acknowledge falls.
[[crossing]]
scheme = "qualified"
from   = ["u_config_sender.config_hold"]
to     = ["u_config_receiver.config_stamp"]
reason = "24-bit configuration held while the request is high, loaded whole when the synchronized request is seen (Annex-SDD specification, section 7.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.count_clear"]
to     = ["u_counters.u_corrected.count", "u_counters.u_uncorrectable.count"]
reason = "clear bits held with the counter request and applied on the edge that acknowledges it (Annex-SDD specification, section 7.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.corrected_snapshot", "u_counters.uncorrectable_snapshot", "u_counters.snapshot_error"]
to     = ["u_apb_slave.prdata", "u_apb_slave.pslverr"]
reason = "counter snapshots held from the acknowledge to the next request, read when the synchronized acknowledge is seen (Annex-SDD specification, section 7.3)"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Committed text views, each equal to the one that make handoff writes
# before this run
[[rebuilt]]
committed = "release/annex_sdd.lef"
built     = "build/handoff/annex_sdd.lef"

[[rebuilt]]
committed = "release/annex_sdd_slow.lib"
built     = "build/handoff/annex_sdd_slow.lib"

[[rebuilt]]
committed = "release/annex_sdd_typical.lib"
built     = "build/handoff/annex_sdd_typical.lib"

[[rebuilt]]
committed = "release/annex_sdd_fast.lib"
built     = "build/handoff/annex_sdd_fast.lib"

[[rebuilt]]
committed = "release/annex_sdd_func_SS.sdc"
built     = "build/handoff/annex_sdd_func_SS.sdc"

[[rebuilt]]
committed = "release/annex_sdd_func_TT.sdc"
built     = "build/handoff/annex_sdd_func_TT.sdc"

[[rebuilt]]
committed = "release/annex_sdd_func_FF.sdc"
built     = "build/handoff/annex_sdd_func_FF.sdc"

[[rebuilt]]
committed = "release/annex_sdd_shift_SS.sdc"
built     = "build/handoff/annex_sdd_shift_SS.sdc"

[[rebuilt]]
committed = "release/annex_sdd_shift_TT.sdc"
built     = "build/handoff/annex_sdd_shift_TT.sdc"

[[rebuilt]]
committed = "release/annex_sdd_shift_FF.sdc"
built     = "build/handoff/annex_sdd_shift_FF.sdc"

[[rebuilt]]
committed = "release/annex_sdd_pin_order.txt"
built     = "build/handoff/annex_sdd_pin_order.txt"

[[rebuilt]]
committed = "release/annex_sdd_clock_latency.rpt"
built     = "build/handoff/annex_sdd_clock_latency.rpt"
