# ----------------------------------------------------------------------
# sdd_tile_func.sdc    Decoder tile constraints, functional mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: scan muxes select D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and ports
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/sdd_tile_ports.sdc
