diff -ru a/rtl/pcc_regs.sv b/rtl/pcc_regs.sv
--- a/rtl/pcc_regs.sv	2026-12-21 03:09:12.099876448 +0000
+++ b/rtl/pcc_regs.sv	2026-12-21 03:09:12.273933939 +0000
@@ -135,6 +135,20 @@
   // ---------------------------------------------------------------------------
 
   logic cfg_pending;
+  logic core_ready_seen;
+  logic core_ready_rise;
+
+  // CTRL is sent again on the first clock with the core seen ready after
+  // either reset, so that the core's copy never parts from the register.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_ready_seen <= 1'b0;
+    end else begin
+      core_ready_seen <= core_ready_sync;
+    end
+  end
+
+  assign core_ready_rise = core_ready_sync && !core_ready_seen;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -147,7 +161,7 @@
         cfg_req <= 1'b1;
       end
 
-      if (write_ctrl) begin
+      if (write_ctrl || core_ready_rise) begin
         cfg_pending <= 1'b1;
       end else if (!cfg_req && !cfg_ack_sync) begin
         cfg_pending <= 1'b0;
diff -ru a/rtl/pcc_sched.sv b/rtl/pcc_sched.sv
--- a/rtl/pcc_sched.sv	2026-12-21 03:09:12.100067276 +0000
+++ b/rtl/pcc_sched.sv	2026-12-21 03:09:12.274263456 +0000
@@ -415,7 +415,9 @@
       guard_left  <= '0;
       prev_end    <= '0;
     end else begin
-      ld_start   <= c0_valid && head_valid && !rule_guard && !rule_late && rule_load;
+      // No load while a burst waits for its hand-off: the head is then
+      // dropped late on the next sample, with its status beat.
+      ld_start   <= c0_valid && head_valid && !rule_guard && !rule_late && rule_load && !pend_valid;
       drop_guard <= c0_valid && head_valid && rule_guard;
       drop_late  <= c0_valid && head_valid && !rule_guard && rule_late;
       if (ld_start) begin
