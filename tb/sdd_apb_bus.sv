// ----------------------------------------------------------------------
// sdd_apb_bus.sv    APB signals of the north port
// ----------------------------------------------------------------------

interface sdd_apb_bus (
  input logic pclk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [7:0]  psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Response of the copy below, and whether it drives its idle outputs
  logic [31:0] south_prdata;
  logic        south_pslverr;
  logic        south_noise;

  // The access in progress selects this copy
  logic        own;

endinterface
