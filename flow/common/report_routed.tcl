# ----------------------------------------------------------------------
# report_routed.tcl    Timing, clock tree and size of a routed stage
# ----------------------------------------------------------------------

# make -f $FLOW_HOME/Makefile DESIGN_CONFIG=.. run RUN_SCRIPT=this
#   CORNERS=slow|typical|fast [STAGE=6_final]
#
# One corner a session, so that pin properties give that corner's times.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} elseif {[string match 5_1* $stage]} {
  estimate_parasitics -global_routing
  set parasitics global_route
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# The stage's own SDC names the slow library's driving cell, so the
# level's constraints are read again, behind the tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
set taps  0.0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch [$master getType] {
    CORE {
      if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
      incr cells
      set area [expr {$area + $size}]
      if {[regexp {_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
      }
    }
    CORE_WELLTAP { set taps [expr {$taps + $size}] }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

puts "stage          $stage ($parasitics parasitics)"
puts "cells          $cells"
puts [format "cell_area_um2  %.1f" $area]
puts [format "utilization    %.1f %%" [expr {100 * ($area + $taps) / $core_area}]]
dict for {flavour count} $flavours {
  puts [format "vt_%-11s %d (%.1f %%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

puts [format "setup          %.1f ps" [worst_slack -max]]
puts [format "hold           %.1f ps" [worst_slack -min]]
report_tns -max -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Latency at every flop clock pin, midway between early and late, and the
# largest clock pin slew
set corner    [lindex $::env(CORNERS) 0]
set latencies {}
set slew_max  0.0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  lappend latencies [expr {($early + $late) / 2.0}]
  set slew_max [expr {max($slew_max, [get_property $pin slew_max_rise])}]
}
set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "latency_%-6s %.1f to %.1f ps, mean %.1f, spread %.1f, %d pins" $corner \
  [lindex $latencies 0] [lindex $latencies end] $mean \
  [expr {[lindex $latencies end] - [lindex $latencies 0]}] [llength $latencies]]
puts [format "clock_slew_%-3s %.1f ps" $corner $slew_max]

report_clock_skew -digits 1
report_clock_latency -digits 1

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
