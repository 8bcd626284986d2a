# ----------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching on the database
# ----------------------------------------------------------------------

# Hook scripts are sourced inside a procedure, so these procedures reach
# the database themselves and share nothing through variables.

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Replaces every DFFHQN by the SDFH of the same drive and threshold, with
# SE on the enable net. SI stays open until the chains are stitched. The
# cells differ in pins, so each flop is rebuilt under its own name.
proc scan_swap_flops {enable_net {skip_patterns {}}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_net]
  if {$enable eq "NULL"} {
    utl::error FLW 701 "scan_swap_flops: no net $enable_net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  utl::info FLW 702 "scan_swap_flops: $swapped flops swapped, [llength [scan_plain_flops]] plain flops left"
  return $swapped
}

proc scan_plain_flops {} {
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { lappend plain $inst }
  }
  return $plain
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops along a U: north through the western half of the group in
# serpentine bands, then south through the eastern half. The chain so
# starts and ends at the group's south side.
proc scan_order_u {flops band} {
  set placed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    lappend placed [list $x $y $flop]
  }
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lrange $placed 0 [expr {$half - 1}]]
  set east [lrange $placed $half end]

  set order {}
  foreach strip [list $west $east] direction {up down} {
    set rows {}
    foreach item $strip {
      lassign $item x y flop
      dict lappend rows [expr {$y / $band}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      foreach item $row { lappend order [lindex $item 2] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# The chain's last QN takes over the output port from the tie cell that
# held it low.
proc scan_connect_out {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set tie_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
}

# A buffer between the port and the logic, placed at the pin. The flow's
# port buffering passes over ports under case analysis and ports that
# were open or tied when it ran, which the scan ports were.
proc scan_port_buffer {port_name {cell BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net   [$bterm getNet]
  regsub -all {[^A-Za-z0-9]+} $port_name _ label
  set label [string trimright $label _]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "port_buffer_$label"]
  set inner  [odb::dbNet_create $block "${label}_port"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }

  set pin  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Links the flops from the input port to the output port, QN to SI. A
# flop whose output nothing reads gets a net of its own.
proc scan_stitch_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]_qn"]
      $qn connect $net
    }
  }
  scan_connect_out $out_port $net
  utl::info FLW 703 "scan chain $in_port to $out_port: [llength $flops] flops"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}
