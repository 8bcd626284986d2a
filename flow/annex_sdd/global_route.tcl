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

# Broadcast power recovery
# For the few ends under the margin, the setup repair sizes up whole
# broadcast lines at once, up to BUFx12f in LVT, past what the 250 ps needs
# (annex_sdd-25: 402 BUFx12f drew 1.2 mW). Power recovery on the broadcast
# lines alone takes that back. Every other cell is held by dont_touch,
# buffers under BUFx6f and inverters under INVx3 are barred, so that no
# repeater falls below the sizes that bus_repeaters.tcl gives, and the tile
# clock pins keep their setup uncertainty, so each line keeps its 250 ps.
estimate_parasitics -global_routing
bus_find_lines
set recover_held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $::bus_cells [$inst getName]] &&
      [lindex [dict get $::bus_cells [$inst getName]] 1] eq "broadcast"} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend recover_held $inst
  }
}
set recover_barred [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* INVx1_* INVx2_*}]
set_dont_use $recover_barred
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 0 -verbose
detailed_placement
global_route -end_incremental
unset_dont_use $recover_barred
foreach inst $recover_held {
  $inst setDoNotTouch 0
}
utl::info FLW 751 "broadcast power recovery: [llength $recover_held] cells held"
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
