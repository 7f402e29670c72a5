diff --git a/model/lluta_model_pkg.sv b/model/lluta_model_pkg.sv
index 13053ad..a1733d9 100644
--- a/model/lluta_model_pkg.sv
+++ b/model/lluta_model_pkg.sv
@@ -35,6 +35,7 @@ package lluta_model_pkg;
     int lower;
     int width_min;
     int width_max;
+    bit width_outside;
   } settings_t;
 
   typedef struct {
@@ -57,7 +58,7 @@ package lluta_model_pkg;
 
   function automatic bit [31:0] register_mask(int address);
     case (address)
-      REG_MODE: return 32'h0000_001F;
+      REG_MODE: return 32'h0000_003F;
       REG_DELAY_A, REG_DELAY_B: return 32'h0000_07FF;
       REG_DESKEW: return 32'h0000_FFFF;
       default: return 32'hFFFF_FFFF;
@@ -75,6 +76,7 @@ package lluta_model_pkg;
     s.qualifier = regs[REG_MODE][1];
     s.slope = regs[REG_MODE][3:2];
     s.polarity = regs[REG_MODE][4];
+    s.width_outside = regs[REG_MODE][5];
     for (int c = 0; c < 2; c++) begin
       s.delay[c] = int'(regs[REG_DELAY_A + c][7:0]);
       s.rotation[c] = int'(regs[REG_DELAY_A + c][10:8]);
@@ -94,7 +96,8 @@ package lluta_model_pkg;
   function automatic bit settings_equal(settings_t a, settings_t b);
     if (a.math_mode != b.math_mode || a.qualifier != b.qualifier || a.slope != b.slope ||
         a.polarity != b.polarity || a.upper != b.upper || a.lower != b.lower ||
-        a.width_min != b.width_min || a.width_max != b.width_max) return 0;
+        a.width_min != b.width_min || a.width_max != b.width_max ||
+        a.width_outside != b.width_outside) return 0;
     for (int c = 0; c < 2; c++) begin
       if (a.delay[c] != b.delay[c] || a.rotation[c] != b.rotation[c] ||
           a.deskew[c] != b.deskew[c]) return 0;
@@ -199,7 +202,8 @@ package lluta_model_pkg;
         closing = s.polarity ? rise[i] : fall[i];
         if (state.open && state.count < PULSE_LIMIT) state.count++;
         if (closing && state.open) begin
-          hit[i] = (state.count >= s.width_min) && (state.count <= s.width_max);
+          hit[i] = ((state.count >= s.width_min) && (state.count <= s.width_max)) ^
+                   s.width_outside;
           state.open = 0;
         end else if (opening) begin
           state.open = 1;
diff --git a/rtl/top/config_registers.sv b/rtl/top/config_registers.sv
index e12be6e..04d7c5a 100644
--- a/rtl/top/config_registers.sv
+++ b/rtl/top/config_registers.sv
@@ -41,6 +41,7 @@ module config_registers
   localparam int REGISTER_COUNT = 10;
 
   logic [4:0]                mode;
+  logic                      mode_outside;
   logic [10:0]               delay_a;
   logic [10:0]               delay_b;
   logic [15:0]               deskew;
@@ -131,7 +132,7 @@ module config_registers
   // read data
   assign status = {loaded_seen, in_reset, busy};
 
-  assign register_value[REGISTER_MODE] = 32'(mode);
+  assign register_value[REGISTER_MODE] = 32'({mode_outside, mode});
   assign register_value[REGISTER_DELAY_A] = 32'(delay_a);
   assign register_value[REGISTER_DELAY_B] = 32'(delay_b);
   assign register_value[REGISTER_DESKEW] = 32'(deskew);
@@ -164,6 +165,15 @@ module config_registers
     .value      (mode)
   );
 
+  // MODE[5] is a flip-flop on the free clock with a write enable
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mode_outside <= 1'b0;
+    end else if (register_write[REGISTER_MODE]) begin
+      mode_outside <= write_word[5];
+    end
+  end
+
   config_word #(.WIDTH(11), .RESET_VALUE(11'h000)) u_delay_a (
     .clk        (clk),
     .rst_n      (rst_n),
@@ -287,6 +297,7 @@ module config_registers
   assign current.lower = threshold[31:16];
   assign current.width_min = width[15:0];
   assign current.width_max = width[31:16];
+  assign current.width_outside = mode_outside;
 
   // transfer register, without reset
   clock_gate u_transfer_gate (
diff --git a/rtl/top/config_shadow.sv b/rtl/top/config_shadow.sv
index acbf7b5..d0addb2 100644
--- a/rtl/top/config_shadow.sv
+++ b/rtl/top/config_shadow.sv
@@ -22,6 +22,8 @@ module config_shadow
   logic       shadow_clk;
   logic [7:0] delay_max;
   logic [8:0] blank_count;
+  config_t    shadow_word;
+  logic       shadow_outside;
 
   synchronizer u_request_sync (
     .clk (clk),
@@ -41,7 +43,23 @@ module config_shadow
 
   // The transfer register holds still while the request is high.
   always_ff @(posedge shadow_clk) begin
-    shadow <= transfer;
+    shadow_word <= transfer;
+  end
+
+  // The shadow copy of width_outside takes an enable on the free clock, and
+  // resets with the sample side. After a sample reset alone it reads 0
+  // until the implied apply loads it again.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shadow_outside <= 1'b0;
+    end else if (load) begin
+      shadow_outside <= transfer.width_outside;
+    end
+  end
+
+  always_comb begin
+    shadow = shadow_word;
+    shadow.width_outside = shadow_outside;
   end
 
   // blank the words that could mix old and new delays
diff --git a/rtl/top/edge_qualifier.sv b/rtl/top/edge_qualifier.sv
index 325101a..a5a58bd 100644
--- a/rtl/top/edge_qualifier.sv
+++ b/rtl/top/edge_qualifier.sv
@@ -11,6 +11,7 @@ module edge_qualifier (
   input  logic         polarity,
   input  logic [15:0]  width_min,
   input  logic [15:0]  width_max,
+  input  logic         width_outside,
   input  logic [15:0]  upper,
   input  logic [15:0]  lower,
 
@@ -65,10 +66,12 @@ module edge_qualifier (
   assign opening = polarity ? fall : rise;
   assign closing = polarity ? rise : fall;
 
-  // widths of a pulse that opened inside this word
+  // Widths of a pulse that opened inside this word. With width_outside
+  // every compare is inverted, here and for carried pulses, so that the
+  // widths outside the range hit.
   always_comb begin
     for (int w = 1; w < 8; w++) begin
-      short_fits[w] = width_min <= 16'(w) && 16'(w) <= width_max;
+      short_fits[w] = (width_min <= 16'(w) && 16'(w) <= width_max) ^ width_outside;
     end
   end
 
@@ -82,7 +85,7 @@ module edge_qualifier (
         inner_hit[i] = inner_hit[i] | (between_quiet & opening[j] & short_fits[i-j]);
         between_quiet = between_quiet & !edges[j];
       end
-      carried_hit[i] = between_quiet & open & carried_fits[i];
+      carried_hit[i] = between_quiet & open & (carried_fits[i] ^ width_outside);
     end
   end
 
diff --git a/rtl/top/lluta_trg.sv b/rtl/top/lluta_trg.sv
index 594a6e5..c3477d1 100644
--- a/rtl/top/lluta_trg.sv
+++ b/rtl/top/lluta_trg.sv
@@ -468,6 +468,7 @@ module lluta_trg
     .polarity    (shadow.polarity),
     .width_min   (shadow.width_min),
     .width_max   (shadow.width_max),
+    .width_outside (shadow.width_outside),
     .upper       (shadow.upper),
     .lower       (shadow.lower),
     .valid       (edge_valid),
diff --git a/rtl/top/trg_config_pkg.sv b/rtl/top/trg_config_pkg.sv
index 1ae2a2c..97cc423 100644
--- a/rtl/top/trg_config_pkg.sv
+++ b/rtl/top/trg_config_pkg.sv
@@ -19,6 +19,7 @@ package trg_config_pkg;
     logic [15:0] lower;
     logic [15:0] width_min;
     logic [15:0] width_max;
+    logic        width_outside;
   } config_t;
 
 endpackage
diff --git a/tb/lluta_trg_tb.sv b/tb/lluta_trg_tb.sv
index e402d29..0854fbd 100644
--- a/tb/lluta_trg_tb.sv
+++ b/tb/lluta_trg_tb.sv
@@ -60,6 +60,8 @@ module lluta_trg_tb;
     int max_d;
     int max_d_old;
     longint unload;
+    bit optional;
+    int sole_matches;
   } epoch_t;
 
   typedef struct {
@@ -276,6 +278,7 @@ module lluta_trg_tb;
   localparam int SOURCE_SINE = 1;
   localparam int SOURCE_RANDOM = 2;
   localparam int SOURCE_LEVEL = 3;
+  localparam int SOURCE_PULSES = 4;
 
   int source = SOURCE_ZERO;
   real sine_amplitude[2] = '{60.0, 30.0};
@@ -285,6 +288,9 @@ module lluta_trg_tb;
   int level[2] = '{0, 0};
   int valid_gap_every = 0;
   int valid_gap_length = 0;
+  int pulse_runs[$];
+  int pulse_step = 0;
+  int pulse_left = 0;
   bit [127:0] word_queue[$];
   bit word_queue_valid[$];
   longint stream = 0;
@@ -302,6 +308,23 @@ module lluta_trg_tb;
     return v;
   endfunction
 
+  // Channel A repeats runs of 50 and -50, starting high, in the lengths listed
+  function automatic void pulse_train(int runs[$]);
+    pulse_runs = runs;
+    pulse_step = 0;
+    pulse_left = runs[0];
+    source = SOURCE_PULSES;
+  endfunction
+
+  function automatic int pulse_level();
+    if (pulse_left == 0) begin
+      pulse_step = (pulse_step + 1) % pulse_runs.size();
+      pulse_left = pulse_runs[pulse_step];
+    end
+    pulse_left--;
+    return (pulse_step % 2 == 0) ? 50 : -50;
+  endfunction
+
   function automatic void next_word(output bit [127:0] data, output bit valid);
     valid = 1;
     if (word_queue.size() > 0) begin
@@ -318,6 +341,7 @@ module lluta_trg_tb;
                                    sine_offset[c] + real'(rand_range(-noise, noise)));
             SOURCE_RANDOM: v = rand_range(-128, 127);
             SOURCE_LEVEL: v = level[c];
+            SOURCE_PULSES: v = (c == 0) ? pulse_level() : 0;
             default: v = 0;
           endcase
           data[64*c + 8*i +: 8] = 8'(v);
@@ -337,14 +361,30 @@ module lluta_trg_tb;
     return word_valid[slot];
   endfunction
 
-  function automatic void candidates(longint n, ref int list[$]);
+  // A valid word that leaves two cycles after an epoch's latest load has
+  // passed that load's blanking, so it used no earlier setting. An optional
+  // epoch may never load and ends no earlier one.
+  function automatic void candidates(longint n, ref int list[$], input bit valid_word = 0);
     int base = -1;
     list.delete();
-    foreach (epochs[e]) if (n >= epochs[e].hi + 3) base = e;
+    foreach (epochs[e])
+      if (!epochs[e].optional &&
+          (n >= epochs[e].hi + 3 || (valid_word && n + OUTPUT_STAGE >= epochs[e].hi + 2)))
+        base = e;
     if (base >= 0) list.push_back(base);
     foreach (epochs[e]) if (e > base && n + OUTPUT_STAGE > epochs[e].lo) list.push_back(e);
   endfunction
 
+  // Largest delay that the shadow may hold before the next load
+  function automatic int previous_max_delay(int fallback);
+    int d = -1;
+    for (int e = epochs.size() - 1; e >= 0; e--) begin
+      if (max_delay(epochs[e].s) > d) d = max_delay(epochs[e].s);
+      if (!epochs[e].optional) return d;
+    end
+    return (d < 0) ? fallback : d;
+  endfunction
+
   // 0 invalid, 1 valid, 2 either
   function automatic int source_state(settings_t s, longint n);
     int result = 1;
@@ -402,7 +442,7 @@ module lluta_trg_tb;
       longint hi = epochs[e].hi;
       int d_new = epochs[e].max_d;
       int d_any = (epochs[e].max_d_old > d_new) ? epochs[e].max_d_old : d_new;
-      if (x >= hi + 2 && x <= lo + 20 + d_new) invalid = 1;
+      if (!epochs[e].optional && x >= hi + 2 && x <= lo + 20 + d_new) invalid = 1;
       else if (x >= lo - 1 && x <= hi + 21 + d_any + BLANK_SLACK) either = 1;
       if (x >= lo - 1 && x <= hi + 21 + d_any + BLANK_SLACK && n + HYSTERESIS_STAGE <= hi)
         may_count = 1;
@@ -446,6 +486,8 @@ module lluta_trg_tb;
   int frames_checked = 0;
   int write_windows = 0;
   int hits_at_zero = 0;
+  int hits_seen = 0;
+  bit [7:0] hit_positions = 0;
 
   // Reads of a written bank from the write's frame to its landing: the model
   // already holds the new entry, so leave out words read before it lands
@@ -587,6 +629,7 @@ module lluta_trg_tb;
     if (seen_valid) begin
       trigger_state_t next[$];
       int matched_epochs[$];
+      int settled[$];
       string detail = "";
       int m_prev = last_m7;
       bit first = !last_valid;
@@ -595,6 +638,8 @@ module lluta_trg_tb;
       valid_words++;
       if (trig_valid) trigger_words++;
       if (trig_valid && trig_position < 64) hits_at_zero++;
+      hits_seen += $countones(seen_hit);
+      hit_positions |= seen_hit;
       if (steady) steady_valid++;
 
       // unknown bank contents in a four-state simulator leave the state unknown
@@ -608,8 +653,9 @@ module lluta_trg_tb;
         return;
       end
 
-      foreach (list[i]) begin
-        int e = list[i];
+      candidates(n, settled, 1);
+      foreach (settled[i]) begin
+        int e = settled[i];
         int known_count;
         bit math_ok;
         if (e < committed) continue;
@@ -635,8 +681,8 @@ module lluta_trg_tb;
         mismatch($sformatf("cycle %0d word %0d", x, n), $sformatf(
                  "valid word matches no consistent setting: %s", detail));
         // carry on from the newest setting the word may have used
-        if (list.size() > 0) begin
-          int e = list[list.size() - 1];
+        if (settled.size() > 0) begin
+          int e = settled[settled.size() - 1];
           int known_count;
           string ignore = "";
           void'(math_matches(epochs[e].s, n, m_seen, 0, known_count, ignore));
@@ -653,6 +699,7 @@ module lluta_trg_tb;
         string ignore = "";
         if (matched_epochs.size() == 1 && matched_epochs[0] > committed)
           committed = matched_epochs[0];
+        if (matched_epochs.size() == 1) epochs[matched_epochs[0]].sole_matches++;
         void'(math_matches(epochs[matched_epochs[0]].s, n, m_seen, 1, known_count, ignore));
 
         // trigger latency from the word that holds the triggering sample
@@ -760,6 +807,7 @@ module lluta_trg_tb;
       e.max_d = max_delay(e.s);
       e.max_d_old = e.max_d;
       e.unload = unloads[$];
+      e.optional = 0;
       epochs.push_back(e);
       in_reset.change($realtime, $realtime + 3.5 * ring_period_ns, 0);
       loaded.change($realtime, $realtime + (IMPLIED_LOAD_MAX + 2) * period_ns
@@ -837,8 +885,9 @@ module lluta_trg_tb;
         e.lo = c + 1;
         e.hi = c + APPLY_LOAD_MAX;
         e.max_d = max_delay(e.s);
-        e.max_d_old = (epochs.size() > 0) ? max_delay(epochs[$].s) : e.max_d;
+        e.max_d_old = previous_max_delay(e.max_d);
         e.unload = -1;
+        e.optional = 0;
         epochs.push_back(e);
         loaded.change(t, t + (APPLY_LOAD_MAX + 2) * period_ns + 4 * ring_period_ns, 1);
         if (!f.deferred) apply_busy.change(t, t, 1);
@@ -1088,6 +1137,24 @@ module lluta_trg_tb;
 
   int ring_frame_hold = 0;
 
+  // Expected state once rst_ring_n falls
+  function automatic void note_ring_reset();
+    ring_in_reset = 1;
+    ring_reset_time = $realtime;
+    registers_reset(regs);
+    apply_busy.change($realtime, $realtime, 0);
+    for (int j = 1; j < 5; j++) coef_busy[j].change($realtime, $realtime, 0);
+    foreach (flights[i]) flights[i].lost = 1;
+    // a held write lands whole or not at all
+    foreach (coef_writes[r])
+      if (coef_writes[r].hi >= cycle)
+        model.make_ambiguous(coef_writes[r].lane, coef_writes[r].bank, coef_writes[r].entry,
+                             coef_writes[r].old_value, coef_writes[r].old_known);
+    // so does an apply whose load may still be ahead
+    foreach (epochs[e])
+      if (epochs[e].unload == -1 && epochs[e].hi >= cycle) epochs[e].optional = 1;
+  endfunction
+
   always @(negedge clk_ring) begin
     automatic longint q = ring_cycle;
     automatic realtime t = ring_edge_time[q % 256];
@@ -1109,18 +1176,8 @@ module lluta_trg_tb;
 
     // reset requests
     if (ring_reset_request && !ring_in_reset) begin
-      ring_in_reset = 1;
       rst_ring_n <= 0;
-      ring_reset_time = $realtime;
-      registers_reset(regs);
-      apply_busy.change($realtime, $realtime, 0);
-      for (int j = 1; j < 5; j++) coef_busy[j].change($realtime, $realtime, 0);
-      foreach (flights[i]) flights[i].lost = 1;
-      // a held write lands whole or not at all
-      foreach (coef_writes[r])
-        if (coef_writes[r].hi >= cycle)
-          model.make_ambiguous(coef_writes[r].lane, coef_writes[r].bank, coef_writes[r].entry,
-                               coef_writes[r].old_value, coef_writes[r].old_known);
+      note_ring_reset();
     end else if (!ring_reset_request && ring_in_reset) begin
       epoch_t e;
       ring_in_reset = 0;
@@ -1131,8 +1188,9 @@ module lluta_trg_tb;
       e.lo = cycle + 1;
       e.hi = cycle + IMPLIED_LOAD_MAX;
       e.max_d = max_delay(e.s);
-      e.max_d_old = (epochs.size() > 0) ? max_delay(epochs[$].s) : e.max_d;
+      e.max_d_old = previous_max_delay(e.max_d);
       e.unload = (epochs.size() == 0) ? 0 : -1;
+      e.optional = 0;
       if (e.unload == -1 && smp_in_reset) e.unload = -2;
       if (e.unload != -2) epochs.push_back(e);
       apply_busy.change($realtime, $realtime + 16.5 * ring_period_ns, 0, 2'b11);
@@ -1322,7 +1380,7 @@ module lluta_trg_tb;
 
   // Watchdog
   initial begin
-    #(2_000_000.0);
+    #(3_000_000.0);
     $display("%s: watchdog after %0t", test_name, $realtime);
     $display("BENCH FAIL watchdog, %0d mismatches in %0d checks", mismatches, checks);
     $finish;
diff --git a/tb/lluta_trg_tests.svh b/tb/lluta_trg_tests.svh
index 8080356..6dfe46b 100644
--- a/tb/lluta_trg_tests.svh
+++ b/tb/lluta_trg_tests.svh
@@ -96,6 +96,21 @@
     m = '{0, 0, -300, 0, 0, 0, 0, 0};
     decide(s, st, 0, m, 0, hit, position);
     model_expect("pulse of 6", int'(hit), 0);
+
+    // the same pulses with MODE[5] set
+    r[REG_MODE] = 32'h0000_0022;
+    s = settings_from(r);
+    model_expect("width_outside from MODE[5]", int'(s.width_outside), 1);
+    s.width_min = 3;
+    s.width_max = 5;
+    m = '{300, 0, 0, -300, 300, 0, 0, 0};
+    st = '{h: 0, open: 0, count: 0};
+    decide(s, st, 0, m, 0, hit, position);
+    model_expect("pulse of 3 outside", int'(hit), 0);
+    m = '{0, 0, -300, 0, 0, 0, 0, 0};
+    decide(s, st, 0, m, 0, hit, position);
+    model_expect("pulse of 6 outside", int'(hit), 'b0000_0100);
+    model_expect("pulse of 6 outside position", position, 182);
   endfunction
 
   // Helpers
@@ -203,6 +218,65 @@
     smp_cycles(count);
   endtask
 
+  // High and low runs of channel A for pulse traffic, 109 samples a round
+  int mixed_runs[$] = '{2, 6, 4, 3, 7, 11, 12, 5, 5, 8, 9, 2, 3, 13, 15, 4};
+
+  task automatic expect_mode(bit [31:0] expected, string when);
+    frame_t seen;
+    ring_do(CMD_READ, 0, REG_MODE, 0, seen);
+    checks++;
+    if (seen.status != STATUS_OK || seen.data != ring_data_t'(expected))
+      mismatch("MODE", $sformatf("%s: read %h with status %0d, expected %h", when, seen.data,
+                                 seen.status, expected));
+  endtask
+
+  // Hits counted by hand, beside the model
+  task automatic expect_hits(int expected, string what);
+    checks++;
+    if (hits_seen != expected)
+      mismatch("hit count", $sformatf("%s: %0d hits, expected %0d", what, hits_seen, expected));
+    phase($sformatf("%s: %0d hits at positions %b", what, hits_seen, hit_positions));
+  endtask
+
+  // Each width eight times, closing one position later each time
+  task automatic width_train(int widths[$], bit negative);
+    int high = negative ? -50 : 50;
+    hits_seen = 0;
+    hit_positions = 0;
+    segment(-high, 20);
+    foreach (widths[k])
+      for (int r = 0; r < 8; r++) begin
+        segment(high, widths[k]);
+        segment(-high, 17 - widths[k] % 8);
+      end
+    segment(-high, 20);
+    push_segments();
+    wait_queue();
+    run_traffic(30);
+  endtask
+
+  // Pulses of 65,536 to 65,543 samples closing at each position of a word
+  task automatic long_train();
+    hits_seen = 0;
+    hit_positions = 0;
+    segment(-50, 40);
+    for (int k = 0; k < 8; k++) begin
+      segment(50, 65536 + k);
+      segment(-50, 16 - k);
+    end
+    segment(-50, 30);
+    push_segments();
+    wait_queue();
+    run_traffic(30);
+  endtask
+
+  // Assert rst_ring_n now, between clk_ring edges
+  task automatic assert_ring_reset();
+    ring_reset_request = 1;
+    rst_ring_n = 0;
+    note_ring_reset();
+  endtask
+
   // Runs
 
   task automatic test_workload();
@@ -221,8 +295,6 @@
     steady = 1;
     run_traffic(800);
     steady = 0;
-    if (steady_cycles > 0)
-      $display("FIGURE decisions_per_clock %0.3f", 8.0 * real'(steady_valid) / real'(steady_cycles));
 
     phase("product, D 5, R 1");
     measure = 0;
@@ -236,6 +308,28 @@
     measure = 1;
     run_traffic(600);
     measure = 0;
+
+    // the pulse qualifier in the first four, MODE[5] set in every other one
+    for (int i = 0; i < 6; i++) begin
+      bit [5:0] mode = 6'(rand32());
+      int d = rand_range(0, 4);
+      int r = rand_range(0, 7);
+      int width_min = rand_range(0, 30);
+      int width_max = rand_range(0, 40);
+      mode[5] = i[0];
+      if (i < 4) mode[1] = 1;
+      phase($sformatf("random MODE %h, widths %0d to %0d, D %0d, R %0d", mode, width_min,
+                      width_max, d, r));
+      write_register(REG_WIDTH, {16'(width_max), 16'(width_min)});
+      configure(32'(mode), d, r, d, r, mode[0] ? 150 : 2000, mode[0] ? -150 : -2000);
+      measure = 1;
+      steady = 1;
+      run_traffic(300);
+      steady = 0;
+      measure = 0;
+    end
+    if (steady_cycles > 0)
+      $display("FIGURE decisions_per_clock %0.3f", 8.0 * real'(steady_valid) / real'(steady_cycles));
     $display("FIGURE trigger_latency_cycles %0.3f", latency_max);
   endtask
 
@@ -337,6 +431,7 @@
 
   task automatic test_apply();
     int corr[8] = '{10, 10, 10, 10, 10, 10, 10, 10};
+    bit [31:0] toggles[4] = '{32'h22, 32'h02, 32'h32, 32'h12};
     frame_t seen;
     startup();
     phase("load entries 0, 4 and 10");
@@ -412,6 +507,41 @@
     run_traffic(30);
     level = '{-50, 0};
     run_traffic(100);
+
+    // the first valid word after each blanking must use the new MODE[5]
+    phase("MODE[5] toggled by APPLY in pulse traffic");
+    pulse_train(mixed_runs);
+    write_register(REG_WIDTH, {16'd6, 16'd3});
+    configure(32'h02, 1, 0, 1, 0, 256, -256);
+    run_traffic(60);
+    foreach (toggles[i]) begin
+      write_register(REG_MODE, toggles[i]);
+      ring_do(CMD_WRITE, 0, REG_APPLY, 0, seen);
+      run_traffic(40);
+      wait_settled();
+      run_traffic(60);
+    end
+
+    for (int i = 0; i < 2; i++) begin
+      bit [31:0] kept = i ? 32'h02 : 32'h22;
+      int ids[$];
+      phase($sformatf("MODE %h kept through a write refused during an apply", kept));
+      write_register(REG_MODE, kept);
+      apply_settings();
+      run_traffic(40);
+      ids.push_back(ring_post(CMD_WRITE, 0, REG_APPLY, 0));
+      ids.push_back(ring_post(CMD_WRITE, 0, REG_MODE, kept ^ 32'h20));
+      foreach (ids[k]) ring_wait(ids[k], seen);
+      checks++;
+      if (seen.status != STATUS_BUSY)
+        mismatch("MODE", $sformatf("write in the cycle after APPLY: status %0d, expected BUSY",
+                                   seen.status));
+      expect_mode(kept, "after the refused write");
+      wait_settled();
+      run_traffic(40);
+      apply_settings();
+      run_traffic(80);
+    end
   endtask
 
   task automatic test_coef_reset();
@@ -482,6 +612,7 @@
   task automatic test_resets();
     frame_t seen;
     int gap;
+    int ids[$];
     startup();
     phase("load entries 0 and 30");
     load_entry_everywhere(0, identity_coef());
@@ -532,6 +663,47 @@
     ring_do(CMD_READ, 0, REG_APPLY, 0, seen);
     configure(32'h0C, 4, 5, 2, 1, 1000, -1000);
     run_traffic(60);
+
+    phase("pulse traffic with MODE[5] set");
+    pulse_train(mixed_runs);
+    write_register(REG_WIDTH, {16'd6, 16'd3});
+    configure(32'h22, 4, 5, 2, 1, 1000, -1000);
+    run_traffic(80);
+
+    // reads in the four ring cycles after the pin rises, across the flag's release
+    phase("rst_smp_n alone in pulse traffic, MODE[5] set");
+    smp_reset_request = 1;
+    smp_cycles(10);
+    smp_reset_request = 0;
+    wait (!smp_in_reset);
+    ids.delete();
+    for (int i = 0; i < 4; i++)
+      ids.push_back(ring_post(CMD_READ, 0, (i % 2) ? REG_STATUS : REG_MODE, 0));
+    foreach (ids[i]) begin
+      ring_wait(ids[i], seen);
+      if (i % 2 == 0) begin
+        checks++;
+        if (seen.status != STATUS_OK || seen.data != ring_data_t'(32'h22))
+          mismatch("MODE", $sformatf(
+                   "frame %0d after rst_smp_n rose: read %h with status %0d, expected 22",
+                   i + 1, seen.data, seen.status));
+      end
+    end
+    wait_settled();
+    run_traffic(80);
+
+    phase("rst_ring_n alone in pulse traffic, MODE[5] set");
+    ring_reset_request = 1;
+    ring_cycles(6);
+    ring_reset_request = 0;
+    @(posedge clk_ring);
+    expect_mode(32'h004, "in the first cycle after rst_ring_n");
+    wait_settled();
+    run_traffic(60);
+    phase("MODE[5] set again after the ring reset");
+    write_register(REG_WIDTH, {16'd6, 16'd3});
+    configure(32'h22, 4, 5, 2, 1, 1000, -1000);
+    run_traffic(80);
   endtask
 
   task automatic test_coef_busy();
@@ -776,9 +948,70 @@
     push_segments();
     wait_queue();
     run_traffic(30);
+
+    test_width_outside();
+  endtask
+
+  task automatic test_width_outside();
+    int short_widths[$] = '{1, 2, 3, 4, 5, 6, 7};
+    int edge_widths[$] = '{11, 12, 20, 21};
+    int all_widths[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
+
+    // widths 1 to 7 in and across words, and the limits of 12 to 20 carried
+    for (int negative = 0; negative < 2; negative++)
+      for (int outside = 0; outside < 2; outside++) begin
+        phase($sformatf("widths 1 to 7 against 3 to 5, polarity %0d, MODE[5] %0d", negative,
+                        outside));
+        write_register(REG_WIDTH, {16'd5, 16'd3});
+        configure(32'(2 | negative << 4 | outside << 5), 0, 0, 0, 0);
+        width_train(short_widths, negative);
+        expect_hits(outside ? 32 : 24, "widths 1 to 7");
+        phase($sformatf("widths 11, 12, 20, 21 against 12 to 20, polarity %0d, MODE[5] %0d",
+                        negative, outside));
+        write_register(REG_WIDTH, {16'd20, 16'd12});
+        configure(32'(2 | negative << 4 | outside << 5), 1, 3, 1, 3);
+        width_train(edge_widths, negative);
+        expect_hits(16, "widths 11, 12, 20, 21");
+      end
+
+    for (int outside = 0; outside < 2; outside++) begin
+      phase($sformatf("minimum 10 above maximum 4, MODE[5] %0d", outside));
+      write_register(REG_WIDTH, {16'd4, 16'd10});
+      configure(32'(2 | outside << 5), 0, 0, 0, 0);
+      width_train(all_widths, 0);
+      expect_hits(outside ? 96 : 0, "widths 1 to 12 against 10 to 4");
+      phase($sformatf("minimum equal to maximum, 6, negative polarity, MODE[5] %0d", outside));
+      write_register(REG_WIDTH, {16'd6, 16'd6});
+      configure(32'(32'h12 | outside << 5), 0, 0, 0, 0);
+      width_train(all_widths, 1);
+      expect_hits(outside ? 88 : 8, "widths 1 to 12 against 6 to 6");
+    end
+
+    phase("edge qualifier with MODE[5] set: both slopes, then rising alone");
+    configure(32'h2C, 0, 0, 0, 0);
+    width_train(short_widths, 0);
+    expect_hits(112, "edges of widths 1 to 7");
+    configure(32'h34, 0, 0, 0, 0);
+    width_train(short_widths, 0);
+    expect_hits(56, "rising edges of widths 1 to 7");
+
+    for (int top = 0; top < 2; top++)
+      for (int outside = 0; outside < 2; outside++) begin
+        phase($sformatf("pulses over 65,535 samples, maximum %0d, MODE[5] %0d", 65535 - top,
+                        outside));
+        write_register(REG_WIDTH, {16'(65535 - top), 16'd1});
+        configure(32'(2 | outside << 5), 0, 0, 0, 0);
+        long_train();
+        expect_hits((top == outside) ? 8 : 0, "eight saturated widths");
+        checks++;
+        if (top == outside && hit_positions != 8'hFF)
+          mismatch("hit count", $sformatf("saturated widths hit positions %b, expected all eight",
+                                          hit_positions));
+      end
   endtask
 
   task automatic test_ring();
+    bit [31:0] mode_writes[5] = '{32'h20, 32'h1F, 32'h3F, 32'h00, 32'hFFFF_FFDF};
     frame_t seen;
     int ids[$];
     startup();
@@ -786,6 +1019,15 @@
     for (int a = 0; a < 16; a++) ring_do(CMD_READ, 0, a, 32'h1234_5678, seen);
     for (int k = 1; k < 5; k++) ring_do(CMD_READ, k, 0, 0, seen);
 
+    phase("MODE[5] written both ways, then all ones");
+    expect_mode(32'h004, "at reset");
+    foreach (mode_writes[i]) begin
+      write_register(REG_MODE, mode_writes[i]);
+      expect_mode(mode_writes[i] & 32'h3F, $sformatf("after writing %h", mode_writes[i]));
+    end
+    write_register(REG_MODE, {DATA_WIDTH{1'b1}});
+    expect_mode(32'h03F, "after writing all ones");
+
     phase("writes with unused bits, read back in the next cycle");
     for (int a = 0; a < CONFIG_REGS; a++) begin
       ids.delete();
@@ -868,6 +1110,7 @@
     // frames inside the ring when it stops never leave it
     phase("rst_ring_n with frames in flight");
     write_register(REG_DESKEW, 32'h1234);
+    write_register(REG_MODE, 32'h3F);
     for (int i = 0; i < 10; i++) void'(ring_post(CMD_READ, i % 6, (i % 2) ? 0 : REG_DESKEW, i));
     while (send_queue.size() > 0) ring_cycles(1);
     ring_reset_request = 1;
@@ -876,6 +1119,7 @@
     ring_cycles(2);
     for (int a = 0; a < CONFIG_REGS; a++) ring_do(CMD_READ, 0, a, 0, seen);
     for (int k = 1; k < 5; k++) ring_do(CMD_READ, k, 0, 0, seen);
+    expect_mode(32'h004, "after rst_ring_n");
     wait_settled();
     run_traffic(50);
   endtask
@@ -980,6 +1224,56 @@
     smp_reset_request = 0;
     wait_settled();
     run_traffic(40);
+
+    test_ring_reset_in_apply();
+  endtask
+
+  // rst_ring_n falls 0.1 ns after an apply's transfer, before any clk_smp
+  // edge can take the request, or 1 ns after the k-th clk_smp edge, while
+  // the request crosses. The ring clock's offset keeps every clk_smp edge at
+  // least 0.15 ns from a ring edge. The shadow must hold the old or the new
+  // settings whole, never a mix.
+  task automatic test_ring_reset_in_apply();
+    bit [31:0] modes[2] = '{32'h02, 32'h22};
+    bit [31:0] widths[2] = '{{16'd6, 16'd3}, {16'd10, 16'd5}};
+    pulse_train(mixed_runs);
+    for (int direction = 0; direction < 2; direction++)
+      for (int k = 0; k < 4; k++) begin
+        int id;
+        longint capture = -1;
+        int applied;
+        int old_before;
+        phase($sformatf("rst_ring_n %0d clk_smp edges after the transfer, MODE %h to %h", k,
+                        modes[direction], modes[1 - direction]));
+        write_register(REG_WIDTH, widths[direction]);
+        configure(modes[direction], 0, 0, 0, 0);
+        run_traffic(40);
+        write_register(REG_WIDTH, widths[1 - direction]);
+        write_register(REG_MODE, modes[1 - direction]);
+        id = ring_post(CMD_WRITE, 0, REG_APPLY, 0);
+        while (capture < 0) begin
+          @(negedge clk_ring);
+          #(1.0);
+          foreach (flights[i]) if (flights[i].id == id) capture = flights[i].capture;
+        end
+
+        // node 0 takes the apply at the capture edge and copies it at the next
+        while (ring_cycle < capture) @(negedge clk_ring);
+        @(posedge clk_ring);
+        applied = epochs.size() - 1;
+        old_before = epochs[applied - 1].sole_matches;
+        repeat (k) @(posedge clk_smp);
+        #((k == 0) ? 0.1 : 1.0);
+        assert_ring_reset();
+        ring_cycles(6);
+        ring_reset_request = 0;
+        ring_cycles(2);
+        wait_settled();
+        run_traffic(40);
+        phase($sformatf("words that only the old settings explain %0d, only the new %0d",
+                        epochs[applied - 1].sole_matches - old_before,
+                        epochs[applied].sole_matches));
+      end
   endtask
 
   function automatic string domain_name(int domain);
