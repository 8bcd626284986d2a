# ----------------------------------------------------------------------
# floorplan.tcl    Decoder tile settings after the floorplan
# ----------------------------------------------------------------------

source $::env(TOOL_HOOKS)/floorplan.tcl

source [file join [file dirname [info script]] scan_swap.tcl]
