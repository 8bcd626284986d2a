# ----------------------------------------------------------------------
# crosstalk.tcl    Timing with coupling capacitance scaled, by net class
# ----------------------------------------------------------------------

# One level, mode, corner and coupling factor a session. CHECK_FACTOR 1 is
# the sign-off's reading, 2 counts every coupling capacitance twice for
# the setup bound, 0 drops it for the hold bound. The session writes
# CHECK_TABLE, which crosstalk.py compares across sessions.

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

set needed {CHECK_LEVEL CHECK_MODE CHECK_CORNER CHECK_FACTOR CHECK_LIBS CHECK_SDC CHECK_TABLE}
set level unknown
if {[info exists ::env(CHECK_LEVEL)]} { set level $::env(CHECK_LEVEL) }
if {$level in {top flat}} { lappend needed CHECK_TOP_NETLIST CHECK_TOP_SPEF }
if {$level in {tile flat}} { lappend needed CHECK_TILE_NETLIST CHECK_TILE_SPEF }
set missing {}
foreach variable $needed {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing "$variable not set"
  } elseif {[string match *_NETLIST $variable] || [string match *_SPEF $variable] || $variable in {CHECK_LIBS CHECK_SDC}} {
    foreach file $::env($variable) {
      if {![file readable $file]} { lappend missing $file }
    }
  }
}
set label "unknown"
if {[llength $missing] == 0} {
  set factor  $::env(CHECK_FACTOR)
  set label   $level/$::env(CHECK_MODE)/$::env(CHECK_CORNER)/$factor
  if {$level ni {tile top flat}} { lappend missing "level $level, tile, top or flat expected" }
  if {$factor ni {0 1 2}} { lappend missing "factor $factor, 0, 1 or 2 expected" }
}
if {[llength $missing] > 0} {
  result 0 crosstalk/$label/inputs "missing [join $missing {, }]"
  finish
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# At the top level the tiles are the Liberty views among CHECK_LIBS, as
# the sign-off reads the top. The tile alone is read as its own sign-off
# reads it.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$level ne "top"} {
  read_verilog $::env(CHECK_TILE_NETLIST)
}
if {$level eq "tile"} {
  link_design sdd_tile
  set tiles {}
} else {
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design annex_sdd
  set tiles [get_cells -quiet {g_tile[*].u_tile}]
  if {[llength $tiles] != 8} {
    result 0 crosstalk/$label/inputs "[llength $tiles] tile instances linked, 8 expected"
    finish
  }
}

# ----------------------------------------------------------------------
# Walks of the flat netlist
# ----------------------------------------------------------------------

# A net is named by its driver pin, or by its input port, so that a net
# crossing into a tile is one net. Buffers and inverters are looked
# through: a class holds the whole repeater tree from the cell that
# drives it to the cells that are not repeaters.
proc cell_of {pin} {
  global cell_master
  if {[get_property $pin is_port]} { return "" }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![info exists cell_master($name)]} {
    set cell_master($name) [get_property $cell ref_name]
  }
  return $name
}

proc is_repeater {pin} {
  global cell_master
  set cell [cell_of $pin]
  expr {$cell ne "" && [regexp {^(BUF|HB|INV|CKINV)} $cell_master($cell)]}
}

proc loads_of {driver} {
  set loads {}
  foreach edge [get_timing_edges -from $driver] {
    if {[string match "* wire" [get_full_name $edge]]} { lappend loads [get_property $edge to_pin] }
  }
  return $loads
}

proc driver_of {load} {
  foreach edge [get_timing_edges -to $load] {
    if {[string match "* wire" [get_full_name $edge]]} { return [get_property $edge from_pin] }
  }
  return ""
}

proc output_of {cell pattern} {
  get_pins -quiet -of_objects [get_cells $cell] -filter "direction == output && lib_pin_name =~ $pattern"
}

proc input_of {cell} {
  lindex [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == input"] 0
}

# Name of the net on a pin, which for a top-level port is the port's
proc net_name {pin} {
  if {[get_property $pin is_port]} { return [get_full_name $pin] }
  get_full_name [get_nets -of_objects $pin]
}

# Pin of a top-level port, which the timing graph uses as the driver
proc port_pin {name} {
  foreach load [loads_of [get_ports $name]] {
    return [driver_of $load]
  }
  return ""
}

# Driver of the flat net on a pin of any level
proc flat_driver {pin} {
  if {![get_property $pin is_hierarchical]} {
    if {[get_property $pin direction] eq "output"} { return $pin }
    return [driver_of $pin]
  }
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other is_hierarchical]} { continue }
    if {[get_property $other direction] eq "output"} { return $other }
    return [driver_of $other]
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $port direction] eq "input"} { return [port_pin [get_full_name $port]] }
  }
  return ""
}

# Repeater tree around a driver, from its root to its last repeaters
proc tree_of {driver {through_gates 0}} {
  while {[is_repeater $driver]} {
    set upstream [driver_of [input_of [cell_of $driver]]]
    if {$upstream eq ""} { break }
    set driver $upstream
  }
  set tree {}
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lappend tree $current
    foreach load [loads_of $current] {
      if {[is_repeater $load]} {
        lappend queue [output_of [cell_of $load] *]
      } elseif {$through_gates && [get_property $load lib_pin_name] eq "CLK"
                && [regexp {^ICG} $::cell_master([cell_of $load])]} {
        lappend queue [output_of [cell_of $load] GCLK]
      }
    }
  }
  return $tree
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Each bound takes its factor on both the launching and the capturing
# side. Late and early parasitics with different factors in one session
# would put the factor's whole effect on the clock trees into skew.
if {[catch {
  if {$level eq "tile"} {
    read_spef -coupling_reduction_factor $factor $::env(CHECK_TILE_SPEF)
  } else {
    read_spef -coupling_reduction_factor $factor $::env(CHECK_TOP_SPEF)
  }
  if {$level eq "flat"} {
    foreach tile $tiles {
      read_spef -coupling_reduction_factor $factor -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
    }
  }
} message]} {
  result 0 crosstalk/$label/parasitics "read_spef failed: $message"
  finish
}

# Tie cells and open outputs (SRAM read data, spare tile results) have no
# parasitics and carry no timing, so they are left out of the count.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  result 0 crosstalk/$label/parasitics "no annotation report"
  finish
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} { continue }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 && [get_ports -quiet $name] ne ""} {
    set pin [port_pin $name]
  }
  if {[llength $pin] != 1} {
    lappend bare $name
    continue
  }
  if {[llength [loads_of $pin]] == 0} { continue }
  if {![get_property $pin is_port] && [regexp {^TIE} $cell_master([cell_of $pin])]} { continue }
  lappend bare $name
}
result [expr {[llength $bare] == 0}] crosstalk/$label/parasitics \
  "[llength $bare] drivers of timed nets without parasitics, of $unannotated unannotated[expr {[llength $bare] ? ": [join [lrange $bare 0 4] {, }]" : ""}]"

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} { set_propagated_clock $clock }
}

# ----------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------

# First class wins, in the order of this list. Inside the tile alone the
# broadcast and collector classes are the tile's part of those buses, and
# every other net of the tile is its own data.
if {$level eq "tile"} {
  set class_order {clock reset_scan broadcast collector data}
  set hold_still_order {reset scan_enable gate_enable}
  set clock_ports {clk}
  set reset_ports {rst_n}
} else {
  set class_order {feedthrough clock reset_scan broadcast collector sram}
  set hold_still_order {reset scan_enable stamp gate_enable}
  set clock_ports {clk pclk}
  set reset_ports {rst_n presetn}
}
array set members {}

proc add_tree {class driver {through_gates 0}} {
  global members
  if {$driver eq ""} { return }
  foreach member [tree_of $driver $through_gates] {
    lappend members($class) $member
  }
}

# APB feedthrough chains, by the names that the floorplan gives them
foreach cell [get_cells -quiet feed_*] {
  if {![regexp {^feed_\w+_(in|out|tap|invert|delay_\d+)$} [get_full_name $cell]]} { continue }
  foreach pin [get_pins -of_objects $cell] {
    set driver [flat_driver $pin]
    if {$driver ne ""} { lappend members(feedthrough) $driver }
  }
}

# Clock trees from the clock ports through the clock gates
foreach port $clock_ports {
  add_tree clock [port_pin $port] 1
}

# Reset ports, the reset synchronizers' registers and scan enable
foreach port $reset_ports {
  add_tree reset [port_pin $port]
}
foreach pin [get_pins -quiet -filter "direction == output" {u_core_reset.*/* u_apb_reset.*/*}] {
  if {![regexp {^TIE} $cell_master([cell_of $pin])]} { add_tree reset $pin }
}
add_tree scan_enable [port_pin scan_en]

# Broadcast into the tiles' cw_ pins, collection from their res_ pins
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach pin [get_pins -quiet $tile_name/cw_*] {
    set driver [flat_driver $pin]
    if {$driver ne ""} { add_tree broadcast $driver }
  }
  foreach pin [get_pins -quiet $tile_name/res_*] {
    set driver [flat_driver $pin]
    if {$driver ne ""} { add_tree collector $driver }
  }
}
if {$level eq "tile"} {
  foreach port [get_ports -quiet cw_*] {
    add_tree broadcast [port_pin [get_full_name $port]]
  }
  foreach port [get_ports -quiet res_*] {
    add_tree collector [driver_of $port]
  }
}

# SRAM inputs, clocks aside
foreach sram [get_cells -quiet -filter "ref_name =~ fakeregfile*" *] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} { continue }
    set driver [flat_driver $pin]
    if {$driver ne ""} { add_tree sram $driver }
  }
}

# The tile's own data: every other driver of a loaded net. Tie cells
# carry no timing.
if {$level eq "tile"} {
  foreach port [all_inputs] {
    set driver [port_pin [get_full_name $port]]
    if {$driver ne ""} { lappend members(data) $driver }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"] {
    if {[regexp {^TIE} $cell_master([cell_of $pin])]} { continue }
    if {[llength [loads_of $pin]] > 0} { lappend members(data) $pin }
  }
}

# Nets that must hold still: configuration stamp and clock gate enables
foreach pin [get_pins -quiet -filter "direction == output" \
               {u_config_receiver.config_stamp*/* u_config_sender.config_hold*/*}] {
  add_tree stamp $pin
}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set driver [flat_driver [get_pins [get_full_name $gate]/ENA]]
  if {$driver ne ""} { add_tree gate_enable $driver }
}

# Resets and scan enable are timed as one class.
foreach class {reset scan_enable} {
  if {[info exists members($class)]} { lappend members(reset_scan) {*}$members($class) }
}

array set class_of {}
foreach class $class_order {
  set count 0
  if {[info exists members($class)]} {
    foreach driver $members($class) {
      if {![info exists class_of($driver)]} {
        set class_of($driver) $class
        incr count
      }
    }
  }
  set count_of($class) $count
}
foreach class $hold_still_order {
  if {![info exists members($class)]} {
    result 0 crosstalk/$label/still/$class "no net found"
  }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set table [open $::env(CHECK_TABLE) w]
puts $table [join [list session $level $::env(CHECK_MODE) $::env(CHECK_CORNER) $factor] \t]

# Worst path of the design, late and early
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    result 0 crosstalk/$label/$check "no constrained path"
    continue
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  puts $table [join [list worst $check [format %.2f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
}

proc delay_of {edge side} {
  set values {}
  foreach transition {rise fall} {
    set value [get_property $edge delay_${side}_$transition]
    if {[string is double -strict $value]} { lappend values $value }
  }
  if {[llength $values] == 0} { return "" }
  if {$side eq "max"} { return [tcl::mathfunc::max {*}$values] }
  return [tcl::mathfunc::min {*}$values]
}

proc slack_text {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.2f $value] : "-"}
}

# One row a net: class, driver, the repeater input feeding it, the
# driver's own delay, its slack and each load's wire delay, late then early
foreach class $class_order {
  set worst_driver(max) ""
  set worst_driver(min) ""
  foreach driver [lsort -unique [expr {[info exists members($class)] ? $members($class) : {}}]] {
    if {$class_of($driver) ne $class} { continue }
    set upstream "-"
    set cell_delay(max) ""
    set cell_delay(min) ""
    if {![get_property $driver is_port]} {
      if {[is_repeater $driver]} {
        set upstream [get_full_name [input_of [cell_of $driver]]]
      }
      foreach edge [get_timing_edges -to $driver] {
        foreach side {max min} {
          set value [delay_of $edge $side]
          if {$value eq ""} { continue }
          if {$cell_delay($side) eq "" || ($side eq "max" ? $value > $cell_delay($side) : $value < $cell_delay($side))} {
            set cell_delay($side) $value
          }
        }
      }
    }
    set loads {}
    foreach edge [get_timing_edges -from $driver] {
      if {![string match "* wire" [get_full_name $edge]]} { continue }
      lappend loads "[get_full_name [get_property $edge to_pin]]=[format %.3f [delay_of $edge max]]/[format %.3f [delay_of $edge min]]"
    }
    set slack(max) [get_property $driver slack_max]
    set slack(min) [get_property $driver slack_min]
    foreach side {max min} {
      if {[string is double -strict $slack($side)] && ($worst_driver($side) eq "" || $slack($side) < $worst_slack($side))} {
        set worst_driver($side) $driver
        set worst_slack($side) $slack($side)
      }
    }
    set net [net_name $driver]
    puts $table [join [list net $class $net [get_full_name $driver] $upstream \
      [expr {$cell_delay(max) eq "" ? "-" : [format %.3f $cell_delay(max)]}] \
      [expr {$cell_delay(min) eq "" ? "-" : [format %.3f $cell_delay(min)]}] \
      [slack_text $slack(max)] [slack_text $slack(min)] [join $loads " "]] \t]
  }

  # Worst path through the class
  foreach {side check} {max setup min hold} {
    if {$worst_driver($side) eq ""} { continue }
    set through $worst_driver($side)
    if {[get_property $through is_port]} {
      set paths [find_timing_paths -from [get_ports [get_full_name $through]] -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1]
    }
    if {[llength $paths] == 0} { continue }
    set path [lindex $paths 0]
    foreach other $paths {
      if {[get_property $other slack] < [get_property $path slack]} { set path $other }
    }
    puts $table [join [list path $class $check [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name $worst_driver($side)] \
      [get_full_name [get_property $path endpoint]]] \t]
  }
  result [expr {$count_of($class) > 0}] crosstalk/$label/classes/$class "$count_of($class) nets"
}

# Nets that must hold still, each with its net at every level it crosses.
# An output port takes the name of the net that drives it.
foreach class $hold_still_order {
  if {![info exists members($class)]} { continue }
  set names {}
  foreach driver [lsort -unique $members($class)] {
    lappend names [net_name $driver]
    foreach load [loads_of $driver] {
      if {![get_property $load is_port]} { lappend names [net_name $load] }
    }
  }
  foreach name [lsort -unique $names] {
    puts $table [join [list still $class $name] \t]
  }
  result 1 crosstalk/$label/still/$class "[llength [lsort -unique $names]] nets"
}

close $table

# Worst paths for the loss split, in the sessions that ask for them
if {[info exists ::env(CHECK_LOSS_CHECK)]} {
  source [file join [file dirname [info script]] crosstalk_loss.tcl]
}
finish
