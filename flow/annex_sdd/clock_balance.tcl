# ----------------------------------------------------------------------
# clock_balance.tcl    Branch balance, SRAM clocks and repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl
source [file dirname [info script]]/tile_model.tcl

# Port budgets count from the mean clock arrival at the registers, which
# exists only behind the tree, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(ANNEX_SDD_SDC)
set_propagated_clock [get_clocks {clk pclk}]
estimate_parasitics -placement

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_clock_cell {inst} {
  regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]
}

# Register clock pins behind a net, through buffers and clock gates
proc register_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [clock_loads $current] {
      set inst [$iterm getInst]
      if {[is_clock_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------

# The SRAMs hang on the register side of the trunk through a tap of their
# own beside the east register tap, so that their 25 fF clock pins load
# no net of the register tree, and their branch is balanced with the
# others below. Each SRAM has a buffer in the row channel that both banks
# face.
set sram_x 0
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set sram_x [expr {$sram_x + $x / [llength $::sram_clock_pins]}]
}
set east_spine [$block findNet clknet_clk_register_east_spine]
set tap [odb::dbInst_create $block [find_master BUFx12f_ASAP7_75t_L] clk_srams]
$tap setLocation $sram_x $::layout(centre_y)
$tap setPlacementStatus PLACED
[$tap findITerm A] connect $east_spine
set ::clock_srams [odb::dbNet_create $block clknet_clk_srams]
$::clock_srams setSigType CLOCK
[$tap findITerm Y] connect $::clock_srams
lappend ::clock_trunk_cells $tap

set srams {}
foreach iterm $::sram_clock_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}
set sram_buffers {}
dict for {name pins} $srams {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  if {$pin_y > $::layout(centre_y)} {
    set y [expr {$::layout(channel_high) - 3 * $::layout(row)}]
  } else {
    set y [expr {$::layout(channel_low) + 2 * $::layout(row)}]
  }
  regsub -all {[^0-9]+} [regsub {^.*bank} $name {}] _ label
  set buffer [odb::dbInst_create $block [find_master BUFx12f_ASAP7_75t_L] clk_sram_[string trim $label _]]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $::clock_srams
  set net [odb::dbNet_create $block clknet_[$buffer getName]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
  lappend sram_buffers $buffer
}
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Branch balance at the slow corner
# ----------------------------------------------------------------------

# The tile flops see the tile pin's arrival plus the tile's own tree.
# Each register branch is brought up to the latest of the three by
# buffers ahead of its tap, where they delay every register alike.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdd_tile"} { lappend tile_pins [$inst findITerm clk] }
}

proc tile_latency {slew} {
  set lib $::env(SDD_TILE_LIB_SLOW)
  expr {([tile_clock_path $lib min $slew] + [tile_clock_path $lib max $slew]) / 2}
}

proc tile_mean {tile_pins} {
  set total 0.0
  foreach iterm $tile_pins {
    set pin [sta_pin $iterm]
    set total [expr {$total + [get_property $pin arrival_max_rise] + [tile_latency [get_property $pin slew_max_rise]]}]
  }
  return [expr {$total / [llength $tile_pins]}]
}

proc delay_branch {root} {
  set input [$root findITerm A]
  set net [$input getNet]
  lassign [$root getLocation] x y
  set name [$root getName]_delay_[incr ::delay_count]
  set inst [odb::dbInst_create [ord::get_db_block] [find_master BUFx4f_ASAP7_75t_L] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  $root setDoNotTouch 0
  $input disconnect
  set delayed [odb::dbNet_create [ord::get_db_block] clknet_$name]
  $delayed setSigType CLOCK
  [$inst findITerm Y] connect $delayed
  $input connect $delayed
  $root setDoNotTouch 1
  lappend ::clock_trunk_cells $inst
  return $inst
}

proc branch_means {tile_pins branches} {
  set means [dict create tile [tile_mean $tile_pins]]
  dict for {branch pins} $branches {
    dict set means $branch [mean_arrival $pins]
  }
  return $means
}

proc report_means {means} {
  set text {}
  dict for {branch mean} $means {
    lappend text [format "%s %.1f" $branch $mean]
  }
  utl::info FLW 731 "clock balance: [join $text {, }] ps"
}

set ::delay_count 0
set ::last_delay [dict create]
set roots [dict create tile [$block findInst clk_tile_spine]]
set branches {}
foreach net [concat $::clock_west $::clock_east $::clock_gates] {
  set root [[$net getFirstOutput] getInst]
  set branch [$root getName]
  dict set roots $branch $root
  dict set branches $branch [register_pins $net]
}
dict set roots clk_srams $tap
dict set branches clk_srams $::sram_clock_pins

# Whole buffers first, about 17 ps each at SS, up to the latest branch
set means  [branch_means $tile_pins $branches]
set target [tcl::mathfunc::max {*}[dict values $means]]
report_means $means
for {set round 0} {$round < 4} {incr round} {
  set added 0
  dict for {branch mean} $means {
    set count [expr {round(($target - $mean) / 17.5)}]
    for {set i 0} {$i < $count} {incr i} {
      dict set ::last_delay $branch [delay_branch [dict get $roots $branch]]
      incr added
    }
  }
  if {$added == 0} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set means [branch_means $tile_pins $branches]
  report_means $means
}

# Then the last buffer of each branch takes the size that comes nearest
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
           BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R HB1xp67_ASAP7_75t_L}
dict for {branch inst} $::last_delay {
  set best {}
  foreach size $sizes {
    $inst swapMaster [find_master $size]
    set gap [expr {abs($target - [dict get [branch_means $tile_pins $branches] $branch])}]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $size $gap]
    }
  }
  $inst swapMaster [find_master [lindex $best 0]]
}
detailed_placement
estimate_parasitics -placement
report_means [branch_means $tile_pins $branches]

foreach inst [concat $::clock_trunk_cells $sram_buffers] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Setup first, under the platform's cell bars. Hold then may take the
# kit's delay cells, which the platform bars as repeaters: two of them
# hold an input bit where four or five of the smallest buffers did.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) -verbose
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement

report_clock_skew -clock clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Clock routing rules
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/clock_rule.tcl
