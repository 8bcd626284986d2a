# ----------------------------------------------------------------------
# pins.tcl    Pin positions of annex_sdd on its four edges
# ----------------------------------------------------------------------

set ::pin_length 0.240
set ::pin_width  0.024

proc track_pattern {layer_name axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

proc nearest_track {coordinate pattern} {
  lassign $pattern origin step
  return [expr {$origin + round(double($coordinate - $origin) / $step) * $step}]
}

proc place_edge_pin {name edge coordinate} {
  set pin_length $::pin_length
  set pin_width  $::pin_width
  set width  [microns $::layout(die_width)]
  set height [microns $::layout(die_height)]
  set along  [microns $coordinate]
  switch $edge {
    west  { place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $along] -pin_size [list $pin_length $pin_width] }
    east  { place_pin -pin_name $name -layer M4 -location [list [expr {$width - $pin_length / 2}] $along] -pin_size [list $pin_length $pin_width] }
    north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$height - $pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
    south { place_pin -pin_name $name -layer M5 -location [list $along [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
  }
}

set m4_tracks [track_pattern M4 y]
set m5_tracks [track_pattern M5 x]
set m4_step   [lindex $m4_tracks 1]
set m5_step   [lindex $m5_tracks 1]

# ----------------------------------------------------------------------
# West edge: clock, controls and scan at the middle
# ----------------------------------------------------------------------

# clk sits at the middle of the edge, the trunk runs east from it along
# the row channel.
set centre [nearest_track [expr {$::layout(die_height) / 2}] $m4_tracks]
set control_step [expr {4 * $m4_step}]
place_edge_pin clk west $centre

set below [list rst_n scan_en]
for {set bit 0} {$bit < 17} {incr bit} { lappend below "scan_out\[$bit\]" }
set above [list in_valid in_start]
for {set bit 0} {$bit < 17} {incr bit} { lappend above "scan_in\[$bit\]" }

set offset 1
foreach name $below {
  place_edge_pin $name west [expr {$centre - $offset * $control_step}]
  incr offset
}
set offset 1
foreach name $above {
  place_edge_pin $name west [expr {$centre + $offset * $control_step}]
  incr offset
}

# ----------------------------------------------------------------------
# West edge: LLR slots facing their tile rows
# ----------------------------------------------------------------------

# Slot 0 feeds bus A and the north row, slot 1 bus B and the south row.
# Each slot's bits are spread over its row's height in the order of the
# tile's cw_llr pins as placed (R0 north, MX south), so the input and
# dispatch registers and the bus need no crossing.
set tile_master [find_master sdd_tile]
set tile_pin_y [dict create]
foreach mterm [$tile_master getMTerms] {
  if {[regexp {^cw_llr\[(\d+)\]$} [$mterm getName] -> bit]} {
    set box [$mterm getBBox]
    dict set tile_pin_y $bit [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[dict size $tile_pin_y] != 512} {
  error "floorplan: sdd_tile has [dict size $tile_pin_y] cw_llr pins, 512 expected"
}

set edge_clearance [expr {$::layout(row)}]
foreach slot {0 1} {
  set order {}
  dict for {bit local_y} $tile_pin_y {
    if {$slot == 0} {
      set placed_y [expr {$::layout(north_row_y) + $local_y}]
    } else {
      set placed_y [expr {$::layout(south_row_y) + $::layout(tile_height) - $local_y}]
    }
    lappend order [list [expr {512 * $slot + $bit}] $placed_y]
  }
  set order [lsort -integer -index 1 $order]

  set row_y [expr {$slot == 0 ? $::layout(north_row_y) : $::layout(south_row_y)}]
  set first [expr {$row_y + $edge_clearance}]
  set span  [expr {$::layout(tile_height) - 2 * $edge_clearance}]
  set index 0
  foreach entry $order {
    set y [nearest_track [expr {$first + $index * $span / 511}] $m4_tracks]
    place_edge_pin "in_llr\[[lindex $entry 0]\]" west $y
    incr index
  }
}

# ----------------------------------------------------------------------
# East edge: decoded output below the keep-out
# ----------------------------------------------------------------------

# Slot 0 symbols go north of out_valid and slot 1 symbols south of it,
# each counting away from the middle, at the widest whole number of
# tracks that keeps slot 0 a row clear of the keep-out.
set middle [nearest_track $::layout(centre_y) $m4_tracks]
set room   [expr {$::layout(keepout_y) - $::layout(row) - $middle}]
set output_step [expr {($room / 145 / $m4_step) * $m4_step}]
if {$output_step < 2 * $m4_step} {
  error "floorplan: output pins do not fit below the keep-out"
}
place_edge_pin out_valid east $middle
place_edge_pin out_start east [expr {$middle - $output_step}]
for {set bit 0} {$bit < 144} {incr bit} {
  place_edge_pin "out_data\[$bit\]" east [expr {$middle + ($bit + 1) * $output_step}]
  place_edge_pin "out_data\[[expr {$bit + 144}]\]" east [expr {$middle - ($bit + 2) * $output_step}]
}

# ----------------------------------------------------------------------
# North and south edges: APB feedthrough
# ----------------------------------------------------------------------

# Each south pin takes the x of its north twin of the same name and index,
# so stacked copies join by abutment. The shift of the select is a jog
# inside the copy.
set north_names [list pclk presetn]
foreach {bus width} {psel 8 penable 1 pwrite 1 paddr 12 pwdata 32 prdata 32 pready 1 pslverr 1} {
  if {$width == 1} {
    lappend north_names apb_n_$bus
  } else {
    for {set bit 0} {$bit < $width} {incr bit} { lappend north_names "apb_n_$bus\[$bit\]" }
  }
}

set feed_step  [expr {5 * $m5_step}]
set feed_span  [expr {([llength $north_names] - 1) * $feed_step}]
set feed_first [nearest_track [expr {16 * $dbu - $feed_span / 2}] $m5_tracks]
if {$feed_first < 4 * $dbu || $feed_first + $feed_span > 28 * $dbu} {
  error "floorplan: feedthrough pins leave x 4 to 28 um"
}

set index 0
foreach name $north_names {
  switch -glob $name {
    pclk    { set twin pclk_s }
    presetn { set twin presetn_s }
    default { set twin [string map {apb_n_ apb_s_} $name] }
  }
  set x [expr {$feed_first + $index * $feed_step}]
  place_edge_pin $name north $x
  place_edge_pin $twin south $x
  incr index
}

# ----------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
