// ----------------------------------------------------------------------
// annex_sdd_tb.f    Testbench files, after the design's own
// ----------------------------------------------------------------------
+incdir+tb
model/sdd_ref_pkg.sv
tb/sdd_apb_bus.sv
tb/sdd_tb_pkg.sv
tb/sdd_apb_neighbour.sv
tb/annex_sdd_tb.sv
