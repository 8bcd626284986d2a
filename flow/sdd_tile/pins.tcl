# ----------------------------------------------------------------------
# pins.tcl    Decoder tile pin placement
# ----------------------------------------------------------------------

# Codeword inputs on the west edge and results on the east edge, on M4
# in index order from south to north, so that every tile of a row shows
# the same pin at the same height. Clock, reset and scan on the south
# edge on M5, between the supply straps.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x     [expr {[$core xMin] / double($dbu)}]
set core_y     [expr {[$core yMin] / double($dbu)}]

proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Spreads the ports evenly over an edge, from y_first to y_last. A pin is
# 0.096 um long, so its centre lies 0.048 um inside the die.
proc place_edge {ports x y_first y_last} {
  set step [expr {($y_last - $y_first) / ([llength $ports] - 1)}]
  set i 0
  foreach port $ports {
    set y [on_track [expr {$y_first + $i * $step}] 0.012 0.048]
    place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.096 0.024} \
      -force_to_die_boundary
    incr i
  }
}

# ----------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------

set west [concat [lrange [bus cw_llr 512] 0 255] cw_load [bus cw_cfg 24] \
                 [lrange [bus cw_llr 512] 256 511]]
place_edge $west 0.048 $core_y [expr {$die_height - $core_y}]
place_edge [bus res_data 147] [expr {$die_width - 0.048}] $core_y [expr {$die_height - $core_y}]

# ----------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------

# Gaps between strap pairs: a VDD and a VSS strap of 0.12 um with 0.072
# um between them repeat at the strap pitch, so the middle of each gap
# lies half a pitch past the middle of a pair.
set pitch [expr {double($::env(TILE_STRAP_PITCH))}]
set gap0  [expr {$core_x + $::env(TILE_STRAP_OFFSET) + 0.096 + $pitch / 2}]

proc gap_near {x} {
  upvar gap0 gap0 pitch pitch
  expr {$gap0 + round(($x - $gap0) / $pitch) * $pitch}
}

proc place_south {port x} {
  place_pin -pin_name $port -layer M5 -location [list [on_track $x 0.012 0.048] 0.048] \
    -pin_size {0.024 0.096} -force_to_die_boundary
}

# Clock in the middle, facing the channel between the tile rows
set middle [gap_near [expr {$die_width / 2}]]
place_south clk     $middle
place_south rst_n   [expr {$middle - $pitch}]
place_south scan_en [expr {$middle + $pitch}]

# Each chain starts and ends in the middle of its half of the tile
foreach chain {0 1} quarter {0.25 0.75} {
  set x [gap_near [expr {$die_width * $quarter}]]
  place_south "scan_in\[$chain\]"  [expr {$x - 0.48}]
  place_south "scan_out\[$chain\]" [expr {$x + 0.48}]
}
