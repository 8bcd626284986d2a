# ----------------------------------------------------------------------
# synth.tcl    Synthesis of one level with gatesyn
# ----------------------------------------------------------------------

# gatesyn tools/synth.tcl TOP SDC OUT_DIR [-vt {RVT LVT SLVT}] [-threads 8]
#   [-margin PS] [-lib MACRO.lib] [-blackbox MODULE] RTL_FILES..
lassign $argv top sdc out_dir
set flavours    {RVT LVT SLVT}
set threads     8
set margin      0
set rtl_files   {}
set macro_libs  {}
set black_boxes {}
set words [lrange $argv 3 end]
while {[llength $words] > 0} {
  set words [lassign $words word]
  switch -- $word {
    -vt       { set words [lassign $words flavours] }
    -threads  { set words [lassign $words threads] }
    -margin   { set words [lassign $words margin] }
    -lib      { set words [lassign $words lib]; lappend macro_libs $lib }
    -blackbox { set words [lassign $words module]; lappend black_boxes $module }
    default   { lappend rtl_files $word }
  }
}
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# SS corner in the flavours asked for. Macros come last, since the first
# library gives the units and the SRAM's view counts in ns.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach vt $flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach lib $macro_libs {
  read_liberty $lib
}

set tag [dict create RVT R LVT L SLVT SL]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $tag $vt]_1x_220121a.lef
}
source $platform/setRC.tcl

# Cells kept out of the netlist. Scan swaps DFFHQN for SDFH after the
# floorplan, so flops without a scan twin (DFFHQx4, falling edge) and
# latches are barred. The flop with set and clear stays for reset
# synchronizers, which no chain takes. Clock gates stay where the RTL
# places them.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DHL* DLL*
}

# Tie cells in the first flavour, as the layout flow's
set first [dict get $tag [lindex $flavours 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first H] -low [list TIELOx1_ASAP7_75t_$first L] -per_port
set_thread_count $threads

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers keep their names and polarity so that the RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $black_boxes {
  read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# Setup margin on the core clock for synthesis alone. Without it the tool
# spends every spare picosecond on area, and placement wires and scan
# flops then eat the rest.
if {$margin > 0} {
  set_clock_uncertainty -setup [expr {30 + $margin}] [get_clocks clk]
}

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_reference -findings $out_dir/$top.ref.found $out_dir/$top.ref.v

report_results
report_cell_usage
report_checks -path_count 10 -digits 1
