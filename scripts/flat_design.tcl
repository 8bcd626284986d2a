# ----------------------------------------------------------------------
# flat_design.tcl    Macro and tiles linked flat for timing checks
# ----------------------------------------------------------------------

# Sourced by the timing checks, after they set check_name. Reads from
# the environment:
#   CHECK_LIBS          Liberty files of one corner
#   CHECK_TOP           top module, annex_sdd unless given
#   CHECK_TOP_NETLIST   the top's routed netlist
#   CHECK_TOP_SPEF      the top's parasitics at that corner, or "none"
#   CHECK_TILE_NETLIST  the tile's routed netlist, linked in every instance
#   CHECK_TILE_SPEF     the tile's parasitics, read into every instance
#   CHECK_SDC           constraints of one mode (optional)
# A run of the tile alone names sdd_tile as the top and leaves the two
# tile variables empty.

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

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set top [expr {[info exists ::env(CHECK_TOP)] && $::env(CHECK_TOP) ne "" ? $::env(CHECK_TOP) : "annex_sdd"}]
set tile_count [expr {$top eq "annex_sdd" ? 8 : 0}]
set needed {CHECK_LIBS CHECK_TOP_NETLIST CHECK_TOP_SPEF}
if {$tile_count > 0} {
  lappend needed CHECK_TILE_NETLIST CHECK_TILE_SPEF
}

set missing {}
foreach variable $needed {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing "$variable not set"
    continue
  }
  foreach file $::env($variable) {
    if {![file readable $file] && $file ne "none"} { lappend missing $file }
  }
}
if {[llength $missing] > 0} {
  result 0 $check_name/inputs "missing [join $missing {, }]"
  finish
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$tile_count > 0} {
  read_verilog $::env(CHECK_TILE_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $top

set tiles [get_cells -quiet -hierarchical -filter "ref_name == sdd_tile"]
if {[llength $tiles] != $tile_count} {
  result 0 $check_name/inputs "[llength $tiles] sdd_tile instances linked, $tile_count expected"
  finish
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Without the top's parasitics the run still gives figures for work in
# progress, and fails.
if {$::env(CHECK_TOP_SPEF) eq "none"} {
  result 0 $check_name/parasitics "no parasitics for the top's own nets"
} else {
  read_spef $::env(CHECK_TOP_SPEF)
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}

# Parasitics that miss their nets leave the wires ideal. Tie cells and
# constant nets have none, which stays far below 1% of the cells. The
# open outputs of the spare cells drive nothing and are not counted.
if {$::env(CHECK_TOP_SPEF) ne "none"} {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {[regexp {Found (\d+) unannotated drivers} $annotation]} {
    set unannotated 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads] == 0} continue
      }
      incr unannotated
    }
  }
  set cells [sta::network_leaf_instance_count]
  result [expr {[info exists unannotated] && $unannotated <= 0.01 * $cells}] $check_name/parasitics \
    "[expr {[info exists unannotated] ? $unannotated : "unknown"}] of $cells cells drive a net without parasitics"
}

if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] > 0} { set_propagated_clock $clock }
  }
}
