# ----------------------------------------------------------------------
# port_timing.tcl    Port checks and arcs of a routed level
# ----------------------------------------------------------------------

# One corner a session, on the flat netlist with its parasitics. The
# ports are timed as a timing view describes them: each clock ideal at
# its pin and propagated inside, inputs and clocks switching in
# CHECK_TRANSITION ps, outputs loaded with CHECK_LOAD fF, no port delay
# and no uncertainty. Writes CHECK_PORTS:
#   setup|hold PORT CLOCK EDGE PS    requirement at the pin (EDGE of data)
#   late|early PORT CLOCK EDGE PS    clock to output (EDGE of the output)
#   comb_late|comb_early PORT FROM EDGE PS

set check_name port_timing
source [file join [file dirname [info script]] flat_design.tcl]

set transition $::env(CHECK_TRANSITION)
set load       $::env(CHECK_LOAD)
set table [open $::env(CHECK_PORTS) w]
puts $table "# corner $::env(CHECK_CORNER), [file normalize $::env(CHECK_TOP_NETLIST)], parasitics $::env(CHECK_TOP_SPEF), transition $transition ps, load $load fF"

# ----------------------------------------------------------------------
# Clocks and port conditions
# ----------------------------------------------------------------------

set clocks {}
foreach {name period} {clk 941 pclk 10000} {
  if {[llength [get_ports -quiet $name]] == 1} {
    create_clock -name $name -period $period [get_ports $name]
    set_propagated_clock [get_clocks $name]
    lappend clocks $name
  }
}
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks pclk]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]] > 0} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

set_case_analysis 0 [get_ports scan_en]
set_input_transition $transition [all_inputs]
set_load $load [all_outputs]

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} { lappend data_inputs $port }
}
foreach clock $clocks {
  set_input_delay  0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# ----------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------

# Worst path end that is a register or gate, not an output port
proc worst_inside {ends property pick} {
  set found none
  foreach end $ends {
    if {[get_property [get_property $end endpoint] is_port]} continue
    set value [get_property $end $property]
    if {$found eq "none" || ($pick eq "max" && $value > $found) || ($pick eq "min" && $value < $found)} {
      set found $value
    }
  }
  return $found
}

set checks 0
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set setup [worst_inside [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1] slack min]
      set hold [worst_inside [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min \
        -group_path_count 1000 -endpoint_path_count 1] slack min]
      if {$setup ne "none"} {
        puts $table "setup\t$name\t$clock\t$edge\t[format %.2f [expr {$period - $setup}]]"
        incr checks
      }
      if {$hold ne "none"} {
        puts $table "hold\t$name\t$clock\t$edge\t[format %.2f [expr {-$hold}]]"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Clock to output and combinational arcs
# ----------------------------------------------------------------------

# A timer derates the delay arcs of a view but not its checks, so the
# checks above carry the derates of the constraints and the delays below
# are nominal.
unset_timing_derate

proc extreme {ends pick} {
  set found none
  foreach end $ends {
    set value [get_property $end arrival]
    if {$found eq "none" || ($pick eq "max" && $value > $found) || ($pick eq "min" && $value < $found)} {
      set found $value
    }
  }
  return $found
}

proc pin_to_pin {ends pick} {
  set found none
  foreach end $ends {
    set points [get_property $end points]
    set value [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$found eq "none" || ($pick eq "max" && $value > $found) || ($pick eq "min" && $value < $found)} {
      set found $value
    }
  }
  return $found
}

set arcs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock $clocks {
    set launch [all_registers -clock $clock -clock_pins]
    foreach edge {rise fall} {
      set late  [extreme [find_timing_paths -from $launch -${edge}_to $port -path_delay max -group_path_count 1] max]
      set early [extreme [find_timing_paths -from $launch -${edge}_to $port -path_delay min -group_path_count 1] min]
      if {$late ne "none"} {
        puts $table "late\t$name\t$clock\t$edge\t[format %.2f $late]"
        puts $table "early\t$name\t$clock\t$edge\t[format %.2f $early]"
        incr arcs
      }
    }
  }
  foreach source [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $source is_port] || [get_full_name $source] in $clocks} continue
    foreach edge {rise fall} {
      set late  [pin_to_pin [find_timing_paths -from $source -${edge}_to $port -path_delay max -unconstrained] max]
      set early [pin_to_pin [find_timing_paths -from $source -${edge}_to $port -path_delay min -unconstrained] min]
      if {$late ne "none"} {
        puts $table "comb_late\t$name\t[get_full_name $source]\t$edge\t[format %.2f $late]"
        puts $table "comb_early\t$name\t[get_full_name $source]\t$edge\t[format %.2f $early]"
        incr arcs
      }
    }
  }
}

# A forwarded clock leaves as the clock's own arrival at the pin.
foreach {port clock} {pclk_s pclk} {
  if {[llength [get_ports -quiet $port]] == 1 && $clock in $clocks} {
    foreach edge {rise fall} {
      foreach {kind pick} {comb_late max comb_early min} {
        set delay [expr {[get_property [get_ports $port] arrival_${pick}_$edge] - [get_property [get_ports $clock] arrival_${pick}_$edge]}]
        puts $table "$kind\t$port\t$clock\t$edge\t[format %.2f $delay]"
      }
    }
  }
}

close $table
result [expr {$checks > 0 && $arcs > 0}] port_timing/$::env(CHECK_CORNER) \
  "$checks input checks and $arcs output arcs written to $::env(CHECK_PORTS)"
finish
