# ----------------------------------------------------------------------
# crosstalk.tcl    Timing with coupling capacitance scaled, by net class
# ----------------------------------------------------------------------

# One level, mode, corner and coupling factor a session. CHECK_FACTOR 1 is
# the sign-off's reading, 2 counts every coupling capacitance twice for
# the setup bound, 0 drops it for the hold bound. The session writes
# CHECK_TABLE, which crosstalk.py compares across sessions. A bound
# session (CHECK_BOUND setup at factor 2, or hold at factor 0) also takes
# the clock arrivals of the other factor's table, CHECK_BOUND_OTHER, for
# the capture clock.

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
set bound_check ""
if {[info exists ::env(CHECK_BOUND)] && $::env(CHECK_BOUND) ne ""} {
  set bound_check $::env(CHECK_BOUND)
  lappend needed CHECK_BOUND_OTHER CHECK_BOUND_LIMIT
}
set missing {}
foreach variable $needed {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing "$variable not set"
  } elseif {[string match *_NETLIST $variable] || [string match *_SPEF $variable]
            || $variable in {CHECK_LIBS CHECK_SDC CHECK_BOUND_OTHER}} {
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
  if {$bound_check ne ""} {
    if {$bound_check ni {setup hold}} {
      lappend missing "bound $bound_check, setup or hold expected"
    } elseif {$factor != [dict get {setup 2 hold 0} $bound_check]} {
      lappend missing "factor $factor for the $bound_check bound, [dict get {setup 2 hold 0} $bound_check] expected"
    }
    if {![string is integer -strict $::env(CHECK_BOUND_LIMIT)] || $::env(CHECK_BOUND_LIMIT) < 1} {
      lappend missing "CHECK_BOUND_LIMIT $::env(CHECK_BOUND_LIMIT), a positive integer expected"
    }
  }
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

# Every net takes the session's factor. Late and early parasitics with
# different factors in one session would put the factor's whole effect
# on the clock trees into skew, so a bound session takes the other
# factor's capture clock from the arrivals of that factor's session.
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
# Clock trees
# ----------------------------------------------------------------------

# Every pin of the trees from the clock ports, through repeaters and
# clock gates, with its inversion from the port and whether the tree
# ends there. A tree is walked from its root, so each pin has one path
# to it and a common point of two clock paths is where their pins part.
set clock_pins {}
array set clock_parity {}
array set clock_leaf {}
array set clock_parent {}
foreach port $clock_ports {
  set root [port_pin $port]
  if {$root eq ""} { continue }
  set queue [list [list $root 0 ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry driver parity parent
    set name [get_full_name $driver]
    if {[info exists clock_parity($name)]} { continue }
    lappend clock_pins $driver
    set clock_parity($name) $parity
    set clock_leaf($name) 0
    if {$parent ne ""} { set clock_parent($name) $parent }
    foreach load [loads_of $driver] {
      set load_name [get_full_name $load]
      set next ""
      if {[is_repeater $load]} {
        set inverted [regexp {^(INV|CKINV)} $cell_master([cell_of $load])]
        set next [list [output_of [cell_of $load] *] [expr {$parity ^ $inverted}] $load_name]
      } elseif {![get_property $load is_port] && [get_property $load lib_pin_name] eq "CLK"
                && [regexp {^ICG} $cell_master([cell_of $load])]} {
        set next [list [output_of [cell_of $load] GCLK] $parity $load_name]
      }
      if {![info exists clock_parity($load_name)]} {
        lappend clock_pins $load
        set clock_parity($load_name) $parity
        set clock_parent($load_name) $name
        set clock_leaf($load_name) [expr {$next eq ""}]
      }
      if {$next ne ""} { lappend queue $next }
    }
  }
}

# Every clock with a source pin must have it in a tree, or its latency
# would go unchecked.
set unreached {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![info exists clock_parity([get_full_name $source])]} { lappend unreached "[get_name $clock] at [get_full_name $source]" }
  }
}
result [expr {[llength $clock_pins] > 0 && [llength $unreached] == 0}] crosstalk/$label/clock_trees \
  "[llength $clock_pins] pins from [join $clock_ports {, }][expr {[llength $unreached] ? ", clock sources outside the trees: [join $unreached {, }]" : ""}]"

proc arrival_text {pin side transition} {
  set value [get_property $pin arrival_${side}_$transition]
  expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.4f $value] : "-"}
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

# Clock arrivals, early then late, rise then fall
foreach pin $clock_pins {
  set name [get_full_name $pin]
  puts $table [join [list clock $name $clock_parity($name) $clock_leaf($name) \
    [arrival_text $pin min rise] [arrival_text $pin min fall] \
    [arrival_text $pin max rise] [arrival_text $pin max fall]] \t]
}

close $table

# Worst paths for the loss split, in the sessions that ask for them
if {[info exists ::env(CHECK_LOSS_CHECK)]} {
  source [file join [file dirname [info script]] crosstalk_loss.tcl]
}
if {$bound_check eq ""} { finish }

# ----------------------------------------------------------------------
# Bound with the capture clock at the other factor
# ----------------------------------------------------------------------

# With every neighbour at its worst, setup takes the launch clock and the
# data at factor 2 and the capture clock at factor 0, and hold the other
# way round. The clock path that launch and capture share can't be both,
# so it cancels. A path's bound is its slack in this session less the
# change C(2) - C(0) of its capture clock from the common point to the
# capture pin, on early arrivals for setup and late ones for hold.
set arrival_side [expr {$bound_check eq "setup" ? "min" : "max"}]
set path_side    [expr {$bound_check eq "setup" ? "max" : "min"}]
set other_factor [expr {$factor == 2 ? 0 : 2}]
set bound_limit  $::env(CHECK_BOUND_LIMIT)
set bound_item   crosstalk/$label/bound

# Other factor's clock arrivals
set stream [open $::env(CHECK_BOUND_OTHER)]
set head [split [gets $stream] \t]
set expected [list session $level $::env(CHECK_MODE) $::env(CHECK_CORNER) $other_factor]
if {$head ne $expected} {
  close $stream
  result 0 $bound_item/clock "$::env(CHECK_BOUND_OTHER) is of [join [lrange $head 1 end] /], [join [lrange $expected 1 end] /] expected"
  finish
}
set column [expr {$arrival_side eq "min" ? 4 : 6}]
array set other_arrival {}
set unread {}
while {[gets $stream line] >= 0} {
  if {![string match "clock\t*" $line]} { continue }
  set fields [split $line \t]
  if {[llength $fields] != 8} {
    lappend unread [string range $line 0 80]
    continue
  }
  set other_arrival([lindex $fields 1],rise) [lindex $fields $column]
  set other_arrival([lindex $fields 1],fall) [lindex $fields $column+1]
}
close $stream

# Change of the capture clock between the factors at every clock pin,
# and its spread, which bounds the change beyond any common point
array set change {}
array set clock_object {}
set differing {}
set largest ""
set least 0.0
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set clock_object($name) $pin
  foreach transition {rise fall} {
    set own [arrival_text $pin $arrival_side $transition]
    set other [expr {[info exists other_arrival($name,$transition)] ? $other_arrival($name,$transition) : "none"}]
    if {$other eq "none" || ($own eq "-") != ($other eq "-")} {
      lappend differing $name
      break
    }
    if {$own eq "-"} { continue }
    set value [expr {$factor == 2 ? $own - $other : $other - $own}]
    set change($name,$transition) $value
    if {$largest eq "" || $value > $largest} {
      set largest $value
      set largest_pin "$name [string index $transition 0]"
    }
    set least [expr {min($least, $value)}]
  }
}
set other_count [expr {[array size other_arrival] / 2}]
if {[llength $unread] > 0 || [llength $differing] > 0 || $largest eq "" || $other_count != [llength $clock_pins]} {
  result 0 $bound_item/clock "[llength $clock_pins] clock pins here, $other_count at factor $other_factor,\
    [llength $unread] unread lines, [llength $differing] pins timed at one factor only\
    [join [lrange [concat $unread $differing] 0 4] {, }]"
  finish
}
set reach [expr {$largest - $least}]
result 1 $bound_item/clock "[llength $clock_pins] clock pins, capture clock change from factor 0 to 2\
  [format %+.1f $largest] ps at most ($largest_pin), [format %+.1f $least] ps at least,\
  so no path gains more than [format %.1f $reach] ps"

proc transition_of {mark} { expr {$mark eq "^" ? "rise" : "fall"} }

proc flipped {transition} { expr {$transition eq "rise" ? "fall" : "rise"} }

# Transition at a pin of a clock path whose capture pin sees the given one
proc transition_at {name sink transition} {
  expr {$::clock_parity($name) == $::clock_parity($sink) ? $transition : [flipped $transition]}
}

# Launch clock pins from the clock port to the launching register. The
# launch clock of an input port is the clock of its input delay, which
# the report expands to the reference pin of the port's constraint.
proc launch_clock {end} {
  set path [$end path]
  set start [[$path start_path] pin]
  set pins [$path pins]
  if {![get_property $start is_port]} {
    set index [lsearch -exact $pins $start]
    if {$index < 0} { error "startpoint [get_full_name $start] is not on its own path" }
    return [lmap pin [lreverse [lrange $pins [expr {$index + 1}] end]] { get_full_name $pin }]
  }
  sta::with_output_to_variable text { sta::report_path_end $end }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {input external delay$} $line]} { return $found }
    if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+ [\^v] (\S+) \(} $line -> name]} { lappend found $name }
  }
  error "no input delay in the report of the path from [get_full_name $start]"
}

# Capture clock of a path: whether the check counts its latency, the
# capture pin and its transition, and the pins from the clock port. A
# generated clock on a pin (pclk_s) is captured at that pin.
proc capture_clock {end} {
  global arrival_side clock_object
  set latency [sta::time_sta_ui [$end target_clk_delay]]
  if {abs($latency) < 1e-4} { return [list 0 "" "" {}] }
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set chain [lmap pin [lreverse [$target pins]] { get_full_name $pin }]
    set sink [lindex $chain end]
    if {![regexp {^\S+ \S+ ([\^v])(min|max) (\S+) ([\^v]) } [$target tag] -> mark side clock edge]} {
      error "unread capture clock tag [$target tag] at $sink"
    }
    if {$side ne $arrival_side} { error "capture clock at $sink taken $side, $arrival_side expected" }
    set transition [transition_of $mark]
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
    if {![info exists clock_object($sink)]} { error "capture clock pin $sink is not in the clock trees" }
    set arrival [get_property $clock_object($sink) arrival_${arrival_side}_$transition]
    if {abs($arrival - $edge_time - $latency) > 0.01} {
      error "capture clock latency [format %.3f $latency] ps in the path, [format %.3f [expr {$arrival - $edge_time}]] ps at $sink"
    }
    return [list 1 $sink $transition $chain]
  }
  foreach clock [get_property $end endpoint_clock] {
    foreach source [get_property $clock sources] {
      set sink [get_full_name $source]
      if {![info exists clock_object($sink)]} { continue }
      foreach transition {rise fall} {
        if {abs([get_property $clock_object($sink) arrival_${arrival_side}_$transition] - $latency) <= 0.01} {
          return [list 1 $sink $transition {}]
        }
      }
    }
  }
  error "no clock pin with the capture clock latency [format %.3f $latency] ps of the path to [get_full_name [get_property $end endpoint]]"
}

# Bound of one path, with its change beyond the common point and the
# least change at any pin of its capture clock path, which no other
# path to the same capture pin can share less of
proc path_bound {end} {
  global change clock_parity clock_object class_of crpr_mismatch reach
  set slack [get_property $end slack]
  lassign [capture_clock $end] counted sink transition chain
  set launch [launch_clock $end]
  foreach name $launch {
    if {![info exists clock_parity($name)]} { error "launch clock pin $name is not in the clock trees" }
  }
  set common ""
  set delta 0.0
  set floor 0.0
  if {$counted} {
    foreach launched $launch captured $chain {
      if {$launched ne $captured} { break }
      set common $launched
    }
    set delta $change($sink,$transition)
    if {$common ne ""} {
      set at [transition_at $common $sink $transition]
      set delta [expr {$delta - $change($common,$at)}]

      # The timer's own common point removes late minus early there
      set crpr [sta::time_sta_ui [$end crpr]]
      set pessimism [expr {[get_property $clock_object($common) arrival_max_$at] - [get_property $clock_object($common) arrival_min_$at]}]
      if {abs($crpr) > 1e-4 && abs(abs($crpr) - $pessimism) > 0.01} {
        lappend crpr_mismatch "$common ([format %.3f $crpr] against [format %.3f $pessimism] ps)"
      }
    }
    foreach name $chain {
      set floor [expr {min($floor, $change($name,[transition_at $name $sink $transition]))}]
    }
  }

  # Classes of the nets on the data path
  set path [$end path]
  set start [[$path start_path] pin]
  set classes {}
  foreach pin [$path pins] {
    if {[info exists class_of($pin)]} { lappend classes $class_of($pin) }
    if {$pin eq $start} { break }
  }
  dict create slack $slack bound [expr {$slack - $delta}] delta $delta counted $counted sink $sink \
    transition $transition floor $floor common $common launch [lindex $launch end] classes [lsort -unique $classes] \
    start [get_full_name $start] end [get_full_name [get_property $end endpoint]] group [$end path_group_name]
}

# Evaluated paths, one for each startpoint, endpoint and group, and the
# endpoints with the worst slack of each
array set candidate {}
array set endpoint_record {}
set bound_errors {}
set crpr_mismatch {}
set worst_bound ""
set evaluated 0

# A virtual or ideal capture clock has no latency on any path
proc ideal_capture {end} {
  set clocks [get_property $end endpoint_clock]
  if {[llength $clocks] == 0} { return 0 }
  foreach clock $clocks {
    if {![$clock is_virtual] && [$clock is_propagated]} { return 0 }
  }
  return 1
}

proc take {end {first 0} {common "none"}} {
  global candidate endpoint_record bound_errors worst_bound evaluated change reach
  if {[catch {path_bound $end} record]} {
    lappend bound_errors $record
    return
  }
  if {$common ne "none" && [dict get $record common] ne $common} {
    lappend bound_errors "path from [dict get $record start] to [dict get $record end] leaves the capture clock at\
      [dict get $record common], its fan-in at $common"
    return
  }
  incr evaluated
  set key [join [list [dict get $record start] [dict get $record end] [dict get $record group]] \t]
  if {![info exists candidate($key)] || [dict get $record bound] < [dict get $candidate($key) bound]} {
    set candidate($key) $record
  }
  if {$worst_bound eq "" || [dict get $record bound] < $worst_bound} { set worst_bound [dict get $record bound] }
  set point [list [dict get $record end] [dict get $record group]]
  if {$first && ![info exists endpoint_record($point)]} {
    set gain $reach
    if {[dict get $record counted]} {
      set gain [expr {$change([dict get $record sink],[dict get $record transition]) - [dict get $record floor]}]
    } elseif {[ideal_capture $end]} {
      set gain 0.0
    }
    set endpoint_record($point) [dict merge $record [dict create object [get_property $end endpoint] \
      covered [expr {[dict get $record slack] - $gain}]]]
  }
}

# The launch clock of an input port is read from the path's report.
sta::with_output_to_variable ignored {
  report_checks -path_delay $path_side -format full_clock_expanded -fields {input_pins} -group_path_count 1
}

# Worst endpoints of every group first, to find a first worst bound
set ends [find_timing_paths -path_delay $path_side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  result 0 $bound_item/candidates "no constrained path"
  finish
}
set one_factor_worst [get_property [lindex $ends 0] slack]
foreach end $ends { take $end 1 }
if {$worst_bound eq ""} {
  result 0 $bound_item/paths "none of the [llength $ends] worst paths evaluated: [join [lrange $bound_errors 0 2] {; }]"
  finish
}

# Then every endpoint whose slack is below the worst bound plus the
# largest gain, since a path above that can't fall below the worst bound.
set decided 1
set notes {}
set cut [expr {$worst_bound + $reach}]
set ends [find_timing_paths -path_delay $path_side -group_path_count $bound_limit -endpoint_path_count 1 \
            -slack_max $cut -sort_by_slack]
array set group_count {}
foreach end $ends {
  incr group_count([$end path_group_name])
  take $end 1
}
foreach group [array names group_count] {
  if {$group_count($group) >= $bound_limit} {
    set decided 0
    lappend notes "group $group has $bound_limit or more endpoints under [format %+.1f $cut] ps"
  }
}

# Other paths to an endpoint can leave its capture clock path earlier
# and gain more. Where the endpoint's worst slack less the spread of the
# change along its clock path is under the worst bound, the startpoints
# of its fan-in are grouped by where their clock leaves the capture
# clock. A group shares one common point, so its worst path gives its
# worst bound, and a group whose common point can't give a bound under
# the worst one is not timed.
proc fanin_groups {record} {
  global clock_parent
  set groups [dict create]
  if {![dict get $record counted]} {
    foreach start [get_fanin -to [dict get $record object] -startpoints_only] {
      dict set groups [list start [get_full_name $start]] $start
    }
    return $groups
  }
  array set on_path {}
  set at [dict get $record sink]
  while {$at ne ""} {
    set on_path($at) 1
    set at [expr {[info exists clock_parent($at)] ? $clock_parent($at) : ""}]
  }
  foreach start [get_fanin -to [dict get $record object] -startpoints_only] {
    if {[get_property $start is_port]} {
      dict lappend groups [list port [get_full_name $start]] $start
      continue
    }
    set common ""
    set at [get_full_name $start]
    while {$at ne ""} {
      if {[info exists on_path($at)]} {
        set common $at
        break
      }
      set at [expr {[info exists clock_parent($at)] ? $clock_parent($at) : ""}]
    }
    dict lappend groups [list clock $common] $start
  }
  return $groups
}

# Least bound that a group's paths can have, from the endpoint's worst
# slack. An input port's common point depends on its reference pin, and
# a path whose check leaves out the capture clock latency (a path delay)
# has no capture pin to start from, so each of its startpoints is timed.
proc group_floor {record key} {
  global change
  if {![dict get $record counted]} { return -Inf }
  set sink [dict get $record sink]
  set transition [dict get $record transition]
  lassign $key kind common
  set shared [dict get $record floor]
  if {$kind eq "clock"} {
    set shared [expr {$common eq "" ? 0.0 : $change($common,[transition_at $common $sink $transition])}]
  }
  expr {[dict get $record slack] - $change($sink,$transition) + $shared}
}

set refined 0
set searches 0
set changed 1
while {$changed && $decided && [llength $bound_errors] == 0} {
  set changed 0
  foreach point [array names endpoint_record] {
    set record $endpoint_record($point)
    if {[dict get $record covered] >= $worst_bound} { continue }
    if {![dict exists $record groups]} {
      incr refined
      dict set record groups [fanin_groups $record]
      if {[dict size [dict get $record groups]] > $bound_limit} {
        set decided 0
        lappend notes "[lindex $point 0] has more than $bound_limit startpoints to time one by one"
        break
      }
    }
    set remaining [dict create]
    set least Inf
    dict for {key starts} [dict get $record groups] {
      set floor [group_floor $record $key]
      if {$floor >= $worst_bound} {
        dict set remaining $key $starts
        set least [expr {min($least, $floor)}]
        continue
      }
      incr searches
      foreach end [find_timing_paths -path_delay $path_side -from $starts -to [dict get $record object] \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {[$end path_group_name] ne [lindex $point 1]} { continue }
        take $end 0 [expr {[lindex $key 0] eq "clock" ? [lindex $key 1] : "none"}]
      }
    }
    dict set record groups $remaining
    dict set record covered $least
    set endpoint_record($point) $record
    set changed 1
  }
}

if {[llength $bound_errors] > 0} {
  set decided 0
  lappend notes "[llength $bound_errors] paths not evaluated"
}
result [expr {[llength $bound_errors] == 0 && [llength $crpr_mismatch] == 0}] $bound_item/paths \
  "$evaluated paths evaluated, [llength $bound_errors] failed, [llength $crpr_mismatch] with another\
  common point than the timer's[expr {[llength $bound_errors] + [llength $crpr_mismatch] ? ": [join [lrange [concat $bound_errors $crpr_mismatch] 0 2] {; }]" : ""}]"
result $decided $bound_item/candidates \
  "worst bound [format %+.2f $worst_bound] ps; endpoints with slack under [format %+.1f $cut] ps (the worst bound\
  plus the largest gain): [llength $ends]; endpoints evaluated: [array size endpoint_record]; split by fan-in:\
  $refined, in $searches searches; paths: [array size candidate][expr {$decided ? "" : "; undecided: [join $notes {; }]"}]"

# Candidate paths, worst bound first, and the summary
set table [open $::env(CHECK_TABLE) a]
set rows {}
foreach key [array names candidate] {
  lappend rows [list [dict get $candidate($key) bound] $key]
}
foreach row [lsort -real -index 0 $rows] {
  set record $candidate([lindex $row 1])
  puts $table [join [list candidate $bound_check [format %.3f [dict get $record slack]] [format %.3f [dict get $record bound]] \
    [format %.3f [dict get $record delta]] [dict get $record group] [dict get $record start] [dict get $record end] \
    [expr {[dict get $record launch] eq "" ? "-" : [dict get $record launch]}] \
    [expr {[dict get $record sink] eq "" ? "-" : [dict get $record sink]}] \
    [expr {[dict get $record common] eq "" ? "-" : [dict get $record common]}] \
    [expr {[llength [dict get $record classes]] ? [join [dict get $record classes] ,] : "-"}]] \t]
}
puts $table [join [list bound $bound_check [format %.3f $one_factor_worst] [format %.3f $worst_bound] [format %.3f $reach] \
  [format %.3f $cut] [llength $ends] [array size endpoint_record] $refined $searches [array size candidate] $decided \
  [expr {$decided ? "-" : [join $notes {; }]}]] \t]
close $table
finish
