# ----------------------------------------------------------------------
# route_hold.tcl    Hold repair of missing ends on global routes
# ----------------------------------------------------------------------

# Only the ends under the margin are repaired, with the kit's delay cells
# freed for this step, so that ends which meet it get no padding.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only -verbose
detailed_placement
global_route -end_incremental
set_dont_use $delay_cells
