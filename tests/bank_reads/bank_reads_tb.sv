// Coefficient bank read testbench

`timescale 1ns/1ps

module bank_reads_tb;

  import lluta_pkg::*;

  localparam real SMP_PERIOD = 6.666;
  localparam real RING_PERIOD = 50.0;

  // Inputs change this long after the rising edge and are sampled at the
  // falling edge, so every input is stable one half period before its edge.
  localparam real DRIVE_DELAY = 2.0;

  localparam int LANE_ID = 1;
  localparam int MAX_PRINTED = 12;
  localparam int WRITE_TIMEOUT = 40;
  localparam int WATCHDOG_EDGES = 40000;

  // A word taken by lane_input on edge L leaves on lane_valid after edge
  // L + 6 (stages 7 to 13 of the pipeline).
  localparam int LANE_LATENCY = 6;
  localparam int LANE_SETTLE = 12;

  localparam int REASON_NONE = 0;
  localparam int REASON_RESET = 1;
  localparam int REASON_PHASE = 2;
  localparam int REASON_REQUEST = 3;
  localparam int REASON_WRITE = 4;

  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] lane_id = 2'(LANE_ID);

  logic                     win_valid = 1'b0;
  logic [8*WINDOW-1:0]      win_a = '0;
  logic [8*WINDOW-1:0]      win_b = '0;
  logic [31:0]              cfg_bank_phase = 32'hc8_96_64_32;
  logic [3:0]               cfg_bank_carry = 4'b0101;
  logic                     cfg_math_mode = 1'b0;
  logic [MATH_WIDTH-1:0]    cfg_upper = 16'sd256;
  logic [MATH_WIDTH-1:0]    cfg_lower = -16'sd256;
  logic [3:0]               cfg_spare = '0;
  logic                     lane_valid;
  logic [2*MATH_WIDTH-1:0]  lane_math;
  logic [1:0]               lane_hi;
  logic [1:0]               lane_lo;
  logic [1:0]               lane_spare;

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

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  trg_lane dut (.*);

  // Preloaded bank contents
  function automatic logic [COEF_WIDTH-1:0] entry_word(int bank, int entry);
    logic [47:0] word;
    word = {8'(entry), 8'(bank), 8'(entry * 7 + bank), 8'(~entry), 8'(entry ^ 8'h5a), 8'(bank * 64 + entry)};
    return word[COEF_WIDTH-1:0];
  endfunction

  // Probes at each bank
  logic [3:0]            macro_enable;
  logic [3:0]            macro_write;
  logic [7:0]            macro_address [4];
  logic [COEF_WIDTH-1:0] macro_data_in [4];
  logic [COEF_WIDTH-1:0] coefficient [4];
  logic [3:0]            write_request;
  logic [COEF_WIDTH-1:0] memory_word [4];
  logic [7:0]            memory_index = '0;
  bit                    load_seen [4];

  for (genvar b = 0; b < 4; b++) begin : g_probe
    assign macro_enable[b] = dut.g_bank[b].u_coef_bank.g_wide.u_sram.u_macro.A_MEN;
    assign macro_write[b] = dut.g_bank[b].u_coef_bank.g_wide.u_sram.u_macro.A_WEN;
    assign macro_address[b] = dut.g_bank[b].u_coef_bank.g_wide.u_sram.u_macro.A_ADDR;
    assign macro_data_in[b] = dut.g_bank[b].u_coef_bank.g_wide.u_sram.u_macro.A_DIN[COEF_WIDTH-1:0];
    assign coefficient[b] = dut.g_bank[b].u_coef_bank.coefficients;
    assign write_request[b] = dut.g_bank[b].u_coef_bank.write_request;
    always @(posedge dut.g_bank[b].u_coef_bank.u_coefficient_gate.gated_clk) load_seen[b] = 1'b1;

    assign memory_word[b] =
      dut.g_bank[b].u_coef_bank.g_wide.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[memory_index][COEF_WIDTH-1:0];

    initial begin
      for (int entry = 0; entry < 256; entry++) begin
        dut.g_bank[b].u_coef_bank.g_wide.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry] = 48'(entry_word(b, entry));
      end
    end
  end

  // Errors by kind
  localparam int KIND_ENABLE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_WRITE = 2;
  localparam int KIND_REGISTER = 3;
  localparam int KIND_LANE = 4;
  localparam int KIND_COUNT = 5;
  localparam int KIND_LOAD = 6;

  int errors = 0;
  int kind_errors [7] = '{0, 0, 0, 0, 0, 0, 0};
  int edge_index = 0;

  task automatic fail(int kind, int bank, string message);
    errors++;
    kind_errors[kind]++;
    if (errors <= MAX_PRINTED) begin
      $display("bank_reads: error at %0.1f ns, edge %0d, bank %0d: %s", $realtime, edge_index, bank, message);
    end
  endtask

  // Release 1.0 reference
  logic [COEF_WIDTH-1:0] release_memory [4][256];
  logic [COEF_WIDTH-1:0] release_output [4];
  logic [COEF_WIDTH-1:0] release_register [4];
  bit                    release_output_known [4];
  bit                    release_register_known [4];
  bit                    release_enable = 1'b0;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 256; entry++) release_memory[bank][entry] = entry_word(bank, entry);
      release_output_known[bank] = 1'b0;
      release_register_known[bank] = 1'b0;
    end
  end

  // Partition reset as the two-stage synchronizer releases it
  bit sync_first = 1'b0;
  bit sync_second = 1'b0;
  bit started = 1'b0;
  int started_edges = 0;
  int clean_edges = 0;
  int reset_count = 0;
  int primings_awaited = 0;

  // Pins as lane_input holds them
  logic [31:0] phase_taken = '0;
  bit          valid_taken = 1'b0;

  // Read rule of the specification
  bit       expected_enable [4];
  int       expected_reason [4];
  bit       primed [4];
  logic [7:0] last_address [4];
  bit       request_taken [4];
  bit       change_due [4];
  logic [7:0] change_address [4];
  int       run_reads [4];
  bit       access_last [4];
  bit       access_before_last [4];

  // Pending coefficient write
  bit                    pending_valid = 1'b0;
  bit                    pending_written = 1'b0;
  int                    pending_bank = 0;
  logic [7:0]            pending_entry = '0;
  logic [COEF_WIDTH-1:0] pending_data = '0;
  int                    pending_edge = 0;

  // Expected lane_valid of each word
  bit lane_expected [64];
  bit lane_dropped [64];
  bit lane_checked [64];

  // Counts
  int count_reset_reads [4];
  int count_priming_runs [4];
  int count_phase_changes [4];
  int count_phase_reads [4];
  int count_phase_by_write [4];
  int count_writes [4];
  int count_writes_in_use [4];
  int count_writes_other [4];
  int count_reads_after_write [4];
  int count_idle_edges [4];
  int count_steady_edges [4];
  int count_compares [4];
  int count_loads [4];
  int count_lane_words = 0;
  int count_lane_dropped = 0;
  bit steady = 1'b0;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      expected_enable[bank] = 1'b0;
      expected_reason[bank] = REASON_NONE;
      primed[bank] = 1'b0;
      last_address[bank] = '0;
      request_taken[bank] = 1'b0;
      change_due[bank] = 1'b0;
      change_address[bank] = '0;
      run_reads[bank] = 0;
      count_reset_reads[bank] = 0;
      count_priming_runs[bank] = 0;
      count_phase_changes[bank] = 0;
      count_phase_reads[bank] = 0;
      count_phase_by_write[bank] = 0;
      count_writes[bank] = 0;
      count_writes_in_use[bank] = 0;
      count_writes_other[bank] = 0;
      count_reads_after_write[bank] = 0;
      count_idle_edges[bank] = 0;
      count_steady_edges[bank] = 0;
      count_compares[bank] = 0;
      count_loads[bank] = 0;
      access_last[bank] = 1'b0;
      access_before_last[bank] = 1'b0;
      load_seen[bank] = 1'b0;
    end
    for (int word = 0; word < 64; word++) begin
      lane_expected[word] = 1'b0;
      lane_dropped[word] = 1'b0;
      lane_checked[word] = 1'b0;
    end
  end

  // Check and step the reference at each edge
  // The step runs at the falling edge before rising edge edge_index, when
  // the DUT holds what that edge will take.
  always @(negedge clk_smp) begin
    bit in_reset;
    bit any_write;
    logic [COEF_WIDTH-1:0] next_output;

    edge_index++;
    if (!rst_smp_n) begin
      sync_first = 1'b0;
      sync_second = 1'b0;
    end
    in_reset = !sync_second;
    any_write = 1'b0;

    for (int b = 0; b < 4; b++) begin
      bit access;
      bit write;
      logic [7:0] taken_phase;
      logic [7:0] pin_phase;

      access = macro_enable[b] === 1'b1;
      write = access && macro_write[b] === 1'b1;
      taken_phase = phase_taken[8*b +: 8];
      pin_phase = cfg_bank_phase[8*b +: 8];
      any_write |= write;

      // compare coefficients with release 1.0
      if (release_register_known[b]) begin
        count_compares[b]++;
        if (coefficient[b] !== release_register[b]) begin
          fail(KIND_REGISTER, b, $sformatf("coefficients %h, release 1.0 holds %h", coefficient[b], release_register[b]));
        end
      end

      // check the register's clock after each access
      if (started_edges > 2) begin
        if (load_seen[b]) count_loads[b]++;
        if (load_seen[b] && !access_before_last[b]) begin
          fail(KIND_LOAD, b, "coefficient register clocked without an access on the edge before");
        end else if (!load_seen[b] && access_before_last[b]) begin
          fail(KIND_LOAD, b, "coefficient register not clocked on the edge after an access");
        end
      end
      load_seen[b] = 1'b0;
      access_before_last[b] = access_last[b];
      access_last[b] = access;

      if (started) begin
        // check the enable against the rule
        if ($isunknown(macro_enable[b]) || (macro_enable[b] && $isunknown(macro_write[b]))) begin
          fail(KIND_ENABLE, b, $sformatf("macro enable %b, write enable %b", macro_enable[b], macro_write[b]));
        end else if (access && !write && !expected_enable[b]) begin
          fail(KIND_ENABLE, b, $sformatf("read of entry %0d that no rule asks for", macro_address[b]));
        end else if (!access && expected_enable[b]) begin
          fail(KIND_ENABLE, b, $sformatf("no access, expected for %s", reason_name(expected_reason[b])));
        end

        // check that release 1.0 accessed too
        if (access && !release_enable) begin
          fail(KIND_READ, b, "access on an edge where release 1.0 had none");
        end

        // check the word each read takes
        if (access && !write && macro_address[b] !== taken_phase) begin
          fail(KIND_READ, b, $sformatf("read of entry %0d, the word holds phase %0d", macro_address[b], taken_phase));
        end

        // match writes to loader requests
        if (write && !request_taken[b]) begin
          fail(KIND_WRITE, b, "write without a request from the loader on the edge before");
        end
        if (request_taken[b] && !write) begin
          fail(KIND_WRITE, b, "loader request on the edge before, but no write");
        end

        // check that each phase change is read
        if (change_due[b]) begin
          if (write) begin
            count_phase_by_write[b]++;
          end else if (access && macro_address[b] === change_address[b]) begin
            count_phase_reads[b]++;
          end else begin
            fail(KIND_READ, b, $sformatf("phase change to %0d not read on the edge after", change_address[b]));
          end
        end

        // count accesses by reason
        if (access && !write) begin
          case (expected_reason[b])
            REASON_RESET: begin
              count_reset_reads[b]++;
              run_reads[b]++;
            end
            REASON_WRITE: count_reads_after_write[b]++;
            default: ;
          endcase
        end
        if (!access && !in_reset && primed[b]) count_idle_edges[b]++;
        if (steady) begin
          if (access) fail(KIND_ENABLE, b, "access while the phase and the contents stand");
          else count_steady_edges[b]++;
        end
      end

      // match the write to its frame
      if (write) begin
        if (!pending_valid || pending_written || pending_bank != b) begin
          fail(KIND_WRITE, b, $sformatf("write of entry %0d that no frame asked for", macro_address[b]));
        end else begin
          if (macro_address[b] !== pending_entry) begin
            fail(KIND_WRITE, b, $sformatf("write to entry %0d, the frame gave %0d", macro_address[b], pending_entry));
          end
          if (macro_data_in[b] !== pending_data) begin
            fail(KIND_WRITE, b, $sformatf("write of %h, the frame gave %h", macro_data_in[b], pending_data));
          end
          pending_written = 1'b1;
          count_writes[b]++;
          if (pending_entry == pin_phase) count_writes_in_use[b]++;
          else count_writes_other[b]++;
        end
      end

      // step release 1.0 through this edge
      next_output = release_output[b];
      if (write) begin
        if (!release_enable) fail(KIND_WRITE, b, "write on an edge where release 1.0 was in reset");
        if (pending_valid && pending_bank == b) begin
          release_memory[b][pending_entry] = pending_data;
          next_output = pending_data;
        end else begin
          release_memory[b][macro_address[b]] = macro_data_in[b];
          next_output = macro_data_in[b];
        end
      end else if (release_enable) begin
        next_output = release_memory[b][taken_phase];
      end
      release_register[b] = release_output[b];
      release_register_known[b] = release_output_known[b];
      release_output[b] = next_output;
      release_output_known[b] |= release_enable || write;

      // set the expected enable
      change_due[b] = 1'b0;
      if (in_reset) begin
        primed[b] = 1'b0;
        expected_enable[b] = 1'b0;
        expected_reason[b] = REASON_NONE;
      end else begin
        // the edge whose read primes the bank still sets the enable
        bit was_primed = primed[b];
        if (expected_enable[b] && !write) begin
          last_address[b] = taken_phase;
          if (valid_taken && !primed[b]) begin
            primed[b] = 1'b1;
            count_priming_runs[b]++;
          end
        end
        if (write_request[b] === 1'b1) expected_reason[b] = REASON_REQUEST;
        else if (write) expected_reason[b] = REASON_WRITE;
        else if (!was_primed) expected_reason[b] = REASON_RESET;
        else if (pin_phase != last_address[b]) expected_reason[b] = REASON_PHASE;
        else expected_reason[b] = REASON_NONE;
        expected_enable[b] = expected_reason[b] != REASON_NONE;
        if (primed[b] && pin_phase != taken_phase) begin
          change_due[b] = 1'b1;
          change_address[b] = pin_phase;
          count_phase_changes[b]++;
        end
      end
      request_taken[b] = write_request[b] === 1'b1;
    end

    // check lane_valid of finished words
    if (started) begin
      int word;
      int older;
      word = (edge_index - 1) % 64;
      lane_expected[word] = valid_taken && !any_write;
      lane_dropped[word] = valid_taken && any_write;
      lane_checked[word] = clean_edges >= LANE_SETTLE;
      older = (edge_index - 1 - LANE_LATENCY + 64) % 64;
      if (lane_checked[older] && !in_reset && clean_edges >= LANE_SETTLE + LANE_LATENCY) begin
        count_lane_words++;
        if (lane_dropped[older]) count_lane_dropped++;
        if (lane_valid !== lane_expected[older]) begin
          fail(KIND_LANE, -1, $sformatf("lane_valid %b, word taken on edge %0d expects %b",
                             lane_valid, edge_index - 1 - LANE_LATENCY, lane_expected[older]));
        end
      end
    end

    // flag a write that never came
    if (pending_valid && !pending_written && edge_index - pending_edge > WRITE_TIMEOUT) begin
      fail(KIND_WRITE, pending_bank, $sformatf("no write of entry %0d within %0d edges of its frame", pending_entry, WRITE_TIMEOUT));
      pending_edge = edge_index;
    end

    // take pins and reset on this edge
    release_enable = !in_reset;
    phase_taken = cfg_bank_phase;
    valid_taken = win_valid;
    if (started) started_edges++;
    if (in_reset) begin
      clean_edges = 0;
      started = 1'b1;
    end else begin
      clean_edges++;
    end
    if (rst_smp_n) begin
      sync_second = sync_first;
      sync_first = 1'b1;
    end

    if (edge_index > WATCHDOG_EDGES) begin
      $display("bank_reads: FAIL watchdog after %0d edges", edge_index);
      $fatal(1, "bank_reads: watchdog");
    end
  end

  function automatic string reason_name(int reason);
    case (reason)
      REASON_RESET: return "the run after reset";
      REASON_PHASE: return "a phase change";
      REASON_REQUEST: return "a loader request";
      REASON_WRITE: return "the read after a write";
      default: return "no reason";
    endcase
  endfunction

  // Window samples and valid words
  // In traffic about one word in eight is invalid.
  bit traffic = 1'b0;

  always @(posedge clk_smp) begin
    #(DRIVE_DELAY);
    win_a <= {$urandom, $urandom};
    win_b <= {$urandom, $urandom};
    win_valid <= traffic && $urandom_range(7) != 0;
  end

  // Stimulus tasks
  task automatic smp_cycles(int count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic set_phase(logic [31:0] phase);
    @(posedge clk_smp);
    #(DRIVE_DELAY);
    cfg_bank_phase = phase;
  endtask

  task automatic set_bank_phase(int bank, logic [7:0] phase);
    logic [31:0] value;
    value = cfg_bank_phase;
    value[8*bank +: 8] = phase;
    set_phase(value);
  endtask

  // Stand still for some cycles and check that no bank is enabled
  task automatic stand(int count, string what);
    smp_cycles(16);
    @(posedge clk_smp);
    steady = 1'b1;
    smp_cycles(count);
    steady = 1'b0;
    $display("bank_reads: %s: %0d edges standing, %0d errors so far", what, count, errors);
  endtask

  task automatic write_coefficient(int bank, logic [7:0] entry, logic [COEF_WIDTH-1:0] data);
    logic [RING_STATUS_WIDTH-1:0] status;
    bit                           returned;
    for (int attempt = 0; attempt < 20; attempt++) begin
      @(negedge clk_ring);
      pending_valid = 1'b1;
      pending_written = 1'b0;
      pending_bank = bank;
      pending_entry = entry;
      pending_data = data;
      pending_edge = edge_index;
      ring_in_valid = 1'b1;
      ring_in_command = COMMAND_WRITE;
      ring_in_node = RING_NODE_WIDTH'(LANE_ID + 1);
      ring_in_address = {1'b1, 2'(bank), entry};
      ring_in_data = RING_DATA_WIDTH'(data);
      ring_in_status = STATUS_NONE;
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      returned = 1'b0;
      status = STATUS_NONE;
      for (int cycle = 0; cycle < 4 && !returned; cycle++) begin
        if (ring_out_valid === 1'b1 && ring_out_address === {1'b1, 2'(bank), entry}) begin
          returned = 1'b1;
          status = ring_out_status;
        end else begin
          @(negedge clk_ring);
        end
      end
      if (!returned) begin
        fail(KIND_WRITE, bank, $sformatf("coefficient write to entry %0d never left the partition", entry));
        pending_valid = 1'b0;
        return;
      end
      if (status === STATUS_OK) begin
        while (!pending_written && pending_valid) @(negedge clk_smp);
        pending_valid = 1'b0;
        repeat (4) @(negedge clk_ring);
        return;
      end
      if (status === STATUS_BUSY && !pending_written) begin
        pending_valid = 1'b0;
        repeat (4) @(negedge clk_ring);
        continue;
      end
      fail(KIND_WRITE, bank, $sformatf("coefficient write to entry %0d ended with status %b", entry, status));
      pending_valid = 1'b0;
      return;
    end
    fail(KIND_WRITE, bank, $sformatf("coefficient write to entry %0d refused twenty times", entry));
    pending_valid = 1'b0;
  endtask

  task automatic release_reset();
    @(posedge clk_smp);
    #(DRIVE_DELAY);
    rst_smp_n = 1'b1;
    reset_count++;
    for (int bank = 0; bank < 4; bank++) run_reads[bank] = 0;
  endtask

  task automatic assert_reset(int count);
    @(posedge clk_smp);
    #(DRIVE_DELAY);
    rst_smp_n = 1'b0;
    smp_cycles(count);
  endtask

  task automatic wait_primed(string what);
    wait (primed[0] && primed[1] && primed[2] && primed[3]);
    primings_awaited++;
    $display("bank_reads: %s: reads on %0d, %0d, %0d and %0d edges until the first valid word",
             what, run_reads[0], run_reads[1], run_reads[2], run_reads[3]);
  endtask

  // Contents of every entry against release 1.0
  task automatic compare_memories();
    int mismatches;
    mismatches = 0;
    for (int entry = 0; entry < 256; entry++) begin
      memory_index = 8'(entry);
      #0.1;
      for (int bank = 0; bank < 4; bank++) begin
        if (memory_word[bank] !== release_memory[bank][entry]) begin
          mismatches++;
          fail(KIND_WRITE, bank, $sformatf("entry %0d holds %h, release 1.0 holds %h", entry, memory_word[bank],
                               release_memory[bank][entry]));
        end
      end
    end
    $display("bank_reads: %0d entries of 4 banks compared, %0d differ", 256, mismatches);
  endtask

  // Counts that a passing run must reach
  task automatic check_counts();
    for (int bank = 0; bank < 4; bank++) begin
      if (count_priming_runs[bank] != primings_awaited) begin
        fail(KIND_COUNT, bank, $sformatf("%0d priming runs, %0d awaited", count_priming_runs[bank], primings_awaited));
      end
      if (count_phase_reads[bank] == 0) fail(KIND_COUNT, bank, "no phase change was read");
      if (count_writes_in_use[bank] == 0 || count_writes_other[bank] == 0) fail(KIND_COUNT, bank, "writes not of both kinds");
      if (count_reads_after_write[bank] != count_writes[bank]) begin
        fail(KIND_COUNT, bank, $sformatf("%0d reads after %0d writes", count_reads_after_write[bank], count_writes[bank]));
      end
      if (count_phase_reads[bank] + count_phase_by_write[bank] != count_phase_changes[bank]) begin
        fail(KIND_COUNT, bank, $sformatf("%0d of %0d phase changes read", count_phase_reads[bank] + count_phase_by_write[bank],
                             count_phase_changes[bank]));
      end
      if (count_steady_edges[bank] == 0 || count_compares[bank] == 0 || count_loads[bank] == 0) begin
        fail(KIND_COUNT, bank, "nothing compared");
      end
    end
    if (count_lane_dropped == 0) fail(KIND_COUNT, -1, "no word dropped by a write was checked at lane_valid");
  endtask

  // Sequence
  logic [7:0] entry;
  logic [7:0] other;
  int writes_sent = 0;

  initial begin
    $display("bank_reads: trg_lane as node %0d, both resets asserted", LANE_ID + 1);
    repeat (3) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    smp_cycles(4);

    // release the power-up reset
    release_reset();
    smp_cycles(10);
    traffic = 1'b1;
    wait_primed("power-up reset");
    stand(400, "steady traffic after power-up");

    // load phases as shadow loads do
    set_phase(32'h11_22_33_44);
    smp_cycles(30);
    set_bank_phase(2, 8'h5e);
    smp_cycles(30);
    set_bank_phase(2, 8'h22);
    smp_cycles(30);
    set_phase(32'h11_22_33_44);
    smp_cycles(30);
    set_phase(32'h90_22_33_0f);
    smp_cycles(30);
    set_phase(32'hff_00_80_7f);
    stand(200, "after six phase loads");

    // write entries in use and others
    for (int bank = 0; bank < 4; bank++) begin
      entry = cfg_bank_phase[8*bank +: 8];
      other = entry + 8'd17;
      write_coefficient(bank, entry, {8'hc0 + 8'(bank), 8'(writes_sent), 32'h5a5a_0000 + 32'(entry)});
      writes_sent++;
      smp_cycles(20);
      write_coefficient(bank, other, {8'hd0 + 8'(bank), 8'(writes_sent), 32'ha5a5_0000 + 32'(other)});
      writes_sent++;
      smp_cycles(20);
    end
    stand(300, "after eight writes");

    // sweep phase changes across writes
    for (int offset = 0; offset < 24; offset++) begin
      int bank;
      bank = offset % 4;
      entry = (offset % 3 == 0) ? cfg_bank_phase[8*bank +: 8] : 8'(offset * 9);
      @(negedge clk_ring);
      fork
        write_coefficient(bank, entry, {8'he0 + 8'(offset), 8'(writes_sent), 32'h0f0f_0000 + 32'(entry)});
        begin
          smp_cycles(offset);
          set_bank_phase(bank, cfg_bank_phase[8*bank +: 8] ^ 8'h81);
          smp_cycles(1);
          set_bank_phase((bank + 1) % 4, cfg_bank_phase[8*((bank + 1) % 4) +: 8] + 8'd3);
        end
      join
      writes_sent++;
      smp_cycles(12);
    end
    $display("bank_reads: writes against phase changes at 24 offsets, %0d errors so far", errors);
    stand(200, "after the offset sweep");

    // reset in traffic and again in the gap
    assert_reset(30);
    traffic = 1'b0;
    release_reset();
    smp_cycles(60);
    set_phase(32'h01_02_03_04);
    smp_cycles(30);
    assert_reset(4);
    release_reset();
    smp_cycles(30);
    write_coefficient(1, 8'h02, 48'h1234_5678_9abc);
    smp_cycles(80);
    traffic = 1'b1;
    wait_primed("reset with a long gap");
    stand(300, "steady traffic after the long gap");

    // reset briefly with a phase load
    fork
      set_bank_phase(0, 8'h99);
      assert_reset(3);
    join
    release_reset();
    wait_primed("short reset with a phase load");
    set_bank_phase(3, 8'h40);
    smp_cycles(20);
    write_coefficient(3, 8'h40, 48'hfedc_ba98_7654);
    stand(200, "steady traffic after the short reset");

    compare_memories();
    check_counts();

    // report the counts
    for (int bank = 0; bank < 4; bank++) begin
      $display("bank_reads: bank %0d: %0d priming runs (%0d reads), %0d of %0d phase changes read (%0d by a write), %0d writes (%0d in use, %0d other) with %0d reads after, %0d idle edges (%0d standing), %0d coefficient compares and %0d loads",
               bank, count_priming_runs[bank], count_reset_reads[bank], count_phase_reads[bank] + count_phase_by_write[bank],
               count_phase_changes[bank], count_phase_by_write[bank], count_writes[bank], count_writes_in_use[bank],
               count_writes_other[bank], count_reads_after_write[bank], count_idle_edges[bank], count_steady_edges[bank],
               count_compares[bank], count_loads[bank]);
    end
    $display("bank_reads: lane_valid checked on %0d words, %0d of them dropped by a write", count_lane_words, count_lane_dropped);
    if (errors == 0) begin
      $display("bank_reads: PASS");
      $finish;
    end else begin
      $display("bank_reads: FAIL %0d errors: %0d enable, %0d read, %0d write, %0d coefficient register, %0d register clock, %0d lane_valid, %0d count",
               errors, kind_errors[KIND_ENABLE], kind_errors[KIND_READ], kind_errors[KIND_WRITE],
               kind_errors[KIND_REGISTER], kind_errors[KIND_LOAD], kind_errors[KIND_LANE], kind_errors[KIND_COUNT]);
      $fatal(1, "bank_reads: FAIL");
    end
  end

endmodule
