// ----------------------------------------------------------------------
// sdd_tb_state.svh    Shared testbench state and error log
// ----------------------------------------------------------------------

typedef struct {
  int first;
  int last;
} window_t;

class sdd_tb_state;

  localparam int OPEN        = 32'h3FFF_FFFF;
  localparam int ERROR_LINES = 20;

  // A status that crosses from the core is trusted only 80 ns after rst_n
  // last moved: two pclk synchronizer stages and a handshake, with margin.
  localparam real SETTLE_NS = 80.0;

  int              errors;
  int              clk_edge;
  int              pclk_edge;
  real             period_ns;
  sdd_ref_random   rng;
  sdd_ref_config   settings;
  sdd_ref_counters counters;

  // Edges at which each domain's logic is in reset
  window_t core_windows [$];
  window_t apb_windows [$];

  real  rst_change_ns [$];
  logic rst_change_level [$];
  real  core_fall_ns;
  logic rst_level;
  logic presetn_level;

  function new(int seed, real period_ns);
    this.period_ns = period_ns;
    errors         = 0;
    clk_edge       = 0;
    pclk_edge      = 0;
    core_fall_ns   = -1.0e9;
    rst_level      = 1'b1;
    presetn_level  = 1'b1;
    rng            = new(longint'(seed));
    settings       = new();
    counters       = new();
  endfunction

  function real now_ns();
    return $realtime / 1ns;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("BENCH FAIL: %s (clk edge %0d, pclk edge %0d, %.3f ns)", message, clk_edge, pclk_edge, now_ns());
  endfunction

  // ====================================================================
  // Reset windows
  // ====================================================================

  function bit in_window(const ref window_t windows [$], input int edge_number);
    foreach (windows[i])
      if (edge_number >= windows[i].first && edge_number <= windows[i].last) return 1;
    return 0;
  endfunction

  function bit core_in_reset(int edge_number);
    return in_window(core_windows, edge_number);
  endfunction

  function bit apb_in_reset(int edge_number);
    return in_window(apb_windows, edge_number);
  endfunction

  // An access set up in reset starts at the first edge out of it
  function int apb_start_edge(int setup_edge);
    foreach (apb_windows[i])
      if (setup_edge >= apb_windows[i].first && setup_edge <= apb_windows[i].last)
        return apb_windows[i].last + 1;
    return setup_edge;
  endfunction

  // The APB logic is in reset now and presetn is still low
  function bit apb_held();
    return presetn_level === 1'b0 && apb_windows.size() > 0 && pclk_edge >= apb_windows[$].first;
  endfunction

  // rst_n changed between clk edges: low before edge E puts the logic in
  // reset from E+2, high before edge F takes it out at F+4
  function void core_reset_changed(logic level);
    rst_level = level;
    rst_change_ns.push_back(now_ns());
    rst_change_level.push_back(level);
    if (!level) begin
      core_windows.push_back('{clk_edge + 3, OPEN});
      core_fall_ns = now_ns();
      settings.core_reset(apb_held());
    end else begin
      core_windows[$].last = clk_edge + 4;
    end
  endfunction

  // The same rule in the pclk domain
  function void apb_reset_changed(logic level);
    presetn_level = level;
    if (!level) begin
      apb_windows.push_back('{pclk_edge + 3, OPEN});
      settings.apb_reset();
    end else begin
      apb_windows[$].last = pclk_edge + 4;
      settings.apb_release();
    end
  endfunction

  // A STATUS read set up four pclk cycles after the resend request rises
  // (three clk cycles after rst_n falls, 43 ns in all) sees it, and the
  // transfer that follows keeps CONFIG_PENDING set for two cycles more
  function bit resend_shown(real setup_ns);
    real first;
    first = 40.2 + 3.0 * period_ns;
    foreach (rst_change_ns[i])
      if (!rst_change_level[i] && setup_ns >= rst_change_ns[i] + first && setup_ns <= rst_change_ns[i] + first + 20.0)
        return 1;
    return 0;
  endfunction

  // 1 when rst_n stayed high, 0 when it stayed low, -1 when it moved,
  // from SETTLE_NS before `from` until `to`
  function int core_ready_over(real from, real to);
    logic level;
    level = 1'b1;
    foreach (rst_change_ns[i]) begin
      if (rst_change_ns[i] >= from - SETTLE_NS && rst_change_ns[i] <= to) return -1;
      if (rst_change_ns[i] < from - SETTLE_NS) level = rst_change_level[i];
    end
    return int'(level);
  endfunction

endclass
