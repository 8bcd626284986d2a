// ----------------------------------------------------------------------
// sdd_saturating_counter.sv    Saturating event counter with clear
// ----------------------------------------------------------------------

module sdd_saturating_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       events,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);

  logic [1:0]       increment;
  logic             saturate;
  logic [WIDTH-1:0] plus_one;
  logic [WIDTH-1:0] plus_two;

  assign increment = 2'(events[0]) + 2'(events[1]);

  // Next values, selected by the increment
  assign plus_one = count + 1'b1;
  assign plus_two = {count[WIDTH-1:1] + 1'b1, count[0]};

  // Any increment from 0xFFFF_FFFE up ends at 0xFFFF_FFFF, so the test
  // needs no carry out of the adder
  assign saturate = (&count[WIDTH-1:1]) && (increment != 2'd0);

  // A clear loads this cycle's increment, so that no event is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(increment);
    end else if (saturate) begin
      count <= '1;
    end else if (increment == 2'd2) begin
      count <= plus_two;
    end else if (increment == 2'd1) begin
      count <= plus_one;
    end
  end

endmodule
