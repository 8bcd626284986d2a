// ----------------------------------------------------------------------
// tile_miter.sv    Original and mutated tile side by side
// ----------------------------------------------------------------------

module tile_miter #(
  parameter integer MUTANT       = 13,
  parameter integer LOAD_SPACING = 4,
  parameter integer OUTPUTS      = 1,
  parameter integer LEMMAS       = 1
) (
  input         core_reset_next,
  input         load_next,
  input [511:0] llr_next,
  input [23:0]  cfg_next
);

  localparam integer LATENCY = 18;

  // Clock, one half period a step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Tile inputs, all driven from registers of the top on the rising edge
  reg         core_rst_n;
  reg         tile_rst_n;
  reg         load_request;
  reg [511:0] cw_llr;
  reg [23:0]  cw_cfg;

  always @(posedge clk) begin
    core_rst_n   <= !core_reset_next;
    tile_rst_n   <= core_rst_n;
    load_request <= load_next;
    cw_llr       <= llr_next;
    cw_cfg       <= cfg_next;
  end

  // Load spacing as the top asserts it: outside its core reset, no load
  // follows another within LOAD_SPACING - 1 cycles. The filter passes
  // exactly the sequences that keep this rule, so it needs no assumption.
  reg  [LOAD_SPACING-2:0] load_history;
  wire                    cw_load;

  assign cw_load = load_request && (!core_rst_n || load_history == 0);

  always @(posedge clk) begin
    load_history <= {load_history, cw_load};
  end

  // Tiles
  wire [146:0]  original_result;
  wire [146:0]  mutant_result;
  wire [1:0]    original_scan_out;
  wire [1:0]    mutant_scan_out;
  wire [18:0]   original_stage;
  wire [18:0]   mutant_stage;
  wire [127:0]  original_taken;
  wire [127:0]  mutant_taken;
  wire [9:0]    original_late_found;
  wire [9:0]    mutant_late_found;

  original_tile u_original (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .cw_llr   (cw_llr),
    .cw_load  (cw_load),
    .cw_cfg   (cw_cfg),
    .res_data (original_result),
    .scan_en  (1'b0),
    .scan_in  (2'b00),
    .scan_out (original_scan_out),
    .stage_valid (original_stage),
    .\u_lrp_search.u_taken.q (original_taken),
    .\u_lrp_search.g_late.g_extract[0].u_found.q (original_late_found)
  );

  mutant_tile u_mutant (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .cw_llr   (cw_llr),
    .cw_load  (cw_load),
    .cw_cfg   (cw_cfg),
    .res_data (mutant_result),
    .scan_en  (1'b0),
    .scan_in  (2'b00),
    .scan_out (mutant_scan_out),
    .stage_valid (mutant_stage),
    .\u_lrp_search.u_taken.q (mutant_taken),
    .\u_lrp_search.g_late.g_extract[0].u_found.q (mutant_late_found)
  );

  // Outputs agree
  always @* begin
    if (OUTPUTS) begin
      assert (original_result == mutant_result);
      assert (original_scan_out == mutant_scan_out);
    end
  end

  // ----------------------------------------------------------------------
  // Lemmas
  // ----------------------------------------------------------------------

  // Stage bits closer than the load spacing: a load inside the spacing
  // is only taken at the start of a core reset, so it can only stand in
  // bit 0, in the cycle before the tile reset clears every bit.
  reg     stage_spacing;
  integer first;
  integer second;

  always @* begin
    stage_spacing = 1'b1;
    for (first = 0; first < LOAD_SPACING - 1; first = first + 1) begin
      if (original_stage[first] && !load_history[first]) begin
        stage_spacing = 1'b0;
      end
    end
    for (first = 0; first <= LATENCY; first = first + 1) begin
      for (second = first + 1; second < first + LOAD_SPACING && second <= LATENCY; second = second + 1) begin
        if (original_stage[first] && original_stage[second] && (first != 0 || tile_rst_n)) begin
          stage_spacing = 1'b0;
        end
      end
    end
  end

  // Mutant 13 loads its late found register in the low half of the
  // cycle in which the original loads it at the end
  wire late_found_window = original_late_found == mutant_late_found || (!clk && original_stage[4]);

  // Mutant 105 gathers taken positions after the last early search
  // cycle, until the next load clears them
  wire taken_window = original_taken == mutant_taken || original_stage[3:0] == 0;

  always @* begin
    if (LEMMAS) begin
      assert (stage_spacing);
      if (MUTANT == 13) assert (late_found_window);
      if (MUTANT == 105) assert (taken_window);
    end
  end

endmodule
