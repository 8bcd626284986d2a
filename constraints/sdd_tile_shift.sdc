# ----------------------------------------------------------------------
# sdd_tile_shift.sdc    Decoder tile constraints, scan shift
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and ports
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/sdd_tile_ports.sdc
