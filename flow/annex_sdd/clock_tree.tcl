# ----------------------------------------------------------------------
# clock_tree.tcl    Core clock trunk in the row channel
# ----------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl

# One cell of the trunk, fixed where it is put, driving a net of its own.
# Nets take the prefix clknet_, because a netlist may not give a cell and
# a wire one name.
proc trunk_cell {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [find_master $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::clock_trunk_cells $inst
  return $net
}

# Clock wires are estimated as M5, on which most of the trees will run,
# not at the platform's mean, which is two and a half times as resistive.
set_wire_rc -clock -layer M5

set clock_net [[$block findBTerm clk] getNet]
set centre_y  $::layout(centre_y)
set ::clock_trunk_cells {}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# The SRAM clock pins come off the clock here and hang on the register
# side of the trunk once the trees are built. The tree builder would
# otherwise put them on a macro tree of their own, clocked well ahead of
# the flops.
set ::sram_clock_pins {}
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  $iterm disconnect
  if {[$master getName] eq "sdd_tile"} {
    lappend tile_pins $iterm
  } else {
    lappend ::sram_clock_pins $iterm
  }
}
if {[llength $tile_pins] != 8 || [llength $::sram_clock_pins] != 20} {
  error "clock tree: [llength $tile_pins] tile and [llength $::sram_clock_pins] SRAM clock pins, 8 and 20 expected"
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The trunk runs east from the clock pin along the middle of the row
# channel to a centre point between the outer tile columns. From there a
# tile spine and a register spine fan out with equal wire on each side.
set tile_x {}
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  lappend tile_x $x
}
set tile_x    [lsort -integer -unique $tile_x]
set centre_x  [expr {([lindex $tile_x 0] + [lindex $tile_x end]) / 2}]
set root_x    [expr {$::layout(west_width) + [at_um 1.0]}]

set trunk     [trunk_cell clk_trunk_root  BUFx16f_ASAP7_75t_L $root_x $centre_y $clock_net]
set trunk     [trunk_cell clk_trunk_middle BUFx16f_ASAP7_75t_L [expr {($root_x + $centre_x) / 2}] $centre_y $trunk]
set tile_spine     [trunk_cell clk_tile_spine     BUFx12f_ASAP7_75t_L $centre_x $centre_y $trunk]
set register_spine [trunk_cell clk_register_spine BUFx12f_ASAP7_75t_L $centre_x $centre_y $trunk]

# ----------------------------------------------------------------------
# Tile taps
# ----------------------------------------------------------------------

# Two tile columns share a branch point midway between them, and each
# column's tap stands between its north and south tile, whose clock pins
# both face the channel.
foreach {pair west_column east_column} [list west 0 1 east 2 3] {
  set west_x [lindex $tile_x $west_column]
  set east_x [lindex $tile_x $east_column]
  set branch [trunk_cell clk_tile_$pair BUFx12f_ASAP7_75t_L [expr {($west_x + $east_x) / 2}] $centre_y $tile_spine]
  foreach column [list $west_column $east_column] {
    set column_x [lindex $tile_x $column]
    set tap [trunk_cell clk_tile_column_$column BUFx12f_ASAP7_75t_L $column_x $centre_y $branch]
    foreach iterm $tile_pins {
      lassign [$iterm getAvgXY] found x y
      if {$x == $column_x} { $iterm connect $tap }
    }
  }
}

# ----------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------

# Registers west of the centre take the west tap, the rest the east tap.
# Both branches have the same two cells and about the same wire, so the
# input and output registers keep their balance at every corner. Each
# clock gate of the west region's wide registers takes a tap of its own,
# because the tree builder balances the trees behind them neither with
# each other nor with the rest.
set gates {}
set plain {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [lindex $::clock_trunk_cells 0]} continue
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend plain $iterm
  }
}

set west_x [expr {$::layout(west_width) + [at_um 28.0]}]
set east_x [expr {$::layout(east_x) - [at_um 18.0]}]
set west [trunk_cell clk_register_west_spine BUFx12f_ASAP7_75t_L [expr {($west_x + $centre_x) / 2}] $centre_y $register_spine]
set east [trunk_cell clk_register_east_spine BUFx12f_ASAP7_75t_L [expr {($east_x + $centre_x) / 2}] $centre_y $register_spine]
set ::clock_west [trunk_cell clk_west BUFx12f_ASAP7_75t_L $west_x $centre_y $west]
set ::clock_east [trunk_cell clk_east BUFx12f_ASAP7_75t_L $east_x $centre_y $east]

set ::clock_gates {}
set index 0
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $gates] {
  lassign [$iterm getAvgXY] found x y
  set tap [trunk_cell clk_gate_$index BUFx12f_ASAP7_75t_L $x $centre_y $west]
  $iterm connect $tap
  lappend ::clock_gates $tap
  incr index
}
foreach iterm $plain {
  lassign [$iterm getAvgXY] found x y
  if {$x < $centre_x} {
    $iterm connect $::clock_west
  } else {
    $iterm connect $::clock_east
  }
}

# ----------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------

global_connect
detailed_placement
foreach inst $::clock_trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Trees behind the taps
# ----------------------------------------------------------------------

# The tree builder works on the register taps, the clock gates behind
# them and the APB clock, and leaves the trunk and the feedthrough as
# built. Both register trees must come out alike, so they get the same
# limits.
set tree_nets [list [$::clock_west getName] [$::clock_east getName]]
foreach net $::clock_gates {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
# The APB clock's tree hangs on the tap of the pclk_s chain.
lappend tree_nets feed_pclk_s_local
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 730 "clock tree: trunk of [llength $::clock_trunk_cells] cells, trees on [join $tree_nets {, }]"
