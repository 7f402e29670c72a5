// Fractional delay interpolator

module interpolator
  import lluta_pkg::*;
#(
  parameter int ODD = 0
) (
  input  logic                           clk_smp,
  input  logic [8*WINDOW-1:0]            window,
  input  logic [COEF_WIDTH-1:0]          coefficients,
  input  logic                           carry,
  output logic signed [INTERP_WIDTH-1:0] value
);

  localparam int PRODUCT_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(TAPS) + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 5;
  localparam logic signed [ROUNDED_WIDTH-1:0] VALUE_MAX = ROUNDED_WIDTH'(2 ** (INTERP_WIDTH - 1) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] VALUE_MIN = -ROUNDED_WIDTH'(2 ** (INTERP_WIDTH - 1));

  logic signed [SAMPLE_WIDTH-1:0]  sample [TAPS];
  logic signed [SAMPLE_WIDTH-1:0]  coefficient [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product [TAPS];
  logic signed [SUM_WIDTH-1:0]     sum;
  logic signed [ROUNDED_WIDTH-1:0] rounded;

  // pick x[p - t - carry] from the window
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      coefficient[t] = coefficients[8*t +: 8];
      if (carry) begin
        sample[t] = window[8*(TAPS+ODD-t-1) +: 8];
      end else begin
        sample[t] = window[8*(TAPS+ODD-t) +: 8];
      end
    end
  end

  // multiply each tap
  always_ff @(posedge clk_smp) begin
    for (int t = 0; t < TAPS; t++) begin
      product[t] <= coefficient[t] * sample[t];
    end
  end

  // add, round and saturate
  always_comb begin
    sum = SUM_WIDTH'(16);
    for (int t = 0; t < TAPS; t++) begin
      sum = sum + SUM_WIDTH'(product[t]);
    end
    rounded = ROUNDED_WIDTH'(sum >>> 5);
  end

  always_ff @(posedge clk_smp) begin
    if (rounded > VALUE_MAX) begin
      value <= VALUE_MAX[INTERP_WIDTH-1:0];
    end else if (rounded < VALUE_MIN) begin
      value <= VALUE_MIN[INTERP_WIDTH-1:0];
    end else begin
      value <= rounded[INTERP_WIDTH-1:0];
    end
  end

endmodule
