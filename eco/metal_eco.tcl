# ----------------------------------------------------------------------
# metal_eco.tcl    Metal-only ECO on a routed database
# ----------------------------------------------------------------------

# make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/LEVEL/config.mk run
#   RUN_SCRIPT=eco/metal_eco.tcl FLOW_VARIANT=NAME
#   ECO_START=routed.odb ECO_SDC=routed.sdc ECO_PATCH=eco/NAME.eco
#   [ECO_LAYERS=M2-M4]
#
# Writes 6_1_fill.odb and 6_1_fill.sdc of the variant, from which the
# flow's final report step goes on. No cell is added, removed or moved.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start_time [clock milliseconds]

read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# Each row puts one instance pin on a net: INSTANCE PIN NET. The pin
# leaves the net it was on, and a net that the database lacks is made.
set connections {}
set patch [open $::env(ECO_PATCH)]
set line_number 0
foreach line [split [read $patch] "\n"] {
  incr line_number
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $fields] == 0} {
    continue
  }
  if {[llength $fields] != 3} {
    error "ECO patch line $line_number: expected INSTANCE PIN NET, found '$line'"
  }
  lappend connections $fields
}
close $patch
if {[llength $connections] == 0} {
  error "ECO patch $::env(ECO_PATCH) holds no connection"
}

foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "ECO patch: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    error "ECO patch: $inst_name/$pin_name is not a signal pin"
  }
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# The new routes keep to ECO_LAYERS, so that the layers above stay as
# they were and can be frozen at sign-off.
if {[env_var_exists_and_non_empty ECO_LAYERS]} {
  set_routing_layers -signal $::env(ECO_LAYERS)
}
global_route -start_incremental

# Spare cells are dont_touch. The mark is lifted for the edit and set
# again afterwards, so that a later repair leaves the used spares alone.
set touched_nets {}
set held_insts {}
set held_nets {}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts $inst
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "ECO: new net $net_name"
  } elseif {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    error "ECO patch: $net_name is not a signal net"
  }

  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    if {[$old_net isDoNotTouch]} {
      $old_net setDoNotTouch 0
      lappend held_nets $old_net
    }
    lappend touched_nets [$old_net getName]
    $iterm disconnect
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
  $iterm connect $net
  lappend touched_nets $net_name
  puts "ECO: $inst_name/$pin_name from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to $net_name"
}
set touched_nets [lsort -unique $touched_nets]

# Every net whose pins changed loses all its wires, and the router lays
# them again from the new guides.
foreach net_name $touched_nets {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "ECO: net $net_name has no pin left and is removed"
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

if {[file size $drc_report] > 0} {
  error "ECO route left violations, see $drc_report"
}
if {![design_is_routed]} {
  error "ECO route left nets unrouted"
}
if {[llength [$block getInsts]] != $cell_count} {
  error "ECO route changed the cell count from $cell_count to [llength [$block getInsts]]"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
set summary [open $::env(REPORTS_DIR)/eco.rpt w]
puts $summary "start        $::env(ECO_START)"
puts $summary "patch        $::env(ECO_PATCH)"
puts $summary "connections  [llength $connections]"
puts $summary "cells        $cell_count before, [llength [$block getInsts]] after"
puts $summary "nets         [llength $touched_nets] rerouted: $touched_nets"
puts $summary "seconds      $seconds"
close $summary
puts "ECO: [llength $connections] connections, [llength $touched_nets] nets rerouted in $seconds s"
