// Edge and pulse-width qualifier

module edge_qualifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // shadow settings
  input  logic         qualifier,
  input  logic [1:0]   slope,
  input  logic         polarity,
  input  logic [15:0]  width_min,
  input  logic [15:0]  width_max,
  input  logic         width_outside,
  input  logic [15:0]  upper,
  input  logic [15:0]  lower,

  // word from the hysteresis
  input  logic         valid,
  input  logic [127:0] math,
  input  logic [7:0]   rise,
  input  logic [7:0]   fall,

  output logic         valid_out,
  output logic [127:0] math_out,
  output logic [7:0]   hits,
  output logic [2:0]   first_index,
  output logic [16:0]  numerator,
  output logic [16:0]  denominator
);

  logic        word_valid;
  logic [7:0]  edges;
  logic [7:0]  opening;
  logic [7:0]  closing;
  logic        open;
  logic [15:0] count;
  logic [7:1]  short_fits;
  logic [7:0]  carried_fits;
  logic [7:0]  carried_fits_next;
  logic [16:0] carried_width [8];
  logic        open_next;
  logic [15:0] count_next;
  logic [7:0]  inner_hit;
  logic [7:0]  carried_hit;
  logic        between_quiet;
  logic [7:0]  edge_hits;
  logic [7:0]  pulse_hits;
  logic [7:0]  word_hits;
  logic [7:0]  first_hit;
  logic        earlier_hit;
  logic [2:0]  hit_index;
  logic        last_opens;
  logic [2:0]  last_index;
  logic [16:0] count_plus_word;
  logic [15:0] hit_sample;
  logic [15:0] prior_sample;
  logic        rising;
  logic [15:0] minuend;
  logic [15:0] subtrahend;
  logic [15:0] step_from;
  logic [15:0] step_to;

  assign word_valid = valid && !flush;
  assign edges = rise | fall;
  assign opening = polarity ? fall : rise;
  assign closing = polarity ? rise : fall;

  // Widths of a pulse that opened inside this word. With width_outside
  // every compare is inverted, here and for carried pulses, so that the
  // widths outside the range hit.
  always_comb begin
    for (int w = 1; w < 8; w++) begin
      short_fits[w] = (width_min <= 16'(w) && 16'(w) <= width_max) ^ width_outside;
    end
  end

  // Edges alternate, so the nearest edge before a closing edge is the
  // opening of its pulse. Without one the pulse was carried in.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      between_quiet = 1'b1;
      inner_hit[i] = 1'b0;
      for (int j = i - 1; j >= 0; j--) begin
        inner_hit[i] = inner_hit[i] | (between_quiet & opening[j] & short_fits[i-j]);
        between_quiet = between_quiet & !edges[j];
      end
      carried_hit[i] = between_quiet & open & (carried_fits[i] ^ width_outside);
    end
  end

  assign pulse_hits = closing & (inner_hit | carried_hit);
  assign edge_hits = (rise & {8{slope[0]}}) | (fall & {8{slope[1]}});
  assign word_hits = {8{word_valid}} & (qualifier ? pulse_hits : edge_hits);

  // last edge of the word
  always_comb begin
    last_opens = 1'b0;
    last_index = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (edges[j]) begin
        last_opens = opening[j];
        last_index = 3'(j);
      end
    end
  end

  assign count_plus_word = {1'b0, count} + 17'd8;

  // Track the open pulse across words. An invalid word abandons it.
  always_comb begin
    open_next = open;
    count_next = count;
    if (!word_valid) begin
      open_next = 1'b0;
    end else if (|edges) begin
      open_next = last_opens;
      count_next = 16'd8 - 16'(last_index);
    end else if (open) begin
      count_next = count_plus_word[16] ? 16'hffff : count_plus_word[15:0];
    end
  end

  // Compare the widths that a pulse carried into the next word would have,
  // so that the compare stays off the path to the fraction operands.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      carried_width[i] = {1'b0, count_next} + 17'(i);
      if (carried_width[i][16]) begin
        carried_width[i] = 17'h0ffff;
      end
      carried_fits_next[i] = width_min <= carried_width[i][15:0] && carried_width[i][15:0] <= width_max;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      count <= 16'd0;
      carried_fits <= 8'd0;
    end else begin
      open <= open_next;
      count <= count_next;
      carried_fits <= carried_fits_next;
    end
  end

  // first hit of the word
  always_comb begin
    earlier_hit = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first_hit[i] = word_hits[i] & !earlier_hit;
      earlier_hit = earlier_hit | word_hits[i];
    end
  end

  always_comb begin
    hit_index = 3'd0;
    hit_sample = 16'd0;
    prior_sample = {16{first_hit[0]}} & math_out[127:112];
    for (int i = 0; i < 8; i++) begin
      hit_index = hit_index | ({3{first_hit[i]}} & 3'(i));
      hit_sample = hit_sample | ({16{first_hit[i]}} & math[16*i +: 16]);
    end
    for (int i = 1; i < 8; i++) begin
      prior_sample = prior_sample | ({16{first_hit[i]}} & math[16*i-16 +: 16]);
    end
  end

  // operands of the crossing fraction
  assign rising = |(first_hit & rise);
  assign minuend = rising ? upper : prior_sample;
  assign subtrahend = rising ? prior_sample : lower;
  assign step_from = rising ? hit_sample : prior_sample;
  assign step_to = rising ? prior_sample : hit_sample;

  always_ff @(posedge clk) begin
    math_out <= math;
    hits <= word_hits;
    first_index <= hit_index;
    numerator <= {minuend[15], minuend} - {subtrahend[15], subtrahend};
    denominator <= {step_from[15], step_from} - {step_to[15], step_to};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= word_valid;
    end
  end

endmodule
