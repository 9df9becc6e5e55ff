Revision 0x02 bench: CAP_STATUS[25] (trigger taken) in the model and in every stop, start and read case of the capture sweeps, and ID 0x464C4D02.

--- a/model/flm_model.sv
+++ b/model/flm_model.sv
@@ -172,6 +172,7 @@
     int cap_trigger;
     bit cap_wrapped;
     int cap_left;
+    bit cap_taken;
     flit_t cap_mem[64];
     bit cap_written[64];
 
@@ -213,6 +214,7 @@
       cap_trigger = 0;
       cap_wrapped = 0;
       cap_left = 0;
+      cap_taken = 0;
       ctrl_after = -1;
       for (int i = 0; i < 64; i++)
         cap_written[i] = 0;
@@ -272,6 +274,7 @@
         cap_next = 0;
         cap_wrapped = 0;
         cap_trigger = 0;
+        cap_taken = 0;
       end else begin
         cap_state = 0;
       end
@@ -298,7 +301,7 @@
     endfunction
 
     function logic [31:0] cap_status();
-      return {7'd0, cap_wrapped, 2'd0, cap_next[5:0], 2'd0, cap_trigger[5:0], 6'd0, cap_state[1:0]};
+      return {6'd0, cap_taken, cap_wrapped, 2'd0, cap_next[5:0], 2'd0, cap_trigger[5:0], 6'd0, cap_state[1:0]};
     endfunction
 
     function logic [31:0] trig_status();
@@ -383,6 +386,7 @@
           cap_left--;
         end else if (fire && !(ctrl_after == 1 && !ctrl_value[0] && !ctrl_fire)) begin
           cap_trigger = cap_next;
+          cap_taken = 1;
           cap_state = 2;
           cap_left = cap_post;
         end
--- a/tb/flm_tb.sv
+++ b/tb/flm_tb.sv
@@ -15,7 +15,7 @@
   import flm_bench::*;
 
   localparam int MATCH_ENTRIES = 8;
-  localparam logic [31:0] ID_VALUE = 32'h464C4D01;
+  localparam logic [31:0] ID_VALUE = 32'h464C4D02;
 
   // Ports
   logic core_clk = 0;
@@ -490,7 +490,7 @@
     expect_reg(st.dir_base(d) + 16'h032, st.model[d].trig_status(), st.model[d].fired ? 32'h03FF_00F1 : 32'h1,
                $sformatf("dir %0d TRIG_STATUS", d));
     expect_reg(st.dir_base(d) + 16'h030, st.model[d].trig_ctrl, 32'h3, $sformatf("dir %0d TRIG_CTRL", d));
-    expect_reg(st.dir_base(d) + 16'h012, st.model[d].cap_status(), 32'h013F_3F03, $sformatf("dir %0d CAP_STATUS", d));
+    expect_reg(st.dir_base(d) + 16'h012, st.model[d].cap_status(), 32'h033F_3F03, $sformatf("dir %0d CAP_STATUS", d));
   endtask
 
   int capture_words[3] = '{0, 7, 15};
@@ -1322,7 +1322,7 @@
 
     // Start and arm on a quiet link
     set_cap_ctrl(d, 1);
-    expect_reg(st.dir_base(d) + 16'h012, st.model[d].cap_status(), 32'h013F_3F03,
+    expect_reg(st.dir_base(d) + 16'h012, st.model[d].cap_status(), 32'h033F_3F03,
                $sformatf("dir %0d CAP_STATUS after a start", d));
     set_trig_ctrl(d, 32'h1);
     for (int k = 0; k < CAP_FLITS; k++) begin
@@ -1371,7 +1371,7 @@
     settle(1);
     st.compare_events();
     if (kind == SWEEP_READ)
-      expect_reg(st.dir_base(d) + 16'h012, st.model[d].cap_status(), 32'h013F_3F03,
+      expect_reg(st.dir_base(d) + 16'h012, st.model[d].cap_status(), 32'h033F_3F03,
                  $sformatf("dir %0d CAP_STATUS after the flits", d));
     if (kind == SWEEP_STOP && status !== st.model[d].cap_status())
       st.fail($sformatf("dir %0d CAP_STATUS 0x%08h after a stop, model 0x%08h", d, status, st.model[d].cap_status()));
@@ -1418,6 +1418,9 @@
       capture_step(d, SWEEP_STOP, step, status[step], beats[step]);
       counted[step] = status[step][21:16];
       taken.push_back(status[step][13:8] == CAP_TRIGGER);
+      if (status[step][25] !== taken[step])
+        st.fail($sformatf("dir %0d: trigger taken %0d after a stop with trigger index %0d", d, status[step][25],
+                          status[step][13:8]));
       $display("dir %0d stop step %0d: CAP_STATUS 0x%08h, next entry beats %04b", d, step, status[step], beats[step]);
       if (step > 0 && (counted[step] < counted[step - 1] || counted[step] > counted[step - 1] + 1))
         st.fail($sformatf("dir %0d: a later stop counted %0d flits after %0d", d, counted[step], counted[step - 1]));
@@ -1449,6 +1452,9 @@
     end
     $display("dir %0d: stop at step %0d in the cycle of the fire, CAP_STATUS 0x%08h, next step 0x%08h", d, fire_step,
              status[fire_step], status[fire_step + 1]);
+    if (status[fire_step][25] !== 1'b0 || status[fire_step + 1][25] !== 1'b1)
+      st.fail($sformatf("dir %0d: trigger taken %0d after a stop in the cycle of the fire, %0d a cycle later", d,
+                        status[fire_step][25], status[fire_step + 1][25]));
     if (!cut_seen || !post_seen || !trigger_end_seen || fire_step < 3 || fire_step + 3 >= CAP_STEPS)
       st.fail($sformatf("dir %0d: the stops miss a case (cut flit %0d, post-trigger %0d, trigger flit end %0d, fire at step %0d)",
                         d, cut_seen, post_seen, trigger_end_seen, fire_step));
@@ -1460,7 +1466,7 @@
       bit after;
       capture_step(d, SWEEP_READ, step, value, unused);
       after = value[1:0] >= 2;
-      if ((value & ~32'h013F_3F03) != 0 || value[24] || value[1:0] == 0 ||
+      if ((value & ~32'h033F_3F03) != 0 || value[24] || value[25] !== after || value[1:0] == 0 ||
           (!after && (value[13:8] != 0 || value[21:16] > CAP_TRIGGER + 1)) ||
           (after && (value[13:8] != CAP_TRIGGER || value[21:16] <= CAP_TRIGGER)))
         st.fail($sformatf("dir %0d CAP_STATUS read 0x%08h around the fire", d, value));
@@ -1481,6 +1487,8 @@
       if (step == fire_step)
         $display("dir %0d: start at step %0d in the cycle of the fire, CAP_STATUS 0x%08h after the flits", d, step,
                  value);
+      if (step == fire_step && (value[25] !== 1'b0 || value[13:8] != 0))
+        st.fail($sformatf("dir %0d CAP_STATUS 0x%08h after a start in the cycle of the fire", d, value));
     end
     check_status(d);
   endtask
