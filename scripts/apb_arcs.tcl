# ----------------------------------------------------------------------
# apb_arcs.tcl    APB feedthrough and port arcs of one copy
# ----------------------------------------------------------------------

# One corner a session. CHECK_APB_SDC names the functional constraints,
# read after the arcs are measured. Writes CHECK_ARCS, a table read by
# apb_feedthrough.py and apb_stack.py:
#   edge KIND FROM TO EDGE EARLY LATE  pin to pin from a rise or a fall
#   arc  KIND FROM TO EARLY LATE       both edges together, no derate
#   own  response PORT EARLY LATE      arrival from the pclk edge at the pin
#   own  input PORT SETUP HOLD         slack of the copy's own input paths
# Times are in ps, "none" where no path was found.

set check_name apb_arcs
source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(CHECK_APB_SDC)] || ![file readable $::env(CHECK_APB_SDC)]} {
  result 0 apb_arcs/inputs "no functional constraints in CHECK_APB_SDC"
  finish
}
set table [open $::env(CHECK_ARCS) w]
puts $table "# corner $::env(CHECK_CORNER), top [file normalize $::env(CHECK_TOP_NETLIST)], parasitics $::env(CHECK_TOP_SPEF)"

proc worst {ends property pick} {
  set found none
  foreach end $ends {
    set value [get_property $end $property]
    if {$found eq "none" || ($pick eq "max" && $value > $found) || ($pick eq "min" && $value < $found)} {
      set found $value
    }
  }
  return $found
}

proc ps_or_none {value} {
  expr {$value eq "none" ? "none" : [format %.2f $value]}
}

# ----------------------------------------------------------------------
# Feedthrough arcs, pin to pin
# ----------------------------------------------------------------------

# Measured before the constraints are read, so that no exception of
# theirs hides an arc, and with pclk as plain data. Ports are driven and
# loaded as the interface document gives.
create_clock -name measure -period 10000
set apb_inputs  [get_ports {pclk presetn apb_n_* apb_s_prdata* apb_s_pready apb_s_pslverr}]
set apb_outputs [get_ports {pclk_s presetn_s apb_s_psel* apb_s_penable apb_s_pwrite apb_s_paddr* apb_s_pwdata* apb_n_prdata* apb_n_pready apb_n_pslverr}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_load 4 $apb_outputs
set_case_analysis 0 [get_ports scan_en]
set_input_delay  0 -clock measure $apb_inputs
set_output_delay 0 -clock measure $apb_outputs

proc pin_to_pin {from to delay {edges {-from -to}}} {
  lassign $edges from_option to_option
  set found none
  foreach end [find_timing_paths $from_option [get_ports $from] $to_option [get_ports $to] -path_delay $delay -group_path_count 4] {
    set points [get_property $end points]
    set value [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$found eq "none" || ($delay eq "max" && $value > $found) || ($delay eq "min" && $value < $found)} {
      set found $value
    }
  }
  return $found
}

set pairs {}
foreach port [get_ports {apb_s_*}] {
  set name [get_full_name $port]
  if {[regexp {^apb_s_psel\[(\d+)\]$} $name -> bit]} {
    if {$bit < 7} { lappend pairs forward "apb_n_psel\[[expr {$bit + 1}]\]" $name }
  } elseif {[regexp {^apb_s_(prdata.*|pready|pslverr)$} $name -> field]} {
    lappend pairs return $name apb_n_$field
  } else {
    lappend pairs forward apb_n_[string range $name 6 end] $name
  }
}
lappend pairs reset presetn presetn_s

# Each edge of the input on its own, since the path that find_timing_paths
# keeps for a pair is chosen by its arrival with the driver's delay, and
# so can be the faster edge from pin to pin.
proc pick {values side} {
  set found none
  foreach value $values {
    if {$value eq "none"} { return none }
    if {$found eq "none" || ($side eq "min" && $value < $found) || ($side eq "max" && $value > $found)} {
      set found $value
    }
  }
  return $found
}

foreach {kind from to} $pairs {
  set earlies {}
  set lates {}
  foreach edge {rise fall} {
    set early [pin_to_pin $from $to min [list -${edge}_from -to]]
    set late  [pin_to_pin $from $to max [list -${edge}_from -to]]
    puts $table "edge\t$kind\t$from\t$to\t$edge\t[ps_or_none $early]\t[ps_or_none $late]"
    lappend earlies $early
    lappend lates $late
  }
  puts $table "arc\t$kind\t$from\t$to\t[ps_or_none [pick $earlies min]]\t[ps_or_none [pick $lates max]]"
}

# The rising edge of pclk alone clocks the copy below.
set early [pin_to_pin pclk pclk_s min {-rise_from -rise_to}]
set late  [pin_to_pin pclk pclk_s max {-rise_from -rise_to}]
puts $table "arc\tclock\tpclk\tpclk_s\t[ps_or_none $early]\t[ps_or_none $late]"

# ----------------------------------------------------------------------
# Own response and own inputs, under the functional constraints
# ----------------------------------------------------------------------

unset_input_delay  -clock measure $apb_inputs
unset_output_delay -clock measure $apb_outputs
delete_clock [get_clocks measure]
set ::clock_tree_built 1
read_sdc $::env(CHECK_APB_SDC)
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} { set_propagated_clock $clock }
}

foreach port [get_ports {apb_n_prdata* apb_n_pready apb_n_pslverr}] {
  set late  [worst [find_timing_paths -from [get_clocks pclk] -to $port -path_delay max -group_path_count 1] arrival max]
  set early [worst [find_timing_paths -from [get_clocks pclk] -to $port -path_delay min -group_path_count 1] arrival min]
  puts $table "own\tresponse\t[get_full_name $port]\t[ps_or_none $early]\t[ps_or_none $late]"
}

foreach port [get_ports {apb_n_psel* apb_n_penable apb_n_pwrite apb_n_paddr* apb_n_pwdata*}] {
  set setup [worst [find_timing_paths -from $port -to [get_clocks pclk] -path_delay max -group_path_count 1] slack min]
  set hold  [worst [find_timing_paths -from $port -to [get_clocks pclk] -path_delay min -group_path_count 1] slack min]
  puts $table "own\tinput\t[get_full_name $port]\t[ps_or_none $setup]\t[ps_or_none $hold]"
}

close $table
result 1 apb_arcs/$::env(CHECK_CORNER) "[expr {[llength $pairs] / 3 + 1}] arcs written to $::env(CHECK_ARCS)"
finish
