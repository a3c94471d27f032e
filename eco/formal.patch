diff --git a/formal/acc_write_miter.sv b/formal/acc_write_miter.sv
index ebdc1b6..93d4048 100644
--- a/formal/acc_write_miter.sv
+++ b/formal/acc_write_miter.sv
@@ -29,7 +29,7 @@ module acc_write_miter #(
 );
 
   localparam int WIDTH = 1 + 4 + 1 + 1 + 32 + 1 + 1 + 1 + 1 + 6 + 16 + 1 + 1 + 1 + 1 +
-                         10 + 3 + 32 + 32 + 16 + 1 + 1 + 1 + 3 + 4 + 9;
+                         10 + 3 + 32 + 32 + 96 + 16 + 1 + 1 + 1 + 3 + 4 + 9;
 
   logic [WIDTH-1:0] seen [2];
   logic             acknowledge [2];
@@ -57,6 +57,7 @@ module acc_write_miter #(
     logic [2:0]       step;
     logic [31:0]      diag_load;
     logic [31:0]      obs_gain;
+    logic [7:0][11:0] obs_fir;
     logic [15:0]      pivot_min;
     logic             select_capture;
     logic             select_accumulate;
@@ -75,21 +76,24 @@ module acc_write_miter #(
     assign seen[copy] = {tx_in_ready, tx_enable, cap_enable, acc_enable, sol_enable, bridge_acknowledge,
                          bridge_error, bridge_read_data, irq, tap_load, tap_clear, acc_write,
                          acc_write ? acc_write_index : 6'd0, acc_write ? acc_write_data : 16'd0,
-                         arm, run_start, acc_start, solve_start, align, step, diag_load, obs_gain,
+                         arm, run_start, acc_start, solve_start, align, step, diag_load, obs_gain, obs_fir,
                          pivot_min, select_capture, select_accumulate, select_solver,
                          firmware_capture_read, firmware_bank_read, firmware_address};
     assign acknowledge[copy] = bridge_acknowledge;
   end
 
-  // start in reset
+  // start in reset, the response registers without a reset alike in both copies
   logic started = 1'b0;
 
   always @(posedge clk)
     started <= 1'b1;
 
   always @* begin
-    if (!started)
+    if (!started) begin
       assume (!rst_n);
+      assume (g_copy[0].bridge_error == g_copy[1].bridge_error);
+      assume (g_copy[0].bridge_read_data == g_copy[1].bridge_read_data);
+    end
   end
 
   // bridge handshake as clk_core samples it
diff --git a/formal/capture_run_check.sv b/formal/capture_run_check.sv
index 29bbd5e..7fa13fa 100644
--- a/formal/capture_run_check.sv
+++ b/formal/capture_run_check.sv
@@ -57,6 +57,7 @@ module capture_run_check #(
   logic [2:0]       step;
   logic [31:0]      diag_load;
   logic [31:0]      obs_gain;
+  logic [7:0][11:0] obs_fir;
   logic [15:0]      pivot_min;
   logic             select_capture;
   logic             select_accumulate;
diff --git a/formal/sol_gate_miter.sv b/formal/sol_gate_miter.sv
index 1c62481..f5c9753 100644
--- a/formal/sol_gate_miter.sv
+++ b/formal/sol_gate_miter.sv
@@ -75,6 +75,7 @@ module sol_gate_miter #(
     logic [2:0]       step;
     logic [31:0]      diag_load;
     logic [31:0]      obs_gain;
+    logic [7:0][11:0] obs_fir;
     logic [15:0]      pivot_min;
     logic             select_capture;
     logic             select_accumulate;
@@ -266,14 +267,14 @@ module sol_gate_miter #(
     `SAME_CTRL(phase_update) && `SAME(select_solver) && `SAME_CTRL(trigger_command) &&
     `SAME_CTRL(trigger_allowed) && `SAME_CTRL(acc_only_run) && `SAME(run_start) && `SAME(acc_start) &&
     `SAME(solve_start) && `SAME(arm) && `SAME_CTRL(tx_open) && `SAME_CTRL(acc_only) && `SAME(align) &&
-    `SAME(step) && `SAME(diag_load) && `SAME(obs_gain) && `SAME(pivot_min) && `SAME_CTRL(irq_enable) &&
+    `SAME(step) && `SAME(diag_load) && `SAME(obs_gain) && `SAME(obs_fir) && `SAME(pivot_min) && `SAME_CTRL(irq_enable) &&
     `SAME_CTRL(done) && `SAME_CTRL(missed) && `SAME_CTRL(slipped) && `SAME_CTRL(saturated) &&
     `SAME_CTRL(solve_failed) && `SAME_CTRL(capture_failed) && `SAME_CTRL(missed_count) && `SAME(irq) &&
     `SAME(tap_load) && `SAME(tap_clear) && `SAME(acc_write) && `SAME(acc_write_index) && `SAME(acc_write_data) &&
     `SAME(tx_enable) && `SAME(cap_enable) && `SAME(acc_enable) && `SAME_CTRL(read_stage) &&
     `SAME_CTRL(read_target) && `SAME(firmware_capture_read) && `SAME(firmware_bank_read) &&
     `SAME(firmware_address) && `SAME_CTRL(cap_word) && `SAME_CTRL(bank_word) &&
-    `SAME(bridge_acknowledge) && `SAME(bridge_error) && `SAME(bridge_read_data) &&
+    `SAME(bridge_acknowledge) && `SAME_CTRL(response_held) && `SAME(bridge_error) && `SAME(bridge_read_data) &&
     `SAME(u_solver.phase) && `SAME(u_solver.issuing) && `SAME(u_solver.item) && `SAME(u_solver.event_count) &&
     `SAME(u_solver.column) && `SAME(u_solver.row) && `SAME(u_solver.side) && `SAME(u_solver.diagonal_entry) &&
     `SAME(u_solver.row_entry) && `SAME(u_solver.pivot_low) && `SAME(u_solver.quotient_pending) &&
diff --git a/formal/sol_quiet_check.sv b/formal/sol_quiet_check.sv
index f523adc..4d945ca 100644
--- a/formal/sol_quiet_check.sv
+++ b/formal/sol_quiet_check.sv
@@ -54,6 +54,7 @@ module sol_quiet_check #(
   logic [2:0]       step;
   logic [31:0]      diag_load;
   logic [31:0]      obs_gain;
+  logic [7:0][11:0] obs_fir;
   logic [15:0]      pivot_min;
   logic             select_capture;
   logic             select_accumulate;
