// Gate-level reset testbench of the spare flip-flops

`timescale 1ns/1ps

// The clk_smp period of the top, lluta_trg's unless defined
`ifndef LLUTA_SMP_PERIOD
`define LLUTA_SMP_PERIOD 6.666
`endif

module four_state_spares_tb;

  localparam real SMP_PERIOD = `LLUTA_SMP_PERIOD;
  localparam real RING_PERIOD = 50.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 20;
  localparam int MAX_PRINTED = 10;

  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic clocks_on = 1'b0;

  // Every other input is held at 0, and the device is instantiated as dut
  `include "spare_probes.svh"

  always #(SMP_PERIOD / 2) if (clocks_on) clk_smp = !clk_smp;
  always #(RING_PERIOD / 2) if (clocks_on) clk_ring = !clk_ring;

  int faults = 0;
  int unreset = 0;
  int checks = 0;
  string phase = "start";

  task automatic fault(string text);
    faults++;
    if (faults <= MAX_PRINTED) begin
      $display("four_state_spares: %0.1f ns %s: %s", $realtime, phase, text);
    end
  endtask

  // Note the first load of each spare judged from it
  // A change may use a spare with its reset tied high, so that it holds X
  // until its clock first ticks after both resets.
  logic [SPARES-1:0] loaded = '0;
  logic released = 1'b0;
  for (genvar index = 0; index < SPARES; index++) begin : g_load
    if (SPARE_LOAD_JUDGED[index]) begin : g_judged
      always @(posedge spare_clock[index]) begin
        if (released && !loaded[index]) begin
          loaded[index] = 1'b1;
          $display("four_state_spares: %0.1f ns %s loaded", $realtime, spare_name[index]);
        end
      end
    end
  end

  // Fail on any spare output that is unknown
  task automatic check_known();
    for (int index = 0; index < SPARES; index++) begin
      if (SPARE_LOAD_JUDGED[index] && !loaded[index]) continue;
      if ($isunknown(spare_q[index])) begin
        fault($sformatf("%s Q is %b", spare_name[index], spare_q[index]));
      end
    end
    checks++;
  endtask

  // Check at each falling edge once the clocks run
  always @(negedge clk_smp) if (clocks_on) check_known();
  always @(negedge clk_ring) if (clocks_on) check_known();

  initial begin
    $display("four_state_spares: %0d spare flip-flops, both resets asserted, clocks stopped", SPARES);
    if (SPARE_LOAD_JUDGED != '0) begin
      $display("four_state_spares: %0d used with the reset tied high, judged from their first load after both resets",
               $countones(SPARE_LOAD_JUDGED));
    end

    // The resets alone must clear every spare before any clock edge
    #20.0;
    phase = "resets without clocks";
    for (int index = 0; index < SPARES; index++) begin
      if (SPARE_LOAD_JUDGED[index]) continue;
      if (spare_reset_n[index] !== 1'b0) begin
        unreset++;
        fault($sformatf("%s RESET_B is %b", spare_name[index], spare_reset_n[index]));
      end
    end
    check_known();
    $display("four_state_spares: %0d of %0d spare flip-flops not reset before the first clock edge", unreset,
             SPARES - $countones(SPARE_LOAD_JUDGED));

    phase = "resets with clocks";
    clocks_on = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_ring);
    $display("four_state_spares: %0d clk_ring cycles in reset, %0d faults", RESET_CYCLES, faults);

    // Release as the RTL bench does
    phase = "after both resets";
    #3.1 rst_ring_n = 1'b1;
    #17.3 rst_smp_n = 1'b1;
    released = 1'b1;
    $display("four_state_spares: both resets released at %0.1f ns", $realtime);
    repeat (RUN_CYCLES) @(negedge clk_ring);
    for (int index = 0; index < SPARES; index++) begin
      if (SPARE_LOAD_JUDGED[index] && !loaded[index]) begin
        faults++;
        $display("four_state_spares: %s never loaded after both resets", spare_name[index]);
      end
    end

    $display("four_state_spares: %0d checks of %0d spare flip-flops, %0d faults", checks, SPARES, faults);
    if (faults == 0 && checks > 2 * RUN_CYCLES) begin
      $display("four_state_spares: PASS");
    end else begin
      $display("four_state_spares: FAIL");
      $error("four_state_spares: spare flip-flops not known through reset");
    end
    $finish;
  end

endmodule
