// Trigger fraction by division

module trigger_locator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // word from the qualifier
  input  logic         valid,
  input  logic [127:0] math,
  input  logic [7:0]   hits,
  input  logic [2:0]   first_index,
  input  logic [16:0]  numerator,
  input  logic [16:0]  denominator,

  output logic         valid_out,
  output logic [127:0] math_out,
  output logic [7:0]   hits_out,
  output logic [2:0]   first_index_out,
  output logic [5:0]   fraction
);

  // word and operands in the first and second division stages
  logic         valid_first;
  logic [127:0] math_first;
  logic [7:0]   hits_first;
  logic [2:0]   index_first;
  logic         below_first;
  logic         above_first;
  logic [15:0]  remainder_first;
  logic [15:0]  divisor_first;
  logic [17:0]  triple_first;
  logic [1:0]   quotient_first;
  logic         valid_second;
  logic [127:0] math_second;
  logic [7:0]   hits_second;
  logic [2:0]   index_second;
  logic         below_second;
  logic         above_second;
  logic [15:0]  remainder_second;
  logic [15:0]  divisor_second;
  logic [17:0]  triple_second;
  logic [3:0]   quotient_second;

  logic         zero_clamp;
  logic         full_clamp;
  logic [17:0]  triple;
  logic [15:0]  remainder_a;
  logic [15:0]  remainder_b;
  logic [15:0]  unused_remainder;
  logic [5:0]   quotient;

  // Take two quotient bits by comparing four times the remainder with one,
  // two and three times the divisor side by side.
  // The remainder stays below the divisor, so 16 bits hold it.
  function automatic logic [17:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor, input logic [17:0] thrice);
    logic [17:0] scaled;
    logic [17:0] once;
    logic [17:0] twice;
    scaled = {remainder, 2'b00};
    once = {2'b00, divisor};
    twice = {1'b0, divisor, 1'b0};
    if (scaled >= thrice) begin
      divide_step = {2'd3, scaled[15:0] - thrice[15:0]};
    end else if (scaled >= twice) begin
      divide_step = {2'd2, scaled[15:0] - twice[15:0]};
    end else if (scaled >= once) begin
      divide_step = {2'd1, scaled[15:0] - once[15:0]};
    end else begin
      divide_step = {2'd0, scaled[15:0]};
    end
  endfunction

  // clamps of the fraction
  assign zero_clamp = $signed(numerator) <= 0 || $signed(denominator) <= 0;
  assign full_clamp = $signed(numerator) >= $signed(denominator);

  // quotient bits 5 and 4, and three times the divisor for the later bits
  assign triple = {2'b00, denominator[15:0]} + {1'b0, denominator[15:0], 1'b0};
  assign {quotient[5:4], remainder_a} = divide_step(numerator[15:0], denominator[15:0], triple);

  always_ff @(posedge clk) begin
    math_first <= math;
    hits_first <= hits;
    index_first <= first_index;
    below_first <= zero_clamp;
    above_first <= full_clamp;
    remainder_first <= remainder_a;
    divisor_first <= denominator[15:0];
    triple_first <= triple;
    quotient_first <= quotient[5:4];
  end

  // quotient bits 3 and 2
  assign {quotient[3:2], remainder_b} = divide_step(remainder_first, divisor_first, triple_first);

  always_ff @(posedge clk) begin
    math_second <= math_first;
    hits_second <= hits_first;
    index_second <= index_first;
    below_second <= below_first;
    above_second <= above_first;
    remainder_second <= remainder_b;
    divisor_second <= divisor_first;
    triple_second <= triple_first;
    quotient_second <= {quotient_first, quotient[3:2]};
  end

  // quotient bits 1 and 0
  assign {quotient[1:0], unused_remainder} = divide_step(remainder_second, divisor_second, triple_second);

  always_ff @(posedge clk) begin
    math_out <= math_second;
    hits_out <= hits_second;
    first_index_out <= index_second;
    if (below_second) begin
      fraction <= 6'd0;
    end else if (above_second) begin
      fraction <= 6'd63;
    end else begin
      fraction <= {quotient_second, quotient[1:0]};
    end
  end

  // valid bits, cleared by a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_first <= 1'b0;
      valid_second <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_first <= valid && !flush;
      valid_second <= valid_first && !flush;
      valid_out <= valid_second && !flush;
    end
  end

endmodule
