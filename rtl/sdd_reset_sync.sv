// ----------------------------------------------------------------------
// sdd_reset_sync.sv    Reset synchronizer with timed assertion
// ----------------------------------------------------------------------

module sdd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // Asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Two plain flops so that assertion also reaches the domain on a clock edge
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign rst_n = stage4;

endmodule
