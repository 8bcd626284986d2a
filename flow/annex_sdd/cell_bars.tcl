# ----------------------------------------------------------------------
# cell_bars.tcl    Platform cell bars for steps that skip them
# ----------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
