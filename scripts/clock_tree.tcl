# ----------------------------------------------------------------------
# clock_tree.tcl    Core clock insertion and skew, flat
# ----------------------------------------------------------------------

# One corner a session (CHECK_CORNER), with the functional constraints.
# Insertion is taken from the clk pin to every register and SRAM clock
# pin of the core clock, across the tiles, without derate.

set check_name clock_tree
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CHECK_CORNER)
if {![info exists ::env(CHECK_SDC)] || $::env(CHECK_SDC) eq ""} {
  result 0 clock_tree/$corner "no constraints given"
  finish
}
set insertion_limit 595.0
set skew_limit      100.0

unset_timing_derate

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "is_clock"] {
    if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
  }
}

set source_arrival [get_property [get_ports clk] arrival_max_rise]
if {$source_arrival eq ""} { set source_arrival 0.0 }

# ----------------------------------------------------------------------
# Arrival of the rising edge at each sink
# ----------------------------------------------------------------------

set latest   {}
set earliest {}
set unclocked {}
set counted 0
set tile_sinks 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {$arrival - $source_arrival}]
  incr counted
  if {[string match g_tile* [get_full_name $pin]]} { incr tile_sinks }
  if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
}

if {$counted == 0} {
  result 0 clock_tree/sinks/$corner "no clock pin reached by clk"
  finish
}
set sram_pins [expr {2 * [llength $srams]}]
set complete [expr {$top ne "annex_sdd" || ($tile_sinks > 0 && [llength $srams] == 10)}]
result [expr {[llength $unclocked] == 0 && $complete}] clock_tree/sinks/$corner \
  "$counted clock pins, $tile_sinks in the tiles, $sram_pins of SRAMs, [llength $unclocked] without an arrival [lrange $unclocked 0 2]"

lassign $latest late late_pin
lassign $earliest early early_pin
result [expr {$late <= $insertion_limit}] clock_tree/insertion/$corner \
  [format "%.1f ps at %s, limit %.0f ps" $late $late_pin $insertion_limit]
result [expr {$late - $early <= $skew_limit}] clock_tree/skew/$corner \
  [format "%.1f ps, from %.1f ps at %s to %.1f ps at %s, limit %.0f ps" [expr {$late - $early}] $early $early_pin $late $late_pin $skew_limit]

finish
