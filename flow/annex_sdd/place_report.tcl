# ----------------------------------------------------------------------
# place_report.tcl    Interface timing at the slow corner after placement
# ----------------------------------------------------------------------

# The calling hook names the report by report_stem.

estimate_parasitics -placement

set tiles [get_cells -hierarchical -filter "ref_name == sdd_tile"]
set tile_inputs  {}
set tile_outputs {}
foreach pin [get_pins -of_objects $tiles] {
  set pin_name [get_property $pin lib_pin_name]
  if {[string match cw_* $pin_name]} { lappend tile_inputs $pin }
  if {[string match res_data* $pin_name]} { lappend tile_outputs $pin }
}

set timing_file $::env(REPORTS_DIR)/${report_stem}_paths.rpt
puts "place report: interface timing in $timing_file"
set channel [open $timing_file w]
puts $channel "Slow corner, placement parasitics"
close $channel
foreach {title selection} [list \
    "Worst path"                              {} \
    "Broadcast, dispatch register to tiles"  [list -to $tile_inputs] \
    "Collector, tiles to row register"       [list -from $tile_outputs] \
    "West inputs"                             [list -from [all_inputs]] \
    "East outputs"                            [list -to [get_ports out_*]]] {
  set channel [open $timing_file a]
  puts $channel "\n$title"
  close $channel
  report_checks -corner slow -path_delay max -fields {fanout capacitance slew} {*}$selection >> $timing_file
}
report_tns -digits 1 >> $timing_file
report_wns -digits 1 >> $timing_file

