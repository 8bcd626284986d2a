// ----------------------------------------------------------------------
// sdd_candidate_select.sv    Candidate metrics and best candidate
// ----------------------------------------------------------------------

module sdd_candidate_select
  import sdd_pkg::*;
  import sdd_tile_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               load,
  input  logic                               parity,
  input  logic [CFG_BITS-1:0]                settings,
  input  logic [LRP_COUNT*MAG_BITS-1:0]      lrp_level,
  input  logic [CANDIDATES-1:0]              on_first_lrp,
  input  logic [CANDIDATES*MAG_BITS-1:0]     error_level,
  output logic [CANDIDATES*SUM_BITS-1:0]     metric,
  output logic [CANDIDATE_BITS-1:0]          best,
  output logic [THRESHOLDS*(SUM_BITS+1)-1:0] bound,
  output logic                               failed
);

  // ----------------------------------------------------------------------
  // Metrics
  // ----------------------------------------------------------------------

  // The flip set is the test set with the error position toggled, so an
  // error position inside the test set removes that position instead of
  // adding its magnitude.
  logic [CANDIDATES*SUM_BITS-1:0] sum;

  for (genvar q = 0; q < CANDIDATES; q++) begin : g_sum
    logic [LRP_COUNT-1:0] removed;
    logic [LRP_COUNT-1:0] kept;
    logic [SUM_BITS-1:0]  total;

    for (genvar i = 0; i < LRP_COUNT; i++) begin : g_lrp
      assign removed[i] = in_test_set(parity, q, i) & error_on_lrp(on_first_lrp, q, i);
      assign kept[i]    = in_test_set(parity, q, i) & ~error_on_lrp(on_first_lrp, q, i);
    end

    always_comb begin
      total = (|removed) ? '0 : SUM_BITS'(error_level[MAG_BITS*q +: MAG_BITS]);
      for (int i = 0; i < LRP_COUNT; i++) begin
        if (kept[i]) begin
          total = total + SUM_BITS'(lrp_level[MAG_BITS*i +: MAG_BITS]);
        end
      end
    end

    assign sum[SUM_BITS*q +: SUM_BITS] = total;
  end

  sdd_stage_register #(
    .WIDTH (CANDIDATES * SUM_BITS)
  ) u_metric (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .d       (sum),
    .q       (metric)
  );

  // ----------------------------------------------------------------------
  // Selection
  // ----------------------------------------------------------------------

  // Every pair is compared once; the lower index wins on equal metric.
  logic [CANDIDATES-1:0] first_preferred [CANDIDATES];
  logic [CANDIDATES-1:0] wins;

  for (genvar b = 1; b < CANDIDATES; b++) begin : g_second
    for (genvar a = 0; a < b; a++) begin : g_first
      assign first_preferred[a][b] = metric[SUM_BITS*a +: SUM_BITS] <= metric[SUM_BITS*b +: SUM_BITS];
    end
  end

  for (genvar q = 0; q < CANDIDATES; q++) begin : g_wins
    logic [CANDIDATES-1:0] beats;

    for (genvar a = 0; a < CANDIDATES; a++) begin : g_other
      if (a < q) begin : g_lower
        assign beats[a] = ~first_preferred[a][q];
      end
      else if (a > q) begin : g_higher
        assign beats[a] = first_preferred[q][a];
      end
      else begin : g_self
        assign beats[a] = 1'b1;
      end
    end

    assign wins[q] = &beats;
  end

  logic [SUM_BITS-1:0] best_metric;

  always_comb begin
    best        = '0;
    best_metric = '0;
    for (int q = 0; q < CANDIDATES; q++) begin
      if (wins[q]) begin
        best        = best | CANDIDATE_BITS'(q);
        best_metric = best_metric | metric[SUM_BITS*q +: SUM_BITS];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------------

  // bound[c]: a candidate is far from the best when its metric reaches
  // the best metric plus threshold c
  logic [EXT_BITS-1:0] threshold [THRESHOLDS];

  assign threshold[0] = settings[CFG_T1 +: EXT_BITS];
  assign threshold[1] = settings[CFG_T2 +: EXT_BITS];
  assign threshold[2] = settings[CFG_T3 +: EXT_BITS];

  for (genvar c = 0; c < THRESHOLDS; c++) begin : g_bound
    assign bound[(SUM_BITS+1)*c +: SUM_BITS+1] = {1'b0, best_metric} + (SUM_BITS + 1)'(threshold[c]);
  end

  assign failed = LIMIT_BITS'(best_metric) > settings[LIMIT_LSB +: LIMIT_BITS];

endmodule
