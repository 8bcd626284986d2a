# ----------------------------------------------------------------------
# clock_latency.tcl    Insertion from the clk and pclk pins, flat
# ----------------------------------------------------------------------

# One corner a session (CHECK_CORNER), with the functional constraints
# and without derate. Sinks are the edge-triggered registers of each
# clock, across the tiles, and for clk the SRAM clock pins too. Writes
# one row a clock to CHECK_LATENCY:
#   CLOCK CORNER SINKS EARLIEST LATEST SKEW LATENCY   (ps)
# LATENCY is the mean insertion.

set check_name clock_latency
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CHECK_CORNER)
if {![info exists ::env(CHECK_SDC)] || $::env(CHECK_SDC) eq ""} {
  result 0 clock_latency/$corner "no constraints given"
  finish
}
if {![info exists ::env(CHECK_LATENCY)] || $::env(CHECK_LATENCY) eq ""} {
  result 0 clock_latency/$corner "no output file given in CHECK_LATENCY"
  finish
}

unset_timing_derate

set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
set rows {}

foreach clock {clk pclk} {

  # Sinks
  set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
  if {$clock eq "clk"} {
    foreach sram $srams {
      foreach pin [get_pins -of_objects $sram -filter "is_clock"] {
        if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
      }
    }
  }

  set source_arrival [get_property [get_ports $clock] arrival_max_rise]
  if {$source_arrival eq ""} { set source_arrival 0.0 }

  # Rising edge at each sink
  set counted 0
  set tile_sinks 0
  set total 0.0
  set latest {}
  set earliest {}
  set unclocked {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set arrival [expr {$arrival - $source_arrival}]
    incr counted
    set total [expr {$total + $arrival}]
    if {[string match g_tile* [get_full_name $pin]]} { incr tile_sinks }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }

  if {$counted == 0} {
    result 0 clock_latency/$clock/$corner "no clock pin reached by $clock"
    continue
  }
  set complete [expr {$clock ne "clk" || $top ne "annex_sdd" || ($tile_sinks > 0 && [llength $srams] == 10)}]
  set mean [expr {$total / $counted}]
  result [expr {[llength $unclocked] == 0 && $complete}] clock_latency/$clock/$corner \
    [string trim [format "%d clock pins (%d in the tiles), insertion %.1f to %.1f ps, mean %.1f ps, %d without an arrival %s" \
       $counted $tile_sinks $earliest $latest $mean [llength $unclocked] [lrange $unclocked 0 2]]]
  lappend rows [format "%-8s %-6s %6d %11.1f %9.1f %9.1f %10.1f" \
    $clock $corner $counted $earliest $latest [expr {$latest - $earliest}] $mean]
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

if {$failed == 0} {
  set table [open $::env(CHECK_LATENCY) w]
  puts $table [join $rows "\n"]
  close $table
}

finish
