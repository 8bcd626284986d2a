# ----------------------------------------------------------------------
# bus_repeaters.tcl    Stronger repeaters on the tile buses
# ----------------------------------------------------------------------

# The broadcast and collector lines run side by side over the tiles, and
# about 70% of their wire capacitance is coupling to the next bits. The
# repairs size their repeaters for slew with that capacitance grounded,
# and with every coupling counted twice a line of BUFx2 repeaters lost up
# to 250 ps at SS. The buffers of both buses up to BUFx4f are raised to
# BUFx6f and their inverters up to INVx2 to INVx3, and the collector's row
# OR gates to their x2 size. Delay cells are hold padding and stay as they
# are.
set ::broadcast_stronger {
  BUFx2_ASAP7_75t_L  BUFx6f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R  BUFx6f_ASAP7_75t_R
  BUFx3_ASAP7_75t_L  BUFx6f_ASAP7_75t_L
  BUFx3_ASAP7_75t_R  BUFx6f_ASAP7_75t_R
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  INVx1_ASAP7_75t_L  INVx3_ASAP7_75t_L
  INVx1_ASAP7_75t_R  INVx3_ASAP7_75t_R
  INVx2_ASAP7_75t_L  INVx3_ASAP7_75t_L
  INVx2_ASAP7_75t_R  INVx3_ASAP7_75t_R
}
set ::collector_stronger {
  BUFx2_ASAP7_75t_L  BUFx6f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R  BUFx6f_ASAP7_75t_R
  BUFx3_ASAP7_75t_L  BUFx6f_ASAP7_75t_L
  BUFx3_ASAP7_75t_R  BUFx6f_ASAP7_75t_R
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  INVx1_ASAP7_75t_L  INVx3_ASAP7_75t_L
  INVx1_ASAP7_75t_R  INVx3_ASAP7_75t_R
  INVx2_ASAP7_75t_L  INVx3_ASAP7_75t_L
  INVx2_ASAP7_75t_R  INVx3_ASAP7_75t_R
  OR3x1_ASAP7_75t_L  OR3x2_ASAP7_75t_L
  OR3x1_ASAP7_75t_R  OR3x2_ASAP7_75t_R
  OR4x1_ASAP7_75t_L  OR4x2_ASAP7_75t_L
  OR4x1_ASAP7_75t_R  OR4x2_ASAP7_75t_R
  OR5x1_ASAP7_75t_L  OR5x2_ASAP7_75t_L
  OR5x1_ASAP7_75t_R  OR5x2_ASAP7_75t_R
}

proc bus_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc bus_is_or {inst} {
  regexp {^OR[0-9]x} [[$inst getMaster] getName]
}

proc bus_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc bus_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Driving net of a line: up through every repeater to the net that a
# register, a gate or a port drives
proc bus_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![bus_is_repeater [$driver getInst]]} { break }
    set net [bus_input [$driver getInst]]
  }
  return $net
}

# Cells of a line, from its driving net down to the cells that are not
# repeaters, and on through OR gates where asked
proc bus_collect {net class through_or} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $::bus_nets [$current getName]]} { continue }
    dict set ::bus_nets [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![bus_is_repeater $inst] && !($through_or && [bus_is_or $inst])} { continue }
      dict set ::bus_cells [$inst getName] [list $inst $class]
      lappend queue [bus_output $inst]
    }
  }
}

# ----------------------------------------------------------------------
# Lines into and out of the tiles
# ----------------------------------------------------------------------

# Fills ::bus_nets and ::bus_cells with the lines of the eight tiles
proc bus_find_lines {} {
  set ::bus_nets [dict create]
  set ::bus_cells [dict create]
  set tile_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sdd_tile"} { continue }
    incr tile_count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set pin_name [[$iterm getMTerm] getName]
      if {[string match cw_* $pin_name]} {
        bus_collect [bus_root $net] broadcast 0
      } elseif {[string match res_* $pin_name]} {
        bus_collect $net collector 1
      }
    }
  }
  if {$tile_count != 8} {
    error "bus_repeaters: $tile_count tiles found, 8 expected"
  }
}

bus_find_lines

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

set swaps [dict create]
set kept 0
dict for {name entry} $::bus_cells {
  lassign $entry inst class
  set master [[$inst getMaster] getName]
  set sizes [set ::${class}_stronger]
  if {![dict exists $sizes $master]} { continue }
  if {[$inst isDoNotTouch]} {
    incr kept
    continue
  }
  dict lappend swaps [dict get $sizes $master] $name
}

set swapped 0
dict for {target names} $swaps {
  replace_cell [get_cells $names] $target
  incr swapped [llength $names]
}
utl::info FLW 750 "bus_repeaters: [dict size $::bus_cells] cells on [dict size $::bus_nets] bus nets, $swapped made stronger, $kept fixed"

detailed_placement
