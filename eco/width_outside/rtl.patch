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
