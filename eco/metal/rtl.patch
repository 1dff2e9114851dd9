# ---------------------------------------------------------------------
# rtl.patch    Release 1.4 RTL change: dummy padding and lifetime
# ---------------------------------------------------------------------

diff --git a/rtl/esp_completion.sv b/rtl/esp_completion.sv
--- a/rtl/esp_completion.sv
+++ b/rtl/esp_completion.sv
@@ -139,10 +139,10 @@
             result_reason = ICV_FAIL;
         end else if (check_outbound) begin
             result_reason = 4'd0;
-        end else if (!check_pad_valid || check_remaining[16]) begin
-            result_reason = BAD_PADDING;
         end else if (check_next == 8'd59) begin
             result_reason = DUMMY;
+        end else if (!check_pad_valid || check_remaining[16]) begin
+            result_reason = BAD_PADDING;
         end else if (check_next != 8'd4 && check_next != 8'd41) begin
             result_reason = BAD_NEXT_HEADER;
         end else begin
@@ -200,6 +200,7 @@
     logic [3:0]    credits;
 
     logic          forward;
+    logic          counted;
     logic          send_beat;
     logic [7:0]    iv_bytes;
     logic [7:0]    icv_bytes;
@@ -210,9 +211,10 @@
     assign ctx_request  = state == FETCH;
     assign ctx_thread   = thread;
     assign forward      = reason == 4'd0;
+    assign counted      = forward || (reason == DUMMY);
     assign read_request = state == READ;
     assign read_entry   = entry;
-    assign life_post    = (state == FINISH) && forward && !life_valid;
+    assign life_post    = (state == FINISH) && counted && !life_valid;
     assign pad_sum      = pkt_len[3:0] + 4'd2;
 
     always_comb begin
@@ -327,7 +329,7 @@
                     if (!forward) begin
                         pay_len <= '0;
                     end
-                    state <= forward ? READ : SEND_DESC;
+                    state <= counted ? READ : SEND_DESC;
                 end
                 READ: begin
                     if (read_grant) begin
@@ -348,7 +350,7 @@
                 LENGTH_PAD: begin
                     fixed_bytes <= iv_bytes + icv_bytes + 8'd2;
                     pad         <= (4'd0 - pad_sum) & block_mask;
-                    if (!outbound) begin
+                    if (!outbound && forward) begin
                         pay_off <= 8'(hdr_bytes) + 8'd8 + iv_bytes;
                     end
                     state <= LENGTH_PAYLOAD;
@@ -397,7 +399,7 @@
                     end
                 end
                 default: begin
-                    if (!forward || life_post) begin
+                    if (!counted || life_post) begin
                         state <= IDLE;
                     end
                 end
@@ -405,9 +407,9 @@
         end
     end
 
-    assign done         = (state == FINISH) && (!forward || life_post);
+    assign done         = (state == FINISH) && (!counted || life_post);
     assign done_thread  = thread;
-    assign done_life    = forward;
+    assign done_life    = counted;
     assign ordered_start = (state == SEND_DESC) && send_beat && ordered;
 
     // -----------------------------------------------------------------------
