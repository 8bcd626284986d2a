# ----------------------------------------------------------------------
# cts.tcl    Decoder tile repair behind the clock tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file dirname [info script]]/../common/clock_rule.tcl
