// ----------------------------------------------------------------------
// sdd_apb_slave.sv    APB registers and responder of one copy
// ----------------------------------------------------------------------

module sdd_apb_slave
  import sdd_pkg::*;
(
  input  logic                pclk,
  input  logic                rst_n,

  // Request, with this copy's select
  input  logic                psel,
  input  logic                pwrite,
  input  logic [11:2]         paddr,
  input  logic [11:0]         pwdata,

  // Own response
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  // Configuration registers
  output logic [CFG_BITS-1:0] config_shadow,
  output logic                config_write,
  input  logic                config_pending,

  // Core reset state, core clock domain
  input  logic                core_ready,

  // Counter snapshot and clear handshake
  output logic                count_request,
  output logic [1:0]          count_clear,
  input  logic                count_acknowledge,
  input  logic [31:0]         corrected_snapshot,
  input  logic [31:0]         uncorrectable_snapshot,
  input  logic                snapshot_error
);

  localparam int THRESH_BITS = EXT_BITS;
  localparam int BETA_BITS   = EXT_BITS;
  localparam int LIMIT_BITS  = METRIC_BITS;

  typedef enum logic [1:0] {
    COUNT_IDLE,
    COUNT_WAIT_ACK,
    COUNT_WAIT_DROP
  } count_state_t;

  logic         core_ready_sync;
  logic         acknowledge_sync;
  logic         start;
  logic         mapped;
  logic         count_access;
  logic [31:0]  read_value;
  logic         busy;
  logic [1:0]   count_read;
  logic [1:0]   clear_bits;
  logic         owned;
  logic         raise;
  logic [31:0]  count_value;
  count_state_t count_state;

  // Synchronizers. The core state and the acknowledge are followed
  // through an APB reset, so that STATUS, the counter accesses and the
  // handshake see them from the first cycle after.
  sdd_sync u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  sdd_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (count_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Address decode
  assign start        = psel & !busy & !pready;
  assign count_access = pwrite ? (paddr == REG_CLEAR) : (paddr == REG_CORRECTED || paddr == REG_UNCORRECTABLE);

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    case (paddr)
      REG_ID: begin
        read_value = {ID_CODE, ID_REVISION, 8'(TEST_PATTERNS)};
      end
      REG_CTRL: begin
        read_value[0] = config_shadow[CFG_BYPASS];
      end
      REG_THRESH: begin
        read_value[0*THRESH_BITS +: THRESH_BITS] = config_shadow[CFG_T1 +: THRESH_BITS];
        read_value[1*THRESH_BITS +: THRESH_BITS] = config_shadow[CFG_T2 +: THRESH_BITS];
        read_value[2*THRESH_BITS +: THRESH_BITS] = config_shadow[CFG_T3 +: THRESH_BITS];
      end
      REG_BETA: begin
        read_value[BETA_BITS-1:0] = config_shadow[CFG_BETA +: BETA_BITS];
      end
      REG_STATUS: begin
        read_value[0] = core_ready_sync;
        read_value[1] = config_pending;
      end
      REG_LIMIT: begin
        read_value[LIMIT_BITS-1:0] = config_shadow[CFG_LIMIT +: LIMIT_BITS];
      end
      REG_CORRECTED, REG_UNCORRECTABLE, REG_CLEAR: begin
        read_value = '0;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Configuration registers
  assign config_write = start && pwrite && (paddr == REG_CTRL || paddr == REG_THRESH || paddr == REG_BETA || paddr == REG_LIMIT);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      config_shadow <= CFG_DEFAULT;
    end else if (config_write) begin
      case (paddr)
        REG_CTRL: begin
          config_shadow[CFG_BYPASS] <= pwdata[0];
        end
        REG_THRESH: begin
          config_shadow[CFG_T1 +: THRESH_BITS] <= pwdata[0*THRESH_BITS +: THRESH_BITS];
          config_shadow[CFG_T2 +: THRESH_BITS] <= pwdata[1*THRESH_BITS +: THRESH_BITS];
          config_shadow[CFG_T3 +: THRESH_BITS] <= pwdata[2*THRESH_BITS +: THRESH_BITS];
        end
        REG_BETA: begin
          config_shadow[CFG_BETA +: BETA_BITS] <= pwdata[BETA_BITS-1:0];
        end
        REG_LIMIT: begin
          config_shadow[CFG_LIMIT +: LIMIT_BITS] <= pwdata[LIMIT_BITS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Counter value of a finished handshake
  assign count_value = (corrected_snapshot & {32{count_read[0]}}) | (uncorrectable_snapshot & {32{count_read[1]}});

  // Request of a waiting access
  assign raise = rst_n && busy && core_ready_sync && !acknowledge_sync;

  // Responder. The response registers hold a value for the completing
  // cycle only, so that the stacked copies can OR their responses.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata     <= '0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
      busy       <= 1'b0;
      owned      <= 1'b0;
      count_read <= '0;
      clear_bits <= '0;
    end else begin
      prdata  <= '0;
      pready  <= 1'b0;
      pslverr <= 1'b0;

      // Access start
      if (start) begin
        if (!mapped) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end else if (!count_access) begin
          pready <= 1'b1;
          prdata <= pwrite ? '0 : read_value;
        end else if (!core_ready_sync) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end else begin
          busy       <= 1'b1;
          count_read <= pwrite ? 2'b00 : {paddr == REG_UNCORRECTABLE, paddr == REG_CORRECTED};
          clear_bits <= pwrite ? pwdata[1:0] : 2'b00;
        end
      end

      // Answer of the handshake. One that was raised before an APB reset
      // is not owned and gives no answer.
      case (count_state)
        COUNT_IDLE: begin
          if (busy && !core_ready_sync) begin
            busy    <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end else if (raise) begin
            owned <= 1'b1;
          end
        end
        COUNT_WAIT_ACK: begin
          if (owned && acknowledge_sync) begin
            busy    <= 1'b0;
            owned   <= 1'b0;
            pready  <= 1'b1;
            pslverr <= snapshot_error;
            prdata  <= snapshot_error ? '0 : count_value;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Counter handshake, with no reset, so that no request is dropped
  // before its acknowledge. The core answers a request in its reset with
  // the error bit. The clear bits are held from the request's rise to the
  // next one, the request follows the state in every cycle, and the unused
  // code waits as WAIT_DROP does.
  always_ff @(posedge pclk) begin
    case (count_state)
      COUNT_IDLE: begin
        count_request <= raise;
        if (raise) begin
          count_clear <= clear_bits;
          count_state <= COUNT_WAIT_ACK;
        end
      end
      COUNT_WAIT_ACK: begin
        count_request <= !acknowledge_sync;
        if (acknowledge_sync) begin
          count_state <= COUNT_WAIT_DROP;
        end
      end
      default: begin
        count_request <= 1'b0;
        if (!acknowledge_sync) begin
          count_state <= COUNT_IDLE;
        end
      end
    endcase
  end

endmodule
