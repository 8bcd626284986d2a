# ----------------------------------------------------------------------
# handoff_timing.tcl    Port slacks from the hand-off views alone
# ----------------------------------------------------------------------

# One mode and corner a session, in plain OpenSTA, as the DSP reads the
# macro: the kit's Liberty, the hand-off netlist of the top with its
# tile, both levels' parasitics and the hand-off constraints of the mode
# and corner. CHECK_PATHS lists the sign-off's port paths, one a line:
#   SIDE ENDPOINT STARTPOINT
# and CHECK_SLACKS receives the slack of each from these views:
#   SIDE ENDPOINT STARTPOINT SLACK   (ps, "none" where no path is found)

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

set missing {}
foreach variable {CHECK_LIBS CHECK_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF CHECK_SDC CHECK_PATHS CHECK_SLACKS CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing "$variable not set"
  }
}
if {[llength $missing] == 0} {
  foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_TOP_SPEF) $::env(CHECK_TILE_SPEF) \
                  $::env(CHECK_SDC) $::env(CHECK_PATHS)] {
    if {![file readable $file]} { lappend missing $file }
  }
}
if {[llength $missing] > 0} {
  result 0 handoff_timing/inputs "missing [join $missing {, }]"
  finish
}
set item $::env(CHECK_MODE)/$::env(CHECK_CORNER)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design annex_sdd
read_spef $::env(CHECK_TOP_SPEF)
set tiles [get_cells -hierarchical -filter "ref_name == sdd_tile"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} { set_propagated_clock $clock }
}
result [expr {[llength $tiles] == 8}] handoff_timing/tiles/$item "[llength $tiles] tiles linked with their parasitics"

# ----------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------

proc point {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} { return $port }
  return [get_pins -quiet $name]
}

set paths [open $::env(CHECK_PATHS)]
set table [open $::env(CHECK_SLACKS) w]
set count 0
set lost {}
while {[gets $paths line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line side endpoint startpoint
  set to [point $endpoint]
  set from [point $startpoint]
  set slack none
  set ending -to
  if {[llength [get_ports -quiet $endpoint]] == 0 && [llength $to] == 1 && [get_property $to is_hierarchical]} {
    # The sign-off ends these paths at a tile pin, where the tile's
    # Liberty takes over; here they run on into the tile.
    set ending -through
  }
  if {[llength $to] == 1 && [llength $from] == 1} {
    foreach end [find_timing_paths -from $from $ending $to -path_delay $side -group_path_count 1] {
      set value [get_property $end slack]
      if {$slack eq "none" || $value < $slack} { set slack $value }
    }
  }
  if {$slack eq "none"} {
    lappend lost "$startpoint to $endpoint"
  } else {
    set slack [format %.3f $slack]
  }
  puts $table "$side\t$endpoint\t$startpoint\t$slack"
  incr count
}
close $paths
close $table
result [expr {$count > 0 && [llength $lost] == 0}] handoff_timing/paths/$item \
  "$count port paths timed, [llength $lost] without a path [lrange $lost 0 2]"
finish
