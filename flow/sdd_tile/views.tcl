# ----------------------------------------------------------------------
# views.tcl    Decoder tile abstract and timing view of one corner
# ----------------------------------------------------------------------

# make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/sdd_tile/config.mk run
#   RUN_SCRIPT=flow/sdd_tile/views.tcl CORNERS=slow|typical|fast
#   [VIEW_STAGE=6_final] [VIEW_DIR=folder]
#
# One corner a session: with several loaded, each view gets the slow
# clock to output, which hides hold misses at the top.
set stage       [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set view_corner [lindex $::env(CORNERS) 0]
set views       [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$::env(WORK_HOME)/views"}]
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# Behind the tree the port budgets follow the mean clock arrival.
set routed [string match {[4-6]_*} $stage]
set ::clock_tree_built $routed
read_sdc $::env(TILE_VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$routed} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -scene $view_corner -library_name sdd_tile_$view_corner \
  $views/sdd_tile_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $views/sdd_tile.lef
