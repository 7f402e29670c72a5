// Scaling and threshold compare

module threshold_compare
  import lluta_pkg::*;
(
  input  logic                             clk_smp,
  input  logic                             math_mode,
  input  logic signed [2*INTERP_WIDTH-1:0] result,
  input  logic signed [MATH_WIDTH-1:0]     upper,
  input  logic signed [MATH_WIDTH-1:0]     lower,
  output logic signed [MATH_WIDTH-1:0]     math,
  output logic                             above,
  output logic                             below
);

  localparam int SCALED_WIDTH = MATH_WIDTH + 1;
  localparam logic signed [SCALED_WIDTH-1:0] MATH_MAX = SCALED_WIDTH'(2 ** (MATH_WIDTH - 1) - 1);
  localparam logic signed [SCALED_WIDTH-1:0] MATH_MIN = -SCALED_WIDTH'(2 ** (MATH_WIDTH - 1));

  logic signed [INTERP_WIDTH:0]        difference;
  logic signed [SCALED_WIDTH-1:0]      rounded;
  logic signed [SCALED_WIDTH-1:0]      scaled;
  logic signed [MATH_WIDTH-1:0]        saturated;

  // scale the difference up by 64 or the rounded product down by 8
  assign difference = result[INTERP_WIDTH:0];
  assign rounded = SCALED_WIDTH'((result + (2 * INTERP_WIDTH)'(4)) >>> 3);

  always_comb begin
    if (math_mode) begin
      scaled = rounded;
    end else begin
      scaled = {difference, 6'd0};
    end
  end

  // saturate to 16 bits
  always_comb begin
    if (scaled > MATH_MAX) begin
      saturated = MATH_MAX[MATH_WIDTH-1:0];
    end else if (scaled < MATH_MIN) begin
      saturated = MATH_MIN[MATH_WIDTH-1:0];
    end else begin
      saturated = scaled[MATH_WIDTH-1:0];
    end
  end

  // register the value and its flags at the pins
  always_ff @(posedge clk_smp) begin
    math <= saturated;
    above <= saturated > upper;
    below <= saturated < lower;
  end

endmodule
