// Root clocks and reset synchronizers

module clock_reset (
  input  logic clk_smp,
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic rst_smp_n,
  input  logic rst_ring_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic capture_select,
  output logic smp_clk,
  output logic ring_clk,
  output logic smp_rst_n,
  output logic ring_rst_n
);

  logic smp_sync_n;
  logic ring_sync_n;

  // capture select 0 is clk_smp, 1 is clk_ring
  clock_controller #(.CAPTURE_SELECT(1'b0)) u_smp_control (
    .clk            (clk_smp),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_select (capture_select),
    .root_clk       (smp_clk)
  );

  clock_controller #(.CAPTURE_SELECT(1'b1)) u_ring_control (
    .clk            (clk_ring),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_select (capture_select),
    .root_clk       (ring_clk)
  );

  reset_synchronizer u_smp_reset (
    .clk          (smp_clk),
    .reset_n      (rst_smp_n),
    .sync_reset_n (smp_sync_n)
  );

  reset_synchronizer u_ring_reset (
    .clk          (ring_clk),
    .reset_n      (rst_ring_n),
    .sync_reset_n (ring_sync_n)
  );

  // hold the resets inactive during shift
  assign smp_rst_n = smp_sync_n || scan_en;
  assign ring_rst_n = ring_sync_n || scan_en;

endmodule
