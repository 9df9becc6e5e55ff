Revision 0x02: CAP_STATUS[25], trigger taken, in each direction, and the revision field at 0x02.

--- a/rtl/flm_capture.v
+++ b/rtl/flm_capture.v
@@ -41,6 +41,7 @@
   reg [5:0] write_flit;
   reg       wrapped;
   reg [5:0] trigger_flit;
+  reg       trigger_taken;
   reg [5:0] post_flits;
   reg [5:0] remaining;
   reg       in_flit;
@@ -56,6 +57,18 @@
   wire take_trigger = trig_fire & (state == STATE_RUNNING) & completed_valid;
   wire started_after = in_flit | start_flit;
 
+  // Trigger taken, added in revision 0x02 on spare cells. It has a register of its own so
+  // that the frozen state logic stays as it is.
+  always @(posedge clk) begin
+    if (rst)
+      trigger_taken <= 1'b0;
+    else if (control_write) begin
+      if (creg_wdata[0])
+        trigger_taken <= 1'b0;
+    end else if (take_trigger)
+      trigger_taken <= 1'b1;
+  end
+
   always @(posedge clk) begin
     if (rst) begin
       state <= STATE_IDLE;
@@ -211,7 +224,7 @@
     case (creg_addr)
       12'h010: read_data = {31'd0, (state == STATE_RUNNING) | (state == STATE_POST)};
       12'h011: read_data = {26'd0, post_flits};
-      12'h012: read_data = {7'd0, wrapped, 2'd0, write_flit, 2'd0, trigger_flit, 6'd0, state};
+      12'h012: read_data = {6'd0, trigger_taken, wrapped, 2'd0, write_flit, 2'd0, trigger_flit, 6'd0, state};
       12'h013: read_data = {24'd0, read_address};
       default: read_data = 32'd0;
     endcase
--- a/rtl/flm_stats.v
+++ b/rtl/flm_stats.v
@@ -255,7 +255,7 @@
   wire [7:0] revision;
 
   flm_revision #(
-    .VALUE(8'h01)
+    .VALUE(8'h02)
   ) u_revision (
     .revision(revision)
   );
