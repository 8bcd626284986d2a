# ----------------------------------------------------------------------
# outline.tcl    Regions and macro sites of the annex_sdd floorplan
# ----------------------------------------------------------------------

# Every figure below is in database units. The hooks of each flow step
# source this file, so it keeps its results in the global array ::layout.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc at_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rows are cut where a hard blockage stands, before the taps are placed,
# so that no tap or end cap falls inside it.
proc cut_rows_at {left bottom right top} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top} { continue }
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} { continue }
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set west_sites [expr {($left - $x) / $step}]
    set east_x     [expr {$x + (($right - $x + $step - 1) / $step) * $step}]
    set east_sites [expr {([$row_box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "floorplan: no master $name is loaded"
  }
  return $master
}

# ----------------------------------------------------------------------
# Grid and outline
# ----------------------------------------------------------------------

set site_master [[lindex [$block getRows] 0] getSite]
set ::layout(site)       [$site_master getWidth]
set ::layout(row)        [$site_master getHeight]

set die_box              [$block getDieArea]
set ::layout(die_width)  [$die_box dx]
set ::layout(die_height) [$die_box dy]

if {$::layout(die_width) % $::layout(site) != 0 || $::layout(die_height) % (2 * $::layout(row)) != 0} {
  error "floorplan: the outline is not a whole number of sites and of row pairs"
}
if {2 * $::layout(die_width) != 5 * $::layout(die_height)} {
  error "floorplan: the outline is not 2.5 : 1"
}

# ----------------------------------------------------------------------
# Region sizes
# ----------------------------------------------------------------------

set ::layout(west_width)     [expr {222 * $::layout(site)}]
set ::layout(column_channel) [expr {180 * $::layout(site)}]
set ::layout(row_channel)    [expr {36 * $::layout(row)}]
set ::layout(sram_gap)       [expr {80 * $::layout(site)}]
set ::layout(output_strip)   [expr {60 * $::layout(site)}]
set ::layout(least_margin)   [expr {4 * $::layout(row)}]
set ::layout(keepout)        [expr {15 * $dbu}]

# ----------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------

# Tiles stand on the site grid, so a tile that is not a whole number of
# sites wide leaves its remainder in the channel east of it.
set tile_master [find_master sdd_tile]
set ::layout(tile_width)  [$tile_master getWidth]
set ::layout(tile_height) [$tile_master getHeight]
set tile_pitch [expr {(($::layout(tile_width) + $::layout(site) - 1) / $::layout(site)) * $::layout(site) + $::layout(column_channel)}]
set ::layout(tile_pitch) $tile_pitch

set ::layout(centre_y)     [expr {($::layout(die_height) / (2 * $::layout(row))) * $::layout(row)}]
set ::layout(channel_low)  [expr {$::layout(centre_y) - $::layout(row_channel) / 2}]
set ::layout(channel_high) [expr {$::layout(centre_y) + $::layout(row_channel) / 2}]
set ::layout(north_row_y)  $::layout(channel_high)
set ::layout(south_row_y)  [expr {$::layout(channel_low) - $::layout(tile_height)}]
set ::layout(north_margin) [expr {$::layout(die_height) - $::layout(north_row_y) - $::layout(tile_height)}]
set ::layout(south_margin) $::layout(south_row_y)

if {$::layout(north_margin) < $::layout(least_margin) || $::layout(south_margin) < $::layout(least_margin)} {
  error "floorplan: tile rows leave [microns $::layout(north_margin)] and [microns $::layout(south_margin)] um to the edges"
}

for {set column 0} {$column < 4} {incr column} {
  set ::layout(column_x,$column) [expr {$::layout(west_width) + $column * $tile_pitch}]
}
set ::layout(east_x) [expr {$::layout(column_x,3) + $tile_pitch - $::layout(column_channel)}]
set ::layout(east_width) [expr {$::layout(die_width) - $::layout(east_x)}]

# ----------------------------------------------------------------------
# East region
# ----------------------------------------------------------------------

# Five SRAM columns with their pins to the west. Each column's pins face a
# routing gap, the first column's face the collector strip.
set sram_master [find_master fakeregfile_128x64]
set ::layout(sram_width)  [$sram_master getWidth]
set ::layout(sram_height) [$sram_master getHeight]

# The SRAM pins are 24 nm squares on the macro's west edge, 24 nm from
# the macro's own M4 rails. Where the nearest M5 track lay 6 nm inside
# the pins, the router reached every pin of that column with a via whose
# M4 end met the rails (about 600 violations a column, annex_sdd-7 and
# annex_sdd-8). With the track at 0, 18, 30 or 36 nm from the macro's
# west edge the columns routed clean, so each column steps west, a site
# at a time, to the nearest such place.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set clean_offsets [lmap nm {0 18 30 36} { expr {$nm * $dbu / 1000} }]

for {set column 0} {$column < 5} {incr column} {
  set from_edge [expr {$::layout(output_strip) + (5 - $column) * $::layout(sram_width) + (4 - $column) * $::layout(sram_gap)}]
  set x [expr {$::layout(die_width) - $from_edge}]
  set x [expr {($x / $::layout(site)) * $::layout(site)}]
  for {set step 0} {(($track_origin - $x) % $track_step) ni $clean_offsets} {incr step} {
    if {$step == 16} {
      error "floorplan: no place for SRAM column $column with its pins on the M5 tracks"
    }
    set x [expr {$x - $::layout(site)}]
  }
  set ::layout(sram_x,$column) $x
}
set ::layout(collector_strip) [expr {$::layout(sram_x,0) - $::layout(east_x)}]

# The least outline for this tile: the width must hold the regions with a
# collector strip as wide as an SRAM gap, the height the tile rows with
# their least margins, in an even number of rows at 2.5 : 1.
set least_width [expr {$::layout(east_x) + $::layout(sram_gap) + 5 * $::layout(sram_width) + 4 * $::layout(sram_gap) + $::layout(output_strip)}]
set tile_rows   [expr {($::layout(tile_height) + $::layout(row) - 1) / $::layout(row)}]
set least_rows  [expr {2 * $tile_rows + $::layout(row_channel) / $::layout(row) + 2 * $::layout(least_margin) / $::layout(row)}]
set width_rows  [expr {int(ceil(2.0 * $least_width / (5.0 * $::layout(row))))}]
set rows        [expr {max($least_rows, $width_rows)}]
set rows        [expr {$rows + $rows % 2}]
set ::layout(least_outline) [format "%.3f x %.3f um (%d sites by %d rows)" \
  [microns [expr {$rows * 5 * $::layout(row) / 2}]] [microns [expr {$rows * $::layout(row)}]] \
  [expr {$rows * 5 * $::layout(row) / (2 * $::layout(site))}] $rows]

if {$::layout(collector_strip) < $::layout(sram_gap)} {
  error "floorplan: the east region is [microns $::layout(east_width)] um wide, too narrow for the SRAM columns; the least outline is $::layout(least_outline)"
}

# Bank 0 north of the row channel, bank 1 south of it, mirrored so that
# both banks have their clock and address pins next to the channel.
set ::layout(sram_y,0)      $::layout(channel_high)
set ::layout(sram_orient,0) MX
set ::layout(sram_y,1)      [expr {$::layout(channel_low) - $::layout(sram_height)}]
set ::layout(sram_orient,1) R0

# The keep-out grows to whole sites and rows, so that no row runs into it.
set ::layout(keepout_x) [expr {(($::layout(die_width) - $::layout(keepout)) / $::layout(site)) * $::layout(site)}]
set ::layout(keepout_y) [expr {(($::layout(die_height) - $::layout(keepout)) / $::layout(row)) * $::layout(row)}]
if {$::layout(sram_y,0) + $::layout(sram_height) > $::layout(keepout_y)} {
  error "floorplan: bank 0 reaches into the keep-out"
}
