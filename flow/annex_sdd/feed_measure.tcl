# ----------------------------------------------------------------------
# feed_measure.tcl    Forward feedthrough delays for each delay cell flavour
# ----------------------------------------------------------------------

# One corner a session, from the routed layout and its extraction. Each
# forward chain is timed with every choice of threshold voltage for its
# three delay cells, which share one footprint, so that the trim can pick
# a choice without another route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ANNEX_SDD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [get_clocks {clk pclk}]
read_spef $::env(RESULTS_DIR)/6_final.spef
unset_timing_derate

set corner [lindex $::env(CORNERS) 0]

set choices {{L L L} {L L R} {L R R} {R R R}}

proc edge_arrival {port kind} {
  set path [lindex [find_timing_paths -from [get_ports {apb_n_* presetn}] -to $port -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} { utl::error FLW 751 "feed measure: no path to [get_full_name $port]" }
  return [get_property $path arrival]
}

set out [open $::env(REPORTS_DIR)/6_final_feed_$corner.tsv w]
puts $out [join [list clock [get_property [get_ports pclk_s] arrival_min_rise] [get_property [get_ports pclk_s] arrival_max_rise]] \t]

foreach port [get_ports {apb_s_psel[0] apb_s_psel[1] apb_s_psel[2] apb_s_psel[3] apb_s_psel[4] apb_s_psel[5] apb_s_psel[6] apb_s_penable apb_s_pwrite apb_s_paddr* apb_s_pwdata*}] {
  regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _ label
  set label [string trimright $label _]
  set cells {}
  foreach stage {1 2 3} {
    set cell [get_cells -quiet feed_${label}_delay_$stage]
    if {[llength $cell] != 1} { utl::error FLW 752 "feed measure: no delay cell $stage on $label" }
    [[ord::get_db_block] findInst [get_full_name $cell]] setDoNotTouch 0
    lappend cells $cell
  }
  set original [lmap cell $cells { get_property $cell ref_name }]
  foreach choice $choices {
    foreach cell $cells flavour $choice {
      replace_cell $cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_$flavour] 0]
    }
    puts $out [join [list chain [get_full_name $port] $choice [edge_arrival $port min] [edge_arrival $port max]] \t]
  }
  foreach cell $cells master $original {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
}
close $out
