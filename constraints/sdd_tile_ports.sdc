# ----------------------------------------------------------------------
# sdd_tile_ports.sdc    Decoder tile loads, derates and port budgets
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Loads and variation
# ----------------------------------------------------------------------

set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Delays count from the mean clock arrival at the tile's registers. The
# tile's inputs go straight to its input register and its outputs come
# straight from its result register, so the top is given most of the
# period for its wires.
#
# Codeword bus: the dispatch register in the west region (63 ps clock to
# output at SS) drives bus A or B through about 300 um of repeated M6 to
# the farthest tile (about 70 ps per 100 um with its buffer), some 280 ps.
# An input delay of 600 ps leaves the top 320 ps for skew against the
# tile's clock and for detours, and the tile 941 - 30 - 600 = 311 ps from
# the pin to its input register and clock gate enables. The earliest
# arrival is the dispatch register and one buffer at FF, over 50 ps, so
# 20 ps is taken for hold.
#
# Result bus: about 340 um of repeated wire (220 ps), three OR stages of
# the row bus (135 ps) and the collector register's setup (30 ps) come to
# some 385 ps at SS. An output delay of 650 ps leaves the top 265 ps of
# margin and the tile 261 ps for the result register's clock to output,
# its port buffer and the wire to the east edge.
#
# The reset and the scan ports cross the same distance at the top and
# take the same budgets.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [get_ports {cw_llr* cw_load cw_cfg* rst_n scan_en scan_in*}]
set outputs [get_ports {res_data* scan_out*}]

set_input_delay  {*}$outside -max 600 $inputs
set_input_delay  {*}$outside -min 20  $inputs
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0   $outputs
