# ----------------------------------------------------------------------
# macro_views.tcl    Liberty view of a routed level at one corner
# ----------------------------------------------------------------------

# One corner a session: with several corners loaded, every view would
# take the slow clock to output. Reads from the environment:
#   VIEW_TOP     design name, also the view's cell name
#   VIEW_CORNER  slow, typical or fast, which names the library
#   VIEW_LIBS    Liberty files of that corner, the tile's and SRAM's last
#   VIEW_DB      routed database, or VIEW_LEFS and VIEW_DEF
#   VIEW_SPEF    parasitics of that corner, or "placement" for an
#                estimate before routing
#   VIEW_SDC     constraints without driving cells on the inputs
#   VIEW_OUT     folder of the views

set top    $::env(VIEW_TOP)
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_OUT)
file mkdir $out

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(VIEW_DB)] && $::env(VIEW_DB) ne ""} {
  read_db $::env(VIEW_DB)
} else {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEW_DEF)
}

# The port budgets follow the mean clock arrival behind the tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} { set_propagated_clock $clock }
}
if {$::env(VIEW_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_SPEF)
}

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
