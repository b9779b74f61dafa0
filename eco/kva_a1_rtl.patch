diff -ruN a/rtl/kva.sv b/rtl/kva.sv
--- a/rtl/kva.sv
+++ b/rtl/kva.sv
@@ -134,6 +134,7 @@
   // Allocator state and configuration
   logic [COUNT_W-1:0]            free_count;
   logic                          low_free;
+  logic                          count_overflow;
   logic [COUNT_W-1:0]            low_threshold;
 
   // Events for counters and status
@@ -286,6 +287,7 @@
     .count_ready       (count_ready),
     .query_valid       (query_valid),
     .query_count       (query_count),
+    .count_overflow    (count_overflow),
     .low_threshold     (low_threshold),
     .free_count        (free_count),
     .low_free          (low_free),
@@ -322,6 +324,7 @@
     .open_ports         (open_ports),
     .free_count         (free_count),
     .low_free           (low_free),
+    .count_overflow     (count_overflow),
     .low_threshold      (low_threshold),
     .event_translation  (event_translation),
     .event_hit          (event_hit),
diff -ruN a/rtl/kva_alloc.sv b/rtl/kva_alloc.sv
--- a/rtl/kva_alloc.sv
+++ b/rtl/kva_alloc.sv
@@ -11,10 +11,7 @@
 
   // Page pop
   input  logic                pop_request,
-  // The A1 grant term qualifies new-sequence pops with low_free; A0 leaves it unused.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                pop_new_sequence,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic                pop_grant,
   output logic [PAGE_W-1:0]   pop_page,
   output logic                pop_available,
@@ -26,6 +23,7 @@
   output logic                count_ready,
   output logic                query_valid,
   output logic [7:0]          query_count,
+  output logic                count_overflow,
 
   // Pool state
   input  logic [COUNT_W-1:0]  low_threshold,
@@ -87,6 +85,7 @@
   logic [7:0]          retired_count;
 
   logic                update_zero;
+  logic                update_full;
   logic [7:0]          update_result;
   logic                update_write;
   logic [1:0][63:0]    count_read_data;
@@ -144,16 +143,17 @@
     end
   end
 
-  // A0 does not saturate: an increment of 255 wraps to 0.
   assign update_zero = update_count == 8'd0;
+  assign update_full = update_count == 8'hff;
 
   always_comb begin
     update_result = update_count;
     update_write  = 1'b0;
     case (update_op)
+      // A full count saturates. It is passed on unchanged and not written.
       RC_INCREMENT: begin
-        update_result = update_count + 8'd1;
-        update_write  = 1'b1;
+        update_result = update_full ? update_count : update_count + 8'd1;
+        update_write  = !update_full;
       end
       RC_DECREMENT: begin
         update_result = update_zero ? 8'd0 : update_count - 8'd1;
@@ -185,6 +185,8 @@
   assign query_valid = update_valid && update_op == RC_QUERY;
   assign query_count = update_count;
 
+  assign count_overflow = update_valid && update_op == RC_INCREMENT && update_full;
+
   // Count macros
   for (genvar macro = 0; macro < 2; macro++) begin : g_count
     logic        write_enable;
@@ -237,7 +239,8 @@
   logic [LIST_WORD_W-1:0] tail_word_pushed;
   logic [2:0]             tail_slot_pushed;
 
-  assign pop_grant = pop_request & pop_available;
+  // New sequences get no page while the pool is low
+  assign pop_grant = pop_request & pop_available & !(pop_new_sequence & low_free);
   assign pop       = pop_grant;
 
   assign head_leaves = pop && head_slot == 3'd4;
diff -ruN a/rtl/kva_cfg.sv b/rtl/kva_cfg.sv
--- a/rtl/kva_cfg.sv
+++ b/rtl/kva_cfg.sv
@@ -33,6 +33,7 @@
   input  logic               open_ports,
   input  logic [COUNT_W-1:0] free_count,
   input  logic               low_free,
+  input  logic               count_overflow,
   output logic [COUNT_W-1:0] low_threshold,
 
   // Core events
@@ -179,6 +180,7 @@
   logic [1:0] threshold_clk;
   logic       counter_clear;
   logic       exhausted_clear;
+  logic       overflow_clear;
 
   assign status_write    = write_fire & (write_index == REG_STATUS);
   assign threshold_write = write_fire & (write_index == REG_LOW_THRESHOLD);
@@ -217,9 +219,11 @@
     if (!shared_rst_n) begin
       counter_clear   <= 1'b0;
       exhausted_clear <= 1'b0;
+      overflow_clear  <= 1'b0;
     end else begin
       counter_clear   <= write_fire & (write_index == REG_COUNTER_CLEAR) & write_strobe[0] & write_data[0];
       exhausted_clear <= status_write & write_strobe[0] & write_data[2];
+      overflow_clear  <= status_write & write_strobe[0] & write_data[3];
     end
   end
 
@@ -236,6 +240,7 @@
   logic [COUNTERS-1:0][3:0]  increment;
   logic [COUNTERS-1:0][31:0] counter;
   logic             exhausted;
+  logic             overflow;
 
   function automatic logic [3:0] ones(input logic [LANES-1:0] events);
     logic [3:0] total;
@@ -283,21 +288,26 @@
   // First core edge of each strobe
   logic counter_clear_seen;
   logic exhausted_clear_seen;
+  logic overflow_clear_seen;
   logic counter_clear_edge;
   logic exhausted_clear_edge;
+  logic overflow_clear_edge;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       counter_clear_seen   <= 1'b0;
       exhausted_clear_seen <= 1'b0;
+      overflow_clear_seen  <= 1'b0;
     end else begin
       counter_clear_seen   <= counter_clear;
       exhausted_clear_seen <= exhausted_clear;
+      overflow_clear_seen  <= overflow_clear;
     end
   end
 
   assign counter_clear_edge   = counter_clear & !counter_clear_seen;
   assign exhausted_clear_edge = exhausted_clear & !exhausted_clear_seen;
+  assign overflow_clear_edge  = overflow_clear & !overflow_clear_seen;
 
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     always_ff @(posedge core_clk) begin
@@ -318,6 +328,15 @@
     end
   end
 
+  // A count overflow on the clearing edge wins
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      overflow <= 1'b0;
+    end else begin
+      overflow <= count_overflow | (overflow & !overflow_clear_edge);
+    end
+  end
+
   // ==========================================================================
   // Read channel (cfg_clk)
   // ==========================================================================
@@ -359,7 +378,7 @@
     read_value = '0;
     case (read_index)
       REG_ID:               read_value = BLOCK_ID;
-      REG_STATUS:           read_value = {29'd0, exhausted, low_free, open_ports};
+      REG_STATUS:           read_value = {28'd0, overflow, exhausted, low_free, open_ports};
       REG_LOW_THRESHOLD:    read_value = 32'(low_threshold);
       REG_FREE_COUNT:       read_value = 32'(free_count);
       REG_TRANSLATIONS:     read_value = counter[COUNT_TRANSLATIONS];
