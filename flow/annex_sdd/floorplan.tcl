# ----------------------------------------------------------------------
# floorplan.tcl    Regions, keep-out and pins of annex_sdd
# ----------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/outline.tcl
source $::env(TOOL_HOOKS)/annex_sdd.tcl

# The flow's timing repair at the end of this step does not apply the
# platform's cell bars by itself.
source $flow_dir/cell_bars.tcl

# ----------------------------------------------------------------------
# Region report
# ----------------------------------------------------------------------

puts "floorplan: outline       [microns $::layout(die_width)] x [microns $::layout(die_height)] um"
puts "floorplan: west region   [microns $::layout(west_width)] um"
puts "floorplan: tile array    [microns [expr {$::layout(east_x) - $::layout(west_width)}]] um, tile [microns $::layout(tile_width)] x [microns $::layout(tile_height)] um"
puts "floorplan: east region   [microns $::layout(east_width)] um, collector strip [microns $::layout(collector_strip)] um"
puts "floorplan: edge margins  north [microns $::layout(north_margin)] um, south [microns $::layout(south_margin)] um"
puts "floorplan: least outline $::layout(least_outline)"

# ----------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------

# No cells, and no wire of any kind on M1 to M5. Power on M6 and above
# crosses it.
set keepout_box [list $::layout(keepout_x) $::layout(keepout_y) $::layout(die_width) $::layout(die_height)]
set keepout [odb::dbBlockage_create $block {*}$keepout_box]
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# The row that ends at the keep-out's edge stops at its west side too. It
# would otherwise keep cells under a rail that the keep-out cuts.
cut_rows_at $::layout(keepout_x) [expr {$::layout(keepout_y) - 1}] $::layout(die_width) $::layout(die_height)

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $flow_dir/pins.tcl
