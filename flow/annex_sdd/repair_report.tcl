# ----------------------------------------------------------------------
# repair_report.tcl    Interface timing after placement repair
# ----------------------------------------------------------------------

set report_stem 3_6_place_repair_timing
source [file dirname [info script]]/place_report.tcl

write_def $::env(RESULTS_DIR)/3_6_place_repair_timing.def
