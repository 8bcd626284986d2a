# ----------------------------------------------------------------------
# macro_place.tcl    Tile array and SRAM columns of annex_sdd
# ----------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc place_fixed {inst x y orient args} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient {*}$args
  $inst setPlacementStatus FIRM
}

proc round_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# Tile 2p is column p of the north row (R0), tile 2p+1 column p of the
# south row (MX), so every clock pin faces the row channel. The tile
# number is the last number in the instance name.
set tiles [instances_of sdd_tile]
if {[llength $tiles] != 8} {
  error "macro placement: [llength $tiles] sdd_tile instances, 8 expected"
}
# A tile's pins stand on its own M4 and M5 tracks, whose offsets are the
# top's, so each tile origin goes up to the next whole track pitch from
# its site-grid position: 12 nm east and north of it on this grid.
set tech [[ord::get_db] getTech]
set step_x [[$tech findLayer M5] getPitch]
set step_y [[$tech findLayer M4] getPitch]
set north_y [round_up $::layout(north_row_y) $step_y]
set south_y [round_up $::layout(south_row_y) $step_y]

set seen {}
foreach inst $tiles {
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    error "macro placement: no tile number in [$inst getName]"
  }
  lappend seen $number
  set x [round_up $::layout(column_x,[expr {$number / 2}]) $step_x]
  if {$number % 2 == 0} {
    place_fixed $inst $x $north_y R0 -exact
  } else {
    place_fixed $inst $x $south_y MX -exact
  }
}
if {[lsort -integer $seen] ne {0 1 2 3 4 5 6 7}} {
  error "macro placement: tile numbers [lsort -integer $seen], 0 to 7 expected"
}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# The instance name carries the bank and the column, in that order
# (bank = write pointer bit 7, column c = row bits 64c and up).
set srams [instances_of fakeregfile_128x64]
if {[llength $srams] != 10} {
  error "macro placement: [llength $srams] SRAM instances, 10 expected"
}
set seen {}
foreach inst $srams {
  if {![regexp {bank\D*(\d+).*col\D*(\d+)} [$inst getName] -> bank column]} {
    error "macro placement: no bank and column in [$inst getName]"
  }
  lappend seen "$bank.$column"
  place_fixed $inst $::layout(sram_x,$column) $::layout(sram_y,$bank) $::layout(sram_orient,$bank)
}
if {[llength [lsort -unique $seen]] != 10} {
  error "macro placement: SRAM banks and columns repeat: [lsort $seen]"
}

# ----------------------------------------------------------------------
# Routing gaps between SRAM columns
# ----------------------------------------------------------------------

# Each gap carries the pins of the column east of it, and the strip east
# of column 4 the output pins, so no cell is placed there. Column 0 faces
# the collector strip, which keeps a gap's width clear along it, so that
# its pins are reached as those of the other columns are.
foreach bank {0 1} {
  set low  $::layout(sram_y,$bank)
  set high [expr {$low + $::layout(sram_height)}]
  set band [expr {$::layout(sram_x,0) - $::layout(sram_gap)}]
  odb::dbBlockage_create $block $band $low $::layout(sram_x,0) $high
  cut_rows_at $band $low $::layout(sram_x,0) $high
  for {set column 1} {$column < 5} {incr column} {
    set left [expr {$::layout(sram_x,[expr {$column - 1}]) + $::layout(sram_width)}]
    odb::dbBlockage_create $block $left $low $::layout(sram_x,$column) $high
    cut_rows_at $left $low $::layout(sram_x,$column) $high
  }
  set left [expr {$::layout(sram_x,4) + $::layout(sram_width)}]
  odb::dbBlockage_create $block $left $low $::layout(die_width) $high
  cut_rows_at $left $low $::layout(die_width) $high
}

# ----------------------------------------------------------------------
# Via blockage at the SRAM pins
# ----------------------------------------------------------------------

# The SRAM view obstructs M4 only from 100 nm inside its west edge, but
# its M4 supply rails start at 48 nm, 24 nm east of the pins. The router
# dropped vias from M5 tracks over that strip onto the pins' M4 and ran
# their M4 onto a rail, so V4 is blocked there and the pins are reached
# from the west.
set sram_master [find_master fakeregfile_128x64]
set m4 [$tech findLayer M4]
set rail_west [$sram_master getWidth]
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { continue }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $m4} { set rail_west [expr {min($rail_west, [$shape xMin])}] }
    }
  }
}
set m4_obstruction_west [$sram_master getWidth]
foreach shape [$sram_master getObstructions] {
  if {[$shape getTechLayer] eq $m4} { set m4_obstruction_west [expr {min($m4_obstruction_west, [$shape xMin])}] }
}

set v4 [$m4 getUpperLayer]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $v4 [expr {[$box xMin] + $rail_west}] [$box yMin] \
    [expr {[$box xMin] + $m4_obstruction_west}] [$box yMax]
}
puts [format "macro placement: V4 blocked from %.3f to %.3f um inside each SRAM" [microns $rail_west] [microns $m4_obstruction_west]]

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts [format "macro placement: %-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
