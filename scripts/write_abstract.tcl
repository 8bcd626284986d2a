# ----------------------------------------------------------------------
# write_abstract.tcl    LEF abstract of a layout database
# ----------------------------------------------------------------------

read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
