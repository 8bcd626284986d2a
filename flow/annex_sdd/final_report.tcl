# ----------------------------------------------------------------------
# final_report.tcl    Supply layer resistance for the grid analysis
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the static drop
# analysis of the final report. The values are those of the extraction
# rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
