# ----------------------------------------------------------------------
# scan_swap.tcl    Top-level scan flop swap
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common scan.tcl]

# First stages of the bit synchronizers stay plain flops and out of the
# chains. The reset synchronizers' first two stages have an asynchronous
# clear, which no scan flop offers, so the swap passes them by.
scan_swap_flops scan_en {*_sync.stage1$*}
