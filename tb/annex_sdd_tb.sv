// ----------------------------------------------------------------------
// annex_sdd_tb.sv    Self-checking testbench of the Annex-SDD macro
// ----------------------------------------------------------------------

module annex_sdd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sdd_ref_pkg::*;
  import sdd_tb_pkg::*;

  localparam int PCLK_HALF_PS   = 5000;
  localparam int WATCHDOG_NS    = 40_000;
  localparam int WORKLOAD_BEATS = 640;

  // ====================================================================
  // Ports
  // ====================================================================

  logic          clk = 1'b0;
  logic          rst_n;
  logic [1023:0] in_llr;
  logic          in_valid;
  logic          in_start;
  logic [287:0]  out_data;
  logic          out_valid;
  logic          out_start;

  logic          pclk = 1'b0;
  logic          presetn;
  logic          pclk_s;
  logic          presetn_s;
  logic [7:0]    apb_s_psel;
  logic          apb_s_penable;
  logic          apb_s_pwrite;
  logic [11:0]   apb_s_paddr;
  logic [31:0]   apb_s_pwdata;
  logic [31:0]   apb_s_prdata;
  logic          apb_s_pready;
  logic          apb_s_pslverr;

  logic          scan_en;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;

  sdd_apb_bus apb (.pclk(pclk));

  assign apb.south_prdata  = apb_s_prdata;
  assign apb.south_pslverr = apb_s_pslverr;

  annex_sdd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_llr        (in_llr),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_start     (out_start),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_n_psel    (apb.psel),
    .apb_n_penable (apb.penable),
    .apb_n_pwrite  (apb.pwrite),
    .apb_n_paddr   (apb.paddr),
    .apb_n_pwdata  (apb.pwdata),
    .apb_n_prdata  (apb.prdata),
    .apb_n_pready  (apb.pready),
    .apb_n_pslverr (apb.pslverr),
    .pclk_s        (pclk_s),
    .presetn_s     (presetn_s),
    .apb_s_psel    (apb_s_psel),
    .apb_s_penable (apb_s_penable),
    .apb_s_pwrite  (apb_s_pwrite),
    .apb_s_paddr   (apb_s_paddr),
    .apb_s_pwdata  (apb_s_pwdata),
    .apb_s_prdata  (apb_s_prdata),
    .apb_s_pready  (apb_s_pready),
    .apb_s_pslverr (apb_s_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sdd_apb_neighbour u_south (
    .pclk    (pclk_s),
    .presetn (presetn_s),
    .psel    (apb_s_psel),
    .penable (apb_s_penable),
    .pwrite  (apb_s_pwrite),
    .paddr   (apb_s_paddr),
    .pwdata  (apb_s_pwdata),
    .prdata  (apb_s_prdata),
    .pready  (apb_s_pready),
    .pslverr (apb_s_pslverr),
    .noise   (apb.south_noise)
  );

  // ====================================================================
  // Run options and shared objects
  // ====================================================================

  string         test_name;
  int            seed;
  real           period_ns;
  int            clk_high_ps;
  int            clk_low_ps;
  int            pclk_phase_ps;

  sdd_tb_state   state;
  sdd_apb_master master;
  sdd_ref_random rng;
  sdd_ref_random traffic;
  sdd_ref_stream stream;

  // ====================================================================
  // Clocks and watchdog
  // ====================================================================

  // A stopped clk skips its pulses and keeps its grid of edges, so the
  // clk phases that the reset tasks compute still hold once it runs again
  bit  clk_running = 1'b1;
  real clk_run_ns;
  int  clk_run_pclk_edge;

  initial begin
    #1ps;
    forever begin
      #(clk_low_ps * 1ps)  clk = clk_running;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #1ps;
    #(pclk_phase_ps * 1ps);
    forever begin
      #(PCLK_HALF_PS * 1ps) pclk = 1'b1;
      #(PCLK_HALF_PS * 1ps) pclk = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $fatal(1, "BENCH FAIL: watchdog after %0d ns in test %s", WATCHDOG_NS, test_name);
  end

  always @(posedge pclk) state.pclk_edge++;

  // Core edges counted by each pclk edge, edge n at index n - 1
  int clk_edges_by_pclk [$];

  always @(posedge pclk) begin
    #1ps;
    clk_edges_by_pclk.push_back(state.clk_edge);
  end

  // ====================================================================
  // Core side: acceptance, expected output, latency
  // ====================================================================

  typedef struct {
    int out_edge;
    int index;
  } pending_t;

  pending_t pending [$];
  int       latency_queue [$];
  real      clk_edge_ns;
  bit       core_checking = 1'b0;
  bit       expect_valid;
  int       expect_index;
  int       directed_metric [2] = '{-1, -1};
  int       latency_min = 0;
  int       latency_max = 0;
  int       outputs_seen = 0;
  bit       rate_window = 1'b0;
  int       rate_first = 0;
  int       rate_last = 0;
  int       rate_count = 0;
  int       beats_checked = 0;
  int       corrected_total = 0;
  int       failed_total = 0;

  always @(posedge clk) begin
    state.clk_edge++;
    clk_edge_ns = state.now_ns();
    core_step();
  end

  function automatic void core_step();
    int edge_number;
    edge_number  = state.clk_edge;
    expect_valid = 1'b0;
    if (state.core_windows.size() > 0 && edge_number >= state.core_windows[0].first) core_checking = 1'b1;

    // Beats in flight are lost and the deinterleaver refills
    if (state.core_in_reset(edge_number)) begin
      pending.delete();
      latency_queue.delete();
      stream.reset();
      state.counters.core_reset();
      return;
    end

    if (pending.size() > 0 && pending[0].out_edge == edge_number) begin
      expect_valid = 1'b1;
      expect_index = pending[0].index;
      void'(pending.pop_front());
    end

    if (in_valid === 1'b1 && core_checking) begin
      sdd_ref_beat beat;
      beat = stream.push(in_llr, in_start, state.settings.candidates);
      pending.push_back('{edge_number + DECODE_LATENCY, beat.index});
      latency_queue.push_back(edge_number);
      for (int s = 0; s < 2; s++) begin
        if (directed_metric[s] >= 0) begin
          detail_t detail;
          void'(decode(beat.llr[s], STAMP_DEFAULT, detail));
          if (int'(detail.best_metric) != directed_metric[s])
            state.fail($sformatf("directed case in slot %0d: model best metric %0d, the case file says %0d",
                                 s, detail.best_metric, directed_metric[s]));
        end
      end
    end
  endfunction

  always @(negedge clk) if (core_checking) core_monitor();

  function automatic void core_monitor();
    string message;
    int    wrong;

    if (out_valid !== expect_valid)
      state.fail($sformatf("out_valid %b, expected %b%s", out_valid, expect_valid,
                           expect_valid ? $sformatf(" for beat %0d", expect_index) : ""));

    // Latency measured against the beats in flight, not the model's count
    if (out_valid === 1'b1) begin
      if (latency_queue.size() == 0) begin
        state.fail("out_valid with no beat in flight");
      end else begin
        int latency;
        latency = state.clk_edge - latency_queue.pop_front();
        if (outputs_seen == 0 || latency < latency_min) latency_min = latency;
        if (outputs_seen == 0 || latency > latency_max) latency_max = latency;
        outputs_seen++;
      end
      if (rate_window) begin
        if (rate_count == 0) rate_first = state.clk_edge;
        rate_last = state.clk_edge;
        rate_count++;
      end
    end

    if (!expect_valid) begin
      if (out_data !== '0 || out_start !== 1'b0)
        state.fail($sformatf("out_data or out_start not 0 while out_valid is 0 (start %b)", out_start));
      return;
    end

    wrong = stream.check(expect_index, out_data, out_start, message);
    beats_checked++;
    if (wrong > 0)
      state.fail($sformatf("output of beat %0d: %0d wrong fields, first: %s", expect_index, wrong, message));

    begin
      sdd_ref_beat beat;
      int          low_corrected;
      int          high_corrected;
      int          low_failed;
      int          high_failed;
      beat = stream.beat_at(expect_index);
      beat.flags(0, low_corrected, high_corrected);
      beat.flags(1, low_failed, high_failed);
      state.counters.add_write(clk_edge_ns, low_corrected, high_corrected, low_failed, high_failed);
      corrected_total += low_corrected;
      failed_total    += low_failed;
    end
  endfunction

  // ====================================================================
  // Core side: stimulus
  // ====================================================================

  typedef enum int {SOURCE_NOISY, SOURCE_RANDOM, SOURCE_MIXED} source_t;

  bit      traffic_on = 1'b0;
  int      valid_percent = 100;
  source_t source = SOURCE_NOISY;
  bit      bursty = 1'b0;
  int      beats_driven = 0;
  bit      plan [$];
  recipe_t directed_queue [$];

  function automatic codeword_t next_codeword(output int metric);
    metric = -1;
    if (directed_queue.size() > 0) begin
      recipe_t recipe;
      recipe = directed_queue.pop_front();
      metric = recipe_expected_metric(recipe);
      return recipe_codeword(recipe);
    end
    case (source)
      SOURCE_RANDOM: return traffic.bits512();
      SOURCE_NOISY:  return noisy_codeword(traffic);
      default:       return traffic.chance(50) ? noisy_codeword(traffic) : traffic.bits512();
    endcase
  endfunction

  // Random valid beats at valid_percent; when bursty, also inserted
  // valid-idle-valid groups, alternating beats and long idle gaps
  function automatic bit next_valid();
    if (plan.size() == 0 && bursty) begin
      int choice;
      choice = traffic.range(0, 99);
      if (choice < 8) begin
        plan = '{1, 0, 1};
      end else if (choice < 10) begin
        repeat (traffic.range(20, 60)) plan.push_back(1'b0);
        plan.push_back(1'b1);
      end else if (choice < 12) begin
        plan = '{0, 1, 0, 1, 0, 1};
      end
    end
    if (plan.size() > 0) return plan.pop_front();
    return traffic.chance(valid_percent);
  endfunction

  // Idle beats carry junk, which the design must ignore
  always @(negedge clk) begin
    directed_metric = '{-1, -1};
    if (traffic_on && next_valid()) begin
      int metric;
      in_valid           = 1'b1;
      in_llr[511:0]      = next_codeword(metric);
      directed_metric[0] = metric;
      in_llr[1023:512]   = next_codeword(metric);
      directed_metric[1] = metric;
      in_start           = traffic.chance(12);
      beats_driven++;
    end else begin
      in_valid = 1'b0;
      in_llr   = {traffic.bits512(), traffic.bits512()};
      in_start = traffic.chance(50);
    end
  end

  task automatic run_beats(int count);
    int target;
    target     = beats_driven + count;
    traffic_on = 1'b1;
    while (beats_driven < target) @(negedge clk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  // Directed cases, each sent twice and shifted by one so that it meets
  // both slots
  recipe_t recipes [$];
  recipe_t tile_cases [$];

  function automatic void read_cases(string file, int least, ref recipe_t cases [$]);
    recipe_t lines [64];
    foreach (lines[i]) lines[i] = '1;
    $readmemh(file, lines);
    foreach (lines[i]) if (lines[i] !== '1) cases.push_back(lines[i]);
    if (cases.size() < least)
      state.fail($sformatf("%0d directed cases read from %s", cases.size(), file));
  endfunction

  function automatic void load_recipes();
    read_cases("tests/cases/directed_codewords.hex", 10, recipes);
    read_cases("tests/cases/tile_codewords.hex", 20, tile_cases);
  endfunction

  task automatic send_directed();
    traffic_on = 1'b1;
    foreach (recipes[i]) directed_queue.push_back(recipes[i]);
    directed_queue.push_back(recipes[0]);
    foreach (recipes[i]) directed_queue.push_back(recipes[i]);
    while (directed_queue.size() > 0) @(negedge clk);
  endtask

  // Tile cases eight times, with one more leading codeword each time
  task automatic send_to_every_tile();
    traffic_on = 1'b1;
    for (int shift = 0; shift < 8; shift++) begin
      repeat (shift) directed_queue.push_back(recipes[0]);
      foreach (tile_cases[i]) directed_queue.push_back(tile_cases[i]);
    end
    while (directed_queue.size() > 0) @(negedge clk);
  endtask

  // Stop the stimulus and let every beat in flight leave
  task automatic drain();
    traffic_on = 1'b0;
    clk_cycles(DECODE_LATENCY + 8);
  endtask

  // ====================================================================
  // APB monitor: feedthroughs and the response OR
  // ====================================================================

  bit apb_checking = 1'b0;

  always @(pclk) begin
    #2ps;
    if (apb_checking) apb_monitor();
    else if (state.apb_windows.size() > 0 && state.pclk_edge >= state.apb_windows[0].first) apb_checking = 1'b1;
  end

  function automatic void apb_monitor();
    if (pclk_s !== pclk)                       state.fail("pclk_s differs from pclk");
    if (presetn_s !== presetn)                 state.fail("presetn_s differs from presetn");
    if (apb_s_psel !== {1'b0, apb.psel[7:1]})  state.fail($sformatf("apb_s_psel %08b for apb_n_psel %08b", apb_s_psel, apb.psel));
    if (apb_s_penable !== apb.penable)         state.fail("apb_s_penable differs from apb_n_penable");
    if (apb_s_pwrite !== apb.pwrite)           state.fail("apb_s_pwrite differs from apb_n_pwrite");
    if (apb_s_paddr !== apb.paddr)             state.fail("apb_s_paddr differs from apb_n_paddr");
    if (apb_s_pwdata !== apb.pwdata)           state.fail("apb_s_pwdata differs from apb_n_pwdata");

    // Own response is 0 outside its completing cycle
    if (apb.own && apb.pready === 1'b1 && apb_s_pready === 1'b0) begin
      if ((apb.prdata & apb_s_prdata) !== apb_s_prdata) state.fail("apb_n_prdata drops bits of apb_s_prdata");
      if (apb_s_pslverr === 1'b1 && apb.pslverr !== 1'b1) state.fail("apb_n_pslverr drops apb_s_pslverr");
    end else begin
      if (apb.prdata !== apb_s_prdata)
        state.fail($sformatf("apb_n_prdata %08h, south %08h, outside an own completion", apb.prdata, apb_s_prdata));
      if (apb.pready !== apb_s_pready)
        state.fail($sformatf("apb_n_pready %b, south %b, outside an own completion", apb.pready, apb_s_pready));
      if (apb.pslverr !== apb_s_pslverr)
        state.fail($sformatf("apb_n_pslverr %b, south %b, outside an own completion", apb.pslverr, apb_s_pslverr));
    end
  endfunction

  // ====================================================================
  // Reset pulses
  // ====================================================================

  function automatic void set_rst_n(logic level);
    rst_n = level;
    state.core_reset_changed(level);
  endfunction

  function automatic void set_presetn(logic level);
    presetn = level;
    state.apb_reset_changed(level);
  endfunction

  // rst_n low from inside one clk cycle for `edges` rising edges; with 0
  // edges the pulse starts and ends inside the same cycle
  task automatic core_pulse(int edges, int length_ps = 0);
    @(posedge clk);
    #(rng.range(clk_high_ps / 5, clk_high_ps * 4 / 5) * 1ps);
    set_rst_n(1'b0);
    if (edges == 0) begin
      #(((length_ps > 0) ? length_ps : rng.range(20, clk_low_ps / 2)) * 1ps);
    end else begin
      repeat (edges) @(posedge clk);
      #(rng.range(clk_high_ps / 5, clk_high_ps * 4 / 5) * 1ps);
    end
    set_rst_n(1'b1);
  endtask

  // rst_n falls `offset_ps` after a rising pclk edge (before it when
  // negative), moved clear of the clk edges, and stays low for `edges`
  // rising clk edges
  task automatic core_pulse_near_pclk(int offset_ps, int edges);
    int period_ps;
    int phase_ps;
    period_ps = clk_low_ps + clk_high_ps;
    @(negedge pclk);
    #((PCLK_HALF_PS + offset_ps) * 1ps);
    phase_ps = (int'($realtime / 1ps) - 1 - clk_low_ps) % period_ps;
    if (phase_ps < 40) #((40 - phase_ps) * 1ps);
    else if (phase_ps > period_ps - 100) #((period_ps - phase_ps + 40) * 1ps);
    set_rst_n(1'b0);
    if (edges == 0) begin
      #40ps;
    end else begin
      repeat (edges) @(posedge clk);
      #(clk_high_ps / 2 * 1ps);
    end
    set_rst_n(1'b1);
  endtask

  // presetn falls 2 ns after a falling pclk edge and rises 2 ns after the
  // falling edge `edges` cycles later (with 0, 1 ns later in the same
  // cycle). Sets the edges E and F of the reset rules.
  int fall_edge;
  int rise_edge;

  task automatic apb_pulse(int edges);
    @(negedge pclk);
    #2ns;
    set_presetn(1'b0);
    fall_edge = state.pclk_edge + 1;
    rise_edge = -1;
    if (edges == 0) begin
      #1ns;
    end else begin
      repeat (edges) @(negedge pclk);
      #2ns;
    end
    set_presetn(1'b1);
    rise_edge = state.pclk_edge + 1;
  endtask

  // ====================================================================
  // Clock stop
  // ====================================================================

  // Move 80 ps on when a rising clk edge is within 40 ps, so that a change
  // of clk_running never meets an edge in the same time step
  task automatic clear_of_clk_rise();
    int phase_ps;
    phase_ps = (int'($realtime / 1ps) - 1 - clk_low_ps) % (clk_low_ps + clk_high_ps);
    if (phase_ps < 40 || phase_ps > clk_low_ps + clk_high_ps - 40) #80ps;
  endtask

  // clk stays low from its next rising edge on. A codeword written before
  // the stop is counted at the second edge after the restart, ahead of any
  // snapshot or clear that waited for clk, so the counter bounds still hold.
  task automatic stop_clk();
    clear_of_clk_rise();
    clk_running = 1'b0;
  endtask

  task automatic run_clk();
    clear_of_clk_rise();
    clk_running       = 1'b1;
    clk_run_ns        = state.now_ns();
    clk_run_pclk_edge = state.pclk_edge;
  endtask

  // ====================================================================
  // Edge times
  // ====================================================================

  function automatic int now_ps();
    return int'($realtime / 1ps);
  endfunction

  task automatic wait_until_ps(int time_ps);
    if (time_ps > now_ps()) #((time_ps - now_ps()) * 1ps);
  endtask

  function automatic int pclk_rise_ps(int edge_number);
    return 1 + pclk_phase_ps + PCLK_HALF_PS + (edge_number - 1) * 2 * PCLK_HALF_PS;
  endfunction

  // First rising edge of the clk grid after time_ps, whether clk runs or not
  function automatic int clk_rise_after_ps(int time_ps);
    int period_ps;
    period_ps = clk_low_ps + clk_high_ps;
    return 1 + clk_low_ps + ((time_ps - 1 - clk_low_ps) / period_ps + 1) * period_ps;
  endfunction

  // First pclk edge from `earliest` on whose next clk edge comes
  // `low_ps` to `high_ps` after it
  function automatic int pclk_edge_at_phase(int earliest, int low_ps, int high_ps);
    for (int n = earliest; n < earliest + 40; n++) begin
      int phase_ps;
      phase_ps = clk_rise_after_ps(pclk_rise_ps(n)) - pclk_rise_ps(n);
      if (phase_ps >= low_ps && phase_ps <= high_ps) return n;
    end
    state.fail($sformatf("bench: no pclk edge from %0d with clk %0d to %0d ps after it", earliest, low_ps, high_ps));
    return earliest;
  endfunction

  // ====================================================================
  // Start-up
  // ====================================================================

  // Both resets are low from time 0, since registers start random and no
  // check of the design waits for anything else
  task automatic start_up();
    rst_n    = 1'b0;
    presetn  = 1'b0;
    in_valid = 1'b0;
    in_llr   = '0;
    in_start = 1'b0;
    scan_en  = 1'b0;
    scan_in  = '0;
    apb.south_noise = 1'b0;
    master.idle();

    // Both resets asserted and released between edges
    @(posedge clk);
    #(clk_high_ps / 2 * 1ps);
    set_rst_n(1'b0);
    @(negedge pclk);
    #3ns;
    set_presetn(1'b0);
    pclk_cycles(4);
    #3ns;
    set_presetn(1'b1);
    @(posedge clk);
    #(clk_high_ps / 2 * 1ps);
    set_rst_n(1'b1);
    pclk_cycles(2);
    master.wait_settled();
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  // Stamp that differs from the defaults in every field, with a low limit
  // so that uncorrectable codewords occur
  function automatic stamp_t marker_stamp(bit bypass);
    return {7'd1, 4'd9, 4'd4, 4'd1, 4'd5, bypass};
  endfunction

  // Full rate, noisy and random codewords, default settings
  task automatic test_workload();
    source        = SOURCE_MIXED;
    valid_percent = 100;
    rate_window   = 1'b1;
    fork
      run_beats(WORKLOAD_BEATS);
      begin
        clk_cycles(300);
        master.read_counters();
      end
    join
    drain();
    rate_window = 1'b0;
    master.read_counters();
    if (rate_count != rate_last - rate_first + 1)
      state.fail($sformatf("%0d output beats over %0d cycles at full rate", rate_count, rate_last - rate_first + 1));
    $display("FIGURE coded_gbps %.2f", 2.0 * 128.0 * rate_count / ((rate_last - rate_first + 1) * period_ns));
  endtask

  // Lane load: about 83% valid, valid-idle-valid groups, long gaps
  task automatic test_load();
    source        = SOURCE_NOISY;
    valid_percent = 83;
    bursty        = 1'b1;
    master.apply_stamp({7'd2, 4'd11, 4'd5, 4'd2, 4'd9, 1'b0});
    fork
      run_beats(700);
      begin
        clk_cycles(200);
        master.read_counters();
        clk_cycles(300);
        master.read_counters();
      end
    join
    drain();
    master.read_counters();
  endtask

  // Bypass, then bypass and thresholds changed under traffic
  task automatic test_bypass();
    source        = SOURCE_MIXED;
    valid_percent = 90;
    master.apply_stamp({7'd24, 4'd6, 4'd4, 4'd2, 4'd12, 1'b1});
    fork
      run_beats(900);
      begin
        clk_cycles(150);
        master.read_counters();
        for (int step = 0; step < 8; step++) begin
          case (rng.range(0, 3))
            0:       master.config_write(ADDR_CTRL,   {31'd0, ~state.settings.bypass});
            1:       master.config_write(ADDR_THRESH, rng.next());
            2:       master.config_write(ADDR_BETA,   rng.next());
            default: master.config_write(ADDR_LIMIT,  rng.range(0, 14));
          endcase
          if (rng.chance(50)) master.config_write(ADDR_CTRL, {31'd0, ~state.settings.bypass});
          if (rng.chance(50)) master.wait_settled();
          clk_cycles(rng.range(20, 80));
        end
        master.config_write(ADDR_CTRL, 32'd1);
        master.wait_settled();
        master.read_counters();
      end
    join
    drain();
    master.read_counters();
  endtask

  // Directed error patterns under the defaults and several settings. With
  // BETA 0 and T1 1 a symbol reads 0 whenever BETA enters its minimum.
  task automatic test_directed();
    stamp_t stamps [5];

    stamps[0] = {7'd9,   4'd10, 4'd6,  4'd3, 4'd12, 1'b0};
    stamps[1] = {7'd13,  4'd8,  4'd15, 4'd0, 4'd0,  1'b0};
    stamps[2] = {7'd0,   4'd3,  4'd2,  4'd1, 4'd15, 1'b0};
    stamps[3] = {7'd127, 4'd6,  4'd4,  4'd2, 4'd7,  1'b1};
    stamps[4] = {7'd12,  4'd7,  4'd4,  4'd1, 4'd0,  1'b0};

    source        = SOURCE_NOISY;
    valid_percent = 100;
    send_directed();
    send_to_every_tile();
    foreach (stamps[k]) begin
      master.apply_stamp(stamps[k]);
      send_directed();
      clk_cycles(DECODE_LATENCY + 10);
      master.read_counters();
    end

    send_to_every_tile();
    run_beats(280);
    drain();
    master.read_counters();
  endtask

  // Core reset placed against a counter read while nothing is counted, the
  // fall given in ns from the setup edge S. The read may end with pslverr
  // and data 0, with the count from before the reset, or with 0 where the
  // reset is over before the core takes its snapshot. A fall after S + 2
  // comes after the snapshot, so the count must be returned. A reset that
  // falls before S + 1 and rises after S + 1 less two clk cycles meets the
  // request, which must be refused.
  task automatic read_around_reset(real offset_ns, int length_ps);
    apb_result_t r;
    logic [31:0] count_before;
    real         setup_ns;
    real         fall_ns;
    real         rise_ns;
    real         request_ns;
    int          wait_ps;
    int          phase_ps;

    source = SOURCE_RANDOM;
    run_beats(16);
    drain();
    source = SOURCE_NOISY;
    master.reg_read(ADDR_UNCORRECTABLE, count_before);
    pclk_cycles(4);

    @(negedge pclk);
    setup_ns = state.now_ns() + 5.0 * PCLK_HALF_PS / 1000.0;
    fork
      master.transfer(0, 1'b0, ADDR_UNCORRECTABLE, '0, state.pclk_edge + 3, 1'b0, r);
      begin
        wait_ps = int'((setup_ns + offset_ns - state.now_ns()) * 1000.0);
        #(wait_ps * 1ps);

        // Keep rst_n clear of the clk edges so that the edge count is exact
        phase_ps = (int'($realtime / 1ps) - 1 - clk_low_ps) % (clk_low_ps + clk_high_ps);
        if (phase_ps < 40 || phase_ps > clk_low_ps + clk_high_ps - 40) #80ps;
        fall_ns = state.now_ns();
        set_rst_n(1'b0);
        #(length_ps * 1ps);
        phase_ps = (int'($realtime / 1ps) - 1 - clk_low_ps) % (clk_low_ps + clk_high_ps);
        if (phase_ps < 40 || phase_ps > clk_low_ps + clk_high_ps - 40) #80ps;
        rise_ns = state.now_ns();
        set_rst_n(1'b1);
      end
    join

    if (r.setup_ns < setup_ns - 0.001 || r.setup_ns > setup_ns + 0.001)
      state.fail($sformatf("bench: read set up at %.3f ns, planned %.3f ns", r.setup_ns, setup_ns));
    master.check_wait(r, 1, 7, "UNCORRECTABLE read around a core reset");
    request_ns = r.setup_ns + 2.0 * PCLK_HALF_PS / 1000.0;
    if (r.error === 1'b1) begin
      if (r.data !== '0) state.fail($sformatf("UNCORRECTABLE read with pslverr returned %08h", r.data));
      if (fall_ns >= r.setup_ns + 20.1)
        state.fail($sformatf("UNCORRECTABLE read refused, core reset at S + %.3f ns after the snapshot",
                             fall_ns - r.setup_ns));
    end else if (r.error === 1'b0) begin
      if (r.data !== count_before && r.data !== '0)
        state.fail($sformatf("UNCORRECTABLE reads %0d around a core reset, %0d before it", r.data, count_before));
      if (fall_ns >= r.setup_ns + 20.1 && r.data !== count_before)
        state.fail($sformatf("UNCORRECTABLE reads %0d, core reset at S + %.3f ns after the snapshot of %0d",
                             r.data, fall_ns - r.setup_ns, count_before));
      if (fall_ns <= request_ns - 0.1 && rise_ns >= request_ns - 2.0 * period_ns + 0.1)
        state.fail($sformatf("UNCORRECTABLE read answered, core reset from S + %.3f to S + %.3f ns held the request",
                             fall_ns - r.setup_ns, rise_ns - r.setup_ns));
    end else begin
      state.fail("apb_n_pslverr unknown");
    end

    #100ns;
    master.wait_settled();
  endtask

  // Core reset alone under traffic: short pulses, a long hold with APB
  // accesses, and one with presetn held low
  task automatic test_core_reset();
    logic [31:0] value;

    source        = SOURCE_NOISY;
    valid_percent = 100;
    master.apply_stamp(marker_stamp(1'b0));
    traffic_on = 1'b1;
    clk_cycles(60);

    // Pulses of zero to three clk edges at varying pclk phases, one of
    // them 100 ps long
    for (int n = 0; n < 8; n++) begin
      core_pulse(n % 4, (n == 4) ? 100 : 0);
      clk_cycles(rng.range(40, 90));
    end
    master.wait_settled();
    clk_cycles(60);

    // Long hold: APB sees the core not ready
    @(negedge clk);
    set_rst_n(1'b0);
    #200ns;
    master.reg_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b10) state.fail($sformatf("STATUS %08h while the core is held in reset", value));
    master.reg_read(ADDR_CORRECTED, value);
    master.reg_write(ADDR_CLEAR, 32'h3);
    master.reg_read(ADDR_UNCORRECTABLE, value);
    @(posedge clk);
    #(clk_high_ps / 3 * 1ps);
    set_rst_n(1'b1);
    #200ns;
    master.wait_settled();
    clk_cycles(40);

    // Core reset inside counter and clear handshakes: the access still
    // completes, with pslverr and data 0 when the core did not answer
    for (int n = 0; n < 4; n++) begin
      fork
        if (n % 2 == 0) master.reg_read(ADDR_CORRECTED, value);
        else            master.reg_write(ADDR_CLEAR, 32'h3);
        begin
          #((8 * n + 1) * 1ns);
          core_pulse(n % 3);
        end
      join
      #200ns;
      master.wait_settled();
    end
    clk_cycles(40);

    // STATUS set up 43 to 53 ns after a short core reset shows the resend
    for (int n = 0; n < 6; n++) begin
      logic [31:0] status;
      core_pulse(n % 2);
      while (state.now_ns() < state.core_fall_ns + 38.5) #100ps;
      master.reg_read(ADDR_STATUS, status);
      #100ns;
      master.wait_settled();
    end

    // The same with the fall swept over the pclk phase in 200 ps steps
    for (int n = 0; n < 44; n++) begin
      logic [31:0] status;
      core_pulse_near_pclk(-2000 + 200 * (n % 22), n / 22);
      while (state.now_ns() < state.core_fall_ns + 38.5) #100ps;
      master.reg_read(ADDR_STATUS, status);
      #100ns;
      master.wait_settled();
      if (n % 2 == 1) pclk_cycles(1);
    end

    // Counter reads against core resets: one that the APB side sees right
    // after the start, three that meet the request unseen, three after the
    // snapshot, then random ones from S - 24 ns to S + 36 ns
    read_around_reset(-16.0, 12000);
    read_around_reset(-18.0, 12000);
    read_around_reset(-14.0, 12000);
    for (int n = 0; n < 3; n++) read_around_reset(10.0 - (0.15 + 0.15 * n) * period_ns, 100);
    for (int n = 0; n < 3; n++) read_around_reset(21.0 + 2.0 * n, 1500);
    for (int n = 0; n < 10; n++) read_around_reset(rng.range(-240, 360) / 10.0, rng.range(50, 3000));
    traffic_on = 1'b1;
    clk_cycles(40);

    // Core reset with the APB side held in reset: the data path runs on
    // the defaults without waiting for it
    @(negedge pclk);
    #2ns;
    set_presetn(1'b0);
    pclk_cycles(4);
    core_pulse(2);
    clk_cycles(20);
    send_directed();
    clk_cycles(100);
    @(negedge pclk);
    #2ns;
    set_presetn(1'b1);
    pclk_cycles(2);
    master.wait_settled();
    master.reg_read(ADDR_CTRL, value);
    master.reg_read(ADDR_LIMIT, value);

    // Back to the marker stamp, then a full deinterleaver fill
    master.apply_stamp(marker_stamp(1'b0));
    run_beats(300);
    drain();
    master.read_counters();
  endtask

  // A counter access is answered by the core's acknowledge, which rises at
  // the third core edge after S + 1 at the earliest and is seen on pclk
  // through two flops, so the core must have had three edges by pclk edge
  // done - 3. Only an access refused at S + 1 is answered without it.
  function automatic void check_core_answered(apb_result_t r, string what);
    int edges;
    if (r.error === 1'b1 && r.done_edge == r.setup_edge + 1) return;
    edges = 0;
    if (r.done_edge - 3 > r.setup_edge + 1)
      edges = clk_edges_by_pclk[r.done_edge - 4] - clk_edges_by_pclk[r.setup_edge];
    if (edges < 3)
      state.fail($sformatf("%s: completed at S + %0d with pslverr %b, but the core had %0d edges from S + 1 to three pclk edges before, and its answer needs 3",
                           what, r.done_edge - r.setup_edge, r.error, edges));
  endfunction

  // CLEAR of CORRECTED whose request rises at R = S + 1 with CORE_READY
  // still read 1, while a short core reset makes it read 0 from R + 1. clk
  // stops after `stop_after` core edges from R, with the core out of reset,
  // and runs again at R + 11.5. A CLEAR of UNCORRECTABLE is set up two cycles
  // after the first completes. With `pulse`, clk gives one edge between
  // R + 3 and R + 4 and stops again.
  task automatic clear_across_core_reset(int reset_edges, int stop_after, bit pulse);
    apb_result_t first;
    apb_result_t second;
    apb_result_t answers [2];
    int          period_ps;
    int          request;
    int          request_ps;
    int          enter_ps;
    int          fall_ps;
    int          rise_ps;
    int          stop_ps;
    real         stop_ns;
    string       what;
    string       names [2] = '{"first", "second"};

    period_ps = clk_low_ps + clk_high_ps;
    clk_cycles(150);
    master.read_counters();

    // Edge R with the clk edges at least 150 ps from it
    @(negedge pclk);
    request    = pclk_edge_at_phase(state.pclk_edge + 4, 150, period_ps - 150);
    request_ps = pclk_rise_ps(request);

    // Core logic in reset from E + 2, the clk edge nearest to R - 1
    enter_ps = clk_rise_after_ps(pclk_rise_ps(request - 1) - period_ps / 2);
    fall_ps  = enter_ps - 2 * period_ps - period_ps * 3 / 4;
    rise_ps  = (reset_edges == 0) ? enter_ps - 2 * period_ps - period_ps / 4
                                  : enter_ps + (reset_edges - 2) * period_ps - period_ps * 3 / 4;
    stop_ps  = clk_rise_after_ps(request_ps) + (stop_after - 1) * period_ps + 100;

    fork
      begin
        master.transfer(0, 1'b1, ADDR_CLEAR, 32'h1, request - 1, 1'b0, first);
        master.transfer(0, 1'b1, ADDR_CLEAR, 32'h2, first.done_edge + 2, 1'b0, second);
      end
      begin
        wait_until_ps(fall_ps);
        set_rst_n(1'b0);
        wait_until_ps(rise_ps);
        set_rst_n(1'b1);
        wait_until_ps(stop_ps);
        stop_clk();
        stop_ns = state.now_ns();
        if (pulse) begin
          wait_until_ps(request_ps + 35000);
          run_clk();
          wait_until_ps(clk_rise_after_ps(now_ps()) + 100);
          stop_clk();
        end
        wait_until_ps(request_ps + 115000);
        run_clk();
      end
    join

    what = $sformatf("CLEAR across a core reset of %0d edges, clk stopped %0d core edges after R", reset_edges, stop_after);
    if (pulse) what = {what, " with one edge at R + 3.5"};
    $display("%s: first CLEAR done at R + %0d (pslverr %b), second set up at R + %0d, done at R + %0d (pslverr %b), clk ran again at R + %0d",
             what, first.done_edge - request, first.error, second.setup_edge - request,
             second.done_edge - request, second.error, clk_run_pclk_edge - request);
    if (first.setup_edge != request - 1)
      state.fail($sformatf("bench: first CLEAR set up at R + %0d", first.setup_edge - request));

    // Answers of the core, none while clk is stopped
    answers = '{first, second};
    foreach (answers[i]) begin
      string name;
      int    from_edge;
      name      = $sformatf("%s, %s CLEAR", what, names[i]);
      from_edge = (answers[i].setup_edge > clk_run_pclk_edge) ? answers[i].setup_edge : clk_run_pclk_edge;
      check_core_answered(answers[i], name);
      if (answers[i].done_edge - from_edge > master.HANDSHAKE_MAX)
        state.fail($sformatf("%s: completed %0d pclk cycles after clk ran again, expected at most %0d",
                             name, answers[i].done_edge - clk_run_pclk_edge, master.HANDSHAKE_MAX));
    end
    if (second.setup_ns > stop_ns && second.setup_ns < clk_run_ns && second.done_ns < clk_run_ns)
      state.fail($sformatf("%s: second CLEAR set up while clk was stopped and completed %.3f ns before clk ran again",
                           what, clk_run_ns - second.done_ns));

    // The first may be refused, the second not
    if (master.own_error(first) == 0) state.counters.clear(0, first.setup_ns, first.done_ns);
    master.check_error(master.own_error(second), 0, {what, ", second CLEAR"});
    if (master.own_error(second) == 0) state.counters.clear(1, second.setup_ns, second.done_ns);

    master.read_counters();
    master.wait_settled();
    clk_cycles(100);
    master.read_counters();
  endtask

  task automatic test_core_reset_clk_stop_clear();
    source        = SOURCE_NOISY;
    valid_percent = 90;
    traffic_on    = 1'b1;
    master.apply_stamp(marker_stamp(1'b0));

    // Stop before the core can answer, and just after
    clear_across_core_reset(0, 2, 1'b0);
    clear_across_core_reset(0, 1, 1'b0);
    clear_across_core_reset(0, 3, 1'b0);

    // One clk edge inside the stop
    clear_across_core_reset(0, 2, 1'b1);
    clear_across_core_reset(2, 2, 1'b1);

    run_beats(100);
    drain();
    master.read_counters();
  endtask

  // A second short core reset while the configuration is being resent
  task automatic test_double_reset();
    logic [31:0] status;
    source        = SOURCE_NOISY;
    valid_percent = 100;
    master.apply_stamp(marker_stamp(1'b0));
    traffic_on = 1'b1;
    clk_cycles(40);

    for (int n = 0; n < 10; n++) begin
      // Now and then a register write just ahead of the first reset
      if (n % 3 == 2) master.reg_write(ADDR_BETA, rng.next());
      core_pulse(rng.range(0, 2));
      if (n % 2 == 0) begin
        // Fixed gaps spread over the resend
        #((8 + 9 * n) * 1ns);
      end else begin
        // Second pulse once STATUS has shown the transfer running
        #80ns;
        master.reg_read(ADDR_STATUS, status);
        clk_cycles(rng.range(0, 6));
      end
      core_pulse(rng.range(0, 1));
      #80ns;
      master.wait_settled();
      clk_cycles(50);
    end

    run_beats(300);
    drain();
    master.read_counters();
  endtask

  // CTRL write at R - 1, so that the transfer of its value starts at R,
  // just ahead of an APB reset (logic in reset from R + 1 to R + 3) and
  // with a core reset that holds the core from about R + 2 ns until its
  // first edge out of reset, `exit_edge` clk edges after R + 3 (0 is the
  // last one before). clk stops after `stop_after` core edges out of reset
  // and runs again 200 ps ahead of clk edge `restart_clk` after pclk edge
  // R + `restart_pclk`. Every beat after CONFIG_PENDING reads 0 must be
  // decoded with the defaults.
  task automatic config_across_both_resets(int exit_edge, int stop_after, int restart_pclk, int restart_clk);
    apb_result_t r;
    logic [31:0] value;
    int          period_ps;
    int          reference;
    int          reference_ps;
    int          exit_ps;
    int          fall_ps;
    int          rise_ps;
    int          stop_ps;
    int          restart_ps;
    int          errors_before;
    int          beats_before;

    period_ps  = clk_low_ps + clk_high_ps;
    traffic_on = 1'b1;
    master.apply_stamp(marker_stamp(1'b0));
    clk_cycles(20);

    // Edge R with its next clk edge 150 to 450 ps after it
    @(negedge pclk);
    reference    = pclk_edge_at_phase(state.pclk_edge + 4, 150, 450);
    reference_ps = pclk_rise_ps(reference);
    exit_ps      = clk_rise_after_ps(pclk_rise_ps(reference + 3)) + (exit_edge - 1) * period_ps;
    fall_ps      = clk_rise_after_ps(reference_ps - 500) - period_ps * 3 / 4;
    rise_ps      = exit_ps - 4 * period_ps - period_ps * 3 / 4;
    stop_ps      = exit_ps + (stop_after - 1) * period_ps + 100;
    restart_ps   = clk_rise_after_ps(pclk_rise_ps(reference + restart_pclk)) + (restart_clk - 1) * period_ps - 200;

    state.settings.write(ADDR_CTRL, 32'd1);
    fork
      master.transfer(0, 1'b1, ADDR_CTRL, 32'd1, reference - 1, 1'b0, r);
      begin
        wait_until_ps(reference_ps - 17000);
        apb_pulse(1);
      end
      begin
        wait_until_ps(fall_ps);
        set_rst_n(1'b0);
        wait_until_ps(rise_ps);
        set_rst_n(1'b1);
        wait_until_ps(stop_ps);
        stop_clk();
        wait_until_ps(restart_ps);
        run_clk();
      end
    join
    if (r.setup_edge != reference - 1 || fall_edge != reference - 1 || rise_edge != reference)
      state.fail($sformatf("bench: CTRL write set up at R + %0d, presetn edges E = R + %0d, F = R + %0d",
                           r.setup_edge - reference, fall_edge - reference, rise_edge - reference));
    master.check_write(ADDR_CTRL, 32'd1, r);

    // Defaults in the registers and in the core
    master.wait_settled();
    errors_before = state.errors;
    beats_before  = beats_checked;
    master.reg_read(ADDR_CTRL, value);
    master.reg_read(ADDR_THRESH, value);
    master.reg_read(ADDR_BETA, value);
    master.reg_read(ADDR_LIMIT, value);
    clk_cycles(60);
    drain();
    $display("both resets, core edge F + 4 at clk edge %0d after R + 3, clk stopped after F + %0d until R + %.3f ns: %0d errors over %0d output beats after CONFIG_PENDING 0",
             exit_edge, 3 + stop_after, (restart_ps - reference_ps) / 1000.0,
             state.errors - errors_before, beats_checked - beats_before);
  endtask

  task automatic test_both_resets_clk_stop_config();
    source        = SOURCE_NOISY;
    valid_percent = 90;

    // Core out of reset around R + 3, clk back at about R + 75 ns
    config_across_both_resets(1, 1, 7, 6);
    config_across_both_resets(1, 2, 7, 6);
    config_across_both_resets(2, 1, 7, 6);
    config_across_both_resets(0, 1, 7, 6);
    config_across_both_resets(-1, 1, 7, 6);
    config_across_both_resets(3, 1, 7, 6);

    // clk stopped at the release and back at the clk edge just after pclk
    // edge R + 5, or the one before it, where a transfer of the defaults
    // can rewrite the held stamp
    config_across_both_resets(1, 0, 5, 1);
    config_across_both_resets(1, 0, 5, 0);

    traffic_on = 1'b1;
    master.read_counters();
    run_beats(100);
    drain();
    master.read_counters();
  endtask

  // APB reset alone under traffic, with accesses at the reset edges
  task automatic test_apb_reset();
    apb_result_t r;
    int          hold [5]        = '{3, 0, 1, 2, 20};
    int          setup_after [5] = '{-1, 3, 4, 2, 4};
    logic [31:0] value;

    source        = SOURCE_NOISY;
    valid_percent = 90;
    bursty        = 1'b1;
    traffic_on    = 1'b1;
    clk_cycles(40);
    master.read_counters();

    foreach (hold[n]) begin
      master.apply_stamp(marker_stamp(1'b1));
      master.reg_read(ADDR_CORRECTED, value);

      fork
        apb_pulse(hold[n]);
        begin
          if (setup_after[n] < 0) begin
            // Set up at E+1: completes at E+2 with the old value. The next
            // access sets up inside the reset and waits for F+4.
            @(negedge pclk);
            master.transfer(0, 1'b0, ADDR_CTRL, '0, state.pclk_edge + 2, 1'b0, r);
            if (r.done_edge != fall_edge + 2 || r.data !== 32'd1 || r.error !== 1'b0)
              state.fail($sformatf("CTRL read set up at E+1: done at E+%0d, data %08h, pslverr %b",
                                   r.done_edge - fall_edge, r.data, r.error));
            master.transfer(0, 1'b0, ADDR_CTRL, '0, fall_edge + 4, 1'b0, r);
            if (r.done_edge != rise_edge + 5 || r.data !== 32'd0 || r.error !== 1'b0)
              state.fail($sformatf("CTRL read set up in reset: done at F+%0d, data %08h, pslverr %b",
                                   r.done_edge - rise_edge, r.data, r.error));
          end
        end
      join

      // First accesses after the release
      if (setup_after[n] >= 0) begin
        master.transfer(0, 1'b0, ADDR_THRESH, '0, rise_edge + setup_after[n], 1'b0, r);
        if (r.done_edge != rise_edge + 5 || r.data !== state.settings.read_value(ADDR_THRESH, 2'b00) || r.error !== 1'b0)
          state.fail($sformatf("THRESH read set up at F+%0d: done at F+%0d, data %08h, pslverr %b",
                               setup_after[n], r.done_edge - rise_edge, r.data, r.error));
      end

      // Registers back to defaults, counters untouched, and the core back
      // on the defaults once the transfer is done
      master.reg_read(ADDR_CTRL, value);
      master.reg_read(ADDR_BETA, value);
      master.reg_read(ADDR_LIMIT, value);
      master.read_counters();
      master.wait_settled();
      clk_cycles(60);
    end

    // APB reset while a configuration transfer is in flight
    master.reg_write(ADDR_THRESH, 32'h0000_0123);
    apb_pulse(1);
    pclk_cycles(6);
    master.reg_read(ADDR_THRESH, value);
    master.wait_settled();

    run_beats(300);
    drain();
    master.read_counters();
  endtask

  // APB reset while clk is stopped right after the core took a stamp, with
  // its acknowledge still high. Once CONFIG_PENDING reads 0 every beat must
  // be decoded with the defaults. The stop is swept from before the request
  // rises, S + 10 ns, to after the acknowledge falls, about S + 42 ns.
  task automatic test_apb_reset_clk_stop_config();
    real         stop_after [7] = '{8.0, 14.0, 20.0, 27.0, 34.0, 40.0, 47.0};
    stamp_t      marker;
    logic [31:0] beta;
    logic [31:0] value;
    apb_result_t r;
    real         setup_ns;
    int          wait_ps;
    int          errors_before;
    int          beats_before;

    marker        = marker_stamp(1'b1);
    beta          = {28'd0, stamp_beta(marker)};
    source        = SOURCE_NOISY;
    valid_percent = 90;

    foreach (stop_after[n]) begin
      traffic_on = 1'b1;
      master.apply_stamp(marker);
      clk_cycles(20);

      // Same BETA again at S, then clk stops
      @(negedge pclk);
      setup_ns = state.now_ns() + 5.0 * PCLK_HALF_PS / 1000.0;
      state.settings.write(ADDR_BETA, beta);
      fork
        master.transfer(0, 1'b1, ADDR_BETA, beta, state.pclk_edge + 3, 1'b0, r);
        begin
          wait_ps = int'((setup_ns + stop_after[n] - state.now_ns()) * 1000.0);
          #(wait_ps * 1ps);
          stop_clk();
          #20ns;
        end
      join
      if (r.setup_ns < setup_ns - 0.001 || r.setup_ns > setup_ns + 0.001)
        state.fail($sformatf("bench: BETA write set up at %.3f ns, planned %.3f ns", r.setup_ns, setup_ns));
      master.check_write(ADDR_BETA, beta, r);

      // APB reset with clk stopped, clk back at F + 20
      apb_pulse(2);
      while (state.pclk_edge < rise_edge + 20) @(negedge pclk);
      run_clk();

      // Defaults in the registers and in the core
      master.wait_settled();
      errors_before = state.errors;
      beats_before  = beats_checked;
      master.reg_read(ADDR_CTRL, value);
      master.reg_read(ADDR_THRESH, value);
      master.reg_read(ADDR_BETA, value);
      master.reg_read(ADDR_LIMIT, value);
      clk_cycles(60);
      drain();
      $display("clk stopped from S + %.1f ns to F + 20: %0d errors over %0d output beats after CONFIG_PENDING 0",
               stop_after[n], state.errors - errors_before, beats_checked - beats_before);
    end

    traffic_on = 1'b1;
    master.read_counters();
    run_beats(100);
    drain();
    master.read_counters();
  endtask

  // CLEAR after an APB reset while clk is stopped, with the acknowledge of
  // a counter read that has already completed still high. The CLEAR must
  // wait for clk and then clear both counters. The last stop comes after
  // the core has seen the request of the read fall.
  task automatic test_apb_reset_clk_stop_clear();
    real         stop_after [4] = '{18.0, 24.0, 30.0, 46.0};
    apb_result_t r;
    real         setup_ns;
    int          wait_ps;
    string       what;

    source        = SOURCE_NOISY;
    valid_percent = 90;
    traffic_on    = 1'b1;

    foreach (stop_after[n]) begin
      master.apply_stamp(marker_stamp(1'b0));
      clk_cycles(150);
      master.read_counters();

      // CORRECTED read at S, clk stopped before the core sees its request fall
      @(negedge pclk);
      setup_ns = state.now_ns() + 5.0 * PCLK_HALF_PS / 1000.0;
      fork
        begin
          master.transfer(0, 1'b0, ADDR_CORRECTED, '0, state.pclk_edge + 3, 1'b0, r);
          master.check_read(ADDR_CORRECTED, r.data, r);
        end
        begin
          wait_ps = int'((setup_ns + stop_after[n] - state.now_ns()) * 1000.0);
          #(wait_ps * 1ps);
          stop_clk();
          pclk_cycles(10);
        end
      join
      if (r.setup_ns < setup_ns - 0.001 || r.setup_ns > setup_ns + 0.001)
        state.fail($sformatf("bench: CORRECTED read set up at %.3f ns, planned %.3f ns", r.setup_ns, setup_ns));

      // APB reset with the CLEAR set up at E + 3, clk back at about F + 20
      fork
        begin
          apb_pulse(2);
          while (state.pclk_edge < rise_edge + 20) @(negedge pclk);
          run_clk();
        end
        begin
          @(negedge pclk);
          master.transfer(0, 1'b1, ADDR_CLEAR, 32'h3, state.pclk_edge + 4, 1'b0, r);
        end
      join

      // Waits for clk, then clears both counters
      what = $sformatf("CLEAR set up in an APB reset, clk stopped from S + %.1f ns", stop_after[n]);
      $display("%s: completed at F + %0d with pslverr %b, clk ran again at F + %0d",
               what, r.done_edge - rise_edge, r.error, clk_run_pclk_edge - rise_edge);
      if (r.done_ns < clk_run_ns)
        state.fail($sformatf("%s: completed at F + %0d, %.3f ns before clk ran again",
                             what, r.done_edge - rise_edge, clk_run_ns - r.done_ns));
      else if (r.done_edge - clk_run_pclk_edge > master.HANDSHAKE_MAX)
        state.fail($sformatf("%s: completed %0d pclk cycles after clk ran again, expected at most %0d",
                             what, r.done_edge - clk_run_pclk_edge, master.HANDSHAKE_MAX));
      master.check_error(master.own_error(r), 0, what);
      if (r.error === 1'b0) begin
        state.counters.clear(0, r.setup_ns, r.done_ns);
        state.counters.clear(1, r.setup_ns, r.done_ns);
      end

      // Counts from the clear on
      master.read_counters();
      master.wait_settled();
      clk_cycles(100);
      master.read_counters();
    end

    run_beats(100);
    drain();
    master.read_counters();
  endtask

  // Counter read dropped by a short APB reset in its handshake and started
  // again by the master at F + 4. The dropped request ends in the core
  // first, so the new access completes by S + 10 (S = F + 4).
  task automatic test_apb_reset_counter_restart();
    apb_result_t r;
    int          planned;
    int          restart;
    string       what;
    longint unsigned lowest;
    longint unsigned highest;

    source        = SOURCE_NOISY;
    valid_percent = 90;
    traffic_on    = 1'b1;
    master.apply_stamp(marker_stamp(1'b0));
    clk_cycles(100);

    // The reset reaches the logic from S + 1 (before the request) to
    // S + 6 (after the answer), with presetn low for one cycle or less
    for (int n = 0; n < 12; n++) begin
      master.read_counters();
      @(negedge pclk);
      planned = state.pclk_edge + 3;
      fork
        master.transfer(0, 1'b0, ADDR_CORRECTED, '0, planned, 1'b0, r);
        begin
          while (state.pclk_edge < planned - 3 + n / 2) @(negedge pclk);
          apb_pulse(n % 2);
        end
      join

      what    = $sformatf("CORRECTED read set up at S0, APB reset from E = S0 + %0d", fall_edge - planned);
      restart = rise_edge + 4;
      if (r.done_edge <= fall_edge + 2) begin
        if (r.done_edge != planned + 5)
          state.fail($sformatf("%s: completed before the reset at S0 + %0d, expected S0 + 5", what, r.done_edge - planned));
      end else begin
        $display("%s: started again at F + 4, completed at S + %0d", what, r.done_edge - restart);
        if (r.done_edge - restart < 5 || r.done_edge - restart > 10)
          state.fail($sformatf("%s: completed at S + %0d after the restart, expected S + 5 to S + 10",
                               what, r.done_edge - restart));
      end
      master.check_error(master.own_error(r), 0, what);
      state.counters.bounds(0, r.setup_ns, r.done_ns, state.period_ns, lowest, highest);
      if (longint'(r.data) < lowest || longint'(r.data) > highest)
        state.fail($sformatf("%s: CORRECTED reads %0d, expected %0d to %0d", what, r.data, lowest, highest));
      master.wait_settled();
      clk_cycles(20);
    end

    run_beats(100);
    drain();
    master.read_counters();
  endtask

  // The core reset and double reset runs also hold the clk stop cases of
  // their own resets, since the bench's number of runs is bounded
  task automatic test_core_reset_all();
    test_core_reset();
    test_core_reset_clk_stop_clear();
  endtask

  task automatic test_double_reset_all();
    test_double_reset();
    test_both_resets_clk_stop_config();
  endtask

  // The run of the APB reset holds all four parts, since the bench's
  // number of runs is bounded
  task automatic test_apb_reset_all();
    test_apb_reset();
    test_apb_reset_clk_stop_config();
    test_apb_reset_clk_stop_clear();
    test_apb_reset_counter_restart();
  endtask

  // Setup edges of the STATUS reads after a write, around the fall of
  // CONFIG_PENDING at nominal clocks
  localparam int STATUS_AFTER_WRITE [4] = '{7, 8, 7, 8};

  // Every register, unmapped offsets, counters and clear under traffic
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h800, 12'hFFC};

    // Reset values
    master.reg_read(ADDR_ID, value);
    master.reg_read(ADDR_CTRL, value);
    master.reg_read(ADDR_THRESH, value);
    master.reg_read(ADDR_BETA, value);
    master.reg_read(ADDR_LIMIT, value);
    master.reg_read(ADDR_STATUS, value);
    if (value !== 32'h1) state.fail($sformatf("STATUS %08h after start-up, expected 00000001", value));
    master.reg_read(ADDR_CORRECTED, value);
    master.reg_read(ADDR_UNCORRECTABLE, value);
    master.reg_read(ADDR_CLEAR, value);

    // Every writable bit, through every byte address of the word
    for (int n = 0; n < 4; n++) begin
      master.config_write(ADDR_CTRL   | 12'(n), rng.next());
      master.config_write(ADDR_THRESH | 12'(n), rng.next());
      master.config_write(ADDR_BETA   | 12'(n), rng.next());
      master.config_write(ADDR_LIMIT  | 12'(n), rng.next());
      master.reg_read(ADDR_CTRL | 12'(3 - n), value, 1);
      master.reg_read(ADDR_THRESH, value, 1);
      master.reg_read(ADDR_BETA, value);
      master.reg_read(ADDR_LIMIT, value);
    end
    master.config_write(ADDR_CTRL,   32'hFFFF_FFFF);
    master.config_write(ADDR_THRESH, 32'hFFFF_FFFF);
    master.config_write(ADDR_BETA,   32'hFFFF_FFFF);
    master.config_write(ADDR_LIMIT,  32'hFFFF_FFFF);
    master.reg_read(ADDR_CTRL, value);
    master.reg_read(ADDR_THRESH, value);
    master.reg_read(ADDR_BETA, value);
    master.reg_read(ADDR_LIMIT, value);

    // Read-only and unmapped writes change nothing
    master.reg_write(ADDR_ID, 32'hFFFF_FFFF);
    master.reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    master.reg_write(ADDR_CORRECTED, 32'h1234_5678);
    master.reg_write(ADDR_UNCORRECTABLE, 32'h1234_5678);
    foreach (unmapped[i]) begin
      master.reg_write(unmapped[i], 32'h0000_0001);
      master.reg_read(unmapped[i], value);
    end
    master.reg_read(ADDR_ID, value);
    master.reg_read(ADDR_CTRL, value);
    master.reg_read(ADDR_LIMIT, value);

    // Counters under traffic with a low limit, clears against increments
    master.apply_stamp(marker_stamp(1'b0));
    source        = SOURCE_MIXED;
    valid_percent = 100;
    fork
      run_beats(700);
      begin
        clk_cycles(60);
        master.read_counters();
        master.reg_write(ADDR_CLEAR, 32'h1);
        master.read_counters();
        clk_cycles(30);
        master.reg_write(ADDR_CLEAR, 32'h2);
        master.read_counters();
        master.reg_write(ADDR_CLEAR, 32'h0);
        master.read_counters();
        master.reg_write(ADDR_CLEAR, 32'hFFFF_FFFC);
        master.read_counters();
        master.reg_write(ADDR_CLEAR, 32'h3, 1);
        master.reg_read(ADDR_CORRECTED, value, 1);
        master.reg_read(ADDR_UNCORRECTABLE, value, 1);
        master.reg_read(ADDR_STATUS, value);

        // Unmapped accesses in the cycle after a counter access completes
        master.reg_read(ADDR_CORRECTED, value, 1);
        master.reg_read(12'h024, value);
        master.reg_write(ADDR_CLEAR, 32'h0, 1);
        master.reg_write(12'h800, 32'h1);
        master.reg_read(ADDR_UNCORRECTABLE, value, 1);
        master.reg_write(12'hFFC, 32'h1);
        clk_cycles(50);
        master.read_counters();
      end
    join
    drain();
    master.read_counters();

    // Exact counts after a clear with no traffic around it
    master.reg_write(ADDR_CLEAR, 32'h3);
    master.read_counters();
    run_beats(80);
    drain();
    master.read_counters();

    // CONFIG_PENDING after a lone write at S: 1 from S + 7, 0 from S + 8
    foreach (STATUS_AFTER_WRITE[n]) begin
      apb_result_t r;
      int          planned;
      logic [31:0] beta;

      master.wait_settled();
      beta = state.settings.read_value(ADDR_BETA, 2'b00);
      @(negedge pclk);
      planned = state.pclk_edge + 2;
      state.settings.write(ADDR_BETA, beta);
      master.transfer(0, 1'b1, ADDR_BETA, beta, planned, 1'b0, r);
      master.check_write(ADDR_BETA, beta, r);
      master.transfer(0, 1'b0, ADDR_STATUS, '0, planned + STATUS_AFTER_WRITE[n], 1'b0, r);
      master.check_read(ADDR_STATUS, r.data, r);
      if (r.data[1] !== (STATUS_AFTER_WRITE[n] < 8))
        state.fail($sformatf("STATUS.CONFIG_PENDING %b at S + %0d after a write at S, expected %0d",
                             r.data[1], STATUS_AFTER_WRITE[n], STATUS_AFTER_WRITE[n] < 8));
    end
    master.wait_settled();
  endtask

  // Select shift and read-data OR against the copies below
  task automatic test_neighbour();
    apb_result_t r;
    logic [31:0] mirror [7][16];
    logic [31:0] value;

    foreach (mirror[c, a]) mirror[c][a] = {4'hA, 1'b0, 3'(c), 12'h000, 12'(4 * a)};
    source        = SOURCE_NOISY;
    valid_percent = 83;
    traffic_on    = 1'b1;

    for (int n = 0; n < 30; n++) begin
      int          copy;
      logic [11:0] address;
      bit          write;
      copy    = rng.range(1, 7);
      write   = rng.chance(40);
      address = rng.chance(10) ? 12'h800 | 12'(4 * rng.range(0, 15)) : 12'(4 * rng.range(0, 15));
      value   = rng.next();
      master.transfer(copy, write, address, value, -1, rng.chance(30), r);
      master.check_wait(r, 2, 5, $sformatf("access to copy %0d", copy));
      if (r.error !== address[11])
        state.fail($sformatf("copy %0d at %03h: pslverr %b", copy, address, r.error));
      if (!write && !address[11] && r.data !== mirror[copy - 1][address[5:2]])
        state.fail($sformatf("copy %0d read of %03h: %08h, expected %08h",
                             copy, address, r.data, mirror[copy - 1][address[5:2]]));
      if (write && !address[11]) mirror[copy - 1][address[5:2]] = value;
      if (rng.chance(25)) master.reg_read(ADDR_ID, value);
    end

    // Own accesses while the copy below drives its idle outputs
    apb.south_noise = 1'b1;
    for (int n = 0; n < 8; n++) begin
      master.reg_read(ADDR_ID, value);
      master.reg_read(ADDR_THRESH, value);
      master.reg_read(12'h044, value);
      master.read_counters();
    end
    apb.south_noise = 1'b0;
    pclk_cycles(2);

    // No copy selected: nobody answers
    @(negedge pclk);
    apb.psel   = 8'h00;
    apb.pwrite = 1'b0;
    apb.paddr  = ADDR_ID;
    @(negedge pclk);
    apb.penable = 1'b1;
    repeat (4) begin
      @(negedge pclk);
      if (apb.pready !== 1'b0) state.fail("apb_n_pready with no copy selected");
    end
    master.idle();

    run_beats(300);
    drain();
    master.read_counters();
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    clk_high_ps   = int'(period_ns * 500.0);
    clk_low_ps    = int'(period_ns * 1000.0) - clk_high_ps;
    pclk_phase_ps = (seed * 3797) % (2 * PCLK_HALF_PS);
    state  = new(seed, period_ns);
    master = new(apb, state);
    rng     = state.rng;
    traffic = new(longint'(seed) + 64'd1000);
    stream  = new();
    load_recipes();

    $display("test %s, seed %0d, clk %.3f ns, pclk 10 ns at phase %0d ps", test_name, seed, period_ns, pclk_phase_ps);
    start_up();

    case (test_name)
      "workload":                    test_workload();
      "load":                        test_load();
      "bypass":                      test_bypass();
      "directed":                    test_directed();
      "core_reset":                  test_core_reset_all();
      "core_reset_alone":            test_core_reset();
      "core_reset_clk_stop_clear":   test_core_reset_clk_stop_clear();
      "double_reset":                test_double_reset_all();
      "double_reset_alone":          test_double_reset();
      "both_resets_clk_stop_config": test_both_resets_clk_stop_config();
      "apb_reset":                   test_apb_reset_all();
      "apb_reset_alone":             test_apb_reset();
      "apb_reset_clk_stop_config":   test_apb_reset_clk_stop_config();
      "apb_reset_clk_stop_clear":    test_apb_reset_clk_stop_clear();
      "apb_reset_counter_restart":   test_apb_reset_counter_restart();
      "registers":                   test_registers();
      "neighbour":                   test_neighbour();
      default:                       state.fail($sformatf("unknown test %s", test_name));
    endcase

    if (outputs_seen == 0) state.fail("no output beat seen");
    if (latency_min != latency_max)
      state.fail($sformatf("decode latency varies from %0d to %0d cycles", latency_min, latency_max));
    $display("checked %0d output beats holding %0d corrected and %0d uncorrectable codewords",
             beats_checked, corrected_total, failed_total);
    $display("%0d counter or clear accesses answered with pslverr", master.refused);
    if (outputs_seen > 0) $display("FIGURE decode_latency %0d", latency_max);
    $display("FIGURE cycles %0d", state.clk_edge);

    if (state.errors > 0) $fatal(1, "BENCH FAIL: %0d errors in test %s, seed %0d", state.errors, test_name, seed);
    $display("BENCH PASS");
    $finish;
  end

endmodule
