# ----------------------------------------------------------------------
# place_repair.tcl    Bus repeaters and report after placement repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/bus_repeaters.tcl
source [file dirname [info script]]/repair_report.tcl
