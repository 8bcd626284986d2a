# ----------------------------------------------------------------------
# global_place.tcl    Decoder tile scan chains and spare cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
