# ----------------------------------------------------------------------
# clock_reference.tcl    Reference clock arrivals of the port budgets
# ----------------------------------------------------------------------

# One mode and corner a session, read as the sign-off reads the top: the
# routed database with the tiles by their Liberty, the parasitics, and
# the committed constraints of the mode, which place each port delay at
# the register nearest the mean clock arrival. Writes CHECK_REFERENCE,
# one row a clock:
#   CLOCK MODE CORNER PIN EARLY LATE MEAN REGISTERS   (ps)
# EARLY and LATE are the derated arrivals of the rising edge at PIN, and
# MEAN is the mean arrival over the top's own registers.

set check_name clock_reference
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

set missing {}
foreach variable {CHECK_LIBS CHECK_DB CHECK_SPEF CHECK_SDC CHECK_MODE CHECK_CORNER CHECK_REFERENCE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing "$variable not set"
  }
}
if {[llength $missing] == 0} {
  foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file readable $file]} { lappend missing $file }
  }
}
if {[llength $missing] > 0} {
  result 0 $check_name/inputs "missing [join $missing {, }]"
  finish
}
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# ----------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------

# The port constraints keep the words of at_mean_arrival for clk in
# core and for pclk in apb.
set rows {}
foreach {clock variable} {clk core pclk apb} {
  if {![info exists ::$variable]} {
    result 0 $check_name/$clock/$mode/$corner "the constraints set no variable $variable"
    continue
  }
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {[lindex $words 1] ne $clock || $at < 0} {
    result 0 $check_name/$clock/$mode/$corner "no reference pin in '$words'"
    continue
  }
  set pin [lindex $words [expr {$at + 1}]]
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set mean  [mean_clock_arrival $clock]
  set count [dict size [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    result 0 $check_name/$clock/$mode/$corner "no arrival at $name"
    continue
  }
  lappend rows [format "%-5s %-6s %-3s %-60s %8.2f %8.2f %8.2f %6d" $clock $mode $corner $name $early $late $mean $count]
  result 1 $check_name/$clock/$mode/$corner \
    [format "reference %s, early %.2f ps, late %.2f ps, mean over %d registers %.2f ps" $name $early $late $count $mean]
}

if {$failed == 0} {
  set table [open $::env(CHECK_REFERENCE) w]
  puts $table [join $rows "\n"]
  close $table
}
finish
