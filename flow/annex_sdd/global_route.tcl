# ----------------------------------------------------------------------
# global_route.tcl    Bus repeaters and hold repair on global routes
# ----------------------------------------------------------------------

# Bus repeaters
global_route -start_incremental
source [file dirname [info script]]/bus_repeaters.tcl
global_route -end_incremental
estimate_parasitics -global_routing

# Broadcast setup under the crosstalk bound
# The broadcast lines lose about 220 ps at SS with their coupling counted
# twice, against about 210 ps of slack, so their setup is repaired here
# to BROADCAST_SETUP_MARGIN, held as setup uncertainty on the tiles'
# clock pins for this repair alone (specification, section 16.3). A
# pin's value replaces the 30 ps of its clock, so that is added back.
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == sdd_tile" *] -filter "lib_pin_name == clk"]
if {[llength $tile_clock_pins] != 8} {
  error "global_route: [llength $tile_clock_pins] tile clock pins found, 8 expected"
}
set_clock_uncertainty -setup [expr {30 + $::env(BROADCAST_SETUP_MARGIN)}] $tile_clock_pins
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental
unset_clock_uncertainty -setup $tile_clock_pins
estimate_parasitics -global_routing

# SRAM input hold target
# The hold repair takes the SRAM inputs to SRAM_HOLD_MARGIN and every other
# end to ROUTE_HOLD_MARGIN. The extra margin is held as hold uncertainty on
# the SRAM clock pins for this repair alone. A pin's value replaces the
# 8 ps of its clock, so that is added back.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] \
                       -filter "lib_pin_name == wclk || lib_pin_name == rclk"]
if {[llength $sram_clock_pins] != 20} {
  error "global_route: [llength $sram_clock_pins] SRAM clock pins found, 20 expected"
}
set sram_uncertainty [expr {8 + $::env(SRAM_HOLD_MARGIN) - $::env(ROUTE_HOLD_MARGIN)}]
set_clock_uncertainty -hold $sram_uncertainty $sram_clock_pins
source $::env(TOOL_HOOKS)/route_hold.tcl
unset_clock_uncertainty -hold $sram_clock_pins

# Slew after hold repair
# The flow's design repair runs ahead of this step. A delay cell that the
# hold repair puts on an address line shared by two SRAM columns can leave
# it over the slew limit at SS, so the design repair runs again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
