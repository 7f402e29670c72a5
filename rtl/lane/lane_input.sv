// Lane input registers

module lane_input
  import lluta_pkg::*;
(
  input  logic                      clk_smp,
  input  logic                      reset_n,

  input  logic                      win_valid,
  input  logic [8*WINDOW-1:0]       win_a,
  input  logic [8*WINDOW-1:0]       win_b,
  input  logic [31:0]               cfg_bank_phase,
  input  logic [3:0]                cfg_bank_carry,
  input  logic                      cfg_math_mode,
  input  logic [MATH_WIDTH-1:0]     cfg_upper,
  input  logic [MATH_WIDTH-1:0]     cfg_lower,

  output logic                      valid,
  output logic [8*WINDOW-1:0]       window_a,
  output logic [8*WINDOW-1:0]       window_b,
  output logic [31:0]               bank_phase,
  output logic [3:0]                bank_carry,
  output logic                      math_mode,
  output logic [MATH_WIDTH-1:0]     upper,
  output logic [MATH_WIDTH-1:0]     lower
);

  // register the valid bit
  always_ff @(posedge clk_smp or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= win_valid;
    end
  end

  // register windows and settings
  always_ff @(posedge clk_smp) begin
    window_a <= win_a;
    window_b <= win_b;
    bank_phase <= cfg_bank_phase;
    bank_carry <= cfg_bank_carry;
    math_mode <= cfg_math_mode;
    upper <= cfg_upper;
    lower <= cfg_lower;
  end

endmodule
