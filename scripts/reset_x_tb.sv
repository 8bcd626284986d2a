// ----------------------------------------------------------------------
// reset_x_tb.sv    Known control outputs after reset, in four states
// ----------------------------------------------------------------------

module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF_PS  = 470;
  localparam int PCLK_HALF_PS = 5000;
  localparam int CORE_CYCLES  = 2400;

  // Edges after the one that first sees a reset, from which the domain's
  // outputs are driven (Annex-SDD interface, section 8.1)
  localparam int RESET_EDGES  = 2;

  // ====================================================================
  // Ports
  // ====================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [1023:0] in_llr = 'x;
  logic          in_valid = 1'b0;
  logic          in_start = 1'b0;
  logic [287:0]  out_data;
  logic          out_valid;
  logic          out_start;

  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic [7:0]    apb_n_psel = '0;
  logic          apb_n_penable = 1'b0;
  logic          apb_n_pwrite = 1'bx;
  logic [11:0]   apb_n_paddr = 'x;
  logic [31:0]   apb_n_pwdata = 'x;
  logic [31:0]   apb_n_prdata;
  logic          apb_n_pready;
  logic          apb_n_pslverr;
  logic          pclk_s;
  logic          presetn_s;
  logic [7:0]    apb_s_psel;
  logic          apb_s_penable;
  logic          apb_s_pwrite;
  logic [11:0]   apb_s_paddr;
  logic [31:0]   apb_s_pwdata;
  logic [31:0]   apb_s_prdata = '0;
  logic          apb_s_pready = 1'b0;
  logic          apb_s_pslverr = 1'b0;

  logic          scan_en = 1'b0;
  logic [16:0]   scan_in = 'x;
  logic [16:0]   scan_out;

  annex_sdd dut (.*);

  always #(CLK_HALF_PS)  clk  = ~clk;
  always #(PCLK_HALF_PS) pclk = ~pclk;

  // ====================================================================
  // Checks
  // ====================================================================

  int core_edges;
  int apb_edges;
  int core_samples;
  int apb_samples;
  int beats_out;
  int answers;
  int unknown_core [string];
  int unknown_apb  [string];

  always @(posedge clk) begin
    core_edges <= rst_n ? core_edges : core_edges + 1;
  end

  always @(posedge pclk) begin
    apb_edges <= presetn ? apb_edges : apb_edges + 1;
  end

  task automatic note(ref int found [string], input string name, input logic unknown);
    if (unknown) begin
      if (!found.exists(name)) begin
        $display("time %0t ps: %s is unknown", $time, name);
        found[name] = 0;
      end
      found[name]++;
    end
  endtask

  // Core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (core_edges > RESET_EDGES) begin
      core_samples++;
      beats_out += out_valid === 1'b1;
      note(unknown_core, "out_valid", $isunknown(out_valid));
      note(unknown_core, "out_start", $isunknown(out_start));
      note(unknown_core, "out_data while out_valid is 0", !out_valid && $isunknown(out_data));
      note(unknown_core, "scan_out", $isunknown(scan_out));
    end
  end

  // APB outputs in the middle of every pclk cycle. The south responses
  // are tied low as at the lowest copy, so apb_n_prdata is known outside
  // the copy's own completing cycle. The forward address, direction and
  // data follow their inputs.
  always @(negedge pclk) begin
    if (apb_edges > RESET_EDGES) begin
      apb_samples++;
      answers += apb_n_pready === 1'b1;
      note(unknown_apb, "apb_n_pready", $isunknown(apb_n_pready));
      note(unknown_apb, "apb_n_pslverr", $isunknown(apb_n_pslverr));
      note(unknown_apb, "apb_n_prdata while apb_n_pready is 0", apb_n_pready === 1'b0 && $isunknown(apb_n_prdata));
    end
    note(unknown_apb, "pclk_s", $isunknown(pclk_s));
    note(unknown_apb, "presetn_s", $isunknown(presetn_s));
    note(unknown_apb, "apb_s_psel", $isunknown(apb_s_psel));
    note(unknown_apb, "apb_s_penable", $isunknown(apb_s_penable));
  end

  // ====================================================================
  // Core stimulus, LLRs unknown
  // ====================================================================

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_CYCLES) begin
      @(negedge clk);
      in_valid = $urandom_range(0, 5) != 0;
      in_start = $urandom_range(0, 7) == 0;
      in_llr   = 'x;
    end
  end

  // Core reset alone in mid-traffic, shorter than a cycle
  initial begin
    repeat (1400) @(negedge clk);
    #(CLK_HALF_PS / 2) rst_n = 1'b0;
    #(CLK_HALF_PS) rst_n = 1'b1;
  end

  // ====================================================================
  // APB stimulus, with unknown write data, and address and direction
  // unknown between accesses. Some accesses are for the copies below.
  // ====================================================================

  task automatic access(input logic [11:0] address, input logic write, input logic [7:0] select);
    @(negedge pclk);
    apb_n_psel    = select;
    apb_n_pwrite  = write;
    apb_n_paddr   = address;
    apb_n_pwdata  = 'x;
    apb_n_penable = 1'b0;
    @(negedge pclk);
    apb_n_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (select[0] && !(apb_n_pready === 1'b1) && presetn);
    @(negedge pclk);
    apb_n_psel    = '0;
    apb_n_penable = 1'b0;
    apb_n_pwrite  = 1'bx;
    apb_n_paddr   = 'x;
  endtask

  initial begin
    static logic [11:0] addresses [10] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010,
                                    12'h014, 12'h018, 12'h01C, 12'h020, 12'h024};
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    forever begin
      access(addresses[$urandom_range(0, 9)], 1'($urandom_range(0, 1)),
             $urandom_range(0, 3) == 0 ? 8'(1 << $urandom_range(1, 7)) : 8'h01);
      repeat ($urandom_range(0, 2)) @(negedge pclk);
    end
  end

  // APB reset alone, once the core has been running
  initial begin
    repeat (120) @(negedge pclk);
    #(PCLK_HALF_PS / 2) presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
  end

  // ====================================================================
  // Result
  // ====================================================================

  // A run without output beats or APB answers proves nothing, so it fails.
  initial begin
    int passed;
    int failed;
    repeat (CORE_CYCLES + 40) @(negedge clk);
    passed = 0;
    failed = 0;
    if (unknown_core.size() == 0 && beats_out > 0) begin
      $display("PASS reset_x/core: %0d clk cycles from edge E + %0d with %0d output beats, control outputs known",
               core_samples, RESET_EDGES, beats_out);
      passed++;
    end
    if (beats_out == 0) begin
      $display("FAIL reset_x/core: no output beat in %0d clk cycles", core_samples);
      failed++;
    end
    foreach (unknown_core[name]) begin
      $display("FAIL reset_x/core: %s unknown in %0d of %0d clk cycles", name, unknown_core[name], core_samples);
      failed++;
    end
    if (unknown_apb.size() == 0 && answers > 0) begin
      $display("PASS reset_x/apb: %0d pclk cycles from edge E + %0d with %0d answers, control outputs known",
               apb_samples, RESET_EDGES, answers);
      passed++;
    end
    if (answers == 0) begin
      $display("FAIL reset_x/apb: no answer in %0d pclk cycles", apb_samples);
      failed++;
    end
    foreach (unknown_apb[name]) begin
      $display("FAIL reset_x/apb: %s unknown in %0d of %0d pclk cycles", name, unknown_apb[name], apb_samples);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("reset_x: control outputs unknown");
    end
    $finish;
  end

endmodule
