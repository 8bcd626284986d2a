# ----------------------------------------------------------------------
# clock_report.tcl    Clock and feedthrough figures at one corner
# ----------------------------------------------------------------------

# make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/annex_sdd/config.mk run
#   RUN_SCRIPT=flow/annex_sdd/clock_report.tcl CORNERS=slow|typical|fast
#   REPORT_STAGE=4_cts|5_1_grt|6_final
#
# One corner a session, as sign-off times it: with several loaded, the
# forwarded clock's latency mixes them.
source [file dirname [info script]]/tile_model.tcl

set stage  $::env(REPORT_STAGE)
set view_corner [lindex $::env(CORNERS) 0]
set tile_lib [dict get [list slow $::env(SDD_TILE_LIB_SLOW) typical $::env(SDD_TILE_LIB_TYPICAL) fast $::env(SDD_TILE_LIB_FAST)] $view_corner]

# The stage's own constraints name the slow library for the drivers, so
# only the project's constraints are read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(ANNEX_SDD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [get_clocks {clk pclk}]

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out_file $::env(REPORTS_DIR)/${stage}_clock_$view_corner.rpt
set out [open $out_file w]
puts $out "Stage $stage at $view_corner, $::env(DESIGN_NAME), times in ps"

proc stats {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

proc row {out label values} {
  lassign [stats $values] low mean high
  puts $out [format "  %-36s %5d %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high]
}

proc arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

# Tile flops count flat: the pin's arrival plus the tile's shortest and
# longest clock path at this corner.
set tile_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sdd_tile"] -filter "lib_pin_name == clk"]
set tile_low  {}
set tile_high {}
foreach pin $tile_pins {
  set arrival [get_property $pin arrival_max_rise]
  set slew    [get_property $pin slew_max_rise]
  lappend tile_low  [expr {$arrival + [tile_clock_path $tile_lib min $slew]}]
  lappend tile_high [expr {$arrival + [tile_clock_path $tile_lib max $slew]}]
}

set flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend flops $pin }
}
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] -filter "lib_pin_name =~ *clk"]

# Port registers: the registers that an input reaches, or that drive an
# output, through any number of buffers and up to four gates
proc port_registers {net direction} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current depth]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        if {![string match ICG* [[$inst getMaster] getName]]} { lappend found $inst }
        continue
      }
      if {$depth >= 4 || [[$inst getMaster] isBlock]} continue
      set step [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? 0 : 1}]
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue $next [expr {$depth + $step}]
        }
      }
    }
  }
  return $found
}

proc register_clock_pins {insts} {
  set pins {}
  foreach inst [lsort -unique $insts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} { lappend pins [sta::db_to_sta_pin $clock] }
  }
  return $pins
}

set block [ord::get_db_block]
set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^in_} $name]} { lappend inputs {*}[port_registers [$bterm getNet] forward] }
  if {[regexp {^out_} $name]} { lappend outputs {*}[port_registers [$bterm getNet] back] }
}
set input_pins  [register_clock_pins $inputs]
set output_pins [register_clock_pins $outputs]

set flop_times [arrivals $flops]
set all_times  [concat $flop_times $tile_low $tile_high [arrivals $sram_pins]]
lassign [stats $flop_times] low mean high

puts $out "\nCore clock, arrival at clock pins      count      min     mean      max"
row $out "tile clock pins"              [arrivals $tile_pins]
row $out "tile flops, shortest path"    $tile_low
row $out "tile flops, longest path"     $tile_high
row $out "top registers"                $flop_times
row $out "input registers"              [arrivals $input_pins]
row $out "output registers"             [arrivals $output_pins]
row $out "SRAM clock pins"              [arrivals $sram_pins]
puts $out [format "  %-36s %14.1f" "insertion, flat" [tcl::mathfunc::max {*}$all_times]]
puts $out [format "  %-36s %14.1f" "skew, flat" [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]

set port_spread 0.0
foreach time [concat [arrivals $input_pins] [arrivals $output_pins]] {
  set port_spread [expr {max($port_spread, abs($time - $mean))}]
}
puts $out [format "  %-36s %14.1f" "port registers from the mean" $port_spread]

set slews [lmap pin [concat $flops $sram_pins $tile_pins] { list [get_property $pin slew_max_rise] [get_full_name $pin] }]
lassign [lindex [lsort -real -index 0 -decreasing $slews] 0] slew slew_pin
puts $out [format "  %-36s %14.1f  %s" "clock pin slew, largest" $slew $slew_pin]

puts $out "\nAPB clock"
row $out "pclk registers" [arrivals [all_registers -clock pclk -edge_triggered -clock_pins]]

# ----------------------------------------------------------------------
# APB feedthrough
# ----------------------------------------------------------------------

# Path delays from pin to pin without derate, the figures that the stack
# budget is written in. The forward data start at 0 on their virtual
# clock, and pclk at 0 on its pin.
unset_timing_derate

set forward  [get_ports {apb_s_psel[0] apb_s_psel[1] apb_s_psel[2] apb_s_psel[3] apb_s_psel[4] apb_s_psel[5] apb_s_psel[6] apb_s_penable apb_s_pwrite apb_s_paddr* apb_s_pwdata*}]
set response [get_ports {apb_n_prdata* apb_n_pready apb_n_pslverr}]

proc path_arrival {to kind {from {}}} {
  set args [list -to $to -path_delay $kind -group_path_count 1]
  if {$from ne {}} { lappend args -from $from }
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} { return {} }
  return [get_property $path arrival]
}

set clock_rise [get_property [get_ports pclk_s] arrival_max_rise]
set clock_min  [get_property [get_ports pclk_s] arrival_min_rise]
set late  {}
set early {}
foreach port $forward {
  lappend late  [path_arrival $port max [get_ports {apb_n_* presetn}]]
  lappend early [path_arrival $port min [get_ports {apb_n_* presetn}]]
}
set returns {}
set own {}
set south [get_ports {apb_s_prdata* apb_s_pready apb_s_pslverr}]
set apb_registers [all_registers -clock pclk -edge_triggered -clock_pins]
foreach port $response {
  lappend returns [expr {[path_arrival $port max $south] - 100.0}]
  lappend own [path_arrival $port max $apb_registers]
}

puts $out "\nAPB feedthrough, before derate            count      min     mean      max"
row $out "pclk to pclk_s"                    [list $clock_min $clock_rise]
row $out "forward, north to south pin"       [concat $early $late]
row $out "presetn to presetn_s"               [list [path_arrival [get_ports presetn_s] max [get_ports presetn]]]
row $out "response, south to north pin"      $returns
row $out "own response, pclk to north pin"   $own
puts $out [format "  %-36s %14.1f" "pclk_s lead, least"    [expr {[tcl::mathfunc::min {*}$early] - $clock_rise}]]
puts $out [format "  %-36s %14.1f" "pclk_s lead, greatest" [expr {[tcl::mathfunc::max {*}$late] - $clock_min}]]

close $out
puts [read [set channel [open $out_file]]]
close $channel
