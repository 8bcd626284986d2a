// ----------------------------------------------------------------------
// sdd_apb_master.svh    APB master and register checks
// ----------------------------------------------------------------------

typedef struct {
  logic [31:0] data;
  logic        error;
  int          setup_edge;
  int          done_edge;
  real         setup_ns;
  real         done_ns;
  logic [31:0] south_data;
  logic        south_error;
} apb_result_t;

class sdd_apb_master;

  localparam int HANDSHAKE_MAX = 12;
  localparam int POLL_LIMIT    = 200;
  localparam int ACCESS_LIMIT  = 64;

  virtual sdd_apb_bus bus;
  sdd_tb_state        state;
  int                 refused;

  function new(virtual sdd_apb_bus bus, sdd_tb_state state);
    this.bus     = bus;
    this.state   = state;
    this.refused = 0;
  endfunction

  function void idle();
    bus.psel    = '0;
    bus.penable = 1'b0;
    bus.pwrite  = 1'b0;
    bus.paddr   = '0;
    bus.pwdata  = '0;
    bus.own     = 1'b0;
  endfunction

  // ====================================================================
  // One transfer
  // ====================================================================

  // Set up at pclk edge `setup_at` (the next one when negative), wait for
  // pready and return just after the completing edge. The bus goes idle at
  // the next falling edge unless `keep` is set for a back-to-back access.
  task transfer(int copy, bit write, logic [11:0] address, logic [31:0] value,
                int setup_at, bit keep, output apb_result_t result);
    @(negedge bus.pclk);
    if (setup_at >= 0) begin
      if (state.pclk_edge + 1 > setup_at)
        state.fail($sformatf("bench: setup edge %0d already passed", setup_at));
      while (state.pclk_edge + 1 < setup_at) @(negedge bus.pclk);
    end
    bus.psel    = 8'(1 << copy);
    bus.penable = 1'b0;
    bus.pwrite  = write;
    bus.paddr   = address;
    bus.pwdata  = value;
    bus.own     = (copy == 0);
    result.setup_edge = state.pclk_edge + 1;
    @(posedge bus.pclk);
    result.setup_ns = state.now_ns();

    @(negedge bus.pclk);
    bus.penable = 1'b1;
    while (bus.pready !== 1'b1) begin
      if (bus.pready !== 1'b0) state.fail("apb_n_pready unknown");
      if (state.pclk_edge - result.setup_edge > ACCESS_LIMIT) begin
        state.fail($sformatf("no pready for an access to copy %0d at %03h", copy, address));
        break;
      end
      @(negedge bus.pclk);
    end
    result.data        = bus.prdata;
    result.error       = bus.pslverr;
    result.south_data  = bus.south_prdata;
    result.south_error = bus.south_pslverr;
    result.done_edge   = state.pclk_edge + 1;

    @(posedge bus.pclk);
    result.done_ns = state.now_ns();
    if (!keep) begin
      @(negedge bus.pclk);
      idle();
    end
  endtask

  // ====================================================================
  // Response checks
  // ====================================================================

  // Bits of apb_n_prdata that show the own response: all of them unless
  // the copy below drives its idle outputs
  function logic [31:0] own_mask(apb_result_t r);
    if (bus.south_noise !== 1'b1) return '1;
    if ((r.data & r.south_data) != r.south_data)
      state.fail($sformatf("apb_n_prdata %08h misses south bits %08h", r.data, r.south_data));
    return ~r.south_data;
  endfunction

  function bit same(logic [31:0] seen, logic [31:0] wanted, apb_result_t r);
    logic [31:0] mask;
    mask = own_mask(r);
    return ((seen ^ wanted) & mask) === '0;
  endfunction

  // Own pslverr as 0 or 1, or -1 when the copy below hides it
  function int own_error(apb_result_t r);
    if (bus.south_noise === 1'b1 && r.south_error === 1'b1) return -1;
    if (r.error === 1'b1) return 1;
    if (r.error === 1'b0) return 0;
    state.fail("apb_n_pslverr unknown");
    return -1;
  endfunction

  // Completion in pclk cycles after the access started
  function void check_wait(apb_result_t r, int shortest, int longest, string what);
    int cycles;
    cycles = r.done_edge - state.apb_start_edge(r.setup_edge);
    if (cycles < shortest || cycles > longest)
      state.fail($sformatf("%s completed %0d pclk cycles after it started, expected %0d to %0d",
                           what, cycles, shortest, longest));
  endfunction

  function void check_error(int seen, int wanted, string what);
    if (seen < 0) return;
    if (seen != wanted) state.fail($sformatf("%s: pslverr %0d, expected %0d", what, seen, wanted));
  endfunction

  function void check_write(logic [11:0] address, logic [31:0] value, apb_result_t r);
    access_t kind;
    string   what;
    int      ready;
    kind = state.settings.access_kind(address);
    what = $sformatf("write of %08h to %03h", value, address);
    case (kind)
      ACCESS_PLAIN: begin
        check_wait(r, 1, 1, what);
        check_error(own_error(r), 0, what);
      end
      ACCESS_COUNTER: begin
        check_wait(r, 1, HANDSHAKE_MAX, what);
        check_error(own_error(r), 0, what);
      end
      ACCESS_CLEAR: begin
        check_wait(r, 1, HANDSHAKE_MAX, what);
        ready = state.core_ready_over(r.setup_ns, r.done_ns);
        if (ready >= 0) check_error(own_error(r), int'(ready == 0), what);
        if (own_error(r) == 0) begin
          for (int c = 0; c < 2; c++) if (value[c]) state.counters.clear(c, r.setup_ns, r.done_ns);
        end else begin
          refused++;
        end
      end
      default: begin
        check_wait(r, 1, HANDSHAKE_MAX, what);
        check_error(own_error(r), 1, what);
      end
    endcase
  endfunction

  function void check_read(logic [11:0] address, logic [31:0] data, apb_result_t r);
    access_t kind;
    string   what;
    int      ready;
    kind  = state.settings.access_kind(address);
    what  = $sformatf("read of %03h", address);
    ready = state.core_ready_over(r.setup_ns, r.done_ns);
    case (kind)
      ACCESS_PLAIN: begin
        check_wait(r, 1, 1, what);
        check_error(own_error(r), 0, what);
        if ({address[11:2], 2'b00} == ADDR_STATUS) begin
          if (!same(data & 32'hFFFF_FFFC, '0, r)) state.fail($sformatf("STATUS %08h has unused bits set", data));
          if (ready >= 0 && !same(data & 32'h1, 32'(ready), r))
            state.fail($sformatf("STATUS.CORE_READY %b, expected %0d", data[0], ready));
          if (ready == 0 && data[1] !== 1'b1)
            state.fail("STATUS.CONFIG_PENDING 0 while the core is held in reset");
          if (state.resend_shown(r.setup_ns) && !same(data & 32'h2, 32'h2, r))
            state.fail("STATUS.CONFIG_PENDING 0 at the resend after a core reset");
        end else if (!same(data, state.settings.read_value(address, 2'b00), r)) begin
          state.fail($sformatf("%s: %08h, expected %08h", what, data, state.settings.read_value(address, 2'b00)));
        end
      end
      ACCESS_COUNTER: begin
        int    counter;
        string name;
        counter = (address[3:2] == 2'b01) ? 0 : 1;
        name    = (counter == 0) ? "CORRECTED" : "UNCORRECTABLE";
        check_wait(r, 1, HANDSHAKE_MAX, what);
        if (ready >= 0) check_error(own_error(r), int'(ready == 0), what);
        if (own_error(r) == 1) begin
          refused++;
          if (!same(data, '0, r)) state.fail($sformatf("%s with pslverr returned %08h", what, data));
        end else if (bus.south_noise !== 1'b1 && ready >= 0) begin
          longint unsigned lowest;
          longint unsigned highest;
          state.counters.bounds(counter, r.setup_ns, r.done_ns, state.period_ns, lowest, highest);
          if (longint'(data) < lowest || longint'(data) > highest)
            state.fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, lowest, highest));
        end
      end
      ACCESS_CLEAR: begin
        check_wait(r, 1, 1, what);
        check_error(own_error(r), 0, what);
        if (!same(data, '0, r)) state.fail($sformatf("CLEAR reads %08h", data));
      end
      default: begin
        check_wait(r, 1, HANDSHAKE_MAX, what);
        check_error(own_error(r), 1, what);
        if (!same(data, '0, r)) state.fail($sformatf("%s: unmapped offset returned %08h", what, data));
      end
    endcase
  endfunction

  // ====================================================================
  // Register operations
  // ====================================================================

  task reg_write(logic [11:0] address, logic [31:0] value, bit keep = 0);
    apb_result_t r;
    // The core may take a new stamp from the setup edge on
    state.settings.write(address, value);
    transfer(0, 1'b1, address, value, -1, keep, r);
    check_write(address, value, r);
  endtask

  task reg_read(logic [11:0] address, output logic [31:0] data, input bit keep = 0);
    apb_result_t r;
    transfer(0, 1'b0, address, '0, -1, keep, r);
    data = r.data;
    check_read(address, data, r);
  endtask

  // Poll STATUS until CONFIG_PENDING reads 0. A read that starts within
  // SETTLE_NS of a core reset may not see the resend request yet, so it
  // does not settle the stamp.
  task wait_settled();
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      real started;
      started = state.now_ns();
      reg_read(ADDR_STATUS, status);
      if (status[1] === 1'b0 && state.rst_level === 1'b1 && started > state.core_fall_ns + state.SETTLE_NS) begin
        state.settings.settled();
        return;
      end
    end
    state.fail("STATUS.CONFIG_PENDING never returned to 0");
  endtask

  // Write a configuration register and see CONFIG_PENDING rise at once
  task config_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] status;
    reg_write(address, value, 1);
    reg_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1)
      state.fail($sformatf("STATUS.CONFIG_PENDING 0 right after a write to %03h", address));
  endtask

  task apply_stamp(stamp_t s);
    config_write(ADDR_CTRL,   {31'd0, stamp_bypass(s)});
    config_write(ADDR_THRESH, {20'd0, stamp_t3(s), stamp_t2(s), stamp_t1(s)});
    config_write(ADDR_BETA,   {28'd0, stamp_beta(s)});
    config_write(ADDR_LIMIT,  {25'd0, stamp_limit(s)});
    wait_settled();
  endtask

  task read_counters();
    logic [31:0] value;
    reg_read(ADDR_CORRECTED, value);
    reg_read(ADDR_UNCORRECTABLE, value);
  endtask

endclass
