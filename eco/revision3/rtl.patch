--- a/rtl/lmu_config_node.sv
+++ b/rtl/lmu_config_node.sv
@@ -1,8 +1,8 @@
-// Ring node 0 with the LENGTH, SCALE, STATUS and TAKEN registers, the ring
-// side of the configuration crossing and the ring's exit register. A write to
-// LENGTH or SCALE, a ring reset and a core that has lost its configuration
-// each offer the registers to the core as a held word with a four-phase
-// request. The word is loaded only while the core shows neither an
+// Ring node 0 with the LENGTH, SCALE, STATUS, TAKEN and REVISION registers,
+// the ring side of the configuration crossing and the ring's exit register.
+// A write to LENGTH or SCALE, a ring reset and a core that has lost its
+// configuration each offer the registers to the core as a held word with a
+// four-phase request. The word is loaded only while the core shows neither an
 // acknowledge nor its copy of the request, so it never changes under a take.
 module lmu_config_node
   import lmu_pkg::*;
@@ -29,6 +29,9 @@
   localparam logic [2:0] SCALE_REGISTER = 3'd1;
   localparam logic [2:0] STATUS_REGISTER = 3'd2;
   localparam logic [2:0] TAKEN_REGISTER = 3'd3;
+  // Revision 3: a read-only register that reads the revision
+  localparam logic [2:0] REVISION_REGISTER = 3'd4;
+  localparam logic [7:0] REVISION = 8'd3;
 
   logic [2:0] register_address;
   logic       register_write;
@@ -68,6 +71,7 @@
       SCALE_REGISTER: register_read_data = scale;
       STATUS_REGISTER: register_read_data = {6'd0, offer || loading || cfg_req, core_loaded};
       TAKEN_REGISTER: register_read_data = taken;
+      REVISION_REGISTER: register_read_data = REVISION;
       default: register_read_data = 8'd0;
     endcase
   end
--- a/rtl/lmu_finalizer.sv
+++ b/rtl/lmu_finalizer.sv
@@ -309,10 +309,14 @@
   assign rounded = rounded_values[fraction];
   assign code = exponent + 10'(signed'({1'b0, rounded}));
 
-  // Output scale, underflow and saturation
+  // Output scale, underflow and saturation. Revision 3: an exact zero total
+  // gives 0x00, and a nonzero total that underflows gives the smallest code
+  // with its sign, so that no nonzero result reads as zero.
   always_comb begin
-    if (normal_zero || code <= 0) begin
+    if (normal_zero) begin
       result_next = 8'h00;
+    end else if (code <= 0) begin
+      result_next = {normal_sign, 7'h01};
     end else if (code >= 127) begin
       result_next = {normal_sign, 7'h7f};
     end else begin
