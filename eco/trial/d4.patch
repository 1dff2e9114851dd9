# ---------------------------------------------------------------------
# d4.patch    Trial change: a dummy with bad padding commits
# ---------------------------------------------------------------------

diff --git a/rtl/esp_completion.sv b/rtl/esp_completion.sv
index 461d65e..f3818e5 100644
--- a/rtl/esp_completion.sv
+++ b/rtl/esp_completion.sv
@@ -139,10 +139,10 @@ module esp_completion (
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
