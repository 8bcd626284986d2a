# ----------------------------------------------------------------------
# annex_sdd_synth.tcl    Top-level synthesis with gatesyn, tiles as macros
# ----------------------------------------------------------------------

# gatesyn tools/annex_sdd_synth.tcl SDC OUT_DIR TILE_LIB RTL_FILES..
#
# The tile's Liberty view stands for sdd_tile, so its RTL is left out of
# the file list. The SRAM view is read last because its time unit is ns.
lassign $argv sdc out_dir tile_lib
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# SS corner, LVT first as in the layout flow, then RVT. The top is mostly
# registers and long wires, so SLVT is left to the tiles.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $tile_lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $platform/setRC.tcl

# The reset synchronizers' first two stages need the flop with an
# asynchronous clear (DFFASRHQN), so unlike the tile it stays allowed.
# Every other flop is one that scan can swap for SDFH.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count 4

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top annex_sdd -ignore_assertions {*}$rtl_files
link_design annex_sdd

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/annex_sdd.v
write_reference -findings $out_dir/annex_sdd.ref.found $out_dir/annex_sdd.ref.v

report_results
report_cell_usage
report_checks -path_count 10 -digits 1
