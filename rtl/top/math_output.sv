// Output registers

module math_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         valid,
  input  logic [127:0] math,
  input  logic [7:0]   hits,
  input  logic [2:0]   first_index,
  input  logic [5:0]   fraction,
  output logic [127:0] math_data,
  output logic         math_valid,
  output logic         trig_valid,
  output logic [7:0]   trig_hit,
  output logic [8:0]   trig_position
);

  logic word_valid;
  logic triggered;

  assign word_valid = valid && !flush;
  assign triggered = word_valid && |hits;

  always_ff @(posedge clk) begin
    math_data <= math;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      math_valid <= 1'b0;
      trig_valid <= 1'b0;
      trig_hit <= 8'd0;
      trig_position <= 9'd0;
    end else begin
      math_valid <= word_valid;
      trig_valid <= triggered;
      trig_hit <= word_valid ? hits : 8'd0;
      trig_position <= triggered ? {first_index, fraction} : 9'd0;
    end
  end

endmodule
