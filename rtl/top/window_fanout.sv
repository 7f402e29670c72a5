// Window fan-out to the partitions

module window_fanout
  import lluta_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // rotated words
  input  logic [63:0]                  rotated_a,
  input  logic [63:0]                  rotated_b,
  input  logic                         rotated_valid_a,
  input  logic                         rotated_valid_b,

  // shadow settings
  input  logic [2:0]                   rotate_a,
  input  logic [2:0]                   rotate_b,
  input  logic [7:0]                   deskew_a,
  input  logic [7:0]                   deskew_b,
  input  logic [63:0]                  corr_a,
  input  logic [63:0]                  corr_b,
  input  logic                         math_mode,
  input  logic [15:0]                  upper,
  input  logic [15:0]                  lower,

  // partition inputs
  output logic [3:0][8*WINDOW-1:0]     win_a,
  output logic [3:0][8*WINDOW-1:0]     win_b,
  output logic [3:0][31:0]             cfg_bank_phase,
  output logic [3:0][3:0]              cfg_bank_carry,
  output logic                         cfg_math_mode,
  output logic [15:0]                  cfg_upper,
  output logic [15:0]                  cfg_lower,
  output logic                         win_valid
);

  logic [63:0]        current_a;
  logic [63:0]        current_b;
  logic [8*TAPS-1:0]  previous_a;
  logic [8*TAPS-1:0]  previous_b;
  logic [64+8*TAPS-1:0] span_a;
  logic [64+8*TAPS-1:0] span_b;
  logic [1:0]         older_valid_a;
  logic [1:0]         older_valid_b;
  logic               valid_a;
  logic               valid_b;
  logic [7:0][8:0]    phase_sum_a;
  logic [7:0][8:0]    phase_sum_b;
  logic [2:0]         sub_adc_a;
  logic [2:0]         sub_adc_b;

  // keep the last TAPS samples of the rotated word before
  always_ff @(posedge clk) begin
    current_a <= rotated_a;
    current_b <= rotated_b;
    previous_a <= current_a[63 -: 8*TAPS];
    previous_b <= current_b[63 -: 8*TAPS];
  end

  // partition k takes samples 2k - TAPS to 2k + 1
  assign span_a = {current_a, previous_a};
  assign span_b = {current_b, previous_b};

  for (genvar k = 0; k < 4; k++) begin : g_window
    assign win_a[k] = span_a[16*k +: 8*WINDOW];
    assign win_b[k] = span_b[16*k +: 8*WINDOW];
  end

  // add each position's deskew and sub-ADC correction
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      sub_adc_a = 3'(p - LAG) - rotate_a;
      sub_adc_b = 3'(p - LAG) - rotate_b;
      phase_sum_a[p] = {1'b0, deskew_a} + {1'b0, corr_a[8*sub_adc_a +: 8]};
      phase_sum_b[p] = {1'b0, deskew_b} + {1'b0, corr_b[8*sub_adc_b +: 8]};
    end
  end

  // order the banks A even, A odd, B even, B odd
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      cfg_bank_phase[k] <= {phase_sum_b[2*k+1][7:0], phase_sum_b[2*k][7:0], phase_sum_a[2*k+1][7:0], phase_sum_a[2*k][7:0]};
      cfg_bank_carry[k] <= {phase_sum_b[2*k+1][8], phase_sum_b[2*k][8], phase_sum_a[2*k+1][8], phase_sum_a[2*k][8]};
    end
    cfg_math_mode <= math_mode;
    cfg_upper <= upper;
    cfg_lower <= lower;
  end

  // The word needs its own source word and the one before, and with a
  // rotation also the one before that.
  assign valid_a = rotated_valid_a && older_valid_a[0] && (rotate_a == 3'd0 || older_valid_a[1]);
  assign valid_b = rotated_valid_b && older_valid_b[0] && (rotate_b == 3'd0 || older_valid_b[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_valid_a <= 2'b00;
      older_valid_b <= 2'b00;
      win_valid <= 1'b0;
    end else begin
      older_valid_a <= {older_valid_a[0], rotated_valid_a};
      older_valid_b <= {older_valid_b[0], rotated_valid_b};
      win_valid <= valid_a && valid_b;
    end
  end

endmodule
