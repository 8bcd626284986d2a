# ----------------------------------------------------------------------
# scan_stitch.tcl    Decoder tile scan chains by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common scan.tcl]

# Two chains of equal length: the western half of the flops is chain 0
# and the eastern half chain 1. Each runs in a U from its scan_in pin on
# the south edge and back to its scan_out pin beside it.
set block [ord::get_db_block]
set band  [expr {round(1.08 * [$block getDbUnitsPerMicron])}]

set placed {}
foreach flop [scan_flops] {
  lappend placed [list [lindex [scan_center $flop] 0] $flop]
}
set placed [lsort -integer -index 0 $placed]
set half   [expr {[llength $placed] / 2}]

set west [lmap item [lrange $placed 0 [expr {$half - 1}]] { lindex $item 1 }]
set east [lmap item [lrange $placed $half end] { lindex $item 1 }]

scan_stitch_chain [scan_order_u $west $band] {scan_in[0]} {scan_out[0]}
scan_stitch_chain [scan_order_u $east $band] {scan_in[1]} {scan_out[1]}

foreach port {scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
  scan_port_buffer $port
}
