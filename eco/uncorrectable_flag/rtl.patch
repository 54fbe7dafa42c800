--- a/rtl/fsf_csr.v
+++ b/rtl/fsf_csr.v
@@ -367,6 +367,20 @@
         end
     endgenerate
 
+    // Uncorrectable table error seen (STATUS[2])
+    // An event in the cycle of a counter clear keeps the flag set, as the
+    // count keeps the event.
+    reg uncorrected_seen;
+
+    always @(posedge core_clk) begin
+        if (!core_reset_n) begin
+            uncorrected_seen <= 1'b0;
+        end
+        else begin
+            uncorrected_seen <= (|inc_ecc_uncorrected) || (uncorrected_seen && !clear_counters);
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Read data
     // ------------------------------------------------------------------------
@@ -385,7 +399,7 @@
             ADDR_CTRL:       read_value = {30'd0, slice};
             ADDR_BI_ID:      read_value = {20'd0, bi_id};
             ADDR_QUIET:      read_value = {16'd0, quiet};
-            ADDR_STATUS:     read_value = {9'd0, slots_used, 2'd0, tracker_used, 6'd0, quiet_over, sweep_done};
+            ADDR_STATUS:     read_value = {9'd0, slots_used, 2'd0, tracker_used, 5'd0, uncorrected_seen, quiet_over, sweep_done};
             ADDR_ERR_INJECT: read_value = {14'd0, arm_double, arm_single, 2'd0, bit_b, 2'd0, bit_a};
             ADDR_COUNTER:    read_value = snapshot_bus[31:0];
             ADDR_COUNTER + 6'd1: read_value = snapshot_bus[63:32];
--- a/rtl/fsf_metal_id.v
+++ b/rtl/fsf_metal_id.v
@@ -14,7 +14,7 @@
 // a changed layout sets it without a second copy of this file.
 
 `ifndef FSF_METAL_REVISION
-`define FSF_METAL_REVISION 8'h01
+`define FSF_METAL_REVISION 8'h02
 `endif
 
 module fsf_metal_id #(
