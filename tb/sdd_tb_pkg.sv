// ----------------------------------------------------------------------
// sdd_tb_pkg.sv    Testbench classes of the Annex-SDD macro
// ----------------------------------------------------------------------

package sdd_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import sdd_ref_pkg::*;

  `include "sdd_tb_state.svh"
  `include "sdd_apb_master.svh"

endpackage
