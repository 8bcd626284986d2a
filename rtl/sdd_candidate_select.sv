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
  input  logic [LRP_COUNT*MAG_BITS-1:0]      lrp_level,
  input  logic [CANDIDATES*LRP_COUNT-1:0]    error_on_lrp,
  input  logic [CANDIDATES*MAG_BITS-1:0]     error_level,
  output logic [CANDIDATES*SUM_BITS-1:0]     metric,
  output logic [CANDIDATE_BITS-1:0]          best,
  output logic [SUM_BITS-1:0]                best_metric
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
      assign removed[i] = in_test_set(parity, q, i) & error_on_lrp[LRP_COUNT*q + i];
      assign kept[i]    = in_test_set(parity, q, i) & ~error_on_lrp[LRP_COUNT*q + i];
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
  logic [ERROR_PAIRS-1:0] first_preferred;
  logic [CANDIDATES-1:0]  wins;

  for (genvar b = 1; b < CANDIDATES; b++) begin : g_second
    for (genvar a = 0; a < b; a++) begin : g_first
      assign first_preferred[pair_index(a, b)] = metric[SUM_BITS*a +: SUM_BITS] <= metric[SUM_BITS*b +: SUM_BITS];
    end
  end

  for (genvar q = 0; q < CANDIDATES; q++) begin : g_wins
    logic [CANDIDATES-1:0] beats;

    for (genvar a = 0; a < CANDIDATES; a++) begin : g_other
      if (a < q) begin : g_lower
        assign beats[a] = ~first_preferred[pair_index(a, q)];
      end
      else if (a > q) begin : g_higher
        assign beats[a] = first_preferred[pair_index(q, a)];
      end
      else begin : g_self
        assign beats[a] = 1'b1;
      end
    end

    assign wins[q] = &beats;
  end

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

endmodule
