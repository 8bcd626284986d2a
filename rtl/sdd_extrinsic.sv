// ----------------------------------------------------------------------
// sdd_extrinsic.sv    Competitor tests at the event positions, decision flips
// ----------------------------------------------------------------------

module sdd_extrinsic
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic [CANDIDATES*POSITION_BITS-1:0] error_position,
  input  logic [CANDIDATES*SUM_BITS-1:0]      metric,
  input  logic [CANDIDATES-1:0]               on_first_lrp,
  input  logic [CANDIDATES-1:1]               on_first_error,
  input  logic                                parity,
  input  logic [CFG_BITS-1:0]                 settings,
  input  logic [CANDIDATE_BITS-1:0]           best,
  input  logic [THRESHOLDS*(SUM_BITS+1)-1:0]  bound,
  output logic [SLOTS*THRESHOLDS-1:0]         slot_reached,
  output logic [LRP_COUNT-1:0]                flip_lrp,
  output logic [POSITION_BITS-1:0]            flip_position,
  output logic                                flip_error,
  output logic                                corrected
);

  // Event slots: the least-reliable positions r0.. first, then the error
  // position of each candidate. Every other position has no competitor.
  // The extrinsic value is only ever compared with the thresholds, and the
  // symbol minimum reaches a threshold when every bit of the symbol does,
  // so each slot reports for each threshold whether its value reaches it.
  logic [EXT_BITS-1:0]   threshold [THRESHOLDS];
  logic [EXT_BITS-1:0]   beta;
  logic [THRESHOLDS-1:0] beta_reached;
  logic [CANDIDATES-1:0] chosen;
  logic [CANDIDATES-1:0] member [SLOTS];
  logic [CANDIDATES-1:0] far    [THRESHOLDS];

  assign threshold[0] = settings[CFG_T1 +: EXT_BITS];
  assign threshold[1] = settings[CFG_T2 +: EXT_BITS];
  assign threshold[2] = settings[CFG_T3 +: EXT_BITS];
  assign beta         = settings[BETA_LSB +: EXT_BITS];

  for (genvar q = 0; q < CANDIDATES; q++) begin : g_chosen
    assign chosen[q] = best == CANDIDATE_BITS'(q);
  end

  // ----------------------------------------------------------------------
  // Flip sets
  // ----------------------------------------------------------------------

  // member[x][q]: candidate q differs from the hard decisions at slot x
  for (genvar q = 0; q < CANDIDATES; q++) begin : g_candidate
    for (genvar i = 0; i < LRP_COUNT; i++) begin : g_lrp
      assign member[i][q] = in_test_set(parity, q, i) ^ error_on_lrp(on_first_lrp, q, i);
    end

    for (genvar a = 0; a < CANDIDATES; a++) begin : g_error
      logic [LRP_COUNT-1:0] tested;
      logic                 same;

      for (genvar i = 0; i < LRP_COUNT; i++) begin : g_lrp
        assign tested[i] = in_test_set(parity, q, i) & error_on_lrp(on_first_lrp, a, i);
      end

      if (a == q) begin : g_own
        assign same = 1'b1;
      end
      else begin : g_other
        assign same = errors_equal(on_first_error, a, q);
      end

      assign member[LRP_COUNT + a][q] = (|tested) ^ same;
    end
  end

  // ----------------------------------------------------------------------
  // Distance tests
  // ----------------------------------------------------------------------

  // far[c][q]: metric of q minus the best metric reaches threshold c
  for (genvar c = 0; c < THRESHOLDS; c++) begin : g_threshold
    assign beta_reached[c] = beta >= threshold[c];

    for (genvar q = 0; q < CANDIDATES; q++) begin : g_candidate
      assign far[c][q] = {1'b0, metric[SUM_BITS*q +: SUM_BITS]} >= bound[(SUM_BITS+1)*c +: SUM_BITS+1];
    end
  end

  // A competitor of slot x is a candidate that decides x otherwise than
  // the best one. Without any, the slot takes beta.
  for (genvar x = 0; x < SLOTS; x++) begin : g_slot
    logic                  decided;
    logic [CANDIDATES-1:0] competitor;

    assign decided    = |(member[x] & chosen);
    assign competitor = member[x] ^ {CANDIDATES{decided}};

    for (genvar c = 0; c < THRESHOLDS; c++) begin : g_threshold
      assign slot_reached[THRESHOLDS*x + c] = (|competitor) ? &(~competitor | far[c]) : beta_reached[c];
    end
  end

  // ----------------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------------

  logic best_error_is_lrp;

  always_comb begin
    flip_position     = '0;
    best_error_is_lrp = 1'b0;
    for (int q = 0; q < CANDIDATES; q++) begin
      if (chosen[q]) begin
        flip_position = error_position[POSITION_BITS*q +: POSITION_BITS];
        for (int i = 0; i < LRP_COUNT; i++) begin
          best_error_is_lrp = best_error_is_lrp | error_on_lrp(on_first_lrp, q, i);
        end
      end
    end
  end

  for (genvar i = 0; i < LRP_COUNT; i++) begin : g_flip
    assign flip_lrp[i] = |(member[i] & chosen);
  end

  assign flip_error = ~best_error_is_lrp;
  assign corrected  = flip_error | (|flip_lrp);

endmodule
