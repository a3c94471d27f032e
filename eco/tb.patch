diff --git a/tb/hmc_tb.sv b/tb/hmc_tb.sv
index 4ab9f7a..68b17fa 100644
--- a/tb/hmc_tb.sv
+++ b/tb/hmc_tb.sv
@@ -14,6 +14,7 @@ module hmc_tb;
   localparam int XMAX = 64;
   localparam int AHB_TIMEOUT = 400;
   localparam int FAIL_PRINTS = 60;
+  localparam int OBS_FIR_TAPS = 8;
 
   localparam logic [15:0] REG_ID = 16'h0000;
   localparam logic [15:0] REG_CTRL = 16'h0004;
@@ -26,6 +27,7 @@ module hmc_tb;
   localparam logic [15:0] REG_IRQ_ENABLE = 16'h0020;
   localparam logic [15:0] REG_IRQ_STATUS = 16'h0024;
   localparam logic [15:0] REG_MISSED = 16'h0028;
+  localparam logic [15:0] REG_OBS_FIR = 16'h0040;
   localparam logic [15:0] REG_TAP = 16'h0100;
   localparam logic [15:0] REG_TAP_ACC = 16'h0200;
   localparam logic [15:0] MEM_CAP_I = 16'h4000;
@@ -148,6 +150,7 @@ module hmc_tb;
   real obs_ppm = 0.0;
   real obs_phase = 5.1;
   real hclk_period = 20.0;
+  real hclk_shift = 0.0;
   real scan_period = 40.0;
   real core_drive = 4.0;
   real obs_drive = 4.0;
@@ -237,6 +240,8 @@ module hmc_tb;
   int          x_end_core [XMAX];
   int          x_edge [XMAX];
   bit          x_core_reset [XMAX];
+  int          x_core_edges [XMAX];
+  int          x_gap [XMAX];
   int          x_count = 0;
   bit          ahb_lock = 1'b0;
   bit          ahb_request = 1'b0;
@@ -244,6 +249,9 @@ module hmc_tb;
   real         last_hclk_edge = 0.0;
   int          ahb_up_edges = 0;
   int          ahb_low_edges = 0;
+  int          core_low_edges = 0;
+  int          hclk_count = 0;
+  int          last_end_edge = -1000;
 
   // transmit stimulus
   logic [25:0] play [$];
@@ -267,6 +275,7 @@ module hmc_tb;
   logic [31:0] got_cap_q [512];
   logic [31:0] got_cap_obs [512];
   longint      got_entry [NE];
+  longint      ref_obs_fir [OBS_FIR_TAPS] = '{0, 0, 0, 1024, 0, 0, 0, 0};
 
   // run timing
   int          run_end_low;
@@ -311,6 +320,30 @@ module hmc_tb;
                                       16'(32'h200 + 4 * NT), 16'h02FC, 16'h3000, 16'h7000, 16'hFFFC};
   int          idle_index [5] = '{0, 1, 3, 5, 7};
 
+  // wait-state rounds
+  localparam int WAIT_KINDS = 3;
+  localparam int WAIT_CLOSE_CYCLES = 3;
+  localparam int WAIT_CLOSE_EXTRA = 4;
+  localparam int WAIT_PHASES = 9;
+  // the phases start 0.25 ns off so that no hclk edge falls on a clk_core edge
+  localparam real WAIT_LEAD = 0.25;
+  string       wait_kind_name [WAIT_KINDS] = '{"register read", "register write", "capture or bank read"};
+  int          wait_most [WAIT_KINDS] = '{5, 6, 7};
+  int          wait_seen_min [2][WAIT_KINDS];
+  int          wait_seen_max [2][WAIT_KINDS];
+  int          wait_seen_count [2][WAIT_KINDS];
+  int          wait_gap_list [6] = '{0, 1, 2, 3, 4, 5};
+  int          wait_kind_order [16] = '{0, 0, 1, 1, 2, 2, 0, 2, 1, 0, 3, 0, 3, 1, 3, 2};
+  logic [15:0] wait_read_list [4] = '{REG_ID, REG_ALIGN, REG_TAP_ACC + 16'h4, REG_OBS_FIR + 16'hC};
+  logic [15:0] wait_write_list [4] = '{REG_DIAG_LOAD, REG_PIVOT_MIN, REG_TAP_ACC + 16'h8, REG_OBS_GAIN};
+
+  // observation interpolator taps and register patterns
+  longint      obs_fir_reset [OBS_FIR_TAPS] = '{0, 0, 0, 1024, 0, 0, 0, 0};
+  longint      obs_fir_distinct [OBS_FIR_TAPS] = '{291, -19, 1110, -1111, 2047, -2048, 5, -700};
+  longint      obs_fir_asymmetric [OBS_FIR_TAPS] = '{-37, 118, -301, 905, 412, -96, 27, -5};
+  logic [31:0] obs_fir_patterns [7] = '{32'h0000_07FF, 32'h0000_0800, 32'hFFFF_F7FF, 32'h0000_0FFF,
+                                        32'hFFFF_F000, 32'h5A5A_5A5A, 32'hA5A5_A5A5};
+
   // core reset at the end of an accumulation
   bit          trigger_hold = 1'b0;
 
@@ -833,6 +866,8 @@ module hmc_tb;
           if (bus_ready) begin
             x_done[d] = 1'b1;
             x_end_core[d] = core_cycle;
+            if (x_sel[d] && x_trans[d][1])
+              last_end_edge = hclk_count;
             if (x_sel[d]) begin
               x_err[d] = s_hresp;
               x_rdata[d] = s_hrdata;
@@ -864,7 +899,9 @@ module hmc_tb;
           if (a < x_count) begin
             d = a;
             x_core_reset[d] = !rst_core_n;
+            x_core_edges[d] = core_low_edges;
             x_edge[d] = ahb_up_edges;
+            x_gap[d] = hclk_count - last_end_edge;
             a++;
             other_left = x_sel[d] ? 0 : x_other_waits[d];
           end else if (d < 0) begin
@@ -1150,6 +1187,33 @@ module hmc_tb;
       ref_entry[m] = sat(sum, 32);
     endfunction
 
+    // part 0 (I) or 1 (Q) of observation word n through the interpolator, rounded but not yet
+    // saturated. Words outside the capture read as zero.
+    static function longint ref_interpolated(int n, int part);
+      longint sum;
+      int m;
+      sum = 0;
+      for (int k = 0; k < OBS_FIR_TAPS; k++) begin
+        m = n + k - 3;
+        if (m >= 0 && m < 512)
+          sum += ref_obs_fir[k] * sext(ref_cap_obs[m] >> (16 * part), 16);
+      end
+      return rnd(sum, 10);
+    endfunction
+
+    static function int ref_clipped_words();
+      longint value [2];
+      int count;
+      count = 0;
+      for (int n = TAPS - 2; n <= 510; n++) begin
+        for (int part = 0; part < 2; part++)
+          value[part] = ref_interpolated(n, part);
+        if (value[0] != sat(value[0], 12) || value[1] != sat(value[1], 12))
+          count++;
+      end
+      return count;
+    endfunction
+
     static function void ref_accumulate(logic [31:0] gain);
       longint r [NR];
       longint gain_i;
@@ -1167,8 +1231,8 @@ module hmc_tb;
       for (int n = TAPS - 2; n <= 510; n++) begin
         for (int x = 0; x < NR; x++)
           r[x] = regressor(n, x);
-        obs_re = sext(ref_cap_obs[n], 16);
-        obs_im = sext(ref_cap_obs[n] >> 16, 16);
+        obs_re = sat(ref_interpolated(n, 0), 12);
+        obs_im = sat(ref_interpolated(n, 1), 12);
         err_i = sat(rnd(gain_i * obs_re - gain_q * obs_im, 13) - sext(ref_cap_i[n], 12), 12);
         err_q = sat(rnd(gain_i * obs_im + gain_q * obs_re, 13) - sext(ref_cap_q[n], 12), 12);
         m = 0;
@@ -1907,12 +1971,17 @@ module hmc_tb;
       check(okay_after_error == 0, "bank read sweep: OKAY for a read closer to the trigger than one that got ERROR");
 
       // port trigger and CTRL.TRIGGER in one cycle
+      // The register write reaches clk_core with up to two cycles of jitter from the hclk phase,
+      // so the sweep is repeated with the write shifted by a part of an hclk cycle until the two
+      // triggers meet.
       same_cycle_seen = 0;
+      for (int pass = 0; pass < 4 && same_cycle_seen == 0; pass++)
       for (int offset = -2; offset <= 14; offset++) begin
         clear_status();
         wr(REG_MISSED, 32'h0);
         arm();
         core_wait(4);
+        #(pass * 7.0);
         base = core_cycle + 6;
         fork
           begin
@@ -2354,6 +2423,111 @@ module hmc_tb;
       background_stop();
     endtask
 
+    // wait-state bounds
+    static function int wait_kind(int n);
+      if (x_addr[n] >= MEM_CAP_I)
+        return 2;
+      return x_write[n] ? 1 : 0;
+    endfunction
+
+    static function void check_wait_states(int n, string what);
+      int kind;
+      int close;
+      int allowed;
+      string answer;
+      kind = wait_kind(n);
+      close = x_gap[n] <= WAIT_CLOSE_CYCLES;
+      allowed = wait_most[kind] + (close ? WAIT_CLOSE_EXTRA : 0);
+      answer = x_done[n] ? "ERROR" : "no response";
+      check(x_done[n] && !x_err[n], $sformatf("%s: %s of %04x got %s", what, wait_kind_name[kind], x_addr[n], answer));
+      check(x_waits[n] <= allowed,
+            $sformatf("%s: %s of %04x, %0d hclk cycles after the previous transfer ended, took %0d wait states, at most %0d allowed",
+                      what, wait_kind_name[kind], x_addr[n], x_gap[n], x_waits[n], allowed));
+      wait_seen_count[close][kind]++;
+      if (wait_seen_count[close][kind] == 1 || x_waits[n] < wait_seen_min[close][kind])
+        wait_seen_min[close][kind] = x_waits[n];
+      if (wait_seen_count[close][kind] == 1 || x_waits[n] > wait_seen_max[close][kind])
+        wait_seen_max[close][kind] = x_waits[n];
+    endfunction
+
+    // hclk and clk_core keep nearly one phase in this bench, so a low phase of hclk is stretched, with
+    // the bus idle, until clk_core rises lead ns after an hclk edge. Every other hclk edge then sees
+    // clk_core rise half a clk_core period later than that.
+    static task hclk_phase(real lead);
+      real edge_time;
+      real shift;
+      real seen;
+      @(posedge hclk);
+      edge_time = $realtime;
+      @(posedge clk_core);
+      shift = $realtime - edge_time - lead;
+      if (shift < 0.0)
+        shift += core_period;
+      hclk_shift = shift;
+      hclk_wait(3);
+
+      @(posedge hclk);
+      edge_time = $realtime;
+      @(posedge clk_core);
+      seen = $realtime - edge_time;
+      if (seen > lead + core_period / 4.0)
+        seen -= core_period / 2.0;
+      check(seen > lead - 0.1 && seen < lead + 0.1,
+            $sformatf("hclk phase: clk_core rises %0.3f ns after hclk, expected %0.3f", seen, lead));
+    endtask
+
+    // each kind alone and behind another transfer, at eighteen phases
+    static task test_ahb_waits();
+      logic [31:0] value;
+      real lead;
+      string where;
+      string what;
+
+      status(value);
+      check(!value[0], $sformatf("engine busy before the wait-state rounds: STATUS %08x", value));
+      for (int close = 0; close < 2; close++)
+        for (int kind = 0; kind < WAIT_KINDS; kind++)
+          wait_seen_count[close][kind] = 0;
+
+      for (int phase = 0; phase < WAIT_PHASES; phase++) begin
+        lead = WAIT_LEAD + core_period * real'(phase) / real'(2 * WAIT_PHASES);
+        hclk_phase(lead);
+        foreach (wait_gap_list[g]) begin
+          x_clear();
+          foreach (wait_kind_order[k]) begin
+            if (k > 0 && wait_gap_list[g] > 0)
+              x_add(1'b0, 2'b10, 1'b0, 3'd2, REG_ID, 32'h0, wait_gap_list[g] - 1);
+            case (wait_kind_order[k])
+              0: x_add(1'b1, 2'b10, 1'b0, 3'd2, wait_read_list[k % 4], 32'h0);
+              1: x_add(1'b1, 2'b10, 1'b1, 3'd2, wait_write_list[k % 4], 32'(64 * phase + k));
+              2: x_add(1'b1, 2'b10, 1'b0, 3'd2, memory_list[k % 7], 32'h0);
+              default: x_add(1'b1, 2'b10, 1'b1, 3'd2, REG_ID, 32'h0);
+            endcase
+          end
+          hclk_wait(8);
+          ahb_exec();
+          for (int n = 0; n < x_count; n++) begin
+            what = $sformatf("clk_core %0.2f ns after hclk, transfer %0d of a list with %0d hclk cycles between transfers",
+                             lead, n, wait_gap_list[g]);
+            if (x_sel[n] && x_addr[n] == REG_ID && x_write[n])
+              check(x_done[n] && x_err[n], $sformatf("%s: write of ID did not get ERROR", what));
+            else if (x_sel[n])
+              check_wait_states(n, what);
+          end
+        end
+      end
+
+      for (int close = 0; close < 2; close++) begin
+        where = close ? "within three hclk cycles of another" : "alone";
+        for (int kind = 0; kind < WAIT_KINDS; kind++) begin
+          check(wait_seen_count[close][kind] > 0, $sformatf("no %s %s was timed", wait_kind_name[kind], where));
+          note($sformatf("%s %s: %0d to %0d wait states in %0d transfers, at most %0d allowed", wait_kind_name[kind], where,
+                         wait_seen_min[close][kind], wait_seen_max[close][kind], wait_seen_count[close][kind],
+                         wait_most[kind] + (close ? WAIT_CLOSE_EXTRA : 0)));
+        end
+      end
+    endtask
+
     // resets
     static task check_core_registers_reset(string what);
       logic [31:0] value;
@@ -2371,6 +2545,16 @@ module hmc_tb;
       check_taps(what);
     endtask
 
+    // The slave sees rst_core_n through a two-flop synchronizer, so the ERROR comes at once only
+    // when rst_core_n was low at the two hclk edges before the address phase ended.
+    static function void check_core_reset_error(int n, string what);
+      int allowed;
+      allowed = x_core_edges[n] >= 3 ? 1 : 3;
+      check(x_err[n] && x_waits[n] <= allowed,
+            $sformatf("access %0d %s, %0d hclk edges into the reset: response %0b after %0d wait states, expected ERROR after at most %0d",
+                      n, what, x_core_edges[n], x_err[n], x_waits[n], allowed));
+    endfunction
+
     // an access in the first hclk cycle after a reset ends: ERROR, or OKAY with the right data.
     // Up to the second hclk edge after rst_ahb_n rises it must be ERROR.
     static task first_access_after(logic [15:0] address, logic [31:0] expected, string what);
@@ -2778,8 +2962,10 @@ module hmc_tb;
                 $sformatf("ALIGN read in flight at rst_core_n: response %0b data %08x", x_err[0], x_rdata[0]));
         end
         begin
+          // longer than the minimum, so that the accesses below start inside the reset behind
+          // the two in flight
           hclk_wait(rand_range(0, 3));
-          pulse_core_reset(16);
+          pulse_core_reset(40);
         end
         begin
           wait (!rst_core_n);
@@ -2791,7 +2977,7 @@ module hmc_tb;
           ahb_exec();
           for (int n = 0; n < 3; n++)
             if (x_core_reset[n])
-              check(x_err[n] && x_waits[n] == 1, $sformatf("access %0d during rst_core_n: response %0b after %0d wait states, expected ERROR at once", n, x_err[n], x_waits[n]));
+              check_core_reset_error(n, "during rst_core_n");
           check(x_core_reset[0], "no access issued during rst_core_n");
         end
       join
@@ -2802,7 +2988,7 @@ module hmc_tb;
       check_run_align(64, "capture after rst_core_n uses the reset ALIGN");
 
       // rst_core_n in each cycle of a register write and read
-      for (offset = 0; offset < 10; offset++) begin
+      for (offset = 0; offset < 20; offset++) begin
         wr(REG_ALIGN, 32'(100 + offset));
         fork
           begin
@@ -2862,18 +3048,41 @@ module hmc_tb;
     endtask
 
 
+    static function void part_follows(string name);
+      note($sformatf("%s follows, %0d checks and %0d failures so far", name, check_count, fail_count));
+    endfunction
+
+    // The sign-off bench takes at most twelve runs, so the interpolator tests also run at the
+    // end of the estimate, ahb and reset runs.
     static task run_test();
       case (test_name)
         "workload": test_workload();
         "idle": test_idle();
         "rxslot": test_rxslot();
-        "estimate": test_estimate();
+        "estimate": begin
+          test_estimate();
+          part_follows("estimate_fd");
+          test_estimate_fd();
+        end
         "converge": test_converge();
         "fifo": test_fifo();
         "trigger": test_trigger();
         "singular": test_singular();
-        "ahb": test_ahb();
-        "reset": test_reset();
+        "ahb": begin
+          test_ahb();
+          part_follows("ahb_waits");
+          test_ahb_waits();
+          part_follows("obsfir");
+          test_obsfir();
+        end
+        "reset": begin
+          test_reset();
+          part_follows("reset_fd");
+          test_reset_fd();
+        end
+        "obsfir": test_obsfir();
+        "estimate_fd": test_estimate_fd();
+        "reset_fd": test_reset_fd();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -3490,6 +3699,544 @@ module hmc_tb;
       core_wait(12);
     endtask
 
+    // observation interpolator
+    static task write_obs_fir(longint taps [OBS_FIR_TAPS], logic [19:0] upper = '0);
+      for (int k = 0; k < OBS_FIR_TAPS; k++)
+        wr(REG_OBS_FIR + 16'(4 * k), {upper, 12'(taps[k])});
+    endtask
+
+    static task check_obs_fir(longint taps [OBS_FIR_TAPS], string what);
+      for (int k = 0; k < OBS_FIR_TAPS; k++)
+        rd_check(REG_OBS_FIR + 16'(4 * k), 32'(taps[k]), $sformatf("%s, OBS_FIR[%0d]", what, k));
+    endtask
+
+    static task load_fir_file(string file, output longint taps [OBS_FIR_TAPS]);
+      int count;
+      load_hex(file, count);
+      check(count == OBS_FIR_TAPS, $sformatf("%s has %0d lines", file, count));
+      for (int k = 0; k < OBS_FIR_TAPS; k++)
+        taps[k] = sext(file_words[k], 12);
+    endtask
+
+    // est_x.hex with the parameters and the observation of the half-slot case
+    static task load_fraction_vectors();
+      int count;
+      load_vectors("est");
+      load_hex("tests/cases/est_fd_params.hex", count);
+      check(count == 7, $sformatf("est_fd_params.hex has %0d lines", count));
+      trigger_phase = int'(file_words[0]);
+      obs_delay = int'(file_words[1]);
+      est_gain = file_words[2];
+      est_step = int'(file_words[3]);
+      est_diag = file_words[4];
+      est_pivot = file_words[5];
+      check(file_words[6] == 32'(TAPS), $sformatf("est_fd_params.hex is for TAPS %0d", file_words[6]));
+      load_hex("tests/cases/est_fd_obs.hex", count);
+      check(count == 512, $sformatf("est_fd_obs.hex has %0d lines", count));
+      for (int n = 0; n < 512; n++)
+        est_obs[n] = file_words[n][24:0];
+    endtask
+
+    // polls STATUS until the run reaches the phase
+    static task wait_phase(int edge_t, int phase, output logic [31:0] value);
+      forever begin
+        status(value);
+        if (value[0] && int'(value[10:8]) >= phase)
+          break;
+        if ((!value[0] && core_cycle - edge_t > 40) || core_cycle - edge_t > 40000)
+          break;
+      end
+      check(value[0] && int'(value[10:8]) == phase, $sformatf("STATUS %08x while waiting for phase %0d", value, phase));
+    endtask
+
+    // writes of every tap in one phase of a run get ERROR, and reads return the taps of its start
+    static task obs_fir_meets_run(int phase, longint attempt [OBS_FIR_TAPS], longint kept [OBS_FIR_TAPS]);
+      logic [31:0] opening;
+      logic [31:0] closing;
+      status(opening);
+      for (int k = 0; k < OBS_FIR_TAPS; k++)
+        wr_expect_error(REG_OBS_FIR + 16'(4 * k), 32'(attempt[k]), $sformatf("OBS_FIR[%0d] in phase %0d", k, phase));
+      check_obs_fir(kept, $sformatf("read while BUSY in phase %0d", phase));
+      status(closing);
+      check(opening[0] && closing[0] && int'(opening[10:8]) == phase && int'(closing[10:8]) == phase,
+            $sformatf("accesses meant for phase %0d fell between STATUS %08x and %08x", phase, opening, closing));
+    endtask
+
+    static function void obs_fir_flipped(longint taps [OBS_FIR_TAPS], output longint flipped [OBS_FIR_TAPS]);
+      for (int k = 0; k < OBS_FIR_TAPS; k++)
+        flipped[k] = sext(32'(taps[k]) ^ 32'h0000_0A5A, 12);
+    endfunction
+
+    // a full run of the stream with writes of OBS_FIR in capture, accumulation and solve. The
+    // writes and the polls share one process because the AHB tasks fill the transfer list
+    // before they take the bus.
+    static task stream_run_with_writes(longint known [NT], longint attempt [OBS_FIR_TAPS], longint kept [OBS_FIR_TAPS],
+                                       output int slot, output logic [31:0] final_status);
+      logic [31:0] value;
+      int align;
+      int edge_t;
+      clear_status();
+      arm();
+      rd(REG_ALIGN, value);
+      align = int'(value[9:0]);
+      stream_trigger(40, slot);
+      edge_t = stream_base + slot;
+      core_wait(20);
+      obs_fir_meets_run(1, attempt, kept);
+      while (core_cycle < edge_t + 5 + align + 512 + 60)
+        core_wait(1);
+      taps_expect_change(known);
+      while (core_cycle < edge_t + 5 + align + 512 + 4000)
+        core_wait(1);
+      obs_fir_meets_run(2, attempt, kept);
+      while (core_cycle < edge_t + 5 + align + 512 + LANE_CYCLES * NREPLAY - 200)
+        core_wait(1);
+      wait_phase(edge_t, 3, value);
+      obs_fir_meets_run(3, attempt, kept);
+      wait_run_timed(edge_t, 60000, final_status);
+    endtask
+
+    // register access
+    static task test_obsfir();
+      logic [31:0] value;
+      logic [31:0] word;
+      longint taps [OBS_FIR_TAPS];
+      longint attempt [OBS_FIR_TAPS];
+      int edge_t;
+
+      obs_mode = OBS_COUNT;
+      reset_all(1'b0);
+      wait_ready("obsfir");
+      check_obs_fir(obs_fir_reset, "OBS_FIR reset value");
+
+      // bits 11:0 kept and sign-extended, bits 31:12 ignored
+      for (int k = 0; k < OBS_FIR_TAPS; k++) begin
+        foreach (obs_fir_patterns[p]) begin
+          word = obs_fir_patterns[p];
+          wr(REG_OBS_FIR + 16'(4 * k), word);
+          rd_check(REG_OBS_FIR + 16'(4 * k), 32'(signed'(word[11:0])), $sformatf("OBS_FIR[%0d] after a write of %08x", k, word));
+        end
+        for (int b = 0; b < 12; b++) begin
+          word = (rand32() & 32'hFFFF_F000) | (32'h1 << b);
+          wr(REG_OBS_FIR + 16'(4 * k), word);
+          rd_check(REG_OBS_FIR + 16'(4 * k), 32'(signed'(word[11:0])), $sformatf("OBS_FIR[%0d] after a write of %08x", k, word));
+        end
+      end
+
+      // each tap at its own address
+      taps = obs_fir_distinct;
+      write_obs_fir(taps, 20'hFFFFF);
+      check_obs_fir(taps, "distinct taps");
+      rd_check(REG_ALIGN, 32'd64, "ALIGN after writes of OBS_FIR");
+      rd_check(REG_STEP, 32'd1, "STEP after writes of OBS_FIR");
+      rd_check(REG_OBS_GAIN, 32'h0000_2000, "OBS_GAIN after writes of OBS_FIR");
+      rd_check(REG_PIVOT_MIN, 32'd16, "PIVOT_MIN after writes of OBS_FIR");
+      rd_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes of OBS_FIR");
+      wr_expect_error(16'h003C, 32'h1, "unmapped write below OBS_FIR[0]");
+      wr_expect_error(16'h0060, 32'h1, "unmapped write above OBS_FIR[7]");
+      check_obs_fir(taps, "OBS_FIR after unmapped writes");
+
+      // back to back
+      x_clear();
+      x_add(1'b1, 2'b10, 1'b1, 3'd2, REG_OBS_FIR + 16'd8, 32'hFFFF_F9C4);
+      x_add(1'b1, 2'b10, 1'b0, 3'd2, REG_OBS_FIR + 16'd8, 32'h0);
+      x_add(1'b1, 2'b10, 1'b1, 3'd2, REG_OBS_FIR + 16'd24, 32'h1234_5321);
+      x_add(1'b1, 2'b10, 1'b0, 3'd2, REG_OBS_FIR + 16'd24, 32'h0);
+      x_add(1'b1, 2'b10, 1'b0, 3'd2, REG_OBS_FIR + 16'd8, 32'h0);
+      x_add(1'b1, 2'b10, 1'b1, 3'd0, REG_OBS_FIR + 16'd8, 32'h0);
+      x_add(1'b1, 2'b10, 1'b0, 3'd2, REG_OBS_FIR + 16'd8, 32'h0);
+      ahb_exec();
+      check(!x_err[0] && !x_err[1] && !x_err[2] && !x_err[3] && !x_err[4] && x_err[5] && !x_err[6],
+            "back-to-back transfers to OBS_FIR: wrong responses");
+      check(x_rdata[1] == 32'hFFFF_F9C4 && x_rdata[4] == 32'hFFFF_F9C4 && x_rdata[6] == 32'hFFFF_F9C4,
+            $sformatf("back-to-back reads of OBS_FIR[2]: %08x %08x %08x", x_rdata[1], x_rdata[4], x_rdata[6]));
+      check(x_rdata[3] == 32'h0000_0321, $sformatf("back-to-back read of OBS_FIR[6]: %08x", x_rdata[3]));
+      taps[2] = -1596;
+      taps[6] = 801;
+
+      // writes meet a busy engine, reads go through
+      obs_fir_flipped(taps, attempt);
+      background_start();
+      clear_status();
+      arm(CTRL_ACC_ONLY);
+      core_wait(3);
+      background_trigger(3, edge_t);
+      core_wait(20);
+      obs_fir_meets_run(1, attempt, taps);
+      wait_phase(edge_t, 2, value);
+      core_wait(500);
+      obs_fir_meets_run(2, attempt, taps);
+      wait_run_timed(edge_t, 40000, value);
+      check(value[1] && !value[0] && (value & (ST_SLIP | ST_SAT | ST_CAP_FAIL | ST_SOLVE_FAIL)) == 0,
+            $sformatf("ACC_ONLY run with writes of OBS_FIR: STATUS %08x, expected DONE only", value));
+      check_obs_fir(taps, "OBS_FIR after the run");
+      wr(REG_OBS_FIR + 16'd16, 32'h0000_0654);
+      taps[4] = 1620;
+      check_obs_fir(taps, "OBS_FIR written after the run");
+
+      // rst_obs_n and rst_ahb_n leave the taps, rst_core_n restores them
+      pulse_obs_reset(16);
+      obs_wait(4);
+      check_obs_fir(taps, "OBS_FIR after rst_obs_n alone");
+      pulse_ahb_reset(16);
+      first_access_after(REG_OBS_FIR + 16'd28, 32'(taps[7]), "OBS_FIR[7] after rst_ahb_n alone");
+      hclk_wait(2);
+      check_obs_fir(taps, "OBS_FIR after rst_ahb_n alone");
+      pulse_core_reset(16);
+      first_access_after(REG_OBS_FIR + 16'd12, 32'h0000_0400, "OBS_FIR[3] after rst_core_n alone");
+      hclk_wait(4);
+      check_obs_fir(obs_fir_reset, "OBS_FIR after rst_core_n alone");
+      check_core_registers_reset("registers after rst_core_n alone");
+      wait_ready("obsfir after rst_core_n");
+      background_stop();
+    endtask
+
+    // half-slot observation through the interpolator
+    static task test_estimate_fd();
+      logic [31:0] value;
+      logic [31:0] file_cap_i [512];
+      logic [31:0] file_cap_q [512];
+      logic [31:0] file_cap_obs [512];
+      longint file_gram [NE];
+      longint file_solved [NE];
+      longint file_sat_gram [NE];
+      longint file_acc [NT];
+      longint file_taps [NT];
+      longint fir [OBS_FIR_TAPS];
+      longint sat_fir [OBS_FIR_TAPS];
+      longint mirrored [OBS_FIR_TAPS];
+      longint asymmetric_entry [NE];
+      longint full_scale [OBS_FIR_TAPS];
+      longint saturated_entry [NE];
+      logic [31:0] wrapped_word [2] = '{32'h0000_0000, 32'h07FF_07FF};
+      int slot;
+      int align;
+      int acc_cycles;
+      int clipped;
+      int differ;
+      int failures_before;
+
+      failures_before = fail_count;
+      load_fraction_vectors();
+      load_word_file("tests/cases/est_cap_i.hex", file_cap_i);
+      load_word_file("tests/cases/est_cap_q.hex", file_cap_q);
+      load_fir_file("tests/cases/est_fd_fir.hex", fir);
+      load_fir_file("tests/cases/est_fd_sat_fir.hex", sat_fir);
+      load_bank_file("tests/cases/est_fd_gram.hex", file_gram);
+      load_bank_file("tests/cases/est_fd_solved.hex", file_solved);
+      load_bank_file("tests/cases/est_fd_sat_gram.hex", file_sat_gram);
+      load_tap_file("tests/cases/est_fd_acc.hex", 0, 16, file_acc);
+      load_tap_file("tests/cases/est_fd_taps.hex", 0, 8, file_taps);
+      if (fail_count > failures_before)
+        return;
+
+      // observation capture words, from element T_s + D
+      for (int j = 0; j < 512; j++)
+        file_cap_obs[j] = obs_capture_word(est_obs[(trigger_phase + obs_delay + j) % 512]);
+
+      // the bench reference against the model's files, before any run
+      for (int j = 0; j < 512; j++) begin
+        ref_cap_i[j] = file_cap_i[j];
+        ref_cap_q[j] = file_cap_q[j];
+        ref_cap_obs[j] = file_cap_obs[j];
+      end
+      ref_obs_fir = fir;
+      ref_accumulate(est_gain);
+      ref_solve(longint'(est_diag), longint'(est_pivot[15:0]));
+      for (int t = 0; t < NT; t++)
+        ref_acc[t] = 0;
+      if (!ref_fail)
+        ref_update(est_step);
+      check(!ref_sat && !ref_fail, $sformatf("bench reference with est_fd_fir.hex: SAT %0b, solve '%s'", ref_sat, ref_fail_reason));
+      for (int m = 0; m < NE; m++) begin
+        check(ref_entry[m] == file_gram[m], $sformatf("bench reference: entry %0d accumulates to %0d, est_fd_gram.hex has %0d", m, ref_entry[m], file_gram[m]));
+        check(ref_solved[m] == file_solved[m], $sformatf("bench reference: entry %0d solves to %0d, est_fd_solved.hex has %0d", m, ref_solved[m], file_solved[m]));
+      end
+      for (int t = 0; t < NT; t++)
+        check(ref_acc[t] == file_acc[t], $sformatf("bench reference: accumulator %0d is %0d, est_fd_acc.hex has %0d", t, ref_acc[t], file_acc[t]));
+      ref_obs_fir = sat_fir;
+      clipped = ref_clipped_words();
+      ref_accumulate(est_gain);
+      check(!ref_sat, "bench reference with est_fd_sat_fir.hex: SAT");
+      for (int m = 0; m < NE; m++)
+        check(ref_entry[m] == file_sat_gram[m], $sformatf("bench reference: entry %0d accumulates to %0d, est_fd_sat_gram.hex has %0d", m, ref_entry[m], file_sat_gram[m]));
+      note($sformatf("est_fd_sat_fir.hex clips the interpolated word of %0d of %0d samples", clipped, NREPLAY));
+      check(clipped > 0, "est_fd_sat_fir.hex clips no interpolated word");
+
+      reset_all(1'b0);
+      wait_ready("estimate_fd");
+      set_engine_registers();
+      write_obs_fir(fir);
+      check_obs_fir(fir, "OBS_FIR from est_fd_fir.hex");
+      stream_start(1'b0);
+
+      // calibration capture
+      stream_run_once(CTRL_ACC_ONLY, 600, slot, value);
+      check(value[1] && !value[0], $sformatf("calibration run: STATUS %08x", value));
+      calibrate_align(slot, align);
+      wr(REG_ALIGN, 32'(align));
+
+      // accumulation only
+      stream_run_once(CTRL_ACC_ONLY, 40, slot, value);
+      check(value[1] && !value[0] && (value & (ST_SLIP | ST_SAT | ST_CAP_FAIL | ST_SOLVE_FAIL)) == 0,
+            $sformatf("ACC_ONLY run: STATUS %08x, expected DONE only", value));
+      check(phase_change[3] < 0 && phase_change[4] < 0, "ACC_ONLY run: solve or update phase seen");
+      acc_cycles = phase_change[0] - phase_change[2];
+      check(phase_change[2] > 0 && phase_change[0] > phase_change[2], "ACC_ONLY run: accumulation phase not seen");
+      note($sformatf("capture phase %0d cycles, accumulation %0d cycles for %0d samples, %0.2f cycles per sample",
+                     phase_change[2], acc_cycles, NREPLAY, real'(acc_cycles) / real'(NREPLAY)));
+      check(acc_cycles >= LANE_CYCLES * NREPLAY - 20 && acc_cycles <= LANE_CYCLES * NREPLAY + 120,
+            $sformatf("accumulation took %0d cycles, %0d x %0d expected", acc_cycles, LANE_CYCLES, NREPLAY));
+      check(phase_change[2] >= 512 + 5 + align - 20 && phase_change[2] <= 512 + 5 + align + 40,
+            $sformatf("capture phase ended %0d cycles after T, ALIGN %0d", phase_change[2], align));
+      read_capture_words(0, 512);
+      check_captures_against(file_cap_i, file_cap_q, file_cap_obs, "captures against est_cap_i.hex, est_cap_q.hex and est_fd_obs.hex");
+      check_capture_basis(stream_base + slot, 0, 512, "captures against the transmitted slots");
+      read_entries();
+      check_entries(file_gram, "banks against est_fd_gram.hex");
+      ref_obs_fir = fir;
+      check_gram_reference(est_gain, "banks against the interpolated accumulation of the captures");
+
+      // full run, with the saturating taps written in capture, accumulation and solve
+      stream_run_with_writes(file_acc, sat_fir, fir, slot, value);
+      check(value[1] && !value[0] && (value & (ST_SLIP | ST_SAT | ST_CAP_FAIL | ST_SOLVE_FAIL)) == 0,
+            $sformatf("full run: STATUS %08x, expected DONE only", value));
+      read_entries();
+      check_entries(file_solved, "banks against est_fd_solved.hex");
+      check_obs_fir(fir, "OBS_FIR after writes in the full run");
+      core_wait(20);
+      taps_commit();
+      check_taps("taps against est_fd_acc.hex");
+      for (int t = 0; t < NT; t++)
+        check(taps_old[t] == 8'(file_taps[t]), $sformatf("est_fd_taps.hex line %0d is %0d, rounded est_fd_acc.hex gives %0d", t, file_taps[t], signed'(taps_old[t])));
+
+      // saturating taps
+      write_obs_fir(sat_fir);
+      check_obs_fir(sat_fir, "OBS_FIR from est_fd_sat_fir.hex");
+      stream_run_once(CTRL_ACC_ONLY, 40, slot, value);
+      check(value[1] && !value[0] && (value & (ST_SLIP | ST_SAT | ST_CAP_FAIL | ST_SOLVE_FAIL)) == 0,
+            $sformatf("ACC_ONLY run with est_fd_sat_fir.hex: STATUS %08x, expected DONE only", value));
+      read_entries();
+      check_entries(file_sat_gram, "banks against est_fd_sat_gram.hex");
+
+      // The vector taps are symmetric and cannot tell a reversed tap order, so a run with
+      // asymmetric taps is checked against the bench reference.
+      write_obs_fir(obs_fir_asymmetric, 20'hA5C3F);
+      check_obs_fir(obs_fir_asymmetric, "asymmetric OBS_FIR written with bits 31:12 set");
+      stream_run_once(CTRL_ACC_ONLY, 40, slot, value);
+      check(value[1] && !value[0] && (value & (ST_SLIP | ST_SAT | ST_CAP_FAIL | ST_SOLVE_FAIL)) == 0,
+            $sformatf("ACC_ONLY run with asymmetric taps: STATUS %08x, expected DONE only", value));
+      read_entries();
+      ref_obs_fir = obs_fir_asymmetric;
+      check_gram_reference(est_gain, "asymmetric taps: banks against the bench reference");
+      asymmetric_entry = ref_entry;
+      for (int k = 0; k < OBS_FIR_TAPS; k++)
+        mirrored[k] = obs_fir_asymmetric[OBS_FIR_TAPS - 1 - k];
+      ref_obs_fir = mirrored;
+      ref_accumulate(est_gain);
+      differ = 0;
+      for (int m = 0; m < NE; m++)
+        differ += int'(ref_entry[m] != asymmetric_entry[m]);
+      check(differ > 0, "asymmetric taps: the reversed order gives the same banks");
+
+      // Every tap and word at -2048 sums to +2^25, which must saturate to +2047. OBS_GAIN is
+      // 1/8 so that the error term stays inside 12 bits for the whole est_x stream.
+      for (int k = 0; k < OBS_FIR_TAPS; k++)
+        full_scale[k] = -2048;
+      write_obs_fir(full_scale);
+      check_obs_fir(full_scale, "OBS_FIR at -2048");
+      wr(REG_OBS_GAIN, 32'h0000_0400);
+      for (int n = 0; n < 512; n++)
+        est_obs[n] = {1'b1, 12'h800, 12'h800};
+      stream_run_once(CTRL_ACC_ONLY, 600, slot, value);
+      check(value[1] && !value[0] && (value & (ST_SLIP | ST_SAT | ST_CAP_FAIL | ST_SOLVE_FAIL)) == 0,
+            $sformatf("ACC_ONLY run with full-scale taps and words: STATUS %08x, expected DONE only", value));
+      read_capture_words(0, 512);
+      differ = 0;
+      for (int j = 0; j < 512; j++)
+        differ += int'(got_cap_obs[j] != obs_capture_word({1'b1, 12'h800, 12'h800}));
+      check(differ == 0, $sformatf("full-scale words: %0d of 512 observation capture words are not -2048", differ));
+      read_entries();
+      ref_obs_fir = full_scale;
+      check_gram_reference(32'h0000_0400, "full-scale taps and words: banks against the bench reference");
+      check(!ref_sat, "full-scale taps and words: the bench reference saturates a bank entry");
+      check(ref_interpolated(256, 0) == 32768 && ref_interpolated(256, 1) == 32768,
+            $sformatf("full-scale taps and words: the reference sums to %0d and %0d, expected 2^15 after the shift",
+                      ref_interpolated(256, 0), ref_interpolated(256, 1)));
+
+      // sums that wrap to zero or to -2048, as words of 0 and +2047 give them, must change the banks
+      saturated_entry = ref_entry;
+      foreach (wrapped_word[w]) begin
+        for (int j = 0; j < 512; j++)
+          ref_cap_obs[j] = wrapped_word[w];
+        ref_accumulate(32'h0000_0400);
+        differ = 0;
+        for (int m = 0; m < NE; m++)
+          differ += int'(ref_entry[m] != saturated_entry[m]);
+        check(differ > 0, $sformatf("full-scale taps and words: observation %08x gives the same banks", wrapped_word[w]));
+      end
+      stream_on = 1'b0;
+      core_wait(12);
+    endtask
+
+    // a read and a write of OBS_FIR from the first hclk cycle after rst_core_n ends: each gets
+    // ERROR, or OKAY with its effect
+    static task first_fir_pair_after(bit write_first, longint expected [OBS_FIR_TAPS], output bit written, input string what);
+      string response [2];
+      int w;
+      int r;
+      w = write_first ? 0 : 1;
+      r = 1 - w;
+      x_clear();
+      if (write_first) begin
+        x_add(1'b1, 2'b10, 1'b1, 3'd2, REG_OBS_FIR + 16'd20, 32'h0000_06C1);
+        x_add(1'b1, 2'b10, 1'b0, 3'd2, REG_OBS_FIR + 16'd12, 32'h0);
+      end else begin
+        x_add(1'b1, 2'b10, 1'b0, 3'd2, REG_OBS_FIR + 16'd12, 32'h0);
+        x_add(1'b1, 2'b10, 1'b1, 3'd2, REG_OBS_FIR + 16'd20, 32'h0000_06C1);
+      end
+      ahb_start_now = 1'b1;
+      ahb_exec();
+      check(x_done[0] && x_done[1], $sformatf("%s: transfers after the reset did not complete", what));
+      if (!x_err[r])
+        check(x_rdata[r] == 32'(expected[3]), $sformatf("%s: read of OBS_FIR[3] got OKAY with %08x, expected %08x", what, x_rdata[r], 32'(expected[3])));
+      check(x_err[0] || !x_err[1], $sformatf("%s: OKAY for the first transfer and ERROR for the second", what));
+      written = x_done[w] && !x_err[w];
+      response[0] = x_err[w] ? "ERROR" : "OKAY";
+      response[1] = x_err[r] ? "ERROR" : "OKAY";
+      note($sformatf("%s: write %s, read %s", what, response[0], response[1]));
+    endtask
+
+    // each reset alone in the middle of a replay
+    static task test_reset_fd();
+      logic [31:0] value;
+      longint file_gram [NE];
+      longint fir [OBS_FIR_TAPS];
+      longint expected [OBS_FIR_TAPS];
+      int slot;
+      int align;
+      int edge_t;
+      int fill;
+      bit written;
+      int failures_before;
+
+      failures_before = fail_count;
+      load_fraction_vectors();
+      load_fir_file("tests/cases/est_fd_fir.hex", fir);
+      load_bank_file("tests/cases/est_fd_gram.hex", file_gram);
+      if (fail_count > failures_before)
+        return;
+
+      reset_all(1'b0);
+      wait_ready("reset_fd");
+      set_engine_registers();
+      write_obs_fir(fir);
+      stream_start(1'b0);
+      stream_run_once(CTRL_ACC_ONLY, 600, slot, value);
+      check(value[1] && !value[0], $sformatf("calibration run: STATUS %08x", value));
+      calibrate_align(slot, align);
+      wr(REG_ALIGN, 32'(align));
+
+      // rst_obs_n
+      clear_status();
+      arm(CTRL_ACC_ONLY);
+      stream_trigger(40, slot);
+      edge_t = stream_base + slot;
+      wait_phase(edge_t, 2, value);
+      core_wait(3000);
+      pulse_obs_reset(16);
+      status(value);
+      check(value[0] && value[10:8] == 3'd2, $sformatf("rst_obs_n in the replay: STATUS %08x, expected BUSY in phase 2", value));
+      wait_run_timed(edge_t, 40000, value);
+      fill = int'(value[20:16]);
+      check(value[1] && !value[0] && (value & (ST_SLIP | ST_SAT | ST_CAP_FAIL | ST_SOLVE_FAIL)) == 0,
+            $sformatf("rst_obs_n in the replay: STATUS %08x, expected DONE only", value));
+      check(fill >= 8 && fill <= 16, $sformatf("rst_obs_n in the replay: FILL %0d", fill));
+      read_entries();
+      check_entries(file_gram, "rst_obs_n in the replay: banks against est_fd_gram.hex");
+      check_obs_fir(fir, "OBS_FIR after rst_obs_n in the replay");
+
+      // rst_ahb_n
+      clear_status();
+      arm(CTRL_ACC_ONLY);
+      stream_trigger(40, slot);
+      edge_t = stream_base + slot;
+      wait_phase(edge_t, 2, value);
+      core_wait(3000);
+      pulse_ahb_reset(16);
+      first_access_after(REG_OBS_FIR + 16'd4, 32'(fir[1]), "OBS_FIR[1] after rst_ahb_n in the replay");
+      hclk_wait(2);
+      wr_expect_error(REG_OBS_FIR + 16'd8, 32'h0000_07FF, "OBS_FIR[2] after rst_ahb_n in the replay");
+      check_obs_fir(fir, "OBS_FIR after rst_ahb_n in the replay");
+      status(value);
+      check(value[0] && value[10:8] == 3'd2, $sformatf("rst_ahb_n in the replay: STATUS %08x, expected BUSY in phase 2", value));
+      wait_run_timed(edge_t, 40000, value);
+      check(value[1] && !value[0] && (value & (ST_SLIP | ST_SAT | ST_CAP_FAIL | ST_SOLVE_FAIL)) == 0,
+            $sformatf("rst_ahb_n in the replay: STATUS %08x, expected DONE only", value));
+      read_entries();
+      check_entries(file_gram, "rst_ahb_n in the replay: banks against est_fd_gram.hex");
+
+      // rst_core_n drops tx_in_ready, which the periodic stream does not allow
+      stream_on = 1'b0;
+      core_wait(12);
+      obs_mode = OBS_COUNT;
+      background_start();
+      for (int order = 0; order < 2; order++) begin
+        set_engine_registers();
+        write_obs_fir(fir);
+        clear_status();
+        arm(CTRL_ACC_ONLY);
+        core_wait(3);
+        background_trigger(3, edge_t);
+        wait_phase(edge_t, 2, value);
+        core_wait(3000);
+        expected = obs_fir_reset;
+        fork
+          pulse_core_reset(16);
+          begin
+            wait (!rst_core_n);
+            hclk_wait(1);
+            x_clear();
+            x_add(1'b1, 2'b10, 1'b0, 3'd2, REG_OBS_FIR + 16'd12, 32'h0);
+            x_add(1'b1, 2'b10, 1'b1, 3'd2, REG_OBS_FIR, 32'h0000_0123);
+            x_add(1'b1, 2'b10, 1'b0, 3'd2, REG_STATUS, 32'h0);
+            x_add(1'b1, 2'b10, 1'b0, 3'd2, REG_OBS_FIR, 32'h0);
+            ahb_exec();
+            for (int n = 0; n < 4; n++)
+              if (x_core_reset[n])
+                check_core_reset_error(n, "during rst_core_n in the replay");
+            check(x_core_reset[0] && x_core_reset[1], "rst_core_n in the replay: OBS_FIR accesses not issued during the reset");
+            if (!x_err[1])
+              expected[0] = 32'h123;
+          end
+        join
+        first_fir_pair_after(order == 1, expected, written, $sformatf("rst_core_n in the replay, pass %0d", order));
+        if (written)
+          expected[5] = 32'h6C1;
+        hclk_wait(4);
+        check_obs_fir(expected, "OBS_FIR after rst_core_n in the replay");
+        check_core_registers_reset("registers after rst_core_n in the replay");
+        wait_ready("after rst_core_n in the replay");
+        core_wait(2000);
+        status(value);
+        check((value & 32'h0000_077F) == 0, $sformatf("rst_core_n in the replay: STATUS %08x 2000 cycles later, expected idle", value));
+      end
+
+      // a replay after the resets uses the taps that the registers hold
+      clear_status();
+      arm(CTRL_ACC_ONLY);
+      core_wait(3);
+      background_trigger(3, edge_t);
+      wait_run_timed(edge_t, 40000, value);
+      check(value[1] && !value[0] && (value & (ST_SLIP | ST_SAT | ST_CAP_FAIL | ST_SOLVE_FAIL)) == 0,
+            $sformatf("replay after rst_core_n: STATUS %08x, expected DONE only", value));
+      read_capture_words(0, 512);
+      check_capture_basis(edge_t, 0, 512, "capture after rst_core_n in the replay");
+      ref_obs_fir = expected;
+      check_gram_from_capture(32'h0000_2000, "replay after rst_core_n: banks against the bench reference");
+      background_stop();
+    endtask
+
   endclass
 
   // clocks, with outputs sampled in the time step of each rising edge before the edge is applied
@@ -3541,12 +4288,15 @@ module hmc_tb;
   // does not wake an assign on writes made in the class tasks, and with --coverage-line the
   // assign kept the value of the previous edge.
   initial begin
+    real low;
     hclk = 1'b0;
     ahb_hready = 1'b1;
     wait (bench_started);
     #(2.3);
     forever begin
-      #(hclk_period / 2.0);
+      low = hclk_period / 2.0 + hclk_shift;
+      hclk_shift = 0.0;
+      #(low);
       s_hreadyout = ahb_hreadyout;
       s_hresp = ahb_hresp;
       s_hrdata = ahb_hrdata;
@@ -3556,6 +4306,8 @@ module hmc_tb;
       s_rst_ahb = rst_ahb_n;
       ahb_up_edges = rst_ahb_n ? ahb_up_edges + 1 : 0;
       ahb_low_edges = rst_ahb_n ? 0 : ahb_low_edges + 1;
+      core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
+      hclk_count++;
       hclk = 1'b1;
       last_hclk_edge = $realtime;
       Bench::hclk_edge();
@@ -3586,8 +4338,10 @@ module hmc_tb;
 
   initial begin
     wait (bench_started);
-    if (test_name == "converge" || test_name == "singular" || test_name == "estimate")
+    if (test_name == "converge" || test_name == "singular" || test_name == "estimate_fd" || test_name == "reset")
       watchdog_ns = 4.0e6;
+    if (test_name == "estimate")
+      watchdog_ns = 6.0e6;
     #(watchdog_ns);
     Bench::fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
     Bench::finish_bench();
