// ----------------------------------------------------------------------
// sdd_deinterleaver.sv    Three-branch convolutional deinterleaver
// ----------------------------------------------------------------------

module sdd_deinterleaver
  import sdd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_pin_n,

  // Row from the collector
  input  logic [ROW_BITS-1:0] row_data,
  input  logic                row_start,
  input  logic                row_valid,

  // East output register
  output logic [ROW_BITS-1:0] out_data,
  output logic                out_valid,
  output logic                out_start
);

  localparam int FIELD_BITS   = SYMBOL_BITS + REL_BITS;
  localparam int STORED_BITS  = ROW_BITS + 1;
  localparam int WORD_BITS    = SRAM_COLUMNS * SRAM_WIDTH;
  localparam int ADDRESS_BITS = $clog2(SRAM_WORDS);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic                      write;
  logic [POINTER_BITS-1:0]   pointer;
  logic [POINTER_BITS-1:0]   pointer_next;
  logic [POINTER_BITS-1:0]   pointer_plus_one;
  logic [ADDRESS_BITS-1:0]   read_address;
  logic                      bank;
  logic [POINTER_BITS:0]     fill;
  logic [WORD_BITS-1:0]      write_word;
  logic [1:0][WORD_BITS-1:0] read_word;
  logic [1:0]                bank_write;
  logic [1:0]                take_branch0;
  logic [1:0]                take_branch1;
  logic [ROW_BITS-1:0]       out_data_next;

  // Branch 2 and the padding above the start bit are read but never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0]      delayed_256;
  logic [WORD_BITS-1:0]      delayed_128;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write pointer and fill count, valid beats only
  assign write        = row_valid & rst_n;
  assign pointer_next = rst_n ? pointer + POINTER_BITS'(write) : '0;
  assign bank         = pointer[POINTER_BITS-1];

  always_ff @(posedge clk) begin
    pointer <= pointer_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_plus_one <= POINTER_BITS'(1);
    end else if (write) begin
      pointer_plus_one <= pointer_plus_one + 1'b1;
    end
  end

  // Read address of the next write, a single multiplexer after the
  // registers. It is free during reset, when no read data is used.
  assign read_address = row_valid ? pointer_plus_one[ADDRESS_BITS-1:0] : pointer[ADDRESS_BITS-1:0];

  // The check waits for the reset pin too: registers start random, and the
  // internal reset reaches them some edges after the pin.
  plus_one_follows : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1) pointer_plus_one == pointer + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (write && !fill[POINTER_BITS]) begin
      fill <= fill + 1'b1;
    end
  end

  // SRAMs, bank 0 and bank 1 of five columns each
  assign write_word = {{(WORD_BITS-STORED_BITS){1'b0}}, row_start, row_data};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write && (bank == 1'(b));

    for (genvar column = 0; column < SRAM_COLUMNS; column++) begin : g_column
      localparam int USED_BITS = (column == SRAM_COLUMNS - 1) ? STORED_BITS - SRAM_WIDTH * column : SRAM_WIDTH;

      sdd_sram_128x64 #(
        .USED_BITS (USED_BITS)
      ) u_sram (
        .clk           (clk),
        .write_enable  (bank_write[b]),
        .write_address (pointer[ADDRESS_BITS-1:0]),
        .write_data    (write_word[SRAM_WIDTH*column +: SRAM_WIDTH]),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (read_word[b][SRAM_WIDTH*column +: SRAM_WIDTH])
      );
    end
  end

  // Branch sources. Every SRAM has already read the row that this beat
  // writes, so the current bank holds the beat 256 before and the other
  // bank the beat 128 before. Rows not filled since reset read as zero.
  assign take_branch0[0] = write & fill[POINTER_BITS] & !bank;
  assign take_branch0[1] = write & fill[POINTER_BITS] & bank;
  assign take_branch1[0] = write & (fill[POINTER_BITS] | fill[POINTER_BITS-1]) & bank;
  assign take_branch1[1] = write & (fill[POINTER_BITS] | fill[POINTER_BITS-1]) & !bank;

  assign delayed_256 = (read_word[0] & {WORD_BITS{take_branch0[0]}}) | (read_word[1] & {WORD_BITS{take_branch0[1]}});
  assign delayed_128 = (read_word[0] & {WORD_BITS{take_branch1[0]}}) | (read_word[1] & {WORD_BITS{take_branch1[1]}});

  for (genvar k = 0; k < 2 * SYMBOLS; k++) begin : g_symbol
    localparam int BASE = k * FIELD_BITS;

    if (k % 3 == 0) begin : g_branch0
      assign out_data_next[BASE +: FIELD_BITS] = delayed_256[BASE +: FIELD_BITS];
    end else if (k % 3 == 1) begin : g_branch1
      assign out_data_next[BASE +: FIELD_BITS] = delayed_128[BASE +: FIELD_BITS];
    end else begin : g_branch2
      assign out_data_next[BASE +: FIELD_BITS] = row_data[BASE +: FIELD_BITS] & {FIELD_BITS{write}};
    end
  end

  // Output register, loaded at the SRAM write edge
  always_ff @(posedge clk) begin
    out_data  <= out_data_next;
    out_start <= delayed_256[ROW_BITS];
    out_valid <= write;
  end

endmodule
