// Sample rotator

module sample_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  rotate,
  input  logic [63:0] read_data,
  input  logic        read_valid,
  output logic [63:0] rotated,
  output logic        rotated_valid
);

  logic [63:8]  previous;
  logic [119:0] span;

  // keep samples 1 to 7 of the word read before
  always_ff @(posedge clk) begin
    previous <= read_data[63:8];
  end

  // position j takes sample j - rotate, reaching back into the word before
  assign span = {read_data, previous};

  always_ff @(posedge clk) begin
    rotated <= span[8 * (7 - rotate) +: 64];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= read_valid;
    end
  end

endmodule
