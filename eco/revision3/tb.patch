--- a/tb/lmu_tb.sv
+++ b/tb/lmu_tb.sv
@@ -20,6 +20,7 @@
   localparam int RING_PERIOD_PS = 5000;
   localparam int SLOTS = 1024;
   localparam int CASE_WORDS = 4096;
+  localparam logic [7:0] REVISION = 8'd3;
 
   // Credit returns may reach the sequencer a few cycles late
   localparam int CREDIT_SLACK = 3;
@@ -221,7 +222,7 @@
     eighths = (fraction + error_estimate + 16) >> 5;
     code = 8 * (leading - 8) + eighths - scale;
     if (code <= 0) begin
-      return 8'h00;
+      return {sign, 7'd1};
     end
     if (code >= 127) begin
       return {sign, 7'd127};
@@ -1122,6 +1123,7 @@
           0: entry.expect_value = 8'(ring_length);
           1: entry.expect_value = 8'(ring_scale);
           2, 3: entry.expect_mask = 8'h00;
+          4: entry.expect_value = REVISION;
           default: entry.expect_value = 8'h00;
         endcase
       end else if (node <= 8) begin
@@ -1534,6 +1536,8 @@
       "ring_reset": run_ring_reset();
       "extremes": run_extremes();
       "drain": run_drain();
+      "underflow": run_underflow();
+      "revision": run_revision();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
@@ -1788,7 +1792,7 @@
       /*verilator unroll_disable*/
       for (int register = 0; register < 8; register++) begin
         if (node == 0 ? register >= 4 : register != 1) begin
-          ring_check(node, register, 8'h00);
+          ring_check(node, register, node == 0 && register == 4 ? REVISION : 8'h00);
         end
       end
     end
@@ -2435,11 +2439,11 @@
     logic [7:0] kept;
     int target;
     startup();
-    run_case("tests/cases/zero_codes.hex");
-    run_case("tests/cases/saturation.hex");
-    run_case("tests/cases/small_results.hex");
-    run_case("tests/cases/same_bin.hex");
-    run_case("tests/cases/long.hex");
+    run_case("tests/cases/revision3/zero_codes.hex");
+    run_case("tests/cases/revision3/saturation.hex");
+    run_case("tests/cases/revision3/small_results.hex");
+    run_case("tests/cases/revision3/same_bin.hex");
+    run_case("tests/cases/revision3/long.hex");
     if (case_checked != 5) begin
       fail($sformatf("%0d of 5 cases cross-checked", case_checked));
     end
@@ -2688,4 +2692,284 @@
              result_last_edge - result_first_edge + 1);
   endtask
 
+  // Directed lanes of the underflow run. A lane of kind k holds the terms of directed_weight in words 0 to
+  // 2, whose beats carry 1.0, -1.0 and 2^-6 in every term. Its code at output scale 0 was worked by hand
+  // (-1 for an exact zero total), and it falls by one for each step of the scale.
+  localparam int KINDS = 16;
+  localparam int KIND_CODE [KINDS] = '{0, 1, 2, 37, 38, 0, 127, 151, -1, -1, -1, -1, -1, 126, 64, 39};
+  localparam logic [7:0] DIRECTED_ACTIVATION [3] = '{8'h40, 8'hC0, 8'h10};
+
+  // Weight of one term, from the sign its product must have
+  function automatic logic [7:0] directed_weight(int kind, int beat, int term, bit negative);
+    logic [7:0] weight;
+    weight = 8'h00;
+    case (kind)
+      // 2^-8 from the smallest product
+      0: if (beat == 2 && term == 0) weight = 8'd48;
+      1: if (beat == 0 && term == 0) weight = 8'd1;
+      2: if (beat == 0 && term == 0) weight = 8'd2;
+      3: if (beat == 0 && term == 0) weight = 8'd37;
+      4: if (beat == 0 && term == 0) weight = 8'd38;
+      // 32 - 16 - 8 - 4 - 2 - 1 in bin 0
+      5: begin
+        if (beat == 0) weight = term == 0 ? 8'd40 : {1'b1, 7'(40 - 8 * term)};
+        if (beat == 1 && term == 0) weight = {1'b1, 7'd8};
+        if (beat == 2 && term == 0) weight = {1'b1, 7'd48};
+      end
+      6: if (beat == 0 && term == 0) weight = 8'd127;
+      7: if (beat < 2) weight = 8'd127;
+      // Zero codes of both signs
+      8: weight = {term[0], 7'd0};
+      // Cancels in one bin, across beats, and across bins (279 x 256 - 256 x 279)
+      9: if (beat == 0 && term < 2) weight = {term[0], 7'd20};
+      10: if (beat < 2 && term == 0) weight = {beat[0], 7'd50};
+      11: begin
+        if (beat == 0) weight = 8'(64 >> term);
+        if (beat == 1 && term == 0) weight = {1'b1, 7'd65};
+        if (beat == 2 && term == 0) weight = 8'd48;
+      end
+      // Products below 2^-8, which add nothing
+      12: if (beat == 2) weight = 8'd40;
+      13: if (beat == 0 && term == 0) weight = 8'd126;
+      14: if (beat == 0 && term == 0) weight = 8'd64;
+      15: if (beat == 0 && term == 0) weight = 8'd39;
+      default: weight = 8'h00;
+    endcase
+    if (weight[6:0] != 0) begin
+      weight[7] = weight[7] ^ negative ^ DIRECTED_ACTIVATION[beat][7];
+    end
+    return weight;
+  endfunction
+
+  function automatic int directed_kind(int lane);
+    return ((lane / LANES) % 4 * LANES + lane % LANES) % KINDS;
+  endfunction
+
+  // North lanes are positive in the first half of the kinds' slots, and each south lane has the other sign
+  function automatic bit directed_negative(int lane, bit flip);
+    return flip ^ (lane >= UNITS / 2) ^ ((lane / LANES) % 4 * LANES + lane % LANES >= KINDS);
+  endfunction
+
+  function automatic logic [7:0] directed_code(int kind, bit negative, int scale);
+    int code;
+    if (KIND_CODE[kind] < 0) begin
+      return 8'h00;
+    end
+    code = KIND_CODE[kind] - scale;
+    if (code <= 0) begin
+      return {negative, 7'd1};
+    end
+    if (code >= 127) begin
+      return {negative, 7'd127};
+    end
+    return {negative, 7'(code)};
+  endfunction
+
+  // Underflow, exact zeros and saturation in both finalizers
+  task automatic run_underflow();
+    int scales [4] = '{0, 1, 37, 255};
+    logic [255:0] word;
+    logic [7:0] wanted;
+    logic [7:0] seen;
+    int lane;
+    int clamped;
+    int zeros;
+    int saturated;
+    startup();
+    load_weights(3, 29, 20, 100);
+    /*verilator unroll_disable*/
+    for (int index = 0; index < 8; index++) begin
+      /*verilator unroll_disable*/
+      for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
+        /*verilator unroll_disable*/
+        for (int beat = 0; beat < 3; beat++) begin
+          word = '0;
+          /*verilator unroll_disable*/
+          for (int lane_index = 0; lane_index < LANES; lane_index++) begin
+            lane = LANES * slice_index + lane_index;
+            /*verilator unroll_disable*/
+            for (int term = 0; term < 4; term++) begin
+              word[64 * (lane_index / 2) + 32 * (lane_index % 2) + 8 * term +: 8] =
+                directed_weight(directed_kind(lane), beat, term, directed_negative(lane, index[0]));
+            end
+          end
+          push_write(slice_index, beat, word);
+        end
+      end
+      wait_writes();
+      configure(32, scales[index / 2]);
+      /*verilator unroll_disable*/
+      for (int beat = 0; beat < 32; beat++) begin
+        beat_queue.push_back(beat < 3 ? {4{DIRECTED_ACTIVATION[beat]}} : {8'h00, 8'h80, 8'(beat[0] << 7), 8'h00});
+      end
+      wait_idle();
+
+      // The bench's own arithmetic, which checked every result beat, against the codes worked by hand
+      clamped = 0;
+      zeros = 0;
+      saturated = 0;
+      /*verilator unroll_disable*/
+      for (lane = 0; lane < UNITS; lane++) begin
+        wanted = directed_code(directed_kind(lane), directed_negative(lane, index[0]), scales[index / 2]);
+        seen = lane_code(lane, scales[index / 2]);
+        if (seen != wanted) begin
+          fail($sformatf("bench model gives %02x in lane %0d (kind %0d) at scale %0d, worked by hand %02x", seen,
+                         lane, directed_kind(lane), scales[index / 2], wanted));
+        end
+        if (KIND_CODE[directed_kind(lane)] < 0) begin
+          zeros++;
+        end else if (KIND_CODE[directed_kind(lane)] - scales[index / 2] <= 0) begin
+          clamped++;
+        end else if (KIND_CODE[directed_kind(lane)] - scales[index / 2] >= 127) begin
+          saturated++;
+        end
+      end
+      $display("scale %0d, signs %0d: %0d lanes underflow, %0d exact zeros, %0d saturate", scales[index / 2],
+               index % 2, clamped, zeros, saturated);
+    end
+  endtask
+
+  // REVISION on ring node 0: reads, ignored writes, neighbours on the ring, and both resets
+  task automatic run_revision();
+    logic [7:0] value;
+    int taken_before;
+
+    // Offered through the ring reset and read while the core is still in reset
+    wait_ring(4);
+    ring_check(0, 4, REVISION);
+    ring_check(0, 4, REVISION);
+    ring_check(0, 5, 8'h00);
+    ring_check(0, 6, 8'h00);
+    ring_check(0, 7, 8'h00);
+    ring_check(0, 4, REVISION);
+    ring_reset_end();
+    wait_ring(1);
+    if (!ring_in_valid) begin
+      fail("bench: REVISION frame not offered during the ring reset");
+    end
+    ring_wait_idle();
+    if (rst_n) begin
+      fail("bench: the core left its reset before the REVISION reads ended");
+    end
+    core_reset_end();
+    res_ready = 1;
+    wait_ring(12);
+    core_length = 32;
+    core_scale = 0;
+    settle_config(0, 2);
+    load_weights(0, 32, 20, 100);
+    wait_writes();
+    push_dot(32);
+    wait_idle();
+
+    // Writes to REVISION are ignored and return their data, with bits 1 and 0 clear and set
+    ring_write(0, 4, 8'h00);
+    ring_check(0, 4, REVISION);
+    ring_write(0, 4, 8'hFC);
+    ring_write(0, 4, 8'hFF);
+    ring_write(0, 4, 8'h03);
+    ring_check(0, 4, REVISION);
+    ring_check(0, 2, 8'h01);
+    ring_check(0, 3, 8'(taken_model));
+    ring_write(0, 5, 8'hA5);
+    ring_write(0, 6, 8'h00);
+    ring_write(0, 7, 8'hFF);
+    /*verilator unroll_disable*/
+    for (int register = 0; register < 8; register++) begin
+      if (register == 0) begin
+        ring_check(0, register, 8'd31);
+      end else if (register == 2) begin
+        ring_check(0, register, 8'h01);
+      end else if (register == 3) begin
+        ring_check(0, register, 8'(taken_model));
+      end else begin
+        ring_check(0, register, register == 4 ? REVISION : 8'h00);
+      end
+    end
+
+    // Register 4 of every other node, read and written, passes node 0 unchanged
+    /*verilator unroll_disable*/
+    for (int node = 1; node < 16; node += node < 9 ? 1 : 3) begin
+      ring_check(0, 4, REVISION);
+      void'(ring_frame(header(0, node, 4), 8'h00, 0, '0, '0));
+      void'(ring_frame(header(0, node, 4), 8'hFC, 0, '0, '0));
+      ring_write(node, 4, 8'h00);
+      ring_write(node, 4, 8'hFC);
+    end
+    ring_wait_idle();
+
+    // REVISION right before and after SAT of slice 0, with a flag set in every slice
+    saturating_dot(32, 2);
+    wait_idle();
+    wait_ring(6);
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 3; round++) begin
+      ring_check(0, 4, REVISION);
+      ring_check(1, 0, saturated_flag(0, 2));
+      ring_check(1, 0, saturated_flag(0, 2));
+      ring_check(0, 4, REVISION);
+      ring_check(2, 0, saturated_flag(1, 2));
+      ring_write(0, 4, 8'h00);
+      ring_check(1, 0, saturated_flag(0, 2));
+      ring_check(0, 4, REVISION);
+      ring_check(SLICES, 0, saturated_flag(SLICES - 1, 2));
+    end
+    ring_wait_idle();
+    /*verilator unroll_disable*/
+    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
+      ring_write(slice_index + 1, 1, saturated_flag(slice_index, 2));
+    end
+    ring_wait_idle();
+    wait_ring(16);
+    check_flags(2, 1);
+    ring_check(0, 4, REVISION);
+    ring_wait_idle();
+    restore_words(32);
+
+    // Read while the core is in reset in mid-traffic
+    ring_read(0, 3, value);
+    taken_before = int'(value);
+    push_dot(32);
+    wait_dot_beat(dots_done, 12);
+    core_reset_begin();
+    beat_queue.delete();
+    act_valid = 0;
+    wait_cycles(4);
+    ring_check(0, 4, REVISION);
+    ring_write(0, 4, 8'h00);
+    ring_check(0, 4, REVISION);
+    ring_check(0, 5, 8'h00);
+    ring_wait_idle();
+    if (rst_n) begin
+      fail("bench: the core left its reset before the REVISION reads ended");
+    end
+    core_reset_end();
+    wait_ring(4);
+    settle_config(taken_before, 2);
+    push_dot(32);
+    wait_idle();
+
+    // Read in the first ring cycles after a ring reset in mid-traffic
+    push_dot(32);
+    wait_dot_beat(dots_done, 8);
+    ring_reset_begin();
+    wait_ring(3);
+    ring_check(0, 4, REVISION);
+    ring_check(0, 4, REVISION);
+    ring_check(0, 6, 8'h00);
+    ring_reset_end();
+    wait_ring(1);
+    if (!ring_in_valid) begin
+      fail("bench: REVISION frame not offered during the ring reset");
+    end
+    ring_wait_idle();
+    wait_idle();
+    settle_config(0, 1);
+    core_length = 32;
+    core_scale = 0;
+    ring_check(0, 4, REVISION);
+    push_dot(32);
+    wait_idle();
+  endtask
+
 endmodule
