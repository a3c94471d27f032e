diff --git a/rtl/hmc_ahb.sv b/rtl/hmc_ahb.sv
index 93fff91..638e257 100644
--- a/rtl/hmc_ahb.sv
+++ b/rtl/hmc_ahb.sv
@@ -1,7 +1,6 @@
 module hmc_ahb (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
   input  logic        rst_core_n,
   input  logic        hsel,
   input  logic [15:0] haddr,
@@ -44,14 +43,17 @@ module hmc_ahb (
   logic   transfer;
   logic   legal;
   logic   address_phase;
-  logic   request_next;
 
-  // core reset as seen in hclk, asserted at once
-  hmc_reset_sync u_core_reset_sync (
-    .clk       (clk),
-    .rst_in_n  (rst_core_n),
-    .test_mode (test_mode),
-    .rst_out_n (core_ready)
+  // The core reset is only data in hclk, so it passes a plain two-flop synchronizer and every
+  // flop below sees it at the same edge. The synchronizer has no reset of its own and follows
+  // rst_core_n through an AHB reset, so that the slave knows the core's state at the release.
+  hmc_sync #(
+    .WIDTH (1)
+  ) u_core_reset_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (rst_core_n),
+    .q     (core_ready)
   );
 
   hmc_sync #(
@@ -79,7 +81,6 @@ module hmc_ahb (
 
   always_comb begin
     state_next = state;
-    request_next = bridge_request;
     case (state)
       IDLE, ERROR_LAST: begin
         if (!transfer) begin
@@ -88,7 +89,6 @@ module hmc_ahb (
           state_next = ERROR_FIRST;
         end else if (!hwrite && !acknowledge_seen) begin
           state_next = WAIT;
-          request_next = 1'b1;
         end else begin
           state_next = REQUEST;
         end
@@ -98,19 +98,15 @@ module hmc_ahb (
           state_next = ERROR_FIRST;
         end else if (!acknowledge_seen) begin
           state_next = WAIT;
-          request_next = 1'b1;
         end
       end
       WAIT: begin
         if (!core_ready) begin
           state_next = ERROR_FIRST;
-          request_next = 1'b0;
         end else if (acknowledge_seen && bridge_error) begin
           state_next = ERROR_FIRST;
-          request_next = 1'b0;
         end else if (acknowledge_seen) begin
           state_next = IDLE;
-          request_next = 1'b0;
         end
       end
       ERROR_FIRST: begin
@@ -142,7 +138,7 @@ module hmc_ahb (
       bridge_request <= 1'b0;
     end else begin
       state <= state_taken;
-      bridge_request <= request_next;
+      bridge_request <= (state_taken == WAIT);
       if (state == WAIT && acknowledge_seen && !bridge_write) begin
         hrdata <= bridge_read_data;
       end
diff --git a/rtl/hmc_ctrl.sv b/rtl/hmc_ctrl.sv
index 936cadf..36e0b34 100644
--- a/rtl/hmc_ctrl.sv
+++ b/rtl/hmc_ctrl.sv
@@ -52,6 +52,7 @@ module hmc_ctrl #(
   output logic [2:0]       step,
   output logic [31:0]      diag_load,
   output logic [31:0]      obs_gain,
+  output logic [7:0][11:0] obs_fir,
   output logic [15:0]      pivot_min,
 
   output logic             select_capture,
@@ -67,6 +68,7 @@ module hmc_ctrl #(
   localparam int DRAIN = 8 + TAPS;
   localparam int DRAIN_BITS = $clog2(DRAIN + 1);
   localparam logic [31:0] IDENTITY = 32'h484D_4301;
+  localparam logic [95:0] OBS_FIR_RESET = {12'd0, 12'd0, 12'd0, 12'd0, 12'h400, 12'd0, 12'd0, 12'd0};
 
   // register word addresses
   localparam logic [3:0] REG_ID = 4'd0;
@@ -148,6 +150,8 @@ module hmc_ctrl #(
 
   // bridge, core side
   logic        request_seen;
+  logic        response_held;
+  logic        acknowledge_next;
   logic        access;
   logic        access_write;
   logic        access_read;
@@ -156,10 +160,12 @@ module hmc_ctrl #(
   logic        is_register;
   logic        is_tap;
   logic        is_tap_acc;
+  logic        is_obs_fir;
   logic        is_capture;
   logic        is_bank;
   logic [3:0]  register_index;
   logic [5:0]  tap_index;
+  logic [2:0]  obs_fir_index;
   logic        protected_write;
   logic        write_error;
   logic        read_error;
@@ -168,6 +174,7 @@ module hmc_ctrl #(
   logic [31:0] register_value;
   logic [7:0]  tap_value;
   logic [15:0] tap_acc_value;
+  logic [11:0] obs_fir_value;
   logic        write_ctrl;
   logic        write_status;
   logic        write_missed;
@@ -257,9 +264,11 @@ module hmc_ctrl #(
   // address decode
   assign register_index = word[3:0];
   assign tap_index = word[5:0];
+  assign obs_fir_index = word[2:0];
   assign is_register = (word[13:4] == '0) & (register_index <= REG_MISSED);
   assign is_tap = (word[13:6] == 8'd1) & (tap_index < 6'(NT));
   assign is_tap_acc = (word[13:6] == 8'd2) & (tap_index < 6'(NT));
+  assign is_obs_fir = (word[13:3] == 11'd2);
   assign is_capture = (word[13:11] == 3'b010) & (word[10:9] != 2'b11);
   assign is_bank = (word[13:10] == 4'b0110);
 
@@ -291,7 +300,7 @@ module hmc_ctrl #(
           write_error = 1'b1;
         end
       endcase
-    end else if (is_tap_acc) begin
+    end else if (is_tap_acc | is_obs_fir) begin
       write_error = 1'b0;
       protected_write = 1'b1;
     end
@@ -308,7 +317,7 @@ module hmc_ctrl #(
   assign command_load = write_ctrl & write_data[5];
 
   // read checks, engine first for the memories
-  assign read_error = ~(is_register | is_tap | is_tap_acc | is_capture | is_bank) |
+  assign read_error = ~(is_register | is_obs_fir | is_tap | is_tap_acc | is_capture | is_bank) |
                       ((is_capture | is_bank) & engine_busy);
   assign memory_read = access_read & (is_capture | is_bank) & ~engine_busy;
 
@@ -394,6 +403,7 @@ module hmc_ctrl #(
       step <= 3'd1;
       diag_load <= '0;
       obs_gain <= 32'h0000_2000;
+      obs_fir <= OBS_FIR_RESET;
       pivot_min <= 16'd16;
       irq_enable <= '0;
     end else begin
@@ -415,6 +425,9 @@ module hmc_ctrl #(
           default: ;
         endcase
       end
+      if (write_ok & is_obs_fir) begin
+        obs_fir[obs_fir_index] <= write_data[11:0];
+      end
     end
   end
 
@@ -546,6 +559,7 @@ module hmc_ctrl #(
   // register read
   assign tap_value = taps[8 * tap_index +: 8];
   assign tap_acc_value = tap_acc[16 * tap_index +: 16];
+  assign obs_fir_value = obs_fir[obs_fir_index];
 
   always_comb begin
     register_value = '0;
@@ -553,6 +567,8 @@ module hmc_ctrl #(
       register_value = {{24{tap_value[7]}}, tap_value};
     end else if (is_tap_acc) begin
       register_value = {{16{tap_acc_value[15]}}, tap_acc_value};
+    end else if (is_obs_fir) begin
+      register_value = {{20{obs_fir_value[11]}}, obs_fir_value};
     end else begin
       case (register_index)
         REG_ID: register_value = IDENTITY;
@@ -572,23 +588,36 @@ module hmc_ctrl #(
   end
 
   // response, held while the acknowledge is up
+  always_comb begin
+    if (bridge_acknowledge) begin
+      acknowledge_next = request_seen;
+    end else begin
+      acknowledge_next = read_stage[2] | access_write | (access_read & ~memory_read);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bridge_acknowledge <= 1'b0;
-      bridge_error <= 1'b0;
-      bridge_read_data <= '0;
+      response_held <= 1'b1;
     end else begin
-      if (bridge_acknowledge) begin
-        bridge_acknowledge <= request_seen;
-      end else if (read_stage[2]) begin
-        bridge_acknowledge <= 1'b1;
+      bridge_acknowledge <= acknowledge_next;
+      response_held <= acknowledge_next;
+    end
+  end
+
+  // hclk takes the error and read data without a synchronizer once it sees the acknowledge, so
+  // rst_core_n must not change them. They have no reset, and their load waits for response_held,
+  // a copy of the acknowledge that the reset sets instead of clearing, so that a falling reset
+  // never opens the load while the acknowledge is up.
+  always_ff @(posedge clk) begin
+    if (!response_held) begin
+      if (read_stage[2]) begin
         bridge_error <= 1'b0;
         bridge_read_data <= memory_value;
       end else if (access_write) begin
-        bridge_acknowledge <= 1'b1;
         bridge_error <= write_error;
       end else if (access_read & ~memory_read) begin
-        bridge_acknowledge <= 1'b1;
         bridge_error <= read_error;
         bridge_read_data <= register_value;
       end
diff --git a/rtl/hmc_gram.sv b/rtl/hmc_gram.sv
index ce38303..a3bebad 100644
--- a/rtl/hmc_gram.sv
+++ b/rtl/hmc_gram.sv
@@ -5,6 +5,7 @@ module hmc_gram #(
   input  logic             rst_n,
   input  logic             acc_start,
   input  logic [31:0]      obs_gain,
+  input  logic [7:0][11:0] obs_fir,
   output logic             acc_done,
   output logic             acc_sat,
 
@@ -34,6 +35,12 @@ module hmc_gram #(
   localparam int SLOT_BITS = $clog2(SLOTS);
   localparam int FIRST_SAMPLE = TAPS - 2;
   localparam int LAST_SAMPLE = 510;
+  localparam int FIR_TAPS = 8;
+  localparam int FIR_CENTRE = 3;
+  localparam int FIR_READ = 1;
+  localparam int FIR_LOAD = FIR_READ + 3;
+  localparam int FIR_LAST = FIR_LOAD + 2 * FIR_TAPS + 2;
+  localparam logic signed [26:0] FIR_HALF = 27'sd512;
 
   logic                  starting;
   logic                  basis_read;
@@ -41,13 +48,16 @@ module hmc_gram #(
   logic                  basis_arrived;
   logic                  basis_shift;
   logic                  obs_read;
-  logic [8:0]            obs_address;
+  logic [9:0]            obs_address;
   logic                  obs_arrived;
   logic                  obs_landed;
   logic                  prologue_last;
   logic                  more;
   logic                  fetch_basis;
-  logic                  fetch_obs;
+  logic                  fir_enable;
+  logic                  fir_read;
+  logic [9:0]            fir_first;
+  logic [9:0]            fir_address;
 
   logic [31:0]           basis_data_i;
   logic [31:0]           basis_data_q;
@@ -66,11 +76,24 @@ module hmc_gram #(
   logic signed [28:0]    sum;
   logic signed [11:0]    error_i;
   logic signed [11:0]    error_q;
+  logic                  error_start;
+
+  logic [FIR_TAPS-1:0]   tap_select;
+  logic                  fir_issue;
+  logic signed [11:0]    fir_tap;
+  logic                  fir_load;
+  logic                  fir_swap;
+  logic                  fir_clear;
+  logic                  fir_add;
+  logic signed [26:0]    fir_sum_i;
+  logic signed [26:0]    fir_sum_q;
+  logic signed [27:0]    fir_product;
 
   logic                  passing;
   logic                  first;
   logic [SLOT_BITS-1:0]  slot;
   logic [8:0]            sample;
+  logic                  pass_start;
   logic                  pass_end;
   logic                  finish_issue;
   logic                  finish_product;
@@ -83,7 +106,12 @@ module hmc_gram #(
   assign prologue_last = starting & basis_read & (basis_address == 9'(TAPS - 1));
   assign more = (sample != 9'(LAST_SAMPLE));
   assign fetch_basis = passing & more & (slot == SLOT_BITS'(SLOTS - 4));
-  assign fetch_obs = passing & more & (slot == SLOT_BITS'(SLOTS - 3));
+
+  // observation words n - 2 .. n + 5 for the next sample, none outside the capture
+  assign fir_enable = starting | (passing & more);
+  assign fir_read = fir_enable & |(every_other(FIR_READ) & slot_hot);
+  assign fir_first = starting ? 10'(FIRST_SAMPLE - FIR_CENTRE) : 10'(sample) - 10'(FIR_CENTRE - 1);
+  assign fir_address = slot_hot[FIR_READ] ? fir_first : obs_address + 10'd1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -104,12 +132,9 @@ module hmc_gram #(
         basis_read <= 1'b0;
       end
 
-      if (prologue_last) begin
-        obs_read <= 1'b1;
-        obs_address <= 9'(FIRST_SAMPLE);
-      end else if (fetch_obs) begin
-        obs_read <= 1'b1;
-        obs_address <= obs_address + 9'd1;
+      if (fir_read) begin
+        obs_read <= ~fir_address[9];
+        obs_address <= fir_address;
       end else begin
         obs_read <= 1'b0;
       end
@@ -121,7 +146,7 @@ module hmc_gram #(
   assign cap_q_read = basis_read;
   assign cap_q_addr = basis_address;
   assign cap_obs_read = obs_read;
-  assign cap_obs_addr = obs_address;
+  assign cap_obs_addr = obs_address[8:0];
 
   // read data is valid only after the falling edge, so nothing sits in front of these registers
   always_ff @(posedge clk) begin
@@ -170,26 +195,49 @@ module hmc_gram #(
   assign operand[N] = error_i;
   assign operand[N + 1] = error_q;
 
-  // error, one multiplier over four steps
+  // error, one multiplier over four steps, then the interpolator over sixteen
   // The product is registered as two halves and joined in the sum's stage, because the
   // full 16 x 12 multiply missed the cycle at the slow corner after placement.
   assign product = (28'(product_high) <<< 6) + 28'(product_low);
+  assign error_start = passing & slot_hot[0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step <= '0;
     end else begin
-      step <= {step[4:0], obs_landed};
+      step <= {step[4:0], error_start};
     end
   end
 
-  always_ff @(posedge clk) begin
-    gain <= (step[0] | step[2]) ? obs_gain[31:16] : obs_gain[15:0];
+  // tap k goes with observation word k, its I part and then its Q part
+  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_fir_tap
+    assign tap_select[k] = slot_hot[FIR_LOAD + 2 * k] | slot_hot[FIR_LOAD + 2 * k + 1];
+  end
+
+  always_comb begin
+    fir_tap = '0;
+    for (int k = 0; k < FIR_TAPS; k++) begin
+      fir_tap = fir_tap | (obs_fir[k] & {12{tap_select[k]}});
+    end
+  end
 
-    if (obs_landed) begin
-      observation <= obs_data[11:0];
-      observation_other <= obs_data[23:12];
-    end else if (step[0] | step[2]) begin
+  assign fir_issue = |tap_select;
+  assign fir_load = |(every_other(FIR_LOAD) & slot_hot);
+  assign fir_swap = |(every_other(FIR_LOAD + 1) & slot_hot);
+  assign fir_clear = slot_hot[FIR_READ];
+  assign fir_add = |((every_other(FIR_LOAD + 3) | every_other(FIR_LOAD + 4)) & slot_hot);
+
+  always_ff @(posedge clk) begin
+    gain <= (step[0] | step[2]) ? obs_gain[31:16] : (fir_issue ? 16'(fir_tap) : obs_gain[15:0]);
+
+    // a word outside the capture is not read and enters as zero
+    if (error_start) begin
+      observation <= fir_value(fir_sum_i);
+      observation_other <= fir_value(fir_sum_q);
+    end else if (fir_load) begin
+      observation <= obs_data[11:0] & {12{obs_landed}};
+      observation_other <= obs_data[23:12] & {12{obs_landed}};
+    end else if (step[0] | step[2] | fir_swap) begin
       observation <= observation_other;
       observation_other <= observation;
     end
@@ -211,10 +259,23 @@ module hmc_gram #(
     if (step[5]) begin
       error_q <= error_value(sum, window_q[1][11:0]);
     end
+
+    // The I and Q products alternate, so the two sums trade places at every add and share
+    // one adder. The rounding half is their starting value. The joined product is registered
+    // first, so that the sum's stage holds one carry chain where the error path's holds two.
+    fir_product <= product;
+    if (fir_clear) begin
+      fir_sum_i <= FIR_HALF;
+      fir_sum_q <= FIR_HALF;
+    end else if (fir_add) begin
+      fir_sum_i <= fir_sum_q;
+      fir_sum_q <= fir_sum_i + 27'(fir_product);
+    end
   end
 
-  // sample passes, each starting as its observation word lands
+  // sample passes, the first after the prologue has formed its interpolated word
   assign pass_end = passing & (slot == SLOT_BITS'(SLOTS - 1));
+  assign pass_start = (starting & slot_hot[FIR_LAST]) | (pass_end & more);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -229,22 +290,24 @@ module hmc_gram #(
     end else begin
       if (acc_start) begin
         starting <= 1'b1;
-      end else if (obs_arrived) begin
+      end else if (pass_start) begin
         starting <= 1'b0;
       end
 
-      if (obs_arrived) begin
+      if (pass_start) begin
         passing <= 1'b1;
         first <= starting;
         slot <= '0;
         sample <= starting ? 9'(FIRST_SAMPLE) : sample + 9'd1;
       end else if (pass_end) begin
         passing <= 1'b0;
-      end else if (passing) begin
+      end else if (acc_start) begin
+        slot <= '0;
+      end else if (passing | starting) begin
         slot <= slot + 1'b1;
       end
 
-      finish_issue <= pass_end & ~obs_arrived;
+      finish_issue <= pass_end & ~pass_start;
       finish_product <= finish_issue;
       acc_done <= finish_product;
     end
@@ -313,6 +376,17 @@ module hmc_gram #(
     endcase
   endfunction
 
+  function automatic logic signed [11:0] fir_value(input logic signed [26:0] value);
+    logic signed [16:0] shifted;
+    shifted = 17'(value >>> 10);
+    if (shifted > 17'sd2047) begin
+      return 12'sd2047;
+    end else if (shifted < -17'sd2048) begin
+      return -12'sd2048;
+    end
+    return shifted[11:0];
+  endfunction
+
   function automatic logic signed [11:0] error_value(input logic signed [28:0] value, input logic signed [11:0] x);
     logic signed [16:0] rounded;
     logic signed [16:0] difference;
@@ -359,6 +433,16 @@ module hmc_gram #(
     return result;
   endfunction
 
+  // FIR_TAPS slots, two apart
+  function automatic logic [SLOTS-1:0] every_other(input int start);
+    logic [SLOTS-1:0] slots;
+    slots = '0;
+    for (int k = 0; k < FIR_TAPS; k++) begin
+      slots[start + 2 * k] = 1'b1;
+    end
+    return slots;
+  endfunction
+
   // slots in which a lane takes operand p
   function automatic logic [SLOTS-1:0] schedule_slots(input int lane, input int p, input bit column);
     logic [SLOTS-1:0] slots;
diff --git a/rtl/hmc_top.sv b/rtl/hmc_top.sv
index 2c74234..1b9d5f7 100644
--- a/rtl/hmc_top.sv
+++ b/rtl/hmc_top.sv
@@ -110,6 +110,7 @@ module hmc_top #(
   logic [2:0]         step;
   logic [31:0]        diag_load;
   logic [31:0]        obs_gain;
+  logic [7:0][11:0]   obs_fir;
   logic [15:0]        pivot_min;
 
   // observation fifo
@@ -394,6 +395,7 @@ module hmc_top #(
     .rst_n         (core_rst_n),
     .acc_start     (acc_start),
     .obs_gain      (obs_gain),
+    .obs_fir       (obs_fir),
     .acc_done      (acc_done),
     .acc_sat       (acc_sat),
     .cap_i_read    (replay_read[0]),
@@ -544,6 +546,7 @@ module hmc_top #(
     .step                  (step),
     .diag_load             (diag_load),
     .obs_gain              (obs_gain),
+    .obs_fir               (obs_fir),
     .pivot_min             (pivot_min),
     .select_capture        (select_capture),
     .select_accumulate     (select_accumulate),
@@ -592,7 +595,6 @@ module hmc_top #(
   hmc_ahb u_ahb (
     .clk                (ahb_clk),
     .rst_n              (ahb_rst_n),
-    .test_mode          (test_mode),
     .rst_core_n         (rst_core_n),
     .hsel               (ahb_hsel),
     .haddr              (ahb_haddr),
