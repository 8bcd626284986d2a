# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

# openroad -exit -no_init scripts/check_floorplan.tcl
#   env CHECK_LEVEL (sdd_tile | annex_sdd), CHECK_DEF, CHECK_LEFS (technology first),
#   CHECK_CONFIG (the level's flow config.mk)

set level  $::env(CHECK_LEVEL)
set config $::env(CHECK_CONFIG)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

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

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------
# Targets of the Annex-SDD specification, sections 10 and 11
# ----------------------------------------------------------------------

set site_width 54
set row_height 270
set utilization_target 52.0
set utilization_band   4.0
set channel_limit      [expr {10 * $dbu}]
set keepout_size       [expr {15 * $dbu}]
set apb_x_low          [expr {4 * $dbu}]
set apb_x_high         [expr {28 * $dbu}]

if {$level eq "sdd_tile"} {
  set top_layer   M5
  set chain_count 2
} elseif {$level eq "annex_sdd"} {
  set top_layer   M7
  set chain_count 17
} else {
  error "check_floorplan: unknown level $level"
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

set settings [read [open $config]]
foreach {variable expected} [list MAX_ROUTING_LAYER $top_layer MIN_ROUTING_LAYER M2] {
  if {[regexp -line "^\\s*export\\s+$variable\\s*\\??=\\s*(\\S+)" $settings -> value]} {
    result [expr {$value eq $expected}] settings/$variable "$value, target $expected"
  } else {
    result 0 settings/$variable "not set in $config"
  }
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set die_width  [$die dx]
set die_height [$die dy]
set whole [expr {$die_width % $site_width == 0 && $die_height % $row_height == 0}]
result $whole outline/grid "[um $die_width] x [um $die_height] um in whole sites and rows"

if {$level eq "annex_sdd"} {
  result [expr {2 * $die_width == 5 * $die_height}] outline/aspect \
    "[format %.4f [expr {double($die_width) / $die_height}]] : 1, target 2.5 : 1, long side east-west"
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$level eq "sdd_tile"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set ok [expr {abs($utilization - $utilization_target) <= $utilization_band}]
  result $ok utilization "[format %.1f $utilization]% of the core, target $utilization_target +- $utilization_band at placement"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_box {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return [lindex $boxes 0]
}

proc edge_of {box} {
  global die
  lassign $box x0 y0 x1 y1
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  return inside
}

# Each pattern with its edge; a port that matches none fails.
if {$level eq "sdd_tile"} {
  set sides {
    cw_*     west  M4
    res_*    east  M4
    clk      south *
    rst_n    south *
    scan_*   south *
  }
} else {
  set sides {
    clk      west  *
    rst_n    west  *
    in_*     west  *
    scan_*   west  *
    out_*    east  *
    pclk     north *
    presetn  north *
    apb_n_*  north *
    pclk_s   south *
    presetn_s south *
    apb_s_*  south *
  }
}

set wrong_side {}
set unmatched {}
set port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr port_count
  set found 0
  foreach {pattern side layer} $sides {
    if {[string match $pattern $name]} {
      set found 1
      set box [pin_box $name]
      if {$box eq "" || [edge_of $box] ne $side || ($layer ne "*" && [lindex $box 4] ne $layer)} {
        lappend wrong_side "$name ([expr {$box eq "" ? "unplaced" : "[edge_of $box] [lindex $box 4]"}])"
      }
      break
    }
  }
  if {!$found} {
    lappend unmatched $name
  }
}
result [expr {[llength $wrong_side] == 0 && [llength $unmatched] == 0}] pins/sides \
  "$port_count signal ports, [llength $wrong_side] on a wrong edge or layer [lrange $wrong_side 0 4], [llength $unmatched] without a rule [lrange $unmatched 0 4]"

if {$level eq "annex_sdd"} {
  # Output pins stay below the keep-out
  set high {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match out_* $name]} continue
    lassign [pin_box $name] x0 y0 x1 y1
    if {$y1 > [$die yMax] - $keepout_size} { lappend high $name }
  }
  result [expr {[llength $high] == 0}] pins/keepout "[llength $high] output pins inside the keep-out's rows [lrange $high 0 4]"

  # North APB pins within the feedthrough span, south twins at the same x
  set outside {}
  set unpaired {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(apb_s_|pclk_s$|presetn_s$)} $name]} continue
    if {[regexp {^apb_s_(.*)$} $name -> rest]} {
      set twin apb_n_$rest
    } else {
      set twin [string range $name 0 end-2]
    }
    set south [pin_box $name]
    set north [pin_box $twin]
    if {$north eq ""} {
      lappend unpaired "$name (no $twin)"
      continue
    }
    set south_x [expr {([lindex $south 0] + [lindex $south 2]) / 2}]
    set north_x [expr {([lindex $north 0] + [lindex $north 2]) / 2}]
    if {$south_x != $north_x} { lappend unpaired "$name [um $south_x] against [um $north_x]" }
    if {$north_x < $apb_x_low || $north_x > $apb_x_high} { lappend outside "$twin [um $north_x]" }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^apb_n_} $name]} continue
    lassign [pin_box $name] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {$x < $apb_x_low || $x > $apb_x_high} { lappend outside "$name [um $x]" }
  }
  result [expr {[llength $unpaired] == 0}] pins/twins "[llength $unpaired] south APB pins away from their north twin [lrange $unpaired 0 4]"
  result [expr {[llength $outside] == 0}] pins/apb_span "[llength $outside] APB pins outside x 4 to 28 um [lrange [lsort -unique $outside] 0 4]"
}

# ----------------------------------------------------------------------
# Macros and keep-out
# ----------------------------------------------------------------------

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc index_of {inst} {
  regexp {(\d+)\D*$} [$inst getName] -> index
  return $index
}

if {$level eq "annex_sdd"} {
  set tiles [instances_of sdd_tile]
  set srams [instances_of fakeregfile_128x64]
  result [expr {[llength $tiles] == 8}] macros/tiles "[llength $tiles] tiles, target 8"
  result [expr {[llength $srams] == 10}] macros/srams "[llength $srams] SRAMs, target 10"

  # Even tiles north R0, odd tiles south MX
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set misplaced {}
  set tile_east 0
  foreach tile $tiles {
    set box [$tile getBBox]
    set index [index_of $tile]
    set orient [$tile getOrient]
    set north [expr {[$box yMin] >= $centre_y}]
    if {$index % 2 == 0 && !($north && $orient eq "R0")} { lappend misplaced "[$tile getName] $orient" }
    if {$index % 2 == 1 && !(!$north && $orient eq "MX")} { lappend misplaced "[$tile getName] $orient" }
    set tile_east [expr {max($tile_east, [$box xMax])}]
  }
  result [expr {[llength $misplaced] == 0}] macros/tile_orientation "[llength $misplaced] tiles off their row or orientation $misplaced"

  # Channels between neighbouring tiles
  set widest 0
  foreach a $tiles {
    set box_a [$a getBBox]
    foreach b $tiles {
      if {$a eq $b} continue
      set box_b [$b getBBox]
      set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
      set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
      if {$overlap_y > 0 && [$box_b xMin] >= [$box_a xMax]} {
        set gap [expr {[$box_b xMin] - [$box_a xMax]}]
        set nearest 1
        foreach c $tiles {
          set box_c [$c getBBox]
          if {$c ne $a && $c ne $b && [$box_c xMin] >= [$box_a xMax] && [$box_c xMax] <= [$box_b xMin] && min([$box_a yMax], [$box_c yMax]) > max([$box_a yMin], [$box_c yMin])} { set nearest 0 }
        }
        if {$nearest} { set widest [expr {max($widest, $gap)}] }
      }
      if {$overlap_x > 0 && [$box_b yMin] >= [$box_a yMax]} {
        set widest [expr {max($widest, [$box_b yMin] - [$box_a yMax])}]
      }
    }
  }
  result [expr {$widest <= $channel_limit && [llength $tiles] > 1}] macros/channels "widest channel between tiles [um $widest] um, limit 10 um"

  # SRAMs east of the tiles, pins facing west (R0 or MX)
  set wrong {}
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getOrient] ni {R0 MX} || [$box xMin] < $tile_east} { lappend wrong "[$sram getName] [$sram getOrient] x [um [$box xMin]]" }
  }
  result [expr {[llength $wrong] == 0}] macros/srams_east "[llength $wrong] SRAMs not east of the tiles with pins west $wrong"

  # Nothing placed in the keep-out, blockages over it
  set keep_x [expr {[$die xMax] - $keepout_size}]
  set keep_y [expr {[$die yMax] - $keepout_size}]
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keep_x && [$box yMax] > $keep_y} { lappend intruders [$inst getName] }
  }
  result [expr {[llength $intruders] == 0}] keepout/cells "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"

  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x && [$box yMin] <= $keep_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set covered 1 }
  }
  result $covered keepout/placement_blockage "placement blockage over the north-east 15 x 15 um"

  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x && [$box yMin] <= $keep_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $layers} { lappend missing $layer }
  }
  result [expr {[llength $missing] == 0}] keepout/routing_blockage "routing obstructions on [lsort -unique $layers], missing [expr {$missing eq "" ? "none" : $missing}]"
}

# ----------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------

set high_supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} continue
      set number [$layer getRoutingLevel]
      if {$level eq "sdd_tile" && $number > 5} { lappend high_supply [$layer getName] }
    }
  }
}
if {$level eq "sdd_tile"} {
  result [expr {[llength $high_supply] == 0}] layers/supply "supply shapes above M5: [lsort -unique $high_supply]"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# The next chain element seen from a net: the scan_out port, a scan flop's
# SI or a tile's scan_in, looked for breadth first through buffers and
# inverters (repair buffers long scan wires, and a QN also feeds logic).
proc chain_step {start_net port} {
  set queue [list $start_net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return [list end {}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {$master eq "sdd_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        return [list tile [output_net $inst "scan_out\[$bit\]"]]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [output_net $inst Y]
      }
    }
    if {[dict size $seen] > 5000} break
  }
  return {}
}

# Each chain from scan_in[c] to scan_out[c], QN to SI, and through a
# tile from its scan_in[c] to its scan_out[c]
set chained [dict create]
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port  "scan_out\[$chain\]"
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$block findBTerm $port] eq "NULL"} {
    lappend broken "$chain: no port"
    continue
  }
  set net [$start getNet]
  set length 0
  set reached 0
  while {$net ne "NULL" && $length < 100000} {
    lassign [chain_step $net $port] kind item
    if {$kind eq "end"} {
      set reached 1
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $chained [$item getName]]} break
      dict set chained [$item getName] $chain
      incr length
      set net [output_net $item QN]
    } elseif {$kind eq "tile"} {
      set net $item
    } else {
      break
    }
  }
  if {!$reached} { lappend broken "$chain: stops after $length flops" }
  set lengths($chain) $length
}
set lengths_text {}
foreach chain [lsort -integer [array names lengths]] { lappend lengths_text $lengths($chain) }
result [expr {[llength $broken] == 0}] scan/chains "$chain_count chains of $lengths_text flops, broken: [expr {$broken eq "" ? "none" : $broken}]"

set loose {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Spare flops stay off the chains until a change uses them
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* $master] && ![dict exists $chained [$inst getName]]} { lappend loose [$inst getName] }
  # First stages of synchronizers stay out of the chains
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master] && ![string match *_sync.stage1* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $loose] == 0}] scan/all_flops "[llength $loose] scan flops on no chain [lrange $loose 0 4]"
result [expr {[llength $plain] == 0}] scan/swapped "[llength $plain] plain flops left [lrange $plain 0 4]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
