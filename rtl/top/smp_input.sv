// Sample input registers

module smp_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  output logic [127:0] word_data,
  output logic         word_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= smp_data;
  end

endmodule
