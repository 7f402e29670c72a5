// Scan testbench for the placed netlists

`timescale 1ns/1ps

// The top and its clk_smp period, lluta_trg's unless defined
`ifndef LLUTA_TOP
`define LLUTA_TOP lluta_trg
`endif
`ifndef LLUTA_SMP_PERIOD
`define LLUTA_SMP_PERIOD 6.666
`endif

module scan_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam real SMP_PERIOD = `LLUTA_SMP_PERIOD;
  localparam real RING_PERIOD = 50.0;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_PRINTED = 10;

  logic       scan_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic       rst_smp_n = 1'b1;
  logic       rst_ring_n = 1'b1;

  logic        ring_in_valid = 1'b0;
  logic [1:0]  ring_in_command = '0;
  logic [2:0]  ring_in_node = '0;
  logic [10:0] ring_in_address = '0;
  logic [47:0] ring_in_data = '0;
  logic [1:0]  ring_in_status = '0;
  wire         ring_out_valid;
  wire  [1:0]  ring_out_command;
  wire  [2:0]  ring_out_node;
  wire  [10:0] ring_out_address;
  wire  [47:0] ring_out_data;
  wire  [1:0]  ring_out_status;

`ifdef PARTITION

  // Both clock pins take the shift clock, as the top's controllers give it
  wire clk_smp = scan_clk;
  wire clk_ring = scan_clk;

  wire [31:0] lane_math;
  wire [1:0]  lane_hi;
  wire [1:0]  lane_lo;
  wire        lane_valid;

  trg_lane dut (
    .clk_smp          (clk_smp),
    .clk_ring         (clk_ring),
    .rst_smp_n        (rst_smp_n),
    .rst_ring_n       (rst_ring_n),
    .scan_en          (scan_en),
    .lane_id          (2'd0),
    .win_valid        (1'b0),
    .win_a            ('0),
    .win_b            ('0),
    .cfg_bank_phase   (32'd0),
    .cfg_bank_carry   (4'd0),
    .cfg_math_mode    (1'b0),
    .cfg_upper        (16'd0),
    .cfg_lower        (16'd0),
    .lane_valid       (lane_valid),
    .lane_math        (lane_math),
    .lane_hi          (lane_hi),
    .lane_lo          (lane_lo),
    .ring_in_valid    (ring_in_valid),
    .ring_in_command  (ring_in_command),
    .ring_in_node     (ring_in_node),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_in_status   (ring_in_status),
    .ring_out_valid   (ring_out_valid),
    .ring_out_command (ring_out_command),
    .ring_out_node    (ring_out_node),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data),
    .ring_out_status  (ring_out_status),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

`else

  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_mode = 1'b1;

  wire [127:0] math_data;
  wire         math_valid;
  wire         trig_valid;
  wire [7:0]   trig_hit;
  wire [8:0]   trig_position;

  `LLUTA_TOP dut (
    .clk_smp          (clk_smp),
    .clk_ring         (clk_ring),
    .scan_clk         (scan_clk),
    .rst_smp_n        (rst_smp_n),
    .rst_ring_n       (rst_ring_n),
    .smp_data         (128'd0),
    .smp_valid        (1'b0),
    .math_data        (math_data),
    .math_valid       (math_valid),
    .trig_valid       (trig_valid),
    .trig_hit         (trig_hit),
    .trig_position    (trig_position),
    .ring_in_valid    (ring_in_valid),
    .ring_in_command  (ring_in_command),
    .ring_in_node     (ring_in_node),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_in_status   (ring_in_status),
    .ring_out_valid   (ring_out_valid),
    .ring_out_command (ring_out_command),
    .ring_out_node    (ring_out_node),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data),
    .ring_out_status  (ring_out_status),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Free-running functional clocks
  // Each starts at its own phase, so that its edges fall at another point
  // of the shift clock's period in every run.
  bit  clocks_free = 1'b0;
  real smp_phase = 0.0;
  real ring_phase = 0.0;

  initial begin
    wait (clocks_free);
    #(smp_phase);
    forever begin
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2);
      clk_smp = 1'b0;
      #(SMP_PERIOD / 2);
    end
  end

  initial begin
    wait (clocks_free);
    #(ring_phase);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Count the pulses at the roots of the two trees
  wire smp_root = dut.\u_clock_reset.u_smp_control.u_mux.u_cell .X;
  wire ring_root = dut.\u_clock_reset.u_ring_control.u_mux.u_cell .X;
  bit  counting = 1'b0;
  int  smp_pulses = 0;
  int  ring_pulses = 0;

  always @(posedge smp_root) if (counting) smp_pulses++;
  always @(posedge ring_root) if (counting) ring_pulses++;

`endif

  logic [7:0] stimulus [MAX_CYCLES];
  logic [7:0] expected [MAX_CYCLES];
  logic [7:0] mask [MAX_CYCLES];
  logic [7:0] response [MAX_CYCLES];
  int cycles;

  // Shift one bit into every chain
  // scan_in changes while scan_clk is low, and scan_out is sampled just
  // before the rising edge.
  task automatic shift(input logic [7:0] value, output logic [7:0] observed);
    scan_in = value;
    #(SHIFT_PERIOD / 2 - 1.0);
    observed = scan_out;
    #1.0 scan_clk = 1'b1;
    #(SHIFT_PERIOD / 2) scan_clk = 1'b0;
  endtask

  // Flush a stream through every chain
  task automatic flush();
    string stimulus_file;
    string expected_file;
    string mask_file;
    logic [7:0] observed;
    int compared = 0;
    int mismatches = 0;
    void'($value$plusargs("stimulus=%s", stimulus_file));
    void'($value$plusargs("expected=%s", expected_file));
    void'($value$plusargs("mask=%s", mask_file));
    $readmemb(stimulus_file, stimulus);
    $readmemb(expected_file, expected);
    $readmemb(mask_file, mask);
    $display("scan: flushing %0d cycles", cycles);
    for (int n = 0; n < cycles; n++) begin
      shift(stimulus[n], observed);
      for (int k = 0; k < 8; k++) begin
        if (mask[n][k]) begin
          compared++;
          if (observed[k] !== expected[n][k]) begin
            mismatches++;
            if (mismatches <= MAX_PRINTED) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", k, n, observed[k], expected[n][k]);
            end
          end
        end
      end
    end
    $display("scan: flush compared %0d bits, %0d mismatches", compared, mismatches);
  endtask

`ifndef PARTITION

  // Load, capture once and unload
  task automatic capture();
    string load_file;
    string response_file;
    int domain = 0;
    bit reference;
    logic [7:0] observed;
    void'($value$plusargs("load=%s", load_file));
    void'($value$plusargs("response=%s", response_file));
    void'($value$plusargs("domain=%d", domain));
    reference = $test$plusargs("reference");
    $readmemb(load_file, stimulus);
    $display("scan: loading %0d cycles", cycles);
    for (int n = 0; n < cycles; n++) begin
      shift(stimulus[n], observed);
    end

    // select the domain, then leave shift with scan_clk low
    scan_in[7] = 1'(domain);
    #200.0;
    counting = 1'b1;
    scan_en = 1'b0;
    if (reference) begin
      // Two ideal pulses at the port with the controllers passing the clock
      #20.0 scan_mode = 1'b0;
      #20.0;
      repeat (2) begin
        if (domain == 0) begin
          clk_smp = 1'b1;
          #(SMP_PERIOD / 2) clk_smp = 1'b0;
          #(SMP_PERIOD / 2);
        end else begin
          clk_ring = 1'b1;
          #(RING_PERIOD / 2) clk_ring = 1'b0;
          #(RING_PERIOD / 2);
        end
      end
      #20.0 scan_mode = 1'b1;
      #20.0;
    end else begin
      // The controller waits, then gives its two pulses
      #(24 * RING_PERIOD);
    end
    scan_en = 1'b1;
    #100.0;
    counting = 1'b0;
    $display("scan: %s capture in %s: %0d pulses on clk_smp, %0d on clk_ring",
             reference ? "reference" : "controller", domain ? "clk_ring" : "clk_smp", smp_pulses, ring_pulses);

    $display("scan: unloading %0d cycles", cycles);
    for (int n = 0; n < cycles; n++) begin
      shift(8'd0, observed);
      response[n] = observed;
    end
    $writememb(response_file, response, 0, cycles - 1);
    $display("scan: response written to %s", response_file);
  endtask

`endif

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan: FAIL +cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end
`ifdef PARTITION
    flush();
`else
    void'($value$plusargs("smp_phase=%f", smp_phase));
    void'($value$plusargs("ring_phase=%f", ring_phase));
    clocks_free = !$test$plusargs("reference");
    if ($test$plusargs("load")) begin
      capture();
    end else begin
      flush();
    end
`endif
    $display("scan: done");
    $finish;
  end

endmodule
