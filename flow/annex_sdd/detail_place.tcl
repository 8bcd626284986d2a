# ----------------------------------------------------------------------
# detail_place.tcl    Feedthrough chains and checks after placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/feedthrough.tcl
source [file dirname [info script]]/place_check.tcl
