// Root clock controller

module clock_controller #(
  parameter logic CAPTURE_SELECT = 1'b0
) (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic capture_select,
  output logic root_clk
);

  logic       scan_en_seen;
  logic       select_seen;
  logic [3:0] quiet_count;
  logic       capture_enable;
  logic       gate_enable;
  logic       gated_clk;

  // these registers run on the free clock
  synchronizer u_scan_en_sync (
    .clk (clk),
    .d   (scan_en),
    .q   (scan_en_seen)
  );

  synchronizer u_select_sync (
    .clk (clk),
    .d   (capture_select),
    .q   (select_seen)
  );

  // Open the gate for exactly two pulses once scan_en has been seen low
  // for eight cycles, then hold it closed until scan_en rises again.
  always_ff @(posedge clk) begin
    if (!scan_mode || scan_en_seen) begin
      quiet_count <= 4'd0;
      capture_enable <= 1'b0;
    end else begin
      if (quiet_count != 4'd10) begin
        quiet_count <= quiet_count + 4'd1;
      end
      capture_enable <= select_seen == CAPTURE_SELECT && (quiet_count == 4'd7 || quiet_count == 4'd8);
    end
  end

  assign gate_enable = !scan_mode || capture_enable;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // scan_clk in shift
  clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (scan_mode && scan_en),
    .clk_out (root_clk)
  );

endmodule
