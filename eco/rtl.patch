--- a/rtl/sbuf_top.sv
+++ b/rtl/sbuf_top.sv
@@ -842,6 +842,11 @@
     .scan_out            (scan_out[6*SLICE_CHAINS +: SLICE_CHAINS])
   );
 
+  logic              slice7_egress_valid;
+  logic              slice7_egress_first;
+  logic [BEAT_W-1:0] slice7_egress_data;
+  logic              slice7_egress_credit;
+
   sbuf_slice u_slice7 (
     .core_clk            (core_clk),
     .core_rst_sync       (core_rst_sync),
@@ -850,10 +855,10 @@
     .ingress_dest        (ingress7_dest),
     .ingress_data        (ingress7_data),
     .ingress_credit      (ingress7_credit),
-    .egress_valid        (egress7_valid),
-    .egress_first        (egress7_first),
-    .egress_data         (egress7_data),
-    .egress_credit       (egress7_credit),
+    .egress_valid        (slice7_egress_valid),
+    .egress_first        (slice7_egress_first),
+    .egress_data         (slice7_egress_data),
+    .egress_credit       (slice7_egress_credit),
     .spine_port          (PORT_W'(7)),
     .spine_query_valid   (column_query_valid[3]),
     .spine_query_slot0   (column_query_slot[3][0]),
@@ -908,6 +913,22 @@
     .scan_out            (scan_out[7*SLICE_CHAINS +: SLICE_CHAINS])
   );
 
+  // PORT 7 EGRESS STAGE
+  // In the B revision port 7's egress neighbor sits on the east edge below the keep-out, so its
+  // bus and credit each pass one register between the partition and the die edge.
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      egress7_valid <= 1'b0;
+      egress7_first <= 1'b0;
+      slice7_egress_credit <= 1'b0;
+    end else begin
+      egress7_valid <= slice7_egress_valid;
+      egress7_first <= slice7_egress_first;
+      slice7_egress_credit <= egress7_credit;
+    end
+    egress7_data <= slice7_egress_data;
+  end
+
   // TOP SCAN CHAINS
   // The chains through the top's own registers are stitched in the layout.
   assign scan_out[TOP_CHAINS-1:PORTS*SLICE_CHAINS] = '0;
