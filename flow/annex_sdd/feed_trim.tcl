# ----------------------------------------------------------------------
# feed_trim.tcl    Delay cell flavours of the forward feedthroughs
# ----------------------------------------------------------------------

# Each forward chain takes the choice of delay cell flavours whose least
# lead behind pclk_s at FF and greatest lead at SS stand furthest inside
# FEED_LEAD_FAST (least) and FEED_LEAD_SLOW (greatest), in ps, from the
# delays that feed_measure.tcl timed on this layout. The flavours share a
# footprint, so the routed layout stays as it is (Annex-SDD
# specification, section 13).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

proc read_table {corner} {
  set table [dict create]
  set channel [open $::env(REPORTS_DIR)/6_final_feed_$corner.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "clock"} {
      dict set table clock [lrange $fields 1 2]
    } else {
      lassign $fields kind port choice early late
      dict set table $port $choice [list $early $late]
    }
  }
  close $channel
  return $table
}

set slow [read_table slow]
set fast [read_table fast]
lassign [dict get $slow clock] slow_clock_min slow_clock_max
lassign [dict get $fast clock] fast_clock_min fast_clock_max

set changed 0
set worst_fast 1e9
set worst_slow -1e9
dict for {port choices} $fast {
  if {$port eq "clock"} continue
  set best {}
  dict for {choice times} $choices {
    set least    [expr {[lindex $times 0] - $fast_clock_max}]
    set greatest [expr {[lindex [dict get $slow $port $choice] 1] - $slow_clock_min}]
    set margin [expr {min($least - $::env(FEED_LEAD_FAST), $::env(FEED_LEAD_SLOW) - $greatest)}]
    if {$best eq {} || $margin > [lindex $best 1]} {
      set best [list $choice $margin $least $greatest]
    }
  }
  lassign $best choice margin least greatest
  set worst_fast [expr {min($worst_fast, $least)}]
  set worst_slow [expr {max($worst_slow, $greatest)}]
  regsub -all {[^A-Za-z0-9]+} $port _ label
  set label [string trimright $label _]
  foreach stage {1 2 3} flavour $choice {
    set inst [$block findInst feed_${label}_delay_$stage]
    set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$flavour]
    if {[[$inst getMaster] getName] ne [$master getName]} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch 1
      incr changed
    }
  }
}
utl::info FLW 753 [format "feed trim: %d delay cells changed, least lead at fast %.1f ps, greatest at slow %.1f ps" \
  $changed $worst_fast $worst_slow]

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
