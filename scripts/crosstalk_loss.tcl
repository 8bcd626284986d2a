# ----------------------------------------------------------------------
# crosstalk_loss.tcl    Worst paths and clock tree levels for the loss split
# ----------------------------------------------------------------------

# Sourced by crosstalk.tcl once the net classes are known. A bound
# session reports the CHECK_LOSS_COUNT worst paths of CHECK_LOSS_CHECK,
# one for each endpoint. A nominal session gets CHECK_LOSS_SPEC and times
# each of those paths again through the same pins and transitions.

set loss_needed {CHECK_LOSS_CHECK CHECK_LOSS_PATHS CHECK_LOSS_NETS}
set loss_missing {}
foreach variable $loss_needed {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { lappend loss_missing "$variable not set" }
}
set loss_spec ""
if {[info exists ::env(CHECK_LOSS_SPEC)] && $::env(CHECK_LOSS_SPEC) ne ""} {
  set loss_spec $::env(CHECK_LOSS_SPEC)
  if {![file readable $loss_spec]} { lappend loss_missing $loss_spec }
} elseif {![info exists ::env(CHECK_LOSS_COUNT)] || ![string is integer -strict $::env(CHECK_LOSS_COUNT)]
          || $::env(CHECK_LOSS_COUNT) < 1} {
  lappend loss_missing "CHECK_LOSS_COUNT or CHECK_LOSS_SPEC"
}
if {[llength $loss_missing] == 0 && $::env(CHECK_LOSS_CHECK) ni {setup hold}} {
  lappend loss_missing "check $::env(CHECK_LOSS_CHECK), setup or hold expected"
}
if {[llength $loss_missing] > 0} {
  result 0 crosstalk/$label/loss/inputs "missing [join $loss_missing {, }]"
  return
}

set loss_delay [expr {$::env(CHECK_LOSS_CHECK) eq "setup" ? "max" : "min"}]
set loss_format [list -path_delay $loss_delay -format full_clock_expanded -fields {input_pins} -digits 4]

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

proc loss_object {kind name} {
  switch $kind {
    port     { return [get_ports $name] }
    pin      { return [get_pins $name] }
    instance { return [get_cells $name] }
  }
  error "unknown object kind $kind"
}

set paths [open $::env(CHECK_LOSS_PATHS) w]
set timed 0
set absent 0
if {$loss_spec eq ""} {
  sta::with_output_to_variable text {
    report_checks {*}$loss_format -group_path_count $::env(CHECK_LOSS_COUNT) -endpoint_path_count 1 -sort_by_slack
  }
  puts $paths $text
  set timed [regexp -all -line {^Startpoint: } $text]
} else {
  # One line a path: its number, the startpoint's kind and name, then
  # each pin's transition and name up to the endpoint
  set stream [open $loss_spec]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] < 5 || [lindex $fields 0] ne "path" || [llength $fields] % 2 != 0} {
      result 0 crosstalk/$label/loss/spec "unread line: [string range $line 0 80]"
      continue
    }
    set options [list -from [loss_object {*}[lrange $fields 2 3]]]
    set pins [lrange $fields 4 end]
    foreach {transition name} [lrange $pins 0 end-2] {
      set object [expr {[get_ports -quiet $name] ne "" ? [get_ports $name] : [get_pins $name]}]
      lappend options -${transition}_through $object
    }
    lassign [lrange $pins end-1 end] transition name
    set object [expr {[get_ports -quiet $name] ne "" ? [get_ports $name] : [get_pins $name]}]
    lappend options -${transition}_to $object
    sta::with_output_to_variable text { report_checks {*}$loss_format {*}$options }
    puts $paths "Path [lindex $fields 1]"
    puts $paths $text
    if {[regexp -line {^Startpoint: } $text]} { incr timed } else { incr absent }
  }
  close $stream
}
close $paths
result [expr {$timed > 0 && $absent == 0}] crosstalk/$label/loss/paths \
  "$timed paths reported[expr {$absent ? ", $absent of the given paths not found" : ""}]"

# ----------------------------------------------------------------------
# Nets of the reported pins and the clock tree levels
# ----------------------------------------------------------------------

set nets [open $::env(CHECK_LOSS_NETS) w]
set stream [open $::env(CHECK_LOSS_PATHS)]
set unknown {}
array set seen {}
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*-?[\d.]+\s+-?[\d.]+ [\^v] (\S+) \((.+)\)$} $line -> name cell]} { continue }
  if {[info exists seen($name)]} { continue }
  set seen($name) 1
  if {$cell in {in out}} {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  set net [expr {[llength $object] == 1 ? [get_nets -quiet -of_objects $object] : ""}]
  if {$net eq ""} {
    lappend unknown $name
    continue
  }
  puts $nets [join [list pin $name [get_full_name $net]] \t]
}
close $stream
result [expr {[llength $unknown] == 0}] crosstalk/$label/loss/pins \
  "[array size seen] pins, [llength $unknown] without a net[expr {[llength $unknown] ? ": [join [lrange $unknown 0 4] {, }]" : ""}]"

# Each driver of a clock tree with its depth in cells from the clock
# port, whether a clock gate lies ahead of it, whether it drives a
# register clock pin, and the nets it drives at every level it crosses
set drivers 0
foreach port $clock_ports {
  set root [port_pin $port]
  if {$root eq ""} { continue }
  set queue [list [list $root 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry driver depth gated
    set leaf 0
    set names [list [net_name $driver]]
    foreach load [loads_of $driver] {
      if {![get_property $load is_port]} { lappend names [net_name $load] }
      if {[get_property $load is_register_clock]} { set leaf 1 }
      if {[is_repeater $load]} {
        lappend queue [list [output_of [cell_of $load] *] [expr {$depth + 1}] $gated]
      } elseif {[get_property $load lib_pin_name] eq "CLK" && [regexp {^ICG} $cell_master([cell_of $load])]} {
        lappend queue [list [output_of [cell_of $load] GCLK] [expr {$depth + 1}] 1]
      }
    }
    set class [expr {[info exists class_of($driver)] ? $class_of($driver) : "-"}]
    puts $nets [join [list tree [get_full_name $driver] $class $depth $gated $leaf {*}[lsort -unique $names]] \t]
    incr drivers
  }
}
close $nets
result [expr {$drivers > 0}] crosstalk/$label/loss/tree "$drivers clock tree drivers from [join $clock_ports {, }]"
