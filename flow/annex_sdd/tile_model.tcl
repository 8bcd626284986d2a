# ----------------------------------------------------------------------
# tile_model.tcl    Clock path inside the tile from its model
# ----------------------------------------------------------------------

# The tile's timing model gives its shortest and longest clock paths
# (min_clock_tree_path, max_clock_tree_path) against the slew at its pin.
# kind is min or max.
proc tile_clock_path {lib kind slew} {
  if {![info exists ::tile_model($lib)]} {
    set channel [open $lib]
    set ::tile_model($lib) [read $channel]
    close $channel
  }
  set text $::tile_model($lib)
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
  if {![regexp $pattern $text -> template values]} {
    error "tile model: $lib has no ${kind}_clock_tree_path"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> axis]} {
    error "tile model: $lib has no axis for $template"
  }
  set axis   [split $axis ,]
  set values [split $values ,]
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
