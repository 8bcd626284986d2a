// ----------------------------------------------------------------------
// annex_sdd.sv    Annex-SDD soft-output Chase decoder macro
// ----------------------------------------------------------------------

module annex_sdd
  import sdd_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // West LLR input
  input  logic [1023:0] in_llr,
  input  logic          in_valid,
  input  logic          in_start,

  // East decoded output
  output logic [287:0]  out_data,
  output logic          out_valid,
  output logic          out_start,

  // APB, north side
  input  logic          pclk,
  input  logic          presetn,
  input  logic [7:0]    apb_n_psel,
  input  logic          apb_n_penable,
  input  logic          apb_n_pwrite,
  input  logic [11:0]   apb_n_paddr,
  input  logic [31:0]   apb_n_pwdata,
  output logic [31:0]   apb_n_prdata,
  output logic          apb_n_pready,
  output logic          apb_n_pslverr,

  // APB, south side
  output logic          pclk_s,
  output logic          presetn_s,
  output logic [7:0]    apb_s_psel,
  output logic          apb_s_penable,
  output logic          apb_s_pwrite,
  output logic [11:0]   apb_s_paddr,
  output logic [31:0]   apb_s_pwdata,
  input  logic [31:0]   apb_s_prdata,
  input  logic          apb_s_pready,
  input  logic          apb_s_pslverr,

  // Scan
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic             core_rst_n;
  logic [TILES-1:0] tile_rst_n;
  logic             apb_rst_n;

  sdd_core_reset u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .core_rst_n  (core_rst_n),
    .tile_rst_n  (tile_rst_n)
  );

  sdd_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .rst_n       (apb_rst_n)
  );

  // ----------------------------------------------------------------------
  // Input and dispatch, west
  // ----------------------------------------------------------------------

  logic [2*CW_BITS-1:0] beat_llr;
  logic                 beat_valid;
  logic                 beat_start;
  logic [CFG_BITS-1:0]  config_stamp;
  logic [CW_BITS-1:0]   bus_a_llr;
  logic [CFG_BITS-1:0]  bus_a_config;
  logic [CW_BITS-1:0]   bus_b_llr;
  logic [CFG_BITS-1:0]  bus_b_config;
  logic [TILES-1:0]     tile_load;
  logic                 dispatch_start;

  sdd_input_stage u_input_stage (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_llr   (in_llr),
    .in_valid (in_valid),
    .in_start (in_start),
    .llr      (beat_llr),
    .valid    (beat_valid),
    .start    (beat_start)
  );

  sdd_feeder u_feeder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reset_pin_n  (rst_n),
    .scan_en      (scan_en),
    .llr          (beat_llr),
    .valid        (beat_valid),
    .start        (beat_start),
    .config_stamp (config_stamp),
    .bus_a_llr    (bus_a_llr),
    .bus_a_config (bus_a_config),
    .bus_b_llr    (bus_b_llr),
    .bus_b_config (bus_b_config),
    .tile_load    (tile_load),
    .start_out    (dispatch_start)
  );

  // ----------------------------------------------------------------------
  // Tiles, even tiles on bus A and odd tiles on bus B
  // ----------------------------------------------------------------------

  logic [TILES-1:0][RESULT_BITS-1:0] tile_result;

  // Tile scan outputs are joined when the chains are stitched
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    sdd_tile u_tile (
      .clk      (clk),
      .rst_n    (tile_rst_n[t]),
      .cw_llr   ((t % 2 == 0) ? bus_a_llr : bus_b_llr),
      .cw_load  (tile_load[t]),
      .cw_cfg   ((t % 2 == 0) ? bus_a_config : bus_b_config),
      .res_data (tile_result[t]),
      .scan_en  (scan_en),
      .scan_in  (scan_in[2*t +: 2]),
      .scan_out ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Start mark, from the dispatch register to the last tile edge
  logic collector_start;

  sdd_start_delay #(
    .STAGES (TILE_LATENCY + 1)
  ) u_start_delay (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start_in  (dispatch_start),
    .start_out (collector_start)
  );

  // ----------------------------------------------------------------------
  // Collector and deinterleaver, east
  // ----------------------------------------------------------------------

  logic [ROW_BITS-1:0] row_data;
  logic                row_start;
  logic                row_valid;
  logic [1:0]          count_corrected;
  logic [1:0]          count_uncorrectable;

  sdd_collector u_collector (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reset_pin_n         (rst_n),
    .tile_result         (tile_result),
    .start_in            (collector_start),
    .row_data            (row_data),
    .row_start           (row_start),
    .row_valid           (row_valid),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

  sdd_deinterleaver u_deinterleaver (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reset_pin_n (rst_n),
    .row_data    (row_data),
    .row_start   (row_start),
    .row_valid   (row_valid),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_start   (out_start)
  );

  // ----------------------------------------------------------------------
  // Counters and configuration, core side
  // ----------------------------------------------------------------------

  logic                count_request;
  logic [1:0]          count_clear;
  logic                count_acknowledge;
  logic [31:0]         corrected_snapshot;
  logic [31:0]         uncorrectable_snapshot;
  logic                snapshot_error;
  logic                config_request;
  logic [CFG_BITS-1:0] config_hold;
  logic                config_acknowledge;
  logic                config_resend;

  sdd_counters u_counters (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .count_corrected        (count_corrected),
    .count_uncorrectable    (count_uncorrectable),
    .request                (count_request),
    .request_clear          (count_clear),
    .acknowledge            (count_acknowledge),
    .corrected_snapshot     (corrected_snapshot),
    .uncorrectable_snapshot (uncorrectable_snapshot),
    .snapshot_error         (snapshot_error)
  );

  sdd_config_receiver u_config_receiver (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (config_request),
    .config_hold  (config_hold),
    .acknowledge  (config_acknowledge),
    .resend       (config_resend),
    .config_stamp (config_stamp)
  );

  // ----------------------------------------------------------------------
  // APB registers, pclk side
  // ----------------------------------------------------------------------

  logic [31:0]         own_prdata;
  logic                own_pready;
  logic                own_pslverr;
  logic [CFG_BITS-1:0] config_shadow;
  logic                config_write;
  logic                config_pending;

  sdd_apb_slave u_apb_slave (
    .pclk                   (pclk),
    .rst_n                  (apb_rst_n),
    .psel                   (apb_n_psel[0]),
    .pwrite                 (apb_n_pwrite),
    .paddr                  (apb_n_paddr[11:2]),
    .pwdata                 (apb_n_pwdata[11:0]),
    .prdata                 (own_prdata),
    .pready                 (own_pready),
    .pslverr                (own_pslverr),
    .config_shadow          (config_shadow),
    .config_write           (config_write),
    .config_pending         (config_pending),
    .core_ready             (core_rst_n),
    .count_request          (count_request),
    .count_clear            (count_clear),
    .count_acknowledge      (count_acknowledge),
    .corrected_snapshot     (corrected_snapshot),
    .uncorrectable_snapshot (uncorrectable_snapshot),
    .snapshot_error         (snapshot_error)
  );

  sdd_config_sender u_config_sender (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .config_shadow (config_shadow),
    .config_write  (config_write),
    .pending       (config_pending),
    .resend        (config_resend),
    .acknowledge   (config_acknowledge),
    .request       (config_request),
    .config_hold   (config_hold)
  );

  sdd_apb_feedthrough u_apb_feedthrough (
    .pclk          (pclk),
    .presetn       (presetn),
    .north_psel    (apb_n_psel[7:1]),
    .north_penable (apb_n_penable),
    .north_pwrite  (apb_n_pwrite),
    .north_paddr   (apb_n_paddr),
    .north_pwdata  (apb_n_pwdata),
    .north_prdata  (apb_n_prdata),
    .north_pready  (apb_n_pready),
    .north_pslverr (apb_n_pslverr),
    .pclk_south    (pclk_s),
    .presetn_south (presetn_s),
    .south_psel    (apb_s_psel),
    .south_penable (apb_s_penable),
    .south_pwrite  (apb_s_pwrite),
    .south_paddr   (apb_s_paddr),
    .south_pwdata  (apb_s_pwdata),
    .south_prdata  (apb_s_prdata),
    .south_pready  (apb_s_pready),
    .south_pslverr (apb_s_pslverr),
    .own_prdata    (own_prdata),
    .own_pready    (own_pready),
    .own_pslverr   (own_pslverr)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains are stitched into the netlist after synthesis
  assign scan_out = '0;

endmodule
