# ----------------------------------------------------------------------
# scan_swap.tcl    Decoder tile scan flop swap
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common scan.tcl]

# The tile has no synchronizer, so every flop joins a chain. A flop that
# the swap cannot take (a set or clear, a falling edge) stops the flow.
scan_swap_flops scan_en

set plain [scan_plain_flops]
if {[llength $plain] > 0} {
  utl::error FLW 705 "[llength $plain] flops have no scan twin, such as [[lindex $plain 0] getName]"
}
