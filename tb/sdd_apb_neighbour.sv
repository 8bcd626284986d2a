// ----------------------------------------------------------------------
// sdd_apb_neighbour.sv    APB responder standing for the copies below
// ----------------------------------------------------------------------

module sdd_apb_neighbour (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [7:0]  psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Drive prdata and pslverr while idle, to check the OR at the north port
  input  logic        noise
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] storage [8][16];
  logic        busy;
  int          waits;
  int          copy;
  logic [31:0] noise_state;

  // Read value of copy c (0 is the copy right below) at an address
  function automatic logic [31:0] pattern(int c, logic [11:0] address);
    return {4'hA, 1'b0, 3'(c), 12'h000, address};
  endfunction

  function automatic int selected(logic [7:0] select);
    for (int c = 0; c < 8; c++) if (select[c]) return c;
    return -1;
  endfunction

  initial begin
    foreach (storage[c, a]) storage[c][a] = pattern(c, 12'(4 * a));
    busy        = 1'b0;
    waits       = 0;
    copy        = 0;
    noise_state = 32'h1234_5678;
    prdata      = '0;
    pready      = 1'b0;
    pslverr     = 1'b0;
  end

  // Responder with paddr[3:2] wait states, and PSLVERR above 0x800
  always @(posedge pclk) begin
    noise_state = {noise_state[30:0], noise_state[31] ^ noise_state[21] ^ noise_state[1] ^ noise_state[0]};
    if (!presetn) begin
      busy    <= 1'b0;
      prdata  <= '0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (pready) begin
      busy    <= 1'b0;
      pready  <= 1'b0;
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (busy && waits > 0) begin
      waits <= waits - 1;
    end else if (busy) begin
      pready  <= 1'b1;
      pslverr <= paddr[11];
      if (pwrite && !paddr[11]) begin
        storage[copy][paddr[5:2]] = pwdata;
        prdata <= '0;
      end else if (!pwrite && !paddr[11]) begin
        prdata <= storage[copy][paddr[5:2]];
      end else begin
        prdata <= '0;
      end
    end else if (selected(psel) >= 0) begin
      busy    <= 1'b1;
      copy    <= selected(psel);
      waits   <= int'(paddr[3:2]);
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (noise) begin
      prdata  <= noise_state;
      pslverr <= noise_state[7] & noise_state[3];
    end else begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end
  end

endmodule
