// Coefficient loader

module coef_loader (
  input  logic       clk_smp,
  input  logic       reset_n,

  input  logic       request,
  input  logic [1:0] bank,

  output logic [3:0] write_request,
  output logic       acknowledge
);

  logic request_seen;
  logic start;

  synchronizer u_request_sync (
    .clk (clk_smp),
    .d   (request),
    .q   (request_seen)
  );

  // Read the held bank only while the request is seen high, because only
  // then is it stable.
  assign start = request_seen && !acknowledge;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_request[b] = start && bank == 2'(b);
    end
  end

  // follow the request one clock behind
  always_ff @(posedge clk_smp or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

endmodule
