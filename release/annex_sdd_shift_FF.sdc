# Written by make handoff
# ----------------------------------------------------------------------
# annex_sdd_shift.sdc    Annex-SDD macro constraints, scan shift
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and ports
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------
# annex_sdd_ports.sdc    Annex-SDD loads, derates, budgets and exceptions
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Loads and variation
# ----------------------------------------------------------------------

set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Core ports
# ----------------------------------------------------------------------

# Insertion delay target of clk at FF: 215.0 ps, the mean clock arrival
# over the macro's own registers (3077). Port delays on clk count from its
# arrival at u_input_stage.llr[631]$_DFF_P_/CLK, the register nearest that mean:
# 199.52 ps early and 230.43 ps late, in shift mode on annex_sdd-26 with the
# sign-off's parasitics. A delay adds or takes the late arrival on its -max
# and the early arrival on its -min, as a timer does with the reference pin.
# Insertion delay target of pclk at FF: 79.7 ps, the mean clock arrival
# over the macro's own registers (131). Port delays on pclk count from its
# arrival at u_apb_slave.clear_bits[0]$_DFFE_PP_/CLK, the register nearest that mean:
# 73.8 ps early and 85.57 ps late, in shift mode on annex_sdd-26 with the
# sign-off's parasitics. A delay adds or takes the late arrival on its -max
# and the early arrival on its -min, as a timer does with the reference pin.

# West LLR input
set llr_inputs [get_ports {in_llr* in_valid in_start}]
set_input_delay -clock clk -max 560.43 $llr_inputs
set_input_delay -clock clk -min 199.52 $llr_inputs

# East decoded output
set decoded_outputs [get_ports {out_data* out_valid out_start}]
set_output_delay -clock clk -max 144.57 $decoded_outputs
set_output_delay -clock clk -min -199.52 $decoded_outputs

# Scan: chains 0 to 15 shift on clk, chain 16 on pclk. The scan ports sit
# on the west edge, and chain 2t+c runs to tile t across the tile array.
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay -clock clk -max 330.43 $core_scan_inputs
set_input_delay -clock clk -min 199.52 $core_scan_inputs
set_output_delay -clock clk -max -130.43 $core_scan_outputs
set_output_delay -clock clk -min -199.52 $core_scan_outputs
set_input_delay -clock pclk -max 185.57 [get_ports {scan_in[16]}]
set_input_delay -clock pclk -min 73.8 [get_ports {scan_in[16]}]
set_output_delay -clock pclk -max 14.43 [get_ports {scan_out[16]}]
set_output_delay -clock pclk -min -73.8 [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------
# APB ports of this copy
# ----------------------------------------------------------------------

set apb_forward_inputs [get_ports {apb_n_psel* apb_n_penable apb_n_pwrite apb_n_paddr* apb_n_pwdata*}]
set apb_responses      [get_ports {apb_n_prdata* apb_n_pready apb_n_pslverr}]

set_input_delay -clock pclk -max 4585.57 $apb_forward_inputs
set_input_delay -clock pclk -min 73.8 $apb_forward_inputs

# The own response leaves a register and must reach the north pin within
# 1.0 ns of pclk for a stack of eight copies to close at 100 MHz. Its
# output delay of 10 - 1.0 = 9.0 ns is tighter than the port's 4.5 ns.
set_output_delay -clock pclk -max 8914.43 $apb_responses
set_output_delay -clock pclk -min -73.8 $apb_responses

# ----------------------------------------------------------------------
# APB feedthrough
# ----------------------------------------------------------------------

# The feedthrough is timed against a virtual clock of its own, whose edge
# stands at the north pins. Forward data and the response OR are each held
# to 300 ps from pin to pin, apart from the 4.5 ns budget of the copy's
# own registers.
create_clock -name apb_feedthrough -period 10000
set_clock_uncertainty -setup 30 [get_clocks apb_feedthrough]
set_clock_uncertainty -hold  8  [get_clocks apb_feedthrough]
set apb_forward_outputs [get_ports {apb_s_psel* apb_s_penable apb_s_pwrite apb_s_paddr* apb_s_pwdata*}]
set apb_south_responses [get_ports {apb_s_prdata* apb_s_pready apb_s_pslverr}]

set_input_delay  -clock apb_feedthrough 0    -add_delay $apb_forward_inputs

# The copy below answers 100 ps after the edge at its north pins, so the
# response OR keeps the same 300 ps from pin to pin.
set_input_delay  -clock apb_feedthrough -max 100  $apb_south_responses
set_input_delay  -clock apb_feedthrough -min 0    $apb_south_responses
set_output_delay -clock apb_feedthrough -max 9600 -add_delay $apb_responses
set_output_delay -clock apb_feedthrough -min 0    -add_delay $apb_responses

# The forwarded clock is a generated clock on its pin. Forward data and
# pclk_s leave on the same pclk edge, and the copy below samples the data
# with that pclk_s as this copy samples its own inputs with pclk.
create_generated_clock -name pclk_s -source [get_ports pclk] -divide_by 1 [get_ports pclk_s]
set_clock_uncertainty -setup 30 [get_clocks pclk_s]
set_clock_uncertainty -hold  8  [get_clocks pclk_s]

# pclk_s is a buffered chain from pclk, not a tree, so its latency is
# propagated from the start: an ideal pclk_s would hide the lead that the
# forward data must keep.
set_propagated_clock [get_clocks pclk_s]

# Per copy, with derates, the data may not gain on pclk_s and may lag it
# by at most 125 ps, the share of each copy in the stack budget of eight
# copies (Annex-SDD integration notes, section 4). Both edges come from
# the one pclk edge at the north pins, so their jitter is common: the
# delays give back the uncertainty that every clock carries, 30 ps for
# setup and 8 ps for hold, and the checks come out as
# 0 <= data - pclk_s <= 125 ps.
set_output_delay -clock pclk_s -max -155 $apb_forward_outputs
set_output_delay -clock pclk_s -min 8    $apb_forward_outputs
set_output_delay -clock apb_feedthrough -max 9700 -add_delay $apb_forward_outputs
set_output_delay -clock apb_feedthrough -min 0    -add_delay $apb_forward_outputs

# Same-edge check of the forward data against pclk_s: setup on the
# launching edge, hold on that edge too. Annex-SDD integration notes,
# section 4.2, shows that the pair states the true relation.
set_multicycle_path -setup 0  -from [get_clocks apb_feedthrough] -to [get_clocks pclk_s]
set_multicycle_path -hold  -1 -from [get_clocks apb_feedthrough] -to [get_clocks pclk_s]

# Data launched by pclk at the DSP arrives 4.5 ns late for this copy's
# registers. That budget does not apply to the combinational feedthrough,
# which the virtual clock bounds to 300 ps, and the virtual clock's own
# edge does not apply to the registers and own response outputs, which
# take the pclk budget.
set_false_path -from [get_clocks pclk] -to [get_clocks {apb_feedthrough pclk_s}]
set_false_path -from [get_clocks apb_feedthrough] -to [get_clocks pclk]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# rst_n is asserted asynchronously and only clears the core reset
# synchronizer, which stands in the west region beside the pin. Its wire
# is bounded, and hold has no meaning for it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is timed on a virtual clock of its own, because the exceptions
# between the feedthrough's clock and pclk would also reach the clears of
# the APB reset synchronizer, and a false path outranks a bound.
create_clock -name apb_reset -period 10000
set_clock_uncertainty -setup 30 [get_clocks apb_reset]
set_clock_uncertainty -hold  8  [get_clocks apb_reset]
set_input_delay  -clock apb_reset 0 [get_ports presetn]
set_output_delay -clock apb_reset 0 [get_ports presetn_s]

# presetn clears the APB reset synchronizer and feeds through to
# presetn_s. Both paths are held to the 300 ps of a forward feedthrough,
# and hold has no meaning for them.
set_max_delay 300 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing is a two-flop
# synchronizer, or held data whose load waits for a synchronized request,
# so each path is bounded to one core period to keep the held words
# settled before the request is seen, and hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
