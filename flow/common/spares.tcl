# ----------------------------------------------------------------------
# spares.tcl    Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------

# Sourced after global placement. The level sets SPARE_PITCH (um) and
# SPARE_TARGETS, glob patterns of the macro masters whose input pins a
# change may have to reach besides the registers.

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]

# Cluster contents, in placement order: name, master
set spare_cells {
  inv0   INVx2_ASAP7_75t_R
  inv1   INVx2_ASAP7_75t_R
  inv2   INVx2_ASAP7_75t_R
  buf0   BUFx2_ASAP7_75t_R
  nand0  NAND2x1_ASAP7_75t_R
  nand1  NAND2x1_ASAP7_75t_R
  nor0   NOR2x1_ASAP7_75t_R
  nor1   NOR2x1_ASAP7_75t_R
  aoi0   AOI22x1_ASAP7_75t_R
  oai0   OAI22x1_ASAP7_75t_R
  ao0    AO22x1_ASAP7_75t_R
  xor0   XOR2x1_ASAP7_75t_R
  tiehi0 TIEHIx1_ASAP7_75t_R
  tielo0 TIELOx1_ASAP7_75t_R
  flop0  SDFHx1_ASAP7_75t_R
  flop1  SDFHx1_ASAP7_75t_R
}
set spare_clock_ports {clk pclk}

# ----------------------------------------------------------------------
# Blocked areas and targets
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::spare_core_box $core_box

# Macros with their row halo, and hard placement blockages
set halo_x [expr {round(1.08 * $unit)}]
set halo_y [expr {round(0.54 * $unit)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_blocked $blocked

# Hook scripts run inside a procedure, so the areas are handed on by name
proc spare_free {x y half_width half_height} {
  lassign $::spare_core_box core_left core_bottom core_right core_top
  if {$x - $half_width < $core_left || $x + $half_width > $core_right ||
      $y - $half_height < $core_bottom || $y + $half_height > $core_top} {
    return 0
  }
  foreach box $::spare_blocked {
    lassign $box left bottom right top
    if {$x + $half_width > $left && $x - $half_width < $right &&
        $y + $half_height > $bottom && $y - $half_height < $top} {
      return 0
    }
  }
  return 1
}

# Registers, and the input pins of the named macros
set targets {}
set clocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set wanted 0
    foreach pattern $::env(SPARE_TARGETS) {
      if {[string match $pattern [$master getName]]} { set wanted 1 }
    }
    if {!$wanted} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend targets [list $x $y pin] }
      }
    }
    continue
  }
  if {![regexp {^(SDF|DFF)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend targets [list $x $y register]

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $spare_clock_ports [$bterm getName]] >= 0} {
        lappend clocked [list $x $y $net]
      }
    }
  }
}
if {[llength $targets] == 0 || [llength $clocked] == 0} {
  utl::error FLW 801 "spares: [llength $targets] targets and [llength $clocked] clocked registers found"
}

# ----------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------

# One cluster for each lattice cell that holds a target, at the cell's
# centre, or at the free point nearest to it where a macro or blockage
# covers the centre.
lassign $core_box core_left core_bottom core_right core_top
set pitch   [expr {$::env(SPARE_PITCH) * $unit}]
set columns [expr {int(ceil(double($core_right - $core_left) / $pitch))}]
set rows    [expr {int(ceil(double($core_top - $core_bottom) / $pitch))}]
set step_x  [expr {double($core_right - $core_left) / $columns}]
set step_y  [expr {double($core_top - $core_bottom) / $rows}]

set occupied {}
foreach point $targets {
  lassign $point x y
  set column [expr {min($columns - 1, int(($x - $core_left) / $step_x))}]
  set row    [expr {min($rows - 1, int(($y - $core_bottom) / $step_y))}]
  dict lappend occupied "$row $column" $point
}

set half_width  [expr {round(2.0 * $unit)}]
set half_height [expr {round(0.6 * $unit)}]
set search_step [expr {round(0.54 * $unit)}]
set clusters {}
foreach cell [lsort -dictionary [dict keys $occupied]] {
  lassign $cell row column
  set centre_x [expr {round($core_left + ($column + 0.5) * $step_x)}]
  set centre_y [expr {round($core_bottom + ($row + 0.5) * $step_y)}]
  set reach    [expr {round(max($step_x, $step_y))}]

  # A blocked centre moves toward the cell's own targets
  if {![spare_free $centre_x $centre_y $half_width $half_height]} {
    set sum_x 0
    set sum_y 0
    set points [dict get $occupied $cell]
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {round(double($sum_x) / [llength $points])}]
    set centre_y [expr {round(double($sum_y) / [llength $points])}]
  }

  # Targets that global placement left over a macro are legalized into
  # the nearest channel, so a cell with no free point within one pitch
  # looks up to three pitches away.
  set best {}
  foreach range [list $reach [expr {3 * $reach}]] {
    set best_distance {}
    for {set dy -$range} {$dy <= $range} {incr dy $search_step} {
      for {set dx -$range} {$dx <= $range} {incr dx $search_step} {
        set distance [expr {abs($dx) + abs($dy)}]
        if {$best ne "" && $distance >= $best_distance} continue
        set x [expr {$centre_x + $dx}]
        set y [expr {$centre_y + $dy}]
        if {[spare_free $x $y $half_width $half_height]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::warn FLW 802 "spares: lattice cell $row $column has no free point within three pitches"
    continue
  }

  # Two cells whose targets meet at one free point share its cluster
  set shared 0
  foreach cluster $clusters {
    lassign $cluster other_row other_column x y
    if {abs($x - [lindex $best 0]) < 2 * $half_width && abs($y - [lindex $best 1]) < 4 * $half_height} {
      set shared 1
    }
  }
  if {$shared} continue
  lappend clusters [list $row $column {*}$best]
}

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

# Every input is tied low by the cluster's own tie cell, and outputs stay
# open. The gates and ties are kept from every repair. The flops stay
# free, because the tree builder stops on a clock sink that it may not
# touch, and each takes the port clock of the nearest register.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set row_height [expr {round(0.27 * $unit)}]
set count 0
foreach cluster $clusters {
  lassign $cluster row column x y
  set prefix spare_${row}_${column}

  set nearest {}
  set nearest_distance {}
  foreach register $clocked {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  [$tie findITerm L] connect $zero
  $tie setLocation [expr {$x - $half_width}] $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set offset [$tie_master getWidth]
  set line 0
  foreach {name master_name} $spare_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $nearest
        } else {
          $iterm connect $zero
        }
      }
    }
    if {$offset + [$master getWidth] > 2 * $half_width} {
      set offset 0
      incr line
    }
    $inst setLocation [expr {$x - $half_width + $offset}] [expr {$y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
    set offset [expr {$offset + [$master getWidth]}]
    incr count
  }
  $zero setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

# The farthest register and macro pin from their nearest cluster, along
# the routing grid
set farthest [dict create register 0 pin 0]
foreach point $targets {
  lassign $point target_x target_y kind
  set nearest {}
  foreach cluster $clusters {
    lassign $cluster row column x y
    set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  dict set farthest $kind [expr {max([dict get $farthest $kind], $nearest)}]
}
utl::info FLW 803 [format "spares: %d clusters of %d cells on a %d x %d lattice of %.2f x %.2f um, %d targets, farthest register %.2f um, farthest macro pin %.2f um" \
  [llength $clusters] [expr {$count / max(1, [llength $clusters])}] $columns $rows \
  [expr {$step_x / $unit}] [expr {$step_y / $unit}] [llength $targets] \
  [expr {[dict get $farthest register] / double($unit)}] [expr {[dict get $farthest pin] / double($unit)}]]
