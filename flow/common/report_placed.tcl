# ----------------------------------------------------------------------
# report_placed.tcl    Timing, size and threshold mix of a placed stage
# ----------------------------------------------------------------------

# make -f $FLOW_HOME/Makefile DESIGN_CONFIG=.. run RUN_SCRIPT=this
#   STAGE=3_6_place_repair_timing [SDC=3_place.sdc]
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_6_place_repair_timing"}]
set sdc   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "3_place.sdc"}]
load_design $stage.odb $sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set taps 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set taps [expr {$taps + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

puts "stage          $stage"
puts "cells          $cells"
puts [format "cell_area_um2  %.1f" $area]
puts [format "core_area_um2  %.1f" $core_area]
puts [format "utilization    %.1f %%" [expr {100 * ($area + $taps) / $core_area}]]
dict for {flavour count} $flavours {
  puts [format "vt_%-11s %d (%.1f %%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  puts [format "setup_%-8s %.1f ps" $corner [worst_slack -max -scene $corner]]
  puts [format "hold_%-9s %.1f ps" $corner [worst_slack -min -scene $corner]]
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
