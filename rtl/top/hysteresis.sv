// Hysteresis state and edges

module hysteresis (
  input  logic         clk,
  input  logic         rst_n,

  // partition outputs, position p on bit p
  input  logic [3:0]   lane_valid,
  input  logic [127:0] lane_math,
  input  logic [7:0]   lane_hi,
  input  logic [7:0]   lane_lo,

  // shadow state
  input  logic         word_enable,
  input  logic         flush,

  output logic         valid,
  output logic [127:0] math,
  output logic [7:0]   rise,
  output logic [7:0]   fall
);

  logic       word_valid;
  logic       state;
  logic [4:0] state_history;
  logic       previous_valid;
  logic [7:0] force_level [4];
  logic [7:0] level [4];
  logic [7:0] state_after;
  logic [7:0] state_before;
  logic [7:0] first_mask;

  assign word_valid = &lane_valid && word_enable;

  // Compose the samples' set, clear and hold steps as a prefix over
  // distances 1, 2 and 4. A step that forces takes its own level.
  always_comb begin
    force_level[0] = lane_hi | lane_lo;
    level[0] = lane_hi;
    for (int round = 1; round < 4; round++) begin
      for (int i = 0; i < 8; i++) begin
        if (i >= (1 << (round - 1))) begin
          force_level[round][i] = force_level[round-1][i] | force_level[round-1][i-(1<<(round-1))];
          level[round][i] = force_level[round-1][i] ? level[round-1][i] : level[round-1][i-(1<<(round-1))];
        end else begin
          force_level[round][i] = force_level[round-1][i];
          level[round][i] = level[round-1][i];
        end
      end
    end
  end

  // state after and before each sample
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      state_after[i] = force_level[3][i] ? level[3][i] : state;
    end
  end

  assign state_before = {state_after[6:0], state};

  // no edge at sample 0 after an invalid word
  assign first_mask = {7'h7f, previous_valid};

  always_ff @(posedge clk) begin
    math <= lane_math;
    rise <= {8{word_valid}} & first_mask & state_after & ~state_before;
    fall <= {8{word_valid}} & first_mask & ~state_after & state_before;
  end

  // A load invalidates the five words past this stage, so the state
  // returns to its value from before the oldest of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 1'b0;
      state_history <= 5'd0;
      previous_valid <= 1'b0;
      valid <= 1'b0;
    end else begin
      if (flush) begin
        state <= state_history[4];
      end else if (word_valid) begin
        state <= state_after[7];
      end
      state_history <= {state_history[3:0], state};
      previous_valid <= word_valid;
      valid <= word_valid;
    end
  end

endmodule
