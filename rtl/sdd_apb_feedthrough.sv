// ----------------------------------------------------------------------
// sdd_apb_feedthrough.sv    APB feedthrough to the copy below
// ----------------------------------------------------------------------

module sdd_apb_feedthrough (
  // North side
  input  logic        pclk,
  input  logic        presetn,
  input  logic [7:1]  north_psel,
  input  logic        north_penable,
  input  logic        north_pwrite,
  input  logic [11:0] north_paddr,
  input  logic [31:0] north_pwdata,
  output logic [31:0] north_prdata,
  output logic        north_pready,
  output logic        north_pslverr,

  // South side
  output logic        pclk_south,
  output logic        presetn_south,
  output logic [7:0]  south_psel,
  output logic        south_penable,
  output logic        south_pwrite,
  output logic [11:0] south_paddr,
  output logic [31:0] south_pwdata,
  input  logic [31:0] south_prdata,
  input  logic        south_pready,
  input  logic        south_pslverr,

  // Own response
  input  logic [31:0] own_prdata,
  input  logic        own_pready,
  input  logic        own_pslverr
);

  // Forward, select shifted by one copy
  assign pclk_south    = pclk;
  assign presetn_south = presetn;
  assign south_psel    = {1'b0, north_psel[7:1]};
  assign south_penable = north_penable;
  assign south_pwrite  = north_pwrite;
  assign south_paddr   = north_paddr;
  assign south_pwdata  = north_pwdata;

  // Response
  assign north_prdata  = south_prdata | own_prdata;
  assign north_pready  = south_pready | own_pready;
  assign north_pslverr = south_pslverr | own_pslverr;

endmodule
