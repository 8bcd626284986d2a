# ----------------------------------------------------------------------
# write_abstract.tcl    LEF abstract of a layout database
# ----------------------------------------------------------------------

read_db $::env(ABSTRACT_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   $::env(ABSTRACT_OUT)

# ----------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------

# The hard placement blockage at the north-east corner of the die
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepout] != 1} {
  puts "write_abstract: [llength $keepout] placement blockages at the north-east corner, expected one"
  exit 1
}
set keepout [lindex $keepout 0]

# The floorplan obstructs the routing layers that the DSP may use to
# reach the monitor. Every layer below the first routing layer above
# them is opened in the abstract.
set open_top -1
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    set open_top [expr {max($open_top, [[$box getTechLayer] getNumber])}]
  }
}
set first_closed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getNumber] > $open_top} {
    set first_closed $layer
    break
  }
}
if {$open_top < 0 || $first_closed eq ""} {
  puts "write_abstract: no routing obstruction of the keep-out with a routing layer above it"
  exit 1
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] < [$first_closed getNumber]} {
    lappend open_layers [$layer getName]
  }
}
puts "write_abstract: keep-out [lmap value $keepout {expr {double($value) / $dbu}}] um, open below [$first_closed getName]"

# ----------------------------------------------------------------------
# Abstract with every occupied layer closed
# ----------------------------------------------------------------------

set full $out.full
write_abstract_lef -bloat_occupied_layers $full
set source [open $full r]
set lines [split [read $source] "\n"]
close $source
file delete $full

# ----------------------------------------------------------------------
# Obstructions with the keep-out cut out
# ----------------------------------------------------------------------

proc to_dbu {text} {
  return [expr {round($text * $::dbu)}]
}

proc to_microns {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [string trimright [string trimright $text 0] .]
}

# Rectangle less a box, as up to four rectangles
proc subtract {rect box} {
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  set low  [expr {max($y1, $by1)}]
  set high [expr {min($y2, $by2)}]
  if {$y1 < $by1} { lappend pieces [list $x1 $y1 $x2 $by1] }
  if {$by2 < $y2} { lappend pieces [list $x1 $by2 $x2 $y2] }
  if {$x1 < $bx1} { lappend pieces [list $x1 $low $bx1 $high] }
  if {$bx2 < $x2} { lappend pieces [list $bx2 $low $x2 $high] }
  return $pieces
}

proc rect_line {rect} {
  return "     RECT  [join [lmap value $rect {to_microns $value}]] ;"
}

set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end   [lsearch -start [expr {max($start, 0)}] -regexp $lines {^\s*END\s*$}]
if {$start < 0 || $end < 0} {
  puts "write_abstract: no OBS section in the written abstract"
  exit 1
}

set obstructions [list [lindex $lines $start]]
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer_name]} {
    lappend obstructions $line
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
    set rect [lmap value [list $x1 $y1 $x2 $y2] {to_dbu $value}]
    if {[lsearch -exact $open_layers $layer_name] < 0} {
      lappend obstructions [rect_line $rect]
    } else {
      foreach piece [subtract $rect $keepout] {
        lappend obstructions [rect_line $piece]
      }
    }
  } else {
    puts "write_abstract: unexpected line in OBS: $line"
    exit 1
  }
}

# The footprint for overlap checks, without the keep-out. OpenROAD's
# detailed placer takes a block's OVERLAP shapes as its footprint and
# otherwise blocks the whole outline. A LEF reader whose technology has
# no OVERLAP layer drops the rest of the OBS section after it, so it
# must come last.
lappend obstructions "    LAYER OVERLAP ;"
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach piece [subtract $outline $keepout] {
  lappend obstructions [rect_line $piece]
}
lappend obstructions [lindex $lines $end]

set lines [lreplace $lines $start $end {*}$obstructions]
set target [open $out w]
puts -nonewline $target [join $lines "\n"]
close $target
