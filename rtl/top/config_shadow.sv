// Configuration shadow on the sample clock

module config_shadow
  import trg_depth_pkg::*;
  import trg_config_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,

  // transfer from the ring side
  input  logic    request,
  input  config_t transfer,
  output logic    acknowledge,

  output config_t shadow,
  output logic    loaded,
  output logic    load,
  output logic    word_enable
);

  logic                   request_seen;
  logic                   shadow_clk;
  logic [DELAY_WIDTH-1:0] delay_max;
  logic [BLANK_WIDTH-1:0] blank_count;
  config_t                shadow_word;
  logic                   shadow_outside;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // load on the first edge that sees the request
  assign load = request_seen && !acknowledge && rst_n;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // The transfer register holds still while the request is high.
  always_ff @(posedge shadow_clk) begin
    shadow_word <= transfer;
  end

  // The shadow copy of width_outside takes an enable on the free clock, and
  // resets with the sample side. After a sample reset alone it reads 0
  // until the implied apply loads it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_outside <= 1'b0;
    end else if (load) begin
      shadow_outside <= transfer.width_outside;
    end
  end

  always_comb begin
    shadow = shadow_word;
    shadow.width_outside = shadow_outside;
  end

  // blank the words that could mix old and new delays
  assign delay_max = transfer.delay_a > transfer.delay_b ? transfer.delay_a : transfer.delay_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      loaded <= 1'b0;
      blank_count <= BLANK_WIDTH'(0);
    end else begin
      if (load) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      if (load) begin
        loaded <= 1'b1;
      end
      if (load) begin
        blank_count <= BLANK_WIDTH'(16) + BLANK_WIDTH'(delay_max);
      end else if (blank_count != BLANK_WIDTH'(0)) begin
        blank_count <= blank_count - BLANK_WIDTH'(1);
      end
    end
  end

  assign word_enable = loaded && blank_count == BLANK_WIDTH'(0) && !load;

endmodule
