// Math unit

module math_unit
  import lluta_pkg::*;
(
  input  logic                             clk_smp,
  input  logic                             math_mode,
  input  logic signed [INTERP_WIDTH-1:0]   value_a,
  input  logic signed [INTERP_WIDTH-1:0]   value_b,
  output logic signed [2*INTERP_WIDTH-1:0] result
);

  logic signed [INTERP_WIDTH:0]     difference;
  logic signed [2*INTERP_WIDTH-1:0] product;

  assign difference = (INTERP_WIDTH + 1)'(value_a) - (INTERP_WIDTH + 1)'(value_b);
  assign product = value_a * value_b;

  // register the difference or the product
  always_ff @(posedge clk_smp) begin
    if (math_mode) begin
      result <= product;
    end else begin
      result <= (2 * INTERP_WIDTH)'(difference);
    end
  end

endmodule
