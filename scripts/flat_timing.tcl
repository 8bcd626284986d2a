# ----------------------------------------------------------------------
# flat_timing.tcl    Setup and hold across the hierarchy, flat
# ----------------------------------------------------------------------

# One corner and one mode a session: CHECK_CORNER and CHECK_MODE name
# them, the rest is read by flat_design.tcl.

set check_name flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

set label $::env(CHECK_MODE)/$::env(CHECK_CORNER)
if {![info exists ::env(CHECK_SDC)] || $::env(CHECK_SDC) eq ""} {
  result 0 flat_timing/$label "no constraints given"
  finish
}

# Worst path of each group, late and early
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    result 0 flat_timing/$check/$label "no constrained path"
    continue
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  set slack [get_property $worst slack]
  set start_clock [get_property $worst startpoint_clock]
  set end_clock [get_property $worst endpoint_clock]
  result [expr {$slack >= 0}] flat_timing/$check/$label \
    [format "worst slack %.1f ps of %d groups, %s (%s) to %s (%s)" $slack [llength $ends] \
      [get_full_name [get_property $worst startpoint]] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
      [get_full_name [get_property $worst endpoint]] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
}

finish
