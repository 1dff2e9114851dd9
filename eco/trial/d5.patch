# ---------------------------------------------------------------------
# d5.patch    Trial change: a dummy counts toward the byte lifetime
# ---------------------------------------------------------------------

diff --git a/rtl/esp_completion.sv b/rtl/esp_completion.sv
index 461d65e..a626269 100644
--- a/rtl/esp_completion.sv
+++ b/rtl/esp_completion.sv
@@ -200,6 +200,7 @@ module esp_completion (
     logic [3:0]    credits;
 
     logic          forward;
+    logic          counted;
     logic          send_beat;
     logic [7:0]    iv_bytes;
     logic [7:0]    icv_bytes;
@@ -210,9 +211,10 @@ module esp_completion (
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
@@ -327,7 +329,7 @@ module esp_completion (
                     if (!forward) begin
                         pay_len <= '0;
                     end
-                    state <= forward ? READ : SEND_DESC;
+                    state <= counted ? READ : SEND_DESC;
                 end
                 READ: begin
                     if (read_grant) begin
@@ -348,7 +350,7 @@ module esp_completion (
                 LENGTH_PAD: begin
                     fixed_bytes <= iv_bytes + icv_bytes + 8'd2;
                     pad         <= (4'd0 - pad_sum) & block_mask;
-                    if (!outbound) begin
+                    if (!outbound && forward) begin
                         pay_off <= 8'(hdr_bytes) + 8'd8 + iv_bytes;
                     end
                     state <= LENGTH_PAYLOAD;
@@ -397,7 +399,7 @@ module esp_completion (
                     end
                 end
                 default: begin
-                    if (!forward || life_post) begin
+                    if (!counted || life_post) begin
                         state <= IDLE;
                     end
                 end
@@ -405,9 +407,9 @@ module esp_completion (
         end
     end
 
-    assign done         = (state == FINISH) && (!forward || life_post);
+    assign done         = (state == FINISH) && (!counted || life_post);
     assign done_thread  = thread;
-    assign done_life    = forward;
+    assign done_life    = counted;
     assign ordered_start = (state == SEND_DESC) && send_beat && ordered;
 
     // -----------------------------------------------------------------------
