--- a/rtl/channel/lookup_pipeline.sv
+++ b/rtl/channel/lookup_pipeline.sv
@@ -136,6 +136,9 @@
   logic             flip_block;
   logic             clearing;
   logic [5:0]       clear_addr;
+  logic             base_drain;
+  logic             base_sweep;
+  logic             cache_quiet;
   logic             orphan_pending;
 
   // Command answers in order
@@ -229,6 +232,8 @@
   logic             p_held;
   logic [3:0]       p_response_bits;
   logic             base_clk;
+  logic             base_take_clk;
+  logic [14:0]      base_next;
 
   line_table #(
     .COUNT_BITS (ENTRY_COUNT_BITS)
@@ -378,7 +383,8 @@
   assign new_allowed = (!new_cache || ((slots_avail != '0) && (entries_avail != '0)))
                     && (!new_command || (command_count != 3'(COMMAND_SLOTS)))
                     && ((new_kind != KIND_BASE) || (command_count == '0))
-                    && ((new_kind != KIND_RATE) || !rate_issued);
+                    && ((new_kind != KIND_RATE) || !rate_issued)
+                    && !base_drain;
   assign take_complete = issue_open && complete_valid;
   assign take_replay = issue_open && !complete_valid && replay_valid;
   assign take_new = issue_open && !complete_valid && !replay_valid && in_valid && new_allowed;
@@ -587,7 +593,9 @@
   assign p_alloc_wait = p_fresh && p_hit && p_flip_differs && !flip_free;
   assign p_park = (p_cache && !p_replay && p_member) || p_alloc_fill || p_alloc_wait;
   assign p_respond_cache = p_cache && (p_replay || (p_fresh && p_hit)) && !p_flip_differs;
-  assign p_respond = p_respond_cache || (p_valid && ((p_kind == KIND_PASS) || (p_kind == KIND_BASE)));
+  // A set-base is answered only as a completion, once its base is taken, so that no fill of an older
+  // lookup reads the old table after the answer.
+  assign p_respond = p_respond_cache || (p_valid && ((p_kind == KIND_PASS) || ((p_kind == KIND_BASE) && p_complete)));
   assign p_leave = p_respond_cache && p_replay;
 
   // Hold a command answer that would pass an older command
@@ -686,7 +694,8 @@
         command_done[k] <= 1'b0;
       end else if ((p_held && (p_slot == 2'(k)))
                 || (flip_done && (flip_slot == 2'(k)))
-                || (rate_done && rate_request && (rate_slot == 2'(k)))) begin
+                || (rate_done && rate_request && (rate_slot == 2'(k)))
+                || (base_drain && cache_quiet && (command_head == 2'(k)))) begin
         command_done[k] <= 1'b1;
       end
     end
@@ -696,7 +705,8 @@
         command_result[k] <= p_response_bits;
       end else if (p_flip_start && (p_slot == 2'(k))) begin
         command_result[k] <= {1'b1, p_replay && p_cause, p_replay, p_word[44]};
-      end else if (rate_done && rate_request && (rate_slot == 2'(k))) begin
+      end else if ((rate_done && rate_request && (rate_slot == 2'(k)))
+                || (base_drain && cache_quiet && (command_head == 2'(k)))) begin
         command_result[k] <= 4'd0;
       end
     end
@@ -743,9 +753,25 @@
 
   always_ff @(posedge base_clk) begin
     if (!rst_n) begin
+      base_next <= '0;
+    end else begin
+      base_next <= p_word[14:0];
+    end
+  end
+
+  // Take the new base only once every word ahead of the command has its fill
+  clock_gate u_base_take_gate (
+    .clk         (clk),
+    .enable      ((base_drain && cache_quiet) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (base_take_clk)
+  );
+
+  always_ff @(posedge base_take_clk) begin
+    if (!rst_n) begin
       base <= '0;
     end else begin
-      base <= p_word[14:0];
+      base <= base_next;
     end
   end
 
@@ -776,19 +802,40 @@
     end
   end
 
-  // Keep the core side from taking requests until the tag store is clear
-  assign accept_hold = clearing || orphan_pending;
+  // Keep the core side from taking requests until the tag store is clear after a reset
+  assign accept_hold = (clearing && !base_sweep) || orphan_pending;
+
+  // Hold new words behind a set-base until every line entry and parked word is gone
+  // The words ahead of the command may still fill lines from either table, so the tag store is
+  // cleared only once their fills have been written and their parked words answered.
+  assign cache_quiet = (entries_avail == 4'd8) && (slots_avail == SLOT_COUNT_BITS'(PARKED_LOOKUPS))
+                    && !r_valid && !c_valid && !p_valid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      base_drain <= 1'b0;
+    end else if (take_new && (new_kind == KIND_BASE)) begin
+      base_drain <= 1'b1;
+    end else if (cache_quiet) begin
+      base_drain <= 1'b0;
+    end
+  end
 
-  // Clear the tag store after every reset
+  // Clear the tag store after every reset and every set-base
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       clearing <= 1'b1;
       clear_addr <= '0;
+      base_sweep <= 1'b0;
     end else if (clearing) begin
       clear_addr <= clear_addr + 6'd1;
       if (clear_addr == 6'd63) begin
         clearing <= 1'b0;
+        base_sweep <= 1'b0;
       end
+    end else if (base_drain && cache_quiet) begin
+      clearing <= 1'b1;
+      base_sweep <= 1'b1;
     end
   end
 
