// ----------------------------------------------------------------------
// sdd_tile.sv    Chase decoder tile, one codeword per four cycles
// ----------------------------------------------------------------------

module sdd_tile
  import sdd_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // Codeword in
  input logic [CW_BITS-1:0]  cw_llr,
  input logic                cw_load,
  input logic [CFG_BITS-1:0] cw_cfg,

  // Result out
  output logic [RESULT_BITS-1:0] res_data,

  // Scan
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  import sdd_tile_pkg::*;

  // ----------------------------------------------------------------------
  // Stage edges, counted from the edge that loads the input register
  // ----------------------------------------------------------------------

  localparam int DECODE_EDGE    = CODEWORD_CYCLES;
  localparam int SELECT_EDGE    = 2 * CODEWORD_CYCLES;
  localparam int METRIC_EDGE    = SELECT_EDGE + 1;
  localparam int BEST_EDGE      = SELECT_EDGE + 2;
  localparam int EXTRINSIC_EDGE = SELECT_EDGE + 3;
  localparam int PAYLOAD_EDGE   = 3 * CODEWORD_CYCLES;

  // Hold stages between the payload and the result register; the result
  // register must load after the payload stage (TILE_LATENCY > PAYLOAD_EDGE).
  localparam int PAYLOAD_HOLDS  = (TILE_LATENCY - PAYLOAD_EDGE - 1) / CODEWORD_CYCLES;

  // ----------------------------------------------------------------------
  // Valid pipeline
  // ----------------------------------------------------------------------

  // Bit n is set in the cycle after the edge that is n edges past the
  // input register load, so a register loaded at edge n uses bit n-1.
  logic [TILE_LATENCY:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[TILE_LATENCY-1:0], cw_load};
    end
  end

  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Input register, syndrome, bypass reliability, least-reliable search
  // ----------------------------------------------------------------------

  logic [CODE_BITS-1:0]               input_hard;
  logic [DATA_BITS-1:0]               input_data;
  logic [CODE_BITS*MAG_BITS-1:0]      input_magnitude;
  logic [CFG_BITS-1:0]                input_settings;
  logic [POSITION_BITS-1:0]           input_syndrome;
  logic                               input_parity;
  logic [SYMBOLS*REL_BITS-1:0]        input_bypass_reliability;
  logic [LRP_COUNT*POSITION_BITS-1:0] search_position;
  logic [LRP_COUNT*MAG_BITS-1:0]      search_level;
  logic [CODE_BITS*MAG_BITS-1:0]      decode_magnitude;

  sdd_tile_input u_input (
    .clk       (clk),
    .scan_en   (scan_en),
    .cw_load   (cw_load),
    .cw_llr    (cw_llr),
    .cw_cfg    (cw_cfg),
    .hard      (input_hard),
    .data_hard (input_data),
    .magnitude (input_magnitude),
    .settings  (input_settings)
  );

  sdd_syndrome u_syndrome (
    .hard     (input_hard),
    .syndrome (input_syndrome),
    .parity   (input_parity)
  );

  sdd_bypass_reliability u_bypass (
    .magnitude   (input_magnitude),
    .settings    (input_settings),
    .reliability (input_bypass_reliability)
  );

  sdd_lrp_search u_lrp_search (
    .clk            (clk),
    .scan_en        (scan_en),
    .cw_load        (cw_load),
    .cycle          (stage_valid[CODEWORD_CYCLES:0]),
    .magnitude      (input_magnitude),
    .held_magnitude (decode_magnitude),
    .position       (search_position),
    .level          (search_level)
  );

  // ----------------------------------------------------------------------
  // Decode stage: test-pattern error positions and lookups
  // ----------------------------------------------------------------------

  logic [DATA_BITS-1:0]                decode_data;
  logic [CFG_BITS-1:0]                 decode_settings;
  logic [POSITION_BITS-1:0]            decode_syndrome;
  logic                                decode_parity;
  logic [EARLY_LRPS*POSITION_BITS-1:0] decode_early_position;
  logic [EARLY_LRPS*MAG_BITS-1:0]      decode_early_level;
  logic [SYMBOLS*REL_BITS-1:0]         decode_bypass_reliability;
  logic [LRP_COUNT*POSITION_BITS-1:0]  decode_lrp_position;
  logic [LRP_COUNT*MAG_BITS-1:0]       decode_lrp_level;
  logic [CANDIDATES*POSITION_BITS-1:0] decode_error_position;
  logic [CANDIDATES-1:0]               decode_on_first_lrp;
  logic [CANDIDATES-1:1]               decode_on_first_error;
  logic [CANDIDATES*MAG_BITS-1:0]      decode_error_level;

  sdd_stage_register #(
    .WIDTH (DATA_BITS + CODE_BITS*MAG_BITS + CFG_BITS + POSITION_BITS + 1 + EARLY_LRPS*(POSITION_BITS + MAG_BITS) + SYMBOLS*REL_BITS)
  ) u_decode_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[DECODE_EDGE-1]),
    .d       ({input_data,
               input_magnitude,
               input_settings,
               input_syndrome,
               input_parity,
               search_position[EARLY_LRPS*POSITION_BITS-1:0],
               search_level[EARLY_LRPS*MAG_BITS-1:0],
               input_bypass_reliability}),
    .q       ({decode_data,
               decode_magnitude,
               decode_settings,
               decode_syndrome,
               decode_parity,
               decode_early_position,
               decode_early_level,
               decode_bypass_reliability})
  );

  // Late positions come straight from the search, held there
  if (LATE_LRPS > 0) begin : g_late
    assign decode_lrp_position = {search_position[LRP_COUNT*POSITION_BITS-1:EARLY_LRPS*POSITION_BITS], decode_early_position};
    assign decode_lrp_level    = {search_level[LRP_COUNT*MAG_BITS-1:EARLY_LRPS*MAG_BITS], decode_early_level};
  end
  else begin : g_early
    assign decode_lrp_position = decode_early_position;
    assign decode_lrp_level    = decode_early_level;
  end

  sdd_pattern_decoder u_pattern_decoder (
    .clk                (clk),
    .scan_en            (scan_en),
    .prepare            (stage_valid[DECODE_EDGE-1]),
    .phase              (stage_valid[DECODE_EDGE +: CODEWORD_CYCLES]),
    .early_syndrome     (input_syndrome),
    .early_parity       (input_parity),
    .early_lrp_position (search_position),
    .magnitude          (decode_magnitude),
    .syndrome           (decode_syndrome),
    .parity             (decode_parity),
    .lrp_position       (decode_lrp_position),
    .error_position     (decode_error_position),
    .on_first_lrp       (decode_on_first_lrp),
    .on_first_error     (decode_on_first_error),
    .error_level        (decode_error_level)
  );

  logic [SLOTS*SYMBOL_INDEX_BITS-1:0] decode_slot_symbol;
  logic [CANDIDATES-1:0]              decode_error_distinct;

  sdd_symbol_map u_symbol_map (
    .lrp_position   (decode_lrp_position),
    .error_position (decode_error_position),
    .on_first_lrp   (decode_on_first_lrp),
    .on_first_error (decode_on_first_error),
    .slot_symbol    (decode_slot_symbol),
    .error_distinct (decode_error_distinct)
  );

  // ----------------------------------------------------------------------
  // Select stage: metrics, best candidate, symbol coverage
  // ----------------------------------------------------------------------

  logic [DATA_BITS-1:0]                select_data;
  logic [CFG_BITS-1:0]                 select_settings;
  logic                                select_parity;
  logic [LRP_COUNT*POSITION_BITS-1:0]  select_lrp_position;
  logic [LRP_COUNT*MAG_BITS-1:0]       select_lrp_level;
  logic [SYMBOLS*REL_BITS-1:0]         select_bypass_reliability;
  logic [CANDIDATES*POSITION_BITS-1:0] select_error_position;
  logic [CANDIDATES-1:0]               select_on_first_lrp;
  logic [CANDIDATES-1:1]               select_on_first_error;
  logic [CANDIDATES*MAG_BITS-1:0]      select_error_level;
  logic [SLOTS*SYMBOL_INDEX_BITS-1:0]  select_slot_symbol;
  logic [CANDIDATES-1:0]               select_error_distinct;

  sdd_stage_register #(
    .WIDTH (DATA_BITS + CFG_BITS + 1 + LRP_COUNT*(POSITION_BITS + MAG_BITS) + SYMBOLS*REL_BITS
            + CANDIDATES*(POSITION_BITS + MAG_BITS + 3) - 1 + SLOTS*SYMBOL_INDEX_BITS)
  ) u_select_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[SELECT_EDGE-1]),
    .d       ({decode_data,
               decode_settings,
               decode_parity,
               decode_lrp_position,
               decode_lrp_level,
               decode_bypass_reliability,
               decode_error_position,
               decode_on_first_lrp,
               decode_on_first_error,
               decode_error_level,
               decode_slot_symbol,
               decode_error_distinct}),
    .q       ({select_data,
               select_settings,
               select_parity,
               select_lrp_position,
               select_lrp_level,
               select_bypass_reliability,
               select_error_position,
               select_on_first_lrp,
               select_on_first_error,
               select_error_level,
               select_slot_symbol,
               select_error_distinct})
  );

  logic [CANDIDATES*SUM_BITS-1:0]     metric;
  logic [CANDIDATE_BITS-1:0]          search_best;
  logic [THRESHOLDS*(SUM_BITS+1)-1:0] search_bound;
  logic                               search_failed;
  logic [SYMBOLS-1:0]                 search_covered;

  sdd_candidate_select u_candidate_select (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (stage_valid[METRIC_EDGE-1]),
    .parity       (select_parity),
    .settings     (select_settings),
    .lrp_level    (select_lrp_level),
    .on_first_lrp (select_on_first_lrp),
    .error_level  (select_error_level),
    .metric       (metric),
    .best         (search_best),
    .bound        (search_bound),
    .failed       (search_failed)
  );

  sdd_symbol_cover u_symbol_cover (
    .slot_symbol    (select_slot_symbol),
    .error_distinct (select_error_distinct),
    .covered        (search_covered)
  );

  logic [CANDIDATE_BITS-1:0]          best;
  logic [THRESHOLDS*(SUM_BITS+1)-1:0] bound;
  logic                               failed;
  logic [SYMBOLS-1:0]                 covered;

  sdd_stage_register #(
    .WIDTH (CANDIDATE_BITS + THRESHOLDS*(SUM_BITS+1) + 1 + SYMBOLS)
  ) u_best_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[BEST_EDGE-1]),
    .d       ({search_best, search_bound, search_failed, search_covered}),
    .q       ({best, bound, failed, covered})
  );

  // ----------------------------------------------------------------------
  // Extrinsic stage: competitor tests and decision flips
  // ----------------------------------------------------------------------

  logic [SLOTS*THRESHOLDS-1:0] tested_slot_reached;
  logic [LRP_COUNT-1:0]        tested_flip_lrp;
  logic [POSITION_BITS-1:0]    tested_flip_position;
  logic                        tested_flip_error;
  logic                        tested_corrected;
  logic [SLOTS*THRESHOLDS-1:0] slot_reached;
  logic [LRP_COUNT-1:0]        flip_lrp;
  logic [POSITION_BITS-1:0]    flip_position;
  logic                        flip_error;
  logic                        corrected;

  sdd_extrinsic u_extrinsic (
    .error_position (select_error_position),
    .metric         (metric),
    .on_first_lrp   (select_on_first_lrp),
    .on_first_error (select_on_first_error),
    .parity         (select_parity),
    .settings       (select_settings),
    .best           (best),
    .bound          (bound),
    .slot_reached   (tested_slot_reached),
    .flip_lrp       (tested_flip_lrp),
    .flip_position  (tested_flip_position),
    .flip_error     (tested_flip_error),
    .corrected      (tested_corrected)
  );

  sdd_stage_register #(
    .WIDTH (SLOTS*THRESHOLDS + LRP_COUNT + POSITION_BITS + 2)
  ) u_extrinsic_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[EXTRINSIC_EDGE-1]),
    .d       ({tested_slot_reached, tested_flip_lrp, tested_flip_position, tested_flip_error, tested_corrected}),
    .q       ({slot_reached, flip_lrp, flip_position, flip_error, corrected})
  );

  // ----------------------------------------------------------------------
  // Payload and result
  // ----------------------------------------------------------------------

  logic [SYMBOLS*REL_BITS-1:0] reliability;
  logic [PAYLOAD_BITS-1:0]     payload;
  logic [PAYLOAD_BITS-1:0]     payload_held [PAYLOAD_HOLDS+1];

  sdd_reliability u_reliability (
    .slot_symbol  (select_slot_symbol),
    .covered      (covered),
    .slot_reached (slot_reached),
    .settings     (select_settings),
    .reliability  (reliability)
  );

  sdd_tile_output u_output (
    .data_hard          (select_data),
    .settings           (select_settings),
    .bypass_reliability (select_bypass_reliability),
    .reliability        (reliability),
    .lrp_position       (select_lrp_position),
    .flip_lrp           (flip_lrp),
    .flip_position      (flip_position),
    .flip_error         (flip_error),
    .corrected          (corrected),
    .failed             (failed),
    .payload            (payload)
  );

  sdd_stage_register #(
    .WIDTH (PAYLOAD_BITS)
  ) u_payload_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[PAYLOAD_EDGE-1]),
    .d       (payload),
    .q       (payload_held[0])
  );

  // The payload waits here for the fixed tile latency
  for (genvar h = 1; h <= PAYLOAD_HOLDS; h++) begin : g_hold
    sdd_stage_register #(
      .WIDTH (PAYLOAD_BITS)
    ) u_hold_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (stage_valid[PAYLOAD_EDGE + CODEWORD_CYCLES*h - 1]),
      .d       (payload_held[h-1]),
      .q       (payload_held[h])
    );
  end

  // Result register: loaded with the result at its edge, cleared at the
  // next one, and cleared in reset, so res_data is zero without a result.
  logic result_load;
  logic result_enable;
  logic result_clk;

  assign result_load   = stage_valid[TILE_LATENCY-1] & rst_n;
  assign result_enable = result_load | stage_valid[TILE_LATENCY] | ~rst_n;

  sdd_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_load) begin
      res_data <= {payload_held[PAYLOAD_HOLDS][PAYLOAD_BITS-1 -: 2], 1'b1, payload_held[PAYLOAD_HOLDS][RES_VALID-1:0]};
    end
    else begin
      res_data <= '0;
    end
  end

endmodule
