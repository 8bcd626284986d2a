# ----------------------------------------------------------------------
# keepout_route.tcl    Monitor placed and routed in the macro's keep-out
# ----------------------------------------------------------------------

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc um {value} {
  return [format %g [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {KEEPOUT_TECH_LEF KEEPOUT_CELL_LEFS KEEPOUT_MACRO_LEF KEEPOUT_BOX KEEPOUT_TRACKS KEEPOUT_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 keepout_route/inputs "$name is not set"
    finish
  }
}
foreach path [list $::env(KEEPOUT_TECH_LEF) {*}$::env(KEEPOUT_CELL_LEFS) $::env(KEEPOUT_MACRO_LEF) $::env(KEEPOUT_TRACKS)] {
  if {![file readable $path]} {
    result 0 keepout_route/inputs "$path cannot be read"
    finish
  }
}
set work $::env(KEEPOUT_WORK)
file mkdir $work
set_thread_count 2

# The kit's technology LEF holds its OVERLAP layer as a comment. The
# detailed placer takes a block's OVERLAP shapes as its footprint and
# blocks the whole outline of a block without them, so the layer is
# enabled in a copy as a DSP technology would have it.
set source [open $::env(KEEPOUT_TECH_LEF) r]
set tech_text [read $source]
close $source
set enabled [regsub -line {^#(LAYER OVERLAP)\n#(\s*TYPE OVERLAP ;)\n#(END OVERLAP)$} $tech_text "\\1\n\\2\n\\3" tech_text]
result [expr {$enabled == 1}] keepout_route/technology "OVERLAP layer enabled in $enabled place of the kit's technology LEF"
set tech_lef [file join $work [file rootname [file tail $::env(KEEPOUT_TECH_LEF)]]_overlap.lef]
set target [open $tech_lef w]
puts -nonewline $target $tech_text
close $target

read_lef $tech_lef
foreach lef $::env(KEEPOUT_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(KEEPOUT_MACRO_LEF)

set db   [ord::get_db]
set tech [$db getTech]
set dbu  [$tech getDbUnitsPerMicron]
set macro_master   [$db findMaster annex_sdd]
set monitor_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$macro_master eq "NULL" || $monitor_master eq "NULL"} {
  result 0 keepout_route/inputs "annex_sdd or BUFx2_ASAP7_75t_R is not in the LEFs"
  finish
}
set site [$monitor_master getSite]
lassign [lmap value $::env(KEEPOUT_BOX) {expr {round($value * $dbu)}}] keep_x1 keep_y1 keep_x2 keep_y2
set macro_width  [$macro_master getWidth]
set macro_height [$macro_master getHeight]

# ----------------------------------------------------------------------
# Lane floorplan
# ----------------------------------------------------------------------

# The die leaves 300 sites east of the macro and 50 rows north of it,
# with rows over the whole die.
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set site_count  [expr {($macro_width + $site_width - 1) / $site_width + 300}]
set row_count   [expr {($macro_height + $row_height - 1) / $row_height + 50}]
set die_width   [expr {$site_count * $site_width}]
set die_height  [expr {$row_count * $row_height}]

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip dsp_lane]
$block setDefUnits $dbu
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
$block setCoreArea [odb::new_Rect 0 0 $die_width $die_height]
for {set row 0} {$row < $row_count} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$row $site 0 [expr {$row * $row_height}] $orient HORIZONTAL $site_count $site_width
}
source $::env(KEEPOUT_TRACKS)

set macro [odb::dbInst_create $block $macro_master u_annex_sdd]
$macro setOrient R0
$macro setOrigin 0 0
$macro setPlacementStatus FIRM

# Monitor in the middle of the keep-out, on a site of its row
set monitor_x [expr {(($keep_x1 + $keep_x2) / 2 / $site_width) * $site_width}]
set monitor_row [expr {(($keep_y1 + $keep_y2) / 2) / $row_height}]
set monitor [odb::dbInst_create $block $monitor_master u_monitor]
$monitor setOrient [expr {$monitor_row % 2 ? "MX" : "R0"}]
$monitor setLocation $monitor_x [expr {$monitor_row * $row_height}]
$monitor setPlacementStatus FIRM

# Input pin on the east die edge, on the M4 track nearest the monitor
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set pin_y [expr {$track_origin + (($monitor_row * $row_height + $row_height / 2 - $track_origin) / $track_step) * $track_step}]
set pin_half [expr {[$m4 getWidth] / 2}]
set net [odb::dbNet_create $block monitor_in]
set bterm [odb::dbBTerm_create $net monitor_in]
$bterm setIoType INPUT
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $m4 [expr {$die_width - 240}] [expr {$pin_y - $pin_half}] $die_width [expr {$pin_y + $pin_half}]
$bpin setPlacementStatus FIRM
[$monitor findITerm A] connect $net

puts "keepout_route: die [um $die_width] x [um $die_height] um, monitor [$monitor_master getName] at\
  [um $monitor_x] [um [expr {$monitor_row * $row_height}]] um, pin at [um $die_width] [um $pin_y] um on M4"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set status [catch {check_placement -verbose} message]
result [expr {$status == 0}] keepout_route/placement \
  [expr {$status == 0 ? "the monitor and the macro pass check_placement" : "check_placement: $message"}]

# ----------------------------------------------------------------------
# Routing up to M4
# ----------------------------------------------------------------------

# Signal routing on M3 and M4 alone, so that M4, the one horizontal
# layer, carries the net across the outline. The monitor's M1 pin is
# reached through M2 by its via stack.
set_routing_layers -signal M3-M4
set status [catch {global_route -verbose} message]
result [expr {$status == 0}] keepout_route/global_route \
  [expr {$status == 0 ? "routed without overflow" : "global_route: $message"}]

if {$status == 0} {
  set status [catch {detailed_route -output_drc [file join $work drc.rpt]} message]
  set violations [expr {$status == 0 ? [detailed_route_num_drvs] : -1}]
  result [expr {$status == 0 && $violations == 0}] keepout_route/detailed_route \
    [expr {$status == 0 ? "$violations violations" : "detailed_route: $message"}]
} else {
  result 0 keepout_route/detailed_route "not run after the failed global route"
}

# ----------------------------------------------------------------------
# Route into the keep-out
# ----------------------------------------------------------------------

set wire [$net getWire]
if {$wire eq "NULL"} {
  result 0 keepout_route/entry "monitor_in has no route"
  result 0 keepout_route/outline "monitor_in has no route"
  finish
}

set crossings 0
set outside {}
set lengths [dict create]
set vias [dict create]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
$paths begin $wire
while {[$paths getNextPath $path]} {
  while {[$paths getNextShape $path_shape]} {
    set shape [odb::dbWirePathShape_shape_get $path_shape]
    if {[$shape isVia]} {
      set layer_name [[$shape getTechVia] getName]
      dict incr vias $layer_name
    } else {
      set layer_name [[$shape getTechLayer] getName]
      dict incr lengths $layer_name [expr {max([$shape getDX], [$shape getDY])}]
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]

    # M4 across the east or the north edge of the outline, within the keep-out
    if {$layer_name eq "M4" && $y1 >= $keep_y1 && $y2 <= $keep_y2 && $x1 < $macro_width && $x2 > $macro_width} {
      incr crossings
    }
    if {$layer_name eq "M4" && $x1 >= $keep_x1 && $x2 <= $keep_x2 && $y1 < $macro_height && $y2 > $macro_height} {
      incr crossings
    }

    # Any part inside the outline lies in the keep-out
    set cx1 [expr {max($x1, 0)}]
    set cy1 [expr {max($y1, 0)}]
    set cx2 [expr {min($x2, $macro_width)}]
    set cy2 [expr {min($y2, $macro_height)}]
    if {$cx1 < $cx2 && $cy1 < $cy2 && ($cx1 < $keep_x1 || $cy1 < $keep_y1 || $cx2 > $keep_x2 || $cy2 > $keep_y2)} {
      lappend outside "$layer_name [um $x1] [um $y1] [um $x2] [um $y2]"
    }
  }
}

set wires [join [lmap {layer_name length} $lengths {string cat "$layer_name " [um $length] " um"}] ", "]
set cuts  [join [lmap {via_name count} $vias {string cat "$via_name $count"}] ", "]
result [expr {$crossings > 0}] keepout_route/entry \
  "$crossings M4 wires cross the outline into the keep-out; monitor_in [um [tcl::mathop::+ 0 {*}[dict values $lengths]]] um ($wires; vias $cuts)"
result [expr {[llength $outside] == 0}] keepout_route/outline \
  "[llength $outside] shapes of monitor_in inside the outline but outside the keep-out [lrange $outside 0 3]"

finish
