# ----------------------------------------------------------------------
# sdd_tile_views.sdc    Decoder tile constraints for its timing views
# ----------------------------------------------------------------------

# The functional constraints without driving cells. A timing view written
# with a driving cell on clk carries that cell's delay in every arc, and
# the top adds its own clock buffers again.

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode: scan muxes select D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/sdd_tile_ports.sdc
