# ----------------------------------------------------------------------
# scan_stitch.tcl    Top-level scan chains by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set band  [expr {round(1.08 * [$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------

set apb_names {}
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_names [sta::sta_to_db_inst $cell] 1
}
set apb_flops  {}
set core_flops {}
foreach flop [scan_flops] {
  if {[dict exists $apb_names $flop]} {
    lappend apb_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# ----------------------------------------------------------------------
# APB chain
# ----------------------------------------------------------------------

scan_stitch_chain [scan_order_u $apb_flops $band] {scan_in[16]} {scan_out[16]}

# ----------------------------------------------------------------------
# Core chains
# ----------------------------------------------------------------------

# Chain 2t+c enters tile t at scan_in[c], leaves it at scan_out[c] and goes
# on through one sixteenth of the top's core flops. The shares are cut
# from west to east, and the chains of the tiles further east take the
# shares further east.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdd_tile" && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
    dict set tiles $number $inst
  }
}

set placed {}
foreach flop $core_flops {
  lappend placed [list [lindex [scan_center $flop] 0] $flop]
}
set placed [lsort -integer -index 0 $placed]
set total  [llength $placed]

for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $total / 16}]
  set last  [expr {($chain + 1) * $total / 16 - 1}]
  set share [lmap item [lrange $placed $first $last] { lindex $item 1 }]

  set tile [dict get $tiles [expr {$chain / 2}]]
  set tile_out [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set net [$tile_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_tile"]
    $tile_out connect $net
  }

  foreach flop [scan_order_u $share $band] {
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
  scan_connect_out "scan_out\[$chain\]" $net
  utl::info FLW 704 "scan chain $chain: tile [$tile getName], then [llength $share] flops"
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# The flow's port buffering passed over the scan ports, which were open,
# tied or under case analysis when it ran.
set scan_ports {scan_en}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach port $scan_ports {
  scan_port_buffer $port
}
