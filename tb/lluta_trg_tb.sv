// Lluta-TRG testbench

`timescale 1ns/1ps

`ifndef LLUTA_TOP
`define LLUTA_TOP lluta_trg
`endif

module lluta_trg_tb;

  import lluta_pkg::*;
  import lluta_model_pkg::*;

  // Pipeline and uncertainty bounds
  localparam int OUTPUT_STAGE = 18;
  localparam int HYSTERESIS_STAGE = 13;
  localparam int BANK_READ_STAGE = 7;
  localparam int APPLY_LOAD_MAX = 16;
  localparam int IMPLIED_LOAD_MAX = 48;
  localparam int COEF_LAND_MAX = 20;
  localparam int BLANK_SLACK = 4;
  localparam int RESET_DROP = 3;
  localparam int HISTORY = 4 * DEPTH;
  localparam int MAX_PRINTED = 40;

  localparam bit [1:0] CMD_READ = 2'd0;
  localparam bit [1:0] CMD_WRITE = 2'd1;

  localparam int DATA_WIDTH = RING_DATA_WIDTH;

  typedef bit [DATA_WIDTH-1:0] ring_data_t;
  typedef bit [8*TAPS-1:0] coef_t;

  typedef struct packed {
    logic valid;
    logic [1:0] command;
    logic [2:0] node;
    logic [10:0] address;
    logic [DATA_WIDTH-1:0] data;
    logic [1:0] status;
  } frame_t;

  typedef struct {
    frame_t frame;
    frame_t expected;
    bit [3:0] status_set;
    ring_data_t data_x;
    longint capture;
    bit processed;
    bit lost;
    bit deferred;
    int effect;
    realtime node_time;
    longint node_cycle;
    register_file_t snapshot;
    int id;
    int coef_record;
  } flight_t;

  typedef struct {
    settings_t s;
    longint lo;
    longint hi;
    longint unload;
    bit optional;
    int sole_matches;
  } epoch_t;

  typedef struct {
    int lane;
    int bank;
    int entry;
    longint lo;
    longint hi;
    int candidates;
    int invalid;
    bit overlapped;
    bit checked;
    bit [8*TAPS-1:0] old_value;
    bit old_known;
    int id;
  } coef_write_t;

  localparam int EFFECT_NONE = 0;
  localparam int EFFECT_REGISTER = 1;
  localparam int EFFECT_APPLY = 2;
  localparam int EFFECT_COEF = 3;

  // A flag that another clock domain learns of within a window
  class window_flag;
    realtime lo;
    realtime hi;
    bit earlier;
    bit later;
    bit [1:0] middle;

    function new(bit value);
      earlier = value;
      later = value;
      lo = 0;
      hi = 0;
      middle = 0;
    endfunction

    function bit [1:0] encode(bit value);
      return value ? 2'b10 : 2'b01;
    endfunction

    // bit 0: may read 0, bit 1: may read 1
    function bit [1:0] possible(realtime t);
      if (t < lo) return encode(earlier);
      if (t <= hi) return middle | encode(earlier) | encode(later);
      return encode(later);
    endfunction

    function void change(realtime t_lo, realtime t_hi, bit value, bit [1:0] extra = 2'b00);
      if (t_lo > hi) begin
        earlier = later;
        middle = extra;
        lo = t_lo;
      end else begin
        middle = middle | encode(later) | extra;
      end
      if (t_hi > hi) hi = t_hi;
      later = value;
    endfunction
  endclass

  // Plusargs and clocks
  real period_ns = 7.5;
  real ring_period_ns = 50.0;
  string test_name = "workload";
  int seed = 1;
  bit debug = 0;

  logic clk_smp = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;
  logic rst_smp_n = 0;
  logic rst_ring_n = 0;
  logic [127:0] smp_data = '0;
  logic smp_valid = 0;
  wire [127:0] math_data;
  wire math_valid;
  wire trig_valid;
  wire [7:0] trig_hit;
  wire [8:0] trig_position;
  logic ring_in_valid = 0;
  logic [1:0] ring_in_command = 0;
  logic [2:0] ring_in_node = 0;
  logic [10:0] ring_in_address = 0;
  logic [DATA_WIDTH-1:0] ring_in_data = 0;
  logic [1:0] ring_in_status = 0;
  wire ring_out_valid;
  wire [1:0] ring_out_command;
  wire [2:0] ring_out_node;
  wire [10:0] ring_out_address;
  wire [DATA_WIDTH-1:0] ring_out_data;
  wire [1:0] ring_out_status;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  `LLUTA_TOP dut (.*);

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    debug = $test$plusargs("debug");
  end

  // Hold clk_smp low while a test stops it, keeping the phase for the restart
  bit smp_clock_held = 0;

  initial begin
    #(0.1);
    forever begin
      #(period_ns / 2.0);
      if (!smp_clock_held || clk_smp) clk_smp = ~clk_smp;
    end
  end

  // Offset the ring clock so that its edges never meet the sample clock's
  initial begin
    #(0.1 + 0.7 + 0.4 * (seed % 3));
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  // Checks and reporting
  int checks = 0;
  int mismatches = 0;
  int printed = 0;

  function automatic void mismatch(string where, string message);
    mismatches++;
    if (printed < MAX_PRINTED) begin
      $display("MISMATCH %s t=%0t: %s", where, $realtime, message);
      printed++;
    end
  endfunction

  function automatic void phase(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Bench random numbers, the same in every simulator
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // Model and its state
  lluta_model model = new();
  register_file_t regs;
  epoch_t epochs[$];
  longint unloads[$];
  coef_write_t coef_writes[$];
  int next_record = 1;
  coef_t lagrange[256];

  window_flag apply_busy = new(0);
  window_flag coef_busy[5];
  window_flag in_reset = new(1);
  window_flag loaded = new(0);

  longint cycle = 0;
  longint ring_cycle = 0;
  realtime ring_edge_time[256];
  longint ring_edge_cycle[256];
  realtime smp_edge_time = 0;

  byte word_valid[HISTORY];
  longint word_number[HISTORY];

  trigger_state_t states[$];
  int committed = -1;
  int last_m7 = 0;
  bit last_valid = 0;

  bit smp_in_reset = 1;
  bit ring_in_reset = 1;
  realtime ring_reset_time = 0;
  realtime ring_release_time = -1;

  initial begin
    for (int j = 0; j < 5; j++) coef_busy[j] = new(0);
    for (int i = 0; i < HISTORY; i++) begin
      word_valid[i] = 0;
      word_number[i] = -1;
    end
    registers_reset(regs);
    unloads.push_back(0);
    states.push_back('{h: 0, open: 0, count: 0});
  end

  always @(posedge clk_smp) begin
    cycle++;
    smp_edge_time = $realtime;
  end

  always @(posedge clk_ring) begin
    ring_cycle++;
    ring_edge_time[ring_cycle % 256] = $realtime;
    ring_edge_cycle[ring_cycle % 256] = cycle;
  end

  // Sample source

  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_SINE = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_LEVEL = 3;
  localparam int SOURCE_PULSES = 4;

  int source = SOURCE_ZERO;
  real sine_amplitude[2] = '{60.0, 30.0};
  real sine_period[2] = '{43.0, 97.0};
  real sine_offset[2] = '{0.0, 0.0};
  int noise = 2;
  int level[2] = '{0, 0};
  int valid_gap_every = 0;
  int valid_gap_length = 0;
  int pulse_runs[$];
  int pulse_step = 0;
  int pulse_left = 0;
  bit [127:0] word_queue[$];
  bit word_queue_valid[$];
  longint stream = 0;

  bit paused = 0;
  bit smp_reset_request = 1;
  bit ring_reset_request = 1;
  bit ring_garbage = 0;
  frame_t driven[256];

  function automatic int clip8(real value);
    int v = int'(value);
    if (v > 127) v = 127;
    if (v < -128) v = -128;
    return v;
  endfunction

  // Channel A repeats runs of 50 and -50, starting high, in the lengths listed
  function automatic void pulse_train(int runs[$]);
    pulse_runs = runs;
    pulse_step = 0;
    pulse_left = runs[0];
    source = SOURCE_PULSES;
  endfunction

  function automatic int pulse_level();
    if (pulse_left == 0) begin
      pulse_step = (pulse_step + 1) % pulse_runs.size();
      pulse_left = pulse_runs[pulse_step];
    end
    pulse_left--;
    return (pulse_step % 2 == 0) ? 50 : -50;
  endfunction

  function automatic void next_word(output bit [127:0] data, output bit valid);
    valid = 1;
    if (word_queue.size() > 0) begin
      data = word_queue.pop_front();
      valid = word_queue_valid.pop_front();
    end else begin
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < 8; i++) begin
          int v;
          longint index = 8 * stream + i;
          case (source)
            SOURCE_SINE: v = clip8(sine_amplitude[c] *
                                   $sin(2.0 * 3.14159265358979 * real'(index) / sine_period[c]) +
                                   sine_offset[c] + real'(rand_range(-noise, noise)));
            SOURCE_RANDOM: v = rand_range(-128, 127);
            SOURCE_LEVEL: v = level[c];
            SOURCE_PULSES: v = (c == 0) ? pulse_level() : 0;
            default: v = 0;
          endcase
          data[64*c + 8*i +: 8] = 8'(v);
        end
      if (valid_gap_every > 0 && (stream % valid_gap_every) < valid_gap_length) valid = 0;
    end
    stream++;
  endfunction

  // Validity and settings of an output word

  function automatic byte word_state(longint n);
    int slot;
    if (n < 0) return 0;
    slot = int'(n % HISTORY);
    if (word_number[slot] != n) return 0;
    return word_valid[slot];
  endfunction

  // A valid word that leaves two cycles after an epoch's latest load has
  // passed that load's blanking, so it used no earlier setting. An optional
  // epoch may never load and ends no earlier one.
  function automatic void candidates(longint n, ref int list[$], input bit valid_word = 0);
    int base = -1;
    list.delete();
    foreach (epochs[e])
      if (!epochs[e].optional &&
          (n >= epochs[e].hi + 3 || (valid_word && n + OUTPUT_STAGE >= epochs[e].hi + 2)))
        base = e;
    if (base >= 0) list.push_back(base);
    foreach (epochs[e]) if (e > base && n + OUTPUT_STAGE > epochs[e].lo) list.push_back(e);
  endfunction

  // Last output cycle that a load's blanking holds invalid
  function automatic longint blank_end(epoch_t e);
    return e.lo + blank_cycles(e.s) + OUTPUT_STAGE - HYSTERESIS_STAGE - 1;
  endfunction

  // First output cycle past a load's blanking wherever the load lands
  function automatic longint blank_over(epoch_t e);
    return e.hi + blank_cycles(e.s) + OUTPUT_STAGE - HYSTERESIS_STAGE + 1 + BLANK_SLACK;
  endfunction

  // 0 invalid, 1 valid, 2 either
  function automatic int source_state(settings_t s, longint n);
    int result = 1;
    for (int c = 0; c < 2; c++) begin
      longint w = n - s.delay[c];
      int depth = (s.rotation[c] > 0) ? 3 : 2;
      for (int k = 0; k < depth; k++) begin
        byte v = word_state(w - k);
        if (v == 0) return 0;
        if (v == 2) result = 2;
      end
    end
    return result;
  endfunction

  function automatic bit coef_window(coef_write_t r, longint n);
    return (n + BANK_READ_STAGE >= r.lo - 1) && (n + BANK_READ_STAGE <= r.hi + 1);
  endfunction

  // Expected validity without the coefficient writes, and whether an
  // invalid word may still have passed the hysteresis stage as valid
  function automatic void expected_validity(longint n, ref int list[$], output int state,
                                            output bit may_count);
    longint x = n + OUTPUT_STAGE;
    bit invalid = 0;
    bit either = 0;
    bit blank_only = 1;
    bit overtaken = 0;
    int latest = 0;
    int blanked = 0;
    int sources;

    may_count = 0;

    // unloads by resets of the sample side
    foreach (unloads[u]) begin
      longint next_lo = -1;
      int e_next = -1;
      foreach (epochs[e]) if (e_next < 0 && epochs[e].unload == unloads[u]) e_next = e;
      if (x >= unloads[u] + 1 && x <= unloads[u] + RESET_DROP) begin
        either = 1;
        blank_only = 0;
      end
      if (x > unloads[u] + RESET_DROP) begin
        if (e_next < 0) begin
          invalid = 1;
          blank_only = 0;
        end else if (x <= blank_end(epochs[e_next])) begin
          invalid = 1;
          blank_only = 0;
        end
      end
    end

    // blanking of the latest load
    // Every load restarts the count with its own delays, so only the latest
    // load to reach the word decides. Each load that may be the latest is
    // taken alone, and the word is invalid only when all of them blank it.
    for (int e = epochs.size() - 1; e >= 0 && !overtaken; e--) begin
      if (x >= epochs[e].lo - 1) begin
        latest++;
        if (x <= blank_end(epochs[e])) blanked++;
        else if (x < blank_over(epochs[e])) either = 1;
      end
      if (!epochs[e].optional && x >= epochs[e].hi + 2) overtaken = 1;
    end
    if (latest > 0 && blanked == latest) invalid = 1;
    else if (blanked > 0) either = 1;

    // words that may pass the hysteresis stage before a load
    foreach (epochs[e])
      if (x >= epochs[e].lo - 1 && x < blank_over(epochs[e]) && n + HYSTERESIS_STAGE <= epochs[e].hi)
        may_count = 1;

    // source words, for every setting the word may have used
    if (list.size() == 0) begin
      invalid = 1;
      blank_only = 0;
      sources = 0;
    end else begin
      bit any0 = 0;
      bit any1 = 0;
      bit any2 = 0;
      foreach (list[i]) begin
        int v = source_state(epochs[list[i]].s, n);
        if (v == 0) any0 = 1;
        else if (v == 1) any1 = 1;
        else any2 = 1;
      end
      if (any0 && !any1 && !any2) invalid = 1;
      else if (any0 || any2) either = 1;
      sources = (any1 && !any0 && !any2) ? 1 : 0;
    end

    state = invalid ? 0 : (either ? 2 : 1);
    may_count = may_count && blank_only && (sources == 1);
  endfunction

  // Output checks on clk_smp

  bit measure = 0;
  real latency_max = -1.0;
  int steady_cycles = 0;
  int steady_valid = 0;
  bit steady = 0;
  int valid_words = 0;
  int triggers = 0;
  int math_compared = 0;
  int trigger_words = 0;
  int frames_checked = 0;
  int write_windows = 0;
  int hits_at_zero = 0;
  int hits_seen = 0;
  bit [7:0] hit_positions = 0;

  // Reads of a written bank from the write's frame to its landing: the model
  // already holds the new entry, so leave out words read before it lands
  function automatic bit position_changing(longint n, int p);
    foreach (coef_writes[r]) begin
      if (coef_writes[r].lane == p / 2 && (coef_writes[r].bank % 2) == (p % 2) &&
          n + BANK_READ_STAGE >= coef_writes[r].lo - OUTPUT_STAGE &&
          n + BANK_READ_STAGE <= coef_writes[r].hi + 1)
        return 1;
    end
    return 0;
  endfunction

  // Compare the math values against one setting; 1 when nothing disagrees
  function automatic bit math_matches(settings_t s, longint n, int m_seen[8], bit resolve,
                                      ref int known_count, ref string detail);
    bit all_ok = 1;
    known_count = 0;
    for (int p = 0; p < 8; p++) begin
      bit amb_a;
      bit amb_b;
      int match_count = 0;
      int match_a = 0;
      int match_b = 0;
      bit any_known = 0;
      if (position_changing(n, p)) continue;
      amb_a = model.entry_ambiguous(s, 0, p);
      amb_b = model.entry_ambiguous(s, 1, p);
      for (int oa = 0; oa <= int'(amb_a); oa++)
        for (int ob = 0; ob <= int'(amb_b); ob++) begin
          int m;
          if (model.position_value(s, n, p, oa[0], ob[0], m)) begin
            any_known = 1;
            if (m == m_seen[p]) begin
              match_count++;
              match_a = oa;
              match_b = ob;
            end else if (detail == "") begin
              detail = $sformatf("position %0d expected %0d seen %0d", p, m, m_seen[p]);
            end
          end
        end
      if (!any_known) continue;
      known_count++;
      if (resolve) math_compared++;
      if (match_count == 0) all_ok = 0;
      else if (resolve && match_count == 1) begin
        if (amb_a) model.resolve_position(s, 0, p, match_a[0]);
        if (amb_b) model.resolve_position(s, 1, p, match_b[0]);
      end
    end
    return all_ok;
  endfunction

  function automatic void note_coef_windows(longint n, int others, bit seen_valid);
    int covering[$];
    foreach (coef_writes[r]) if (coef_window(coef_writes[r], n)) covering.push_back(r);
    if (covering.size() == 0) return;
    if (others != 1 || covering.size() > 1) begin
      foreach (covering[i]) coef_writes[covering[i]].overlapped = 1;
      return;
    end
    coef_writes[covering[0]].candidates++;
    if (!seen_valid) coef_writes[covering[0]].invalid++;
  endfunction

  function automatic void close_coef_windows(longint n);
    while (coef_writes.size() > 0 && coef_writes[0].checked &&
           coef_writes[0].hi + 200 < n)
      void'(coef_writes.pop_front());
    foreach (coef_writes[r]) begin
      if (!coef_writes[r].checked && n + BANK_READ_STAGE > coef_writes[r].hi + 1) begin
        coef_writes[r].checked = 1;
        if (!coef_writes[r].overlapped &&
            coef_writes[r].candidates == int'(coef_writes[r].hi - coef_writes[r].lo + 3)) begin
          checks++;
          write_windows++;
          if (coef_writes[r].invalid != 1)
            mismatch("coefficient write", $sformatf(
                     "lane %0d bank %0d entry %0d: %0d invalid words around the write, expected 1 (the word whose read it took)",
                     coef_writes[r].lane, coef_writes[r].bank, coef_writes[r].entry,
                     coef_writes[r].invalid));
        end
      end
    end
  endfunction

  function automatic void smp_monitor();
    longint x = cycle;
    longint n = x - OUTPUT_STAGE;
    int list[$];
    int state;
    int others;
    bit may_count;
    bit seen_valid = math_valid;
    int m_seen[8];
    bit coef_x = 0;
    bit math_x;
    bit trig_x;

    if (x < 6 || paused) return;
    for (int p = 0; p < 8; p++) m_seen[p] = int'($signed(math_data[16*p +: 16]));

    // outputs that follow math_valid
    checks++;
    math_x = $isunknown(math_data);
    trig_x = $isunknown({trig_valid, trig_hit, trig_position});
    if ($isunknown(math_valid) || (!math_valid && trig_x))
      mismatch($sformatf("cycle %0d", x), "unknown value on math_valid or trig_*");
    if (!trig_x) begin
      if (!math_valid && (trig_hit != 0 || trig_valid || trig_position != 0))
        mismatch($sformatf("cycle %0d", x), $sformatf(
                 "math_valid low with trig_hit %b trig_valid %b trig_position %0d (all must be 0)",
                 trig_hit, trig_valid, trig_position));
      if (trig_valid !== (math_valid && (trig_hit != 0)))
        mismatch($sformatf("cycle %0d", x), $sformatf(
                 "trig_valid %b with math_valid %b trig_hit %b", trig_valid, math_valid, trig_hit));
      if (!trig_valid && trig_position != 0)
        mismatch($sformatf("cycle %0d", x), $sformatf(
                 "trig_position %0d while trig_valid is low", trig_position));
    end

    // validity
    candidates(n, list);
    expected_validity(n, list, others, may_count);
    state = others;
    foreach (coef_writes[r]) if (coef_window(coef_writes[r], n)) coef_x = 1;
    if (state == 1 && coef_x) state = 2;
    note_coef_windows(n, others, seen_valid);
    close_coef_windows(n);
    checks++;
    if (state == 0 && seen_valid)
      mismatch($sformatf("cycle %0d word %0d", x, n),
               "math_valid high where the word must be invalid (sources, reset, shadow or blanking)");
    if (state == 1 && !seen_valid)
      mismatch($sformatf("cycle %0d word %0d", x, n),
               "math_valid low where every validity rule holds");

    if (seen_valid) begin
      trigger_state_t next[$];
      int matched_epochs[$];
      int settled[$];
      string detail = "";
      int m_prev = last_m7;
      bit first = !last_valid;
      bit [7:0] seen_hit = trig_hit;
      int seen_position = int'(trig_position);
      valid_words++;
      if (trig_valid) trigger_words++;
      if (trig_valid && trig_position < 64) hits_at_zero++;
      hits_seen += $countones(seen_hit);
      hit_positions |= seen_hit;
      if (steady) steady_valid++;

      // unknown bank contents in a four-state simulator leave the state unknown
      if (math_x || (trig_x && states.size() > 1)) begin
        states.delete();
        states.push_back('{h: 0, open: 0, count: 0});
        states.push_back('{h: 1, open: 0, count: 0});
        last_m7 = m_seen[7];
        last_valid = 1;
        if (steady) steady_cycles++;
        return;
      end

      candidates(n, settled, 1);
      foreach (settled[i]) begin
        int e = settled[i];
        int known_count;
        bit math_ok;
        if (e < committed) continue;
        math_ok = math_matches(epochs[e].s, n, m_seen, 0, known_count, detail);
        if (!math_ok) continue;
        foreach (states[k]) begin
          trigger_state_t st = states[k];
          bit [7:0] hit;
          int position;
          decide(epochs[e].s, st, first, m_seen, m_prev, hit, position);
          if (hit == seen_hit && (hit == 0 || position == seen_position)) begin
            next.push_back(st);
            if (matched_epochs.size() == 0 || matched_epochs[$] != e) matched_epochs.push_back(e);
          end else if (detail == "") begin
            detail = $sformatf("trig_hit expected %b seen %b, position expected %0d seen %0d (h before %0d)",
                               hit, seen_hit, position, seen_position, states[k].h);
          end
        end
      end

      checks++;
      if (matched_epochs.size() == 0) begin
        mismatch($sformatf("cycle %0d word %0d", x, n), $sformatf(
                 "valid word matches no consistent setting: %s", detail));
        // carry on from the newest setting the word may have used
        if (settled.size() > 0) begin
          int e = settled[settled.size() - 1];
          int known_count;
          string ignore = "";
          void'(math_matches(epochs[e].s, n, m_seen, 0, known_count, ignore));
          foreach (states[k]) begin
            trigger_state_t st = states[k];
            bit [7:0] hit;
            int position;
            decide(epochs[e].s, st, first, m_seen, m_prev, hit, position);
            next.push_back(st);
          end
        end
      end else begin
        int known_count;
        string ignore = "";
        if (matched_epochs.size() == 1 && matched_epochs[0] > committed)
          committed = matched_epochs[0];
        if (matched_epochs.size() == 1) epochs[matched_epochs[0]].sole_matches++;
        void'(math_matches(epochs[matched_epochs[0]].s, n, m_seen, 1, known_count, ignore));

        // trigger latency from the word that holds the triggering sample
        if (trig_valid && measure) begin
          settings_t s = epochs[matched_epochs[0]].s;
          int j = seen_position / 64;
          longint sample = 8 * (n - s.delay[0]) + j - s.rotation[0] - LAG;
          longint word = sample >>> 3;
          real latency = real'(x + 1 - word) - real'(8 * s.delay[0] + s.rotation[0]) / 8.0;
          if (latency > latency_max) latency_max = latency;
          triggers++;
        end
      end
      states.delete();
      foreach (next[k]) add_state(next[k]);
    end else begin
      trigger_state_t next[$];
      bit one_setting = list.size() > 0;
      foreach (list[i])
        if (!math_settings_equal(epochs[list[i]].s, epochs[list[0]].s)) one_setting = 0;
      // invalid words still carry their math values
      if (one_setting) begin
        int known_count;
        string detail = "";
        checks++;
        if (!math_matches(epochs[list[0]].s, n, m_seen, 1, known_count, detail))
          mismatch($sformatf("cycle %0d word %0d (invalid)", x, n), $sformatf(
                   "math_data: %s", detail));
      end
      foreach (states[k]) begin
        trigger_state_t st = states[k];
        skip(st);
        next.push_back(st);
      end
      if (may_count && list.size() > 0) begin
        foreach (states[k]) begin
          trigger_state_t st = states[k];
          bit [7:0] hit;
          int position;
          decide(epochs[list[0]].s, st, !last_valid, m_seen, last_m7, hit, position);
          skip(st);
          next.push_back(st);
        end
      end
      states.delete();
      foreach (next[k]) add_state(next[k]);
    end

    if (steady) steady_cycles++;
    last_m7 = m_seen[7];
    last_valid = seen_valid;
  endfunction

  function automatic void add_state(trigger_state_t st);
    foreach (states[k])
      if (states[k].h == st.h && states[k].open == st.open && states[k].count == st.count) return;
    if (states.size() < 8) states.push_back(st);
  endfunction

  // Sample side driver: resets and words, at the falling edge

  longint smp_release_cycle = -10;

  // Expected state once rst_smp_n falls. The output seen after edge
  // last_edge is the last one that the reset cannot have reached.
  function automatic void note_smp_reset(longint last_edge);
    smp_in_reset = 1;
    unloads.push_back(last_edge);
    model.forget_words();
    for (int i = 0; i < HISTORY; i++) word_valid[i] = 0;
    states.delete();
    states.push_back('{h: 0, open: 0, count: 0});
    in_reset.change($realtime, $realtime, 1);
    loaded.change($realtime, $realtime + 4 * ring_period_ns, 0);
    // a pending coefficient write completes after the reset
    foreach (coef_writes[r]) if (coef_writes[r].hi >= cycle) coef_writes[r].hi = cycle + 100000;
    for (int j = 1; j < 5; j++)
      if (coef_busy[j].possible($realtime) != 2'b01)
        coef_busy[j].change($realtime, $realtime, 1);
  endfunction

  always @(negedge clk_smp) smp_drive();

  task automatic smp_drive();
    bit [127:0] data;
    bit valid;
    byte recorded;
    int slot;

    smp_monitor();

    // reset requests
    if (smp_reset_request && !smp_in_reset) begin
      rst_smp_n <= 0;
      note_smp_reset(cycle);
    end else if (!smp_reset_request && smp_in_reset && ring_release_time >= 0) begin
      epoch_t e;
      smp_in_reset = 0;
      rst_smp_n <= 1;
      smp_release_cycle = cycle;
      if (debug) $display("[%0.1f] rst_smp_n rises after edge %0d", $realtime, cycle);
      e.s = settings_from(regs);
      e.lo = cycle + 1;
      e.hi = cycle + IMPLIED_LOAD_MAX;
      e.unload = unloads[$];
      e.optional = 0;
      epochs.push_back(e);
      in_reset.change($realtime, $realtime + 3.5 * ring_period_ns, 0);
      loaded.change($realtime, $realtime + (IMPLIED_LOAD_MAX + 2) * period_ns
                    + 4 * ring_period_ns, 1);
      apply_busy.change($realtime, $realtime + 16.5 * ring_period_ns, 0, 2'b11);
      foreach (coef_writes[r]) if (coef_writes[r].hi > cycle + COEF_LAND_MAX + 60)
        coef_writes[r].hi = cycle + 60;
      for (int j = 1; j < 5; j++)
        if (coef_busy[j].possible($realtime) != 2'b01)
          coef_busy[j].change($realtime, $realtime + 14.5 * ring_period_ns, 0, 2'b11);
    end

    // next word, captured on the coming edge
    if (paused) return;
    next_word(data, valid);
    smp_data <= data;
    smp_valid <= valid;
    // words before the synchronizer's release, two edges after the pin, count as in reset
    if (smp_in_reset || cycle - smp_release_cycle <= 1) recorded = 0;
    else recorded = valid ? 1 : 0;
    slot = int'((cycle + 1) % HISTORY);
    word_number[slot] = cycle + 1;
    word_valid[slot] = recorded;
    model.record_word(cycle + 1, data, !smp_in_reset && cycle - smp_release_cycle > 1);
  endtask

  // Configuration ring

  flight_t flights[$];
  frame_t send_queue[$];
  int send_id[$];
  int next_id = 1;
  frame_t responses[int];
  bit response_lost[int];
  frame_t last_out = '0;

  function automatic bit [3:0] status_bit(bit [1:0] status);
    return 4'b0001 << status;
  endfunction

  function automatic int ring_post(bit [1:0] command, int node, int address, ring_data_t data,
                                   bit [1:0] status = 0);
    frame_t f;
    f.valid = 1;
    f.command = command;
    f.node = 3'(node);
    f.address = 11'(address);
    f.data = data;
    f.status = status;
    send_queue.push_back(f);
    send_id.push_back(next_id);
    next_id++;
    return next_id - 1;
  endfunction

  // Refusal or acceptance from a flag that may be in either state
  function automatic bit [3:0] busy_or_ok(bit [1:0] busy);
    bit [3:0] set = 0;
    if (busy[1]) set |= status_bit(STATUS_BUSY);
    if (busy[0]) set |= status_bit(STATUS_OK);
    return set;
  endfunction

  function automatic void apply_effect(ref flight_t f);
    frame_t in = f.frame;
    realtime t = f.node_time;
    longint c = f.node_cycle;
    case (f.effect)
      EFFECT_REGISTER: begin
        regs[in.address] = in.data[31:0] & register_mask(in.address);
      end
      EFFECT_APPLY: begin
        epoch_t e;
        e.s = settings_from(f.snapshot);
        e.lo = c + 1;
        e.hi = c + APPLY_LOAD_MAX;
        e.unload = -1;
        e.optional = 0;
        epochs.push_back(e);
        loaded.change(t, t + (APPLY_LOAD_MAX + 2) * period_ns + 4 * ring_period_ns, 1);
        if (!f.deferred) apply_busy.change(t, t, 1);
        apply_busy.change(t + 3.5 * ring_period_ns, t + 12.5 * ring_period_ns, 0);
      end
      EFFECT_COEF: begin
        int lane = int'(in.node) - 1;
        model.write_coef(lane, int'(in.address[9:8]), int'(in.address[7:0]),
                         in.data[8*TAPS-1:0]);
        if (!f.deferred) coef_busy[in.node].change(t, t, 1);
        coef_busy[in.node].change(t + 3.5 * ring_period_ns, t + 12.5 * ring_period_ns, 0);
      end
      default: ;
    endcase
  endfunction

  // A coefficient write that may land: its reads are left out until it has
  function automatic void open_coef_record(ref flight_t f, longint c, realtime t);
    coef_write_t r;
    frame_t in = f.frame;
    int lane = int'(in.node) - 1;
    int bank = int'(in.address[9:8]);
    int entry = int'(in.address[7:0]);
    r.id = next_record++;
    r.lane = lane;
    r.bank = bank;
    r.entry = entry;
    r.lo = c + 1;
    r.hi = c + COEF_LAND_MAX;
    if (in_reset.possible(t) != 2'b01) r.hi = c + 100;
    if (smp_in_reset) r.hi = c + 100000;
    r.candidates = 0;
    r.invalid = 0;
    r.overlapped = f.deferred;
    r.checked = 0;
    r.old_value = model.coef[lane][bank][entry];
    r.old_known = model.coef_known[lane][bank][entry] && !model.coef_ambiguous[lane][bank][entry];
    coef_writes.push_back(r);
    f.coef_record = r.id;
    if (debug) $display("[%0.1f] coef write lane %0d bank %0d entry %0d lands in %0d..%0d%s",
                        $realtime, lane, bank, entry, r.lo, r.hi, f.deferred ? " if taken" : "");
  endfunction

  // A node acts on a frame at its rising edge
  function automatic void node_process(ref flight_t f, realtime t, longint c);
    frame_t in = f.frame;
    frame_t out = in;
    bit [3:0] set;
    ring_data_t data_x = 0;
    int j = int'(in.node);
    int effect = EFFECT_NONE;
    bit [1:0] busy;

    f.processed = 1;
    f.node_time = t;
    f.node_cycle = c;
    if (!in.valid || in.status != 0 || j > 4) begin
      f.expected = in;
      f.status_set = status_bit(in.status);
      return;
    end

    set = status_bit(STATUS_ERROR);
    if (j == 0) begin
      bit [1:0] ab = apply_busy.possible(t);
      if (in.command == CMD_READ) begin
        if (in.address < CONFIG_REGS) begin
          set = status_bit(STATUS_OK);
          out.data = ring_data_t'(regs[in.address]);
        end else if (in.address == REG_STATUS || in.address == REG_APPLY) begin
          bit [1:0] ir = in_reset.possible(t);
          bit [1:0] ld = loaded.possible(t);
          set = status_bit(STATUS_OK);
          out.data = ring_data_t'({ld[1], ir[1], ab[1]});
          data_x = ring_data_t'({&ld, &ir, &ab});
        end
      end else if (in.command == CMD_WRITE) begin
        if (in.address < CONFIG_REGS) begin
          bit bad = (in.address == REG_DELAY_A || in.address == REG_DELAY_B) &&
                    delay_refused(in.data[31:0]);
          if (bad) set = status_bit(STATUS_ERROR) | (ab[1] ? status_bit(STATUS_BUSY) : 4'b0);
          else begin
            set = busy_or_ok(ab);
            effect = EFFECT_REGISTER;
          end
        end else if (in.address == REG_APPLY) begin
          busy = ab | in_reset.possible(t);
          busy = {busy[1], ab[0] && in_reset.possible(t) != 2'b10};
          set = busy_or_ok(busy);
          effect = EFFECT_APPLY;
        end else begin
          set = status_bit(STATUS_ERROR) | (ab[1] ? status_bit(STATUS_BUSY) : 4'b0);
        end
      end
    end else begin
      bit [1:0] cb = coef_busy[j].possible(t);
      bit [1:0] ir = in_reset.possible(t);
      if (in.command == CMD_READ) begin
        if (in.address == 0) begin
          set = status_bit(STATUS_OK);
          out.data = ring_data_t'({2'(j - 1), ir[1], cb[1]});
          data_x = ring_data_t'({&ir, &cb});
        end
      end else if (in.command == CMD_WRITE) begin
        busy = {cb[1] | ir[1], cb[0] & ir[0]};
        if (in.address >= 'h400) begin
          set = busy_or_ok(busy);
          effect = EFFECT_COEF;
        end else begin
          set = status_bit(STATUS_ERROR) | (busy[1] ? status_bit(STATUS_BUSY) : 4'b0);
        end
      end
    end

    f.status_set = set;
    f.effect = effect;
    f.data_x = data_x;
    if (effect == EFFECT_APPLY) f.snapshot = regs;

    // definite acceptance acts now, an open one when the status is seen
    if (set == status_bit(STATUS_OK)) begin
      out.status = STATUS_OK;
      if (effect == EFFECT_COEF) open_coef_record(f, c, t);
      apply_effect(f);
      // Hold the write pending when rst_smp_n overtook it before the next
      // ring edge, because the loader answers only once the sample side runs.
      if (effect == EFFECT_COEF && smp_in_reset) coef_busy[j] = new(1);
    end else if (set[STATUS_OK] && effect != EFFECT_NONE) begin
      f.deferred = 1;
      if (effect == EFFECT_COEF) open_coef_record(f, c, t);
      if (effect == EFFECT_APPLY) apply_busy.change(t, t + 12.5 * ring_period_ns, 0, 2'b11);
      if (effect == EFFECT_COEF) coef_busy[j].change(t, t + 12.5 * ring_period_ns, 0, 2'b11);
    end
    f.expected = out;
  endfunction

  function automatic void forget_coef_record(int id);
    foreach (coef_writes[r])
      if (coef_writes[r].id == id)
        model.make_ambiguous(coef_writes[r].lane, coef_writes[r].bank, coef_writes[r].entry,
                             coef_writes[r].old_value, coef_writes[r].old_known);
  endfunction

  function automatic bit idle_field_ok(frame_t seen, frame_t held, frame_t passed);
    bit ok = 1;
    if (seen.command != 0 && seen.command != held.command && seen.command != passed.command) ok = 0;
    if (seen.node != 0 && seen.node != held.node && seen.node != passed.node) ok = 0;
    if (seen.address != 0 && seen.address != held.address && seen.address != passed.address) ok = 0;
    if (seen.data != 0 && seen.data != held.data && seen.data != passed.data) ok = 0;
    if (seen.status != 0 && seen.status != held.status && seen.status != passed.status) ok = 0;
    return ok;
  endfunction

  function automatic void ring_check(longint q);
    frame_t seen;
    realtime t = ring_edge_time[q % 256];
    int found = -1;
    seen.valid = ring_out_valid;
    seen.command = ring_out_command;
    seen.node = ring_out_node;
    seen.address = ring_out_address;
    seen.data = ring_out_data;
    seen.status = ring_out_status;
    if (debug && (ring_out_valid || ring_in_valid))
      $display("[%0.1f] ring %0d in %b %0d %0d %h %h %0d out %b %0d %0d %h %h %0d", $realtime, q,
               ring_in_valid, ring_in_command, ring_in_node, ring_in_address, ring_in_data,
               ring_in_status, ring_out_valid, ring_out_command, ring_out_node, ring_out_address,
               ring_out_data, ring_out_status);

    foreach (flights[i]) if (flights[i].capture + 4 == q) found = i;
    if (q < 2) return;

    // the ring stops at once but a partition registers its reset once more
    if (!rst_ring_n || t < ring_reset_time + 2.5 * ring_period_ns && ring_reset_time > 0) begin
      if (!rst_ring_n && t > ring_reset_time + 2.5 * ring_period_ns) begin
        checks++;
        if (seen.valid) mismatch($sformatf("ring cycle %0d", q), "ring_out_valid high during rst_ring_n");
      end
      if (found >= 0) begin
        response_lost[flights[found].id] = 1;
        responses[flights[found].id] = seen;
        flights.delete(found);
      end
      last_out = seen;
      return;
    end

    checks++;
    if ($isunknown(seen)) mismatch($sformatf("ring cycle %0d", q), "unknown value on ring_out_*");
    if (found < 0 || flights[found].lost) begin
      if (seen.valid)
        mismatch($sformatf("ring cycle %0d", q), $sformatf(
                 "frame out where none is due: node %0d address %h status %0d",
                 seen.node, seen.address, seen.status));
      // idle fields pass the idle input, clear or hold
      if (!idle_field_ok(seen, last_out, driven[(q - 4) % 256]))
        mismatch($sformatf("ring cycle %0d", q), "idle ring_out fields neither zero nor held");
      if (found >= 0) begin
        response_lost[flights[found].id] = 1;
        responses[flights[found].id] = seen;
        flights.delete(found);
      end
    end else begin
      flight_t f = flights[found];
      frame_t e = f.expected;
      if (!seen.valid) begin
        mismatch($sformatf("ring cycle %0d", q), $sformatf(
                 "frame to node %0d address %h lost", f.frame.node, f.frame.address));
        if (f.effect == EFFECT_COEF) forget_coef_record(f.coef_record);
      end else begin
        if (!f.status_set[seen.status])
          mismatch($sformatf("ring cycle %0d", q), $sformatf(
                   "node %0d command %0d address %h: status %0d, allowed set %b",
                   f.frame.node, f.frame.command, f.frame.address, seen.status, f.status_set));
        if (seen.command != e.command || seen.node != e.node || seen.address != e.address)
          mismatch($sformatf("ring cycle %0d", q), "frame fields changed on the way");
        if (seen.status == STATUS_OK && f.frame.command == CMD_READ) begin
          if (((seen.data ^ e.data) & ~f.data_x) != 0)
            mismatch($sformatf("ring cycle %0d", q), $sformatf(
                     "read node %0d address %h: data %h expected %h (unknown bits %h)",
                     f.frame.node, f.frame.address, seen.data, e.data, f.data_x));
        end else if (seen.data != f.frame.data) begin
          mismatch($sformatf("ring cycle %0d", q), $sformatf(
                   "node %0d address %h: data %h changed from %h", f.frame.node,
                   f.frame.address, seen.data, f.frame.data));
        end
        if (f.deferred && seen.status == STATUS_OK) apply_effect(f);
      end
      responses[f.id] = seen;
      flights.delete(found);
      frames_checked++;
    end
    last_out = seen;
  endfunction

  // Check that ring_out_valid falls with rst_ring_n, since the reset
  // asserts without a clock edge
  always @(negedge rst_ring_n) begin
    if (ring_release_time >= 0) begin
      #(1.0);
      checks++;
      if (!rst_ring_n && ring_out_valid !== 1'b0)
        mismatch("ring reset", $sformatf("ring_out_valid %b 1 ns after rst_ring_n fell",
                                         ring_out_valid));
    end
  end

  int ring_frame_hold = 0;

  // Expected state once rst_ring_n falls
  function automatic void note_ring_reset();
    ring_in_reset = 1;
    ring_reset_time = $realtime;
    registers_reset(regs);
    apply_busy.change($realtime, $realtime, 0);
    for (int j = 1; j < 5; j++) coef_busy[j].change($realtime, $realtime, 0);
    foreach (flights[i]) flights[i].lost = 1;
    // a held write lands whole or not at all
    foreach (coef_writes[r])
      if (coef_writes[r].hi >= cycle)
        model.make_ambiguous(coef_writes[r].lane, coef_writes[r].bank, coef_writes[r].entry,
                             coef_writes[r].old_value, coef_writes[r].old_known);
    // so does an apply whose load may still be ahead
    foreach (epochs[e])
      if (epochs[e].unload == -1 && epochs[e].hi >= cycle) epochs[e].optional = 1;
  endfunction

  always @(negedge clk_ring) begin
    automatic longint q = ring_cycle;
    automatic realtime t = ring_edge_time[q % 256];
    automatic longint c = ring_edge_cycle[q % 256];

    // node actions at the last edge
    if (rst_ring_n && !paused) begin
      foreach (flights[i]) begin
        if (!flights[i].processed && !flights[i].lost &&
            flights[i].capture + (flights[i].frame.node > 4 ? 0 : flights[i].frame.node) == q) begin
          automatic flight_t f = flights[i];
          node_process(f, t, c);
          flights[i] = f;
        end
      end
    end

    if (!paused && q >= 4) ring_check(q);

    // reset requests
    if (ring_reset_request && !ring_in_reset) begin
      rst_ring_n <= 0;
      note_ring_reset();
    end else if (!ring_reset_request && ring_in_reset) begin
      epoch_t e;
      ring_in_reset = 0;
      rst_ring_n <= 1;
      ring_release_time = $realtime;
      registers_reset(regs);
      e.s = settings_from(regs);
      e.lo = cycle + 1;
      e.hi = cycle + IMPLIED_LOAD_MAX;
      e.unload = (epochs.size() == 0) ? 0 : -1;
      e.optional = 0;
      if (e.unload == -1 && smp_in_reset) e.unload = -2;
      if (e.unload != -2) epochs.push_back(e);
      apply_busy.change($realtime, $realtime + 16.5 * ring_period_ns, 0, 2'b11);
      in_reset.change($realtime, $realtime + 3.5 * ring_period_ns, smp_in_reset, 2'b11);
      // the reset synchronizer releases the ring two edges after the pin
      ring_frame_hold = 2;
    end

    // next frame, captured on the coming edge
    if (paused) begin
    end else if (rst_ring_n && !ring_in_reset && ring_frame_hold == 0 && send_queue.size() > 0) begin
      automatic flight_t f;
      f.frame = send_queue.pop_front();
      f.id = send_id.pop_front();
      f.capture = q + 1;
      f.processed = 0;
      f.lost = 0;
      f.deferred = 0;
      f.effect = EFFECT_NONE;
      f.coef_record = 0;
      f.status_set = 0;
      f.data_x = 0;
      f.expected = f.frame;
      flights.push_back(f);
      driven[(q + 1) % 256] = f.frame;
      {ring_in_valid, ring_in_command, ring_in_node, ring_in_address, ring_in_data,
       ring_in_status} <= f.frame;
    end else begin
      automatic frame_t idle = '0;
      // stray fields beside a low valid must be ignored
      if (ring_garbage && rst_ring_n)
        idle = {1'b0, 2'(rand32()), 3'(rand32()), 11'(rand32()), DATA_WIDTH'({rand32(), rand32()}), 2'(rand32())};
      driven[(q + 1) % 256] = idle;
      {ring_in_valid, ring_in_command, ring_in_node, ring_in_address, ring_in_data,
       ring_in_status} <= idle;
      if (ring_frame_hold > 0) ring_frame_hold--;
    end
  end

  // Test steps

  task automatic smp_cycles(int count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic ring_wait(int id, output frame_t seen);
    while (!responses.exists(id)) @(posedge clk_ring);
    seen = responses[id];
  endtask

  // wait for an edge before a posted frame's node edge
  task automatic wait_node_edge(int id, int earlier = 0);
    longint target = -1;
    while (target < 0) begin
      foreach (flights[i])
        if (flights[i].id == id) target = flights[i].capture + flights[i].frame.node - earlier;
      if (target < 0) @(negedge clk_ring);
    end
    while (ring_cycle < target - 1) @(negedge clk_ring);
    @(posedge clk_ring);
  endtask

  task automatic ring_do(bit [1:0] command, int node, int address, ring_data_t data,
                         output frame_t seen);
    int id = ring_post(command, node, address, data);
    ring_wait(id, seen);
  endtask

  task automatic write_register(int address, ring_data_t data);
    frame_t seen;
    ring_do(CMD_WRITE, 0, address, data, seen);
  endtask

  // Apply and wait until the blanking is over
  task automatic apply_settings();
    frame_t seen;
    epoch_t e;
    ring_do(CMD_WRITE, 0, REG_APPLY, 0, seen);
    if (seen.status != STATUS_OK) return;
    e = epochs[$];
    ring_cycles(13);
    while (cycle < blank_over(e)) smp_cycles(1);
  endtask

  task automatic wait_settled();
    epoch_t e = epochs[$];
    ring_cycles(17);
    while (cycle < blank_over(e)) smp_cycles(1);
  endtask

  task automatic configure(ring_data_t mode, int d_a, int r_a, int d_b, int r_b,
                           int upper = 256, int lower = -256);
    write_register(REG_MODE, mode);
    write_register(REG_DELAY_A, delay_word(d_a, r_a));
    write_register(REG_DELAY_B, delay_word(d_b, r_b));
    write_register(REG_THRESHOLD, {16'(lower), 16'(upper)});
    apply_settings();
  endtask

  // Coefficient writes, four nodes side by side, each after its last handshake
  task automatic load_coefs(int lane[$], int bank[$], int entry[$], coef_t value[$]);
    int queue_of[4][$];
    longint last_capture[4] = '{-100, -100, -100, -100};
    int ids[$];
    int remaining = lane.size();
    foreach (lane[i]) queue_of[lane[i]].push_back(i);
    while (remaining > 0) begin
      bit sent = 0;
      for (int k = 0; k < 4 && !sent; k++) begin
        if (queue_of[k].size() > 0 && ring_cycle + 1 >= last_capture[k] + 14 &&
            send_queue.size() == 0) begin
          int i = queue_of[k].pop_front();
          ids.push_back(ring_post(CMD_WRITE, k + 1, 'h400 | (bank[i] << 8) | entry[i], value[i]));
          last_capture[k] = ring_cycle + 1;
          remaining--;
          sent = 1;
        end
      end
      ring_cycles(1);
    end
    foreach (ids[i]) begin
      frame_t seen;
      ring_wait(ids[i], seen);
    end
    ring_cycles(14);
  endtask

  function automatic coef_t identity_coef();
    coef_t v = 0;
    v[8*LAG +: 8] = 8'd64;
    return v;
  endfunction

  task automatic load_entry_everywhere(int entry, coef_t value);
    int lane[$];
    int bank[$];
    int entries[$];
    coef_t values[$];
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++) begin
        lane.push_back(k);
        bank.push_back(b);
        entries.push_back(entry);
        values.push_back(value);
      end
    load_coefs(lane, bank, entries, values);
  endtask

  task automatic startup();
    phase("reset");
    smp_reset_request = 1;
    ring_reset_request = 1;
    ring_cycles(4);
    ring_reset_request = 0;
    ring_cycles(3);
    smp_reset_request = 0;
    ring_cycles(2);
    wait_settled();
  endtask

  `include "lluta_trg_tests.svh"

  // Run

  initial begin
    string lagrange_file;
    #(0.05);
    lagrange_file = $sformatf("tests/cases/coef_lagrange_taps%0d.hex", TAPS);
    $readmemh(lagrange_file, lagrange);
    rng_state = rng_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    phase($sformatf("start, seed %0d, clk_smp %0.3f ns", seed, period_ns));
    model_self_check();
    run_test();
    $display("%s: %0d checks, %0d mismatches, %0d valid words, %0d with triggers (%0d at sample 0), %0d math values compared, %0d frames, %0d write windows",
             test_name, checks, mismatches, valid_words, trigger_words, hits_at_zero,
             math_compared, frames_checked, write_windows);
    if (mismatches == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in %0d checks", mismatches, checks);
    $finish;
  end

  // Watchdog
  initial begin
    #(3_000_000.0);
    $display("%s: watchdog after %0t", test_name, $realtime);
    $display("BENCH FAIL watchdog, %0d mismatches in %0d checks", mismatches, checks);
    $finish;
  end

endmodule
