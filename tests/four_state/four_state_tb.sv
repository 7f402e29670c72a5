// Four-state reset testbench

`timescale 1ns/1ps

// The top and its clk_smp period, lluta_trg's unless defined
`ifndef LLUTA_TOP
`define LLUTA_TOP lluta_trg
`endif
`ifndef LLUTA_SMP_PERIOD
`define LLUTA_SMP_PERIOD 6.666
`endif

module four_state_tb;

  import lluta_pkg::*;

  localparam real SMP_PERIOD = `LLUTA_SMP_PERIOD;
  localparam real RING_PERIOD = 50.0;

  // Outputs may be unknown for this many cycles of their own clock after
  // their reset's pin rises: two synchronizer edges, the partition's own
  // reset register and the output register.
  localparam int SETTLE_CYCLES = 6;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int MAX_PRINTED = 10;

  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic [127:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic [127:0] math_data;
  logic         math_valid;
  logic         trig_valid;
  logic [7:0]   trig_hit;
  logic [8:0]   trig_position;

  logic                          ring_in_valid = 1'b0;
  logic [RING_COMMAND_WIDTH-1:0] ring_in_command = '0;
  logic [RING_NODE_WIDTH-1:0]    ring_in_node = '0;
  logic [RING_ADDRESS_WIDTH-1:0] ring_in_address = '0;
  logic [RING_DATA_WIDTH-1:0]    ring_in_data = '0;
  logic [RING_STATUS_WIDTH-1:0]  ring_in_status = '0;
  logic                          ring_out_valid;
  logic [RING_COMMAND_WIDTH-1:0] ring_out_command;
  logic [RING_NODE_WIDTH-1:0]    ring_out_node;
  logic [RING_ADDRESS_WIDTH-1:0] ring_out_address;
  logic [RING_DATA_WIDTH-1:0]    ring_out_data;
  logic [RING_STATUS_WIDTH-1:0]  ring_out_status;

  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  `LLUTA_TOP dut (.*);

  // Checks
  // Each domain's outputs are checked at every falling edge of its clock
  // unless its own reset is asserted or has just ended.
  int  smp_quiet = 1 << 30;
  int  ring_quiet = 1 << 30;
  int  smp_checked = 0;
  int  ring_checked = 0;
  int  unknown_count = 0;
  int  trigger_count = 0;
  string phase = "start";

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= MAX_PRINTED) begin
      $display("four_state: %0.1f ns %s: %s is %s", $realtime, phase, name, value);
    end
  endtask

  always @(negedge clk_smp) begin
    if (!rst_smp_n) begin
      smp_quiet = SETTLE_CYCLES;
    end else if (smp_quiet > 0) begin
      smp_quiet--;
    end else begin
      smp_checked++;
      if ($isunknown(math_valid)) report_unknown("math_valid", $sformatf("%b", math_valid));
      if ($isunknown(trig_valid)) report_unknown("trig_valid", $sformatf("%b", trig_valid));
      if ($isunknown(trig_hit)) report_unknown("trig_hit", $sformatf("%b", trig_hit));
      if ($isunknown(trig_position)) report_unknown("trig_position", $sformatf("%b", trig_position));
      if (math_valid === 1'b1 && $isunknown(math_data)) report_unknown("math_data", $sformatf("%h", math_data));
      if (trig_valid === 1'b1) trigger_count++;
    end
  end

  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_quiet = SETTLE_CYCLES;
    end else if (ring_quiet > 0) begin
      ring_quiet--;
    end else begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_status)) report_unknown("ring_out_status", $sformatf("%b", ring_out_status));
    end
  end

  // Bank enables
  // A bank's macro enable and the clock gate of its coefficient register must
  // be known once the sample side has left reset, read or not.
  logic [15:0] bank_enable;
  logic [15:0] bank_gate;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_probe
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_probe
      if (lane == 0) begin : g_probe
        assign bank_enable[4*lane + bank] = dut.u_lane0.g_bank[bank].u_coef_bank.g_wide.u_sram.u_macro.A_MEN;
        assign bank_gate[4*lane + bank] = dut.u_lane0.g_bank[bank].u_coef_bank.u_coefficient_gate.enable;
      end else if (lane == 1) begin : g_probe
        assign bank_enable[4*lane + bank] = dut.u_lane1.g_bank[bank].u_coef_bank.g_wide.u_sram.u_macro.A_MEN;
        assign bank_gate[4*lane + bank] = dut.u_lane1.g_bank[bank].u_coef_bank.u_coefficient_gate.enable;
      end else if (lane == 2) begin : g_probe
        assign bank_enable[4*lane + bank] = dut.u_lane2.g_bank[bank].u_coef_bank.g_wide.u_sram.u_macro.A_MEN;
        assign bank_gate[4*lane + bank] = dut.u_lane2.g_bank[bank].u_coef_bank.u_coefficient_gate.enable;
      end else begin : g_probe
        assign bank_enable[4*lane + bank] = dut.u_lane3.g_bank[bank].u_coef_bank.g_wide.u_sram.u_macro.A_MEN;
        assign bank_gate[4*lane + bank] = dut.u_lane3.g_bank[bank].u_coef_bank.u_coefficient_gate.enable;
      end
    end
  end

  always @(negedge clk_smp) begin
    if (smp_quiet == 0) begin
      if ($isunknown(bank_enable)) report_unknown("bank A_MEN", $sformatf("%b", bank_enable));
      if ($isunknown(bank_gate)) report_unknown("bank coefficient gate", $sformatf("%b", bank_gate));
    end
  end

  // The scan outputs are checked whenever either side runs
  always @(negedge clk_smp) begin
    if (smp_quiet == 0 || ring_quiet == 0) begin
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  // Sample words
  // Channel A is a square wave of +40 and -40 with a period of 40 samples,
  // channel B stays at 0, so every fifth word holds a rising edge.
  longint sample_index = 0;

  always @(negedge clk_smp) begin
    for (int i = 0; i < 8; i++) begin
      smp_data[8*i +: 8] <= ((sample_index + i) / 20) % 2 ? 8'sd40 : -8'sd40;
      smp_data[64 + 8*i +: 8] <= 8'd0;
    end
    sample_index <= sample_index + 8;
  end

  // Send one frame and wait for it to leave the ring
  task automatic send_frame(input logic [2:0] node, input logic [10:0] address,
                            input logic [RING_DATA_WIDTH-1:0] data,
                            output logic [RING_STATUS_WIDTH-1:0] status);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_command = COMMAND_WRITE;
    ring_in_node = node;
    ring_in_address = address;
    ring_in_data = data;
    ring_in_status = STATUS_NONE;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    status = STATUS_NONE;
    for (int cycle = 0; cycle < 10; cycle++) begin
      if (ring_out_valid === 1'b1) begin
        status = ring_out_status;
        return;
      end
      @(negedge clk_ring);
    end
    $display("four_state: frame to node %0d address %h never left the ring", node, address);
    status = 2'bxx;
  endtask

  // Write entry 0 of every bank
  // The banks' contents are unknown at power-up, and with zero deskew and
  // corrections every bank reads entry 0. Tap LAG alone is 1.0 (64).
  task automatic load_coefficients();
    logic [RING_STATUS_WIDTH-1:0] status;
    logic [RING_DATA_WIDTH-1:0]   entry;
    entry = '0;
    entry[8*LAG +: 8] = 8'd64;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          send_frame(3'(lane + 1), {1'b1, 2'(bank), 8'd0}, entry, status);
          if (status !== STATUS_BUSY) break;
          repeat (4) @(negedge clk_ring);
        end
        if (status !== STATUS_OK) begin
          $display("four_state: coefficient write to lane %0d bank %0d ended with status %b", lane, bank, status);
          unknown_count++;
        end
      end
    end
    $display("four_state: coefficients loaded at %0.1f ns", $realtime);
  endtask

  // Run valid words and count the triggers
  task automatic traffic(string name);
    int start_count;
    phase = name;
    start_count = trigger_count;
    @(negedge clk_smp);
    smp_valid = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk_smp);
    $display("four_state: %s: %0d triggers in %0d cycles", name, trigger_count - start_count, TRAFFIC_CYCLES);
    if (trigger_count == start_count) begin
      $display("four_state: %s: no trigger left the design", name);
      unknown_count++;
    end
  endtask

  initial begin
    $display("four_state: both resets asserted");
    repeat (4) @(negedge clk_ring);
    phase = "after both resets";
    #3.1 rst_ring_n = 1'b1;
    #17.3 rst_smp_n = 1'b1;
    $display("four_state: both resets released at %0.1f ns", $realtime);
    repeat (8) @(negedge clk_ring);
    load_coefficients();
    traffic("traffic");

    // reset of clk_smp alone in mid-traffic
    phase = "rst_smp_n alone";
    #2.9 rst_smp_n = 1'b0;
    $display("four_state: rst_smp_n asserted at %0.1f ns", $realtime);
    repeat (12) @(negedge clk_smp);
    #1.3 rst_smp_n = 1'b1;
    $display("four_state: rst_smp_n released at %0.1f ns", $realtime);
    traffic("traffic after rst_smp_n");

    // reset of clk_ring alone in mid-traffic
    phase = "rst_ring_n alone";
    #11.0 rst_ring_n = 1'b0;
    $display("four_state: rst_ring_n asserted at %0.1f ns", $realtime);
    repeat (3) @(negedge clk_ring);
    #7.7 rst_ring_n = 1'b1;
    $display("four_state: rst_ring_n released at %0.1f ns", $realtime);
    repeat (8) @(negedge clk_ring);
    traffic("traffic after rst_ring_n");

    $display("four_state: %0d clk_smp and %0d clk_ring cycles checked", smp_checked, ring_checked);
    if (unknown_count == 0 && smp_checked > 0 && ring_checked > 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: FAIL %0d unknown outputs or faults", unknown_count);
      $error("four_state: outputs unknown after reset");
    end
    $finish;
  end

endmodule
