# ----------------------------------------------------------------------
# feedthrough.tcl    Matched APB feedthrough paths
# ----------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl

# Every feedthrough crosses the die from its north pin to its south twin
# and is rebuilt here as the same short chain of cells under its pins, the
# first cell near the pin and the rest in the row channel. Forward data take
# three more stages than pclk_s, which gives the clock its lead at every
# corner: three of the smallest delay cell, whose rise and fall match
# where the larger ones differ by up to 25%. They start as LVT, RVT, LVT,
# and the trim after routing (feed_trim.tcl) sets each chain's flavours
# from its delays on the routed layout. The chains are fixed and kept
# from repairs, so the router and the tree builder leave them as built.
set ::feed_delays {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L}
set ::feed_cells {
  input   BUFx4f_ASAP7_75t_L
  bus     BUFx6f_ASAP7_75t_L
  output  BUFx6f_ASAP7_75t_L
  clock   BUFx6f_ASAP7_75t_R
  tap     BUFx4f_ASAP7_75t_L
  invert  INVx2_ASAP7_75t_L
  gate    OR2x2_ASAP7_75t_L
}

proc feed_master {role} {
  set master [[ord::get_db] findMaster [dict get $::feed_cells $role]]
  if {$master eq "NULL"} {
    error "feedthrough: no cell [dict get $::feed_cells $role]"
  }
  return $master
}

proc feed_label {port_name} {
  regsub -all {[^A-Za-z0-9]+} $port_name _ label
  return [string trimright $label _]
}

proc pin_x {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

# Buffers and inverter pairs that the flow put on a net, and the pins and
# ports behind them. Each sink comes with its polarity, 1 behind an odd
# number of inverters; a port must not be inverted.
proc buffer_tree {net} {
  set buffers {}
  set sinks {}
  set ports {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current polarity]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        if {$polarity} {
          error "feedthrough: [$bterm getName] sits behind an odd number of inverters"
        }
        lappend ports $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet] [expr {$polarity ^ [is_inverter $inst]}]
      } else {
        lappend sinks [list $iterm $polarity]
      }
    }
  }
  return [list $buffers $sinks $ports]
}

proc strip_buffers {buffers sinks ports} {
  foreach sink $sinks { [lindex $sink 0] disconnect }
  foreach bterm $ports { $bterm disconnect }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::feed_nets $net
  return $net
}

proc new_cell {role name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [feed_master $role] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::feed_instances $inst
  return $inst
}

proc drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# ----------------------------------------------------------------------
# Rows of the channel
# ----------------------------------------------------------------------

# Stages stand north to south in the order that the signal takes, so
# every chain has the same wire: forward chains enter at the north side
# of the channel and leave at the south side, returns the other way.
set row   $::layout(row)
set north [expr {$::layout(channel_high) - 4 * $row}]
set south [expr {$::layout(channel_low) + 3 * $row}]
set middle [expr {($north + $south) / 2}]

# The first cell of a chain stands in the edge rows, as near its pin as
# they allow, so the port wire that the driver outside sees is short and
# the chain itself drives the long wire to the channel. Behind the port's
# driver that wire lost 21 ps of the paddr window with its coupling
# counted twice.
set core [$block getCoreArea]
set north_edge [expr {[$core yMax] - $row}]
set south_edge [$core yMin]
set ::feed_instances {}
set ::feed_nets {}

# ----------------------------------------------------------------------
# Forward paths and pclk_s
# ----------------------------------------------------------------------

set forward {pclk pclk_s presetn presetn_s apb_n_penable apb_s_penable apb_n_pwrite apb_s_pwrite}
for {set bit 1} {$bit < 8} {incr bit} {
  lappend forward "apb_n_psel\[$bit\]" "apb_s_psel\[[expr {$bit - 1}]\]"
}
foreach {bus width} {paddr 12 pwdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend forward "apb_n_$bus\[$bit\]" "apb_s_$bus\[$bit\]"
  }
}

foreach {north_name south_name} $forward {
  set label  [feed_label $south_name]
  set in     [$block findBTerm $north_name]
  set out    [$block findBTerm $south_name]
  set in_net [$in getNet]

  lassign [buffer_tree $in_net] buffers sinks ports
  if {$ports ne [list $out]} {
    error "feedthrough: $north_name reaches [llength $ports] output ports, $south_name alone expected"
  }
  strip_buffers $buffers $sinks $ports
  lappend ::feed_nets $in_net

  # Every chain, pclk_s included, drives its long wire from the larger
  # cell. With the smaller one the select and control chains, whose wire
  # is as long, were slow at SS and fast at FF, which the trim of the delay
  # cells could not bring inside the lead's range at both corners.
  set role bus
  set x [pin_x $north_name]
  set first [new_cell $role feed_${label}_in $x $north_edge]
  [$first findITerm A] connect $in_net
  set first_net [new_net feed_${label}_first]
  [$first findITerm Y] connect $first_net

  # pclk_s leaves straight from the first stage, data through the delay.
  # Its RVT output cell adds more at SS than at FF, which keeps the setup
  # margin of the forward window at SS without taking the lead at FF.
  if {$north_name eq "pclk"} {
    set last [new_cell clock feed_${label}_out $x $south]
  } else {
    set last [new_cell output feed_${label}_out $x $south]
  }
  if {$north_name eq "pclk"} {
    [$last findITerm A] connect $first_net
  } else {
    set net $first_net
    set stage 0
    foreach cell $::feed_delays {
      incr stage
      set delay [odb::dbInst_create $block [find_master $cell] feed_${label}_delay_$stage]
      $delay setLocation $x [expr {$middle + (2 - $stage) * $row}]
      $delay setPlacementStatus PLACED
      lappend ::feed_instances $delay
      [$delay findITerm A] connect $net
      set net [new_net feed_${label}_delayed_$stage]
      [$delay findITerm Y] connect $net
    }
    [$last findITerm A] connect $net
  }
  set out_net [new_net feed_${label}_south]
  [$last findITerm Y] connect $out_net
  drive_port $out $out_net

  # This copy's own loads hang on a tap, so each chain sees one more input
  if {[llength $sinks] > 0} {
    set tap [new_cell tap feed_${label}_tap [expr {$x + 4 * $::layout(site)}] $north]
    [$tap findITerm A] connect $first_net
    set tap_net [odb::dbNet_create $block feed_${label}_local]
    [$tap findITerm Y] connect $tap_net
    set inverted_net ""
    foreach sink $sinks {
      lassign $sink iterm polarity
      if {!$polarity} {
        $iterm connect $tap_net
        continue
      }
      if {$inverted_net eq ""} {
        set inverter [new_cell invert feed_${label}_invert [expr {$x + 8 * $::layout(site)}] $north]
        [$inverter findITerm A] connect $tap_net
        set inverted_net [odb::dbNet_create $block feed_${label}_local_inverted]
        [$inverter findITerm Y] connect $inverted_net
      }
      $iterm connect $inverted_net
    }
  }
}

# ----------------------------------------------------------------------
# Response paths
# ----------------------------------------------------------------------

set returns {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend returns "apb_s_prdata\[$bit\]" "apb_n_prdata\[$bit\]"
}
lappend returns apb_s_pready apb_n_pready apb_s_pslverr apb_n_pslverr

foreach {south_name north_name} $returns {
  set label  [feed_label $north_name]
  set in     [$block findBTerm $south_name]
  set out    [$block findBTerm $north_name]
  set in_net [$in getNet]

  lassign [buffer_tree $in_net] buffers sinks ports
  if {[llength $sinks] != 1 || [llength $ports] != 0 || [lindex $sinks 0 1]} {
    error "feedthrough: $south_name reaches [llength $sinks] gates and [llength $ports] ports, one OR gate expected"
  }
  set gate_pin [lindex $sinks 0 0]
  set gate [$gate_pin getInst]
  set gate_out [[$gate findITerm Y] getNet]
  strip_buffers $buffers $sinks $ports
  lappend ::feed_nets $in_net

  lassign [buffer_tree $gate_out] buffers sinks ports
  if {$ports ne [list $out] || [llength $sinks] != 0} {
    error "feedthrough: the OR gate of $south_name reaches more than $north_name"
  }
  strip_buffers $buffers $sinks $ports

  set x [pin_x $north_name]
  set first [new_cell input feed_${label}_in $x $south_edge]
  [$first findITerm A] connect $in_net
  set first_net [new_net feed_${label}_first]
  [$first findITerm Y] connect $first_net
  $gate_pin connect $first_net

  $gate swapMaster [feed_master gate]
  $gate setLocation $x $middle
  lappend ::feed_instances $gate
  lappend ::feed_nets $gate_out

  set last [new_cell output feed_${label}_out $x $north]
  [$last findITerm A] connect $gate_out
  set out_net [new_net feed_${label}_north]
  [$last findITerm Y] connect $out_net
  drive_port $out $out_net
}

# ----------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------

global_connect
detailed_placement
foreach inst $::feed_instances {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $::feed_nets {
  $net setDoNotTouch 1
}
utl::info FLW 720 "feedthrough: [llength $::feed_instances] cells"
