# ---------------------------------------------------------------------
# rtl.patch    Release 1.5 RTL change: IPv6 UDP checksum
# ---------------------------------------------------------------------

diff --git a/rtl/esp_completion.sv b/rtl/esp_completion.sv
index 1736e09..ac4f7df 100644
--- a/rtl/esp_completion.sv
+++ b/rtl/esp_completion.sv
@@ -117,7 +117,7 @@ module esp_completion (
             if (cpl_valid) begin
                 check_thread    <= cpl_thread;
                 check_outbound  <= cpl_outbound;
-                check_pay_base  <= cpl_pay_base;
+                check_pay_base  <= cpl_outbound ? cpl_data[40:25] : cpl_pay_base;
                 check_icv_ok    <= cpl_data[6];
                 check_pad_valid <= cpl_data[7];
                 check_pad_len   <= cpl_data[15:8];
@@ -128,7 +128,9 @@ module esp_completion (
     end
 
     // An inbound thread keeps its payload length in place of the cipher
-    // region length once the trailer is known.
+    // region length once the trailer is known. An outbound thread, whose
+    // job no longer needs its payload base, keeps the sum of the bytes
+    // that the crypto subsystem wrote there instead.
     assign check_remaining = {1'b0, check_pay_base} - 17'(check_pad_len) - 17'd2;
 
     always_comb begin
@@ -241,15 +243,23 @@ module esp_completion (
     logic [2:0] issued;
     logic [2:0] arrived;
     logic [1:0] pending;
+    logic       udp6;
+    logic [2:0] sum_first;
+    logic [2:0] sum_end;
     logic       sum_phase;
     logic       data_phase;
     logic       sum_done;
     logic [15:0] sum;
     logic       permit_ok;
 
+    // The IPv4 header sum takes words 0 to 2. The IPv6 UDP sum takes words
+    // 1 to 6, from the source address through the ESP header.
+    assign udp6        = outbound && ipv6 && udp;
+    assign sum_first   = udp6 ? 3'd1 : 3'd0;
+    assign sum_end     = udp6 ? 3'd7 : 3'd3;
     assign sum_phase   = (state == SUM_READ) || (state == SUM_WAIT);
     assign data_phase  = state == SEND_DATA;
-    assign hdr_request = ((state == SUM_READ) && (issued != 3'd3))
+    assign hdr_request = ((state == SUM_READ) && (issued != sum_end))
                       || (data_phase && (issued != data_beats) && (credits > 4'(pending)));
     assign hdr_address = {thread, 1'b0, issued};
     assign word_issue  = hdr_request && hdr_grant;
@@ -366,16 +376,16 @@ module esp_completion (
                     ip_length  <= ipv6 ? pay_len + 16'(hdr_bytes) - 16'd32 : pay_len + 16'(hdr_bytes) + 16'd8;
                     udp_length <= pay_len + 16'd16;
                     data_beats <= 3'((hdr_len_out + 8'd7) >> 3);
-                    issued     <= '0;
-                    arrived    <= '0;
-                    if (outbound && !ipv6) begin
+                    issued     <= sum_first;
+                    arrived    <= sum_first;
+                    if (outbound && (!ipv6 || udp)) begin
                         state <= SUM_READ;
                     end else begin
                         state <= SEND_DESC;
                     end
                 end
                 SUM_READ: begin
-                    if (issued == 3'd3) begin
+                    if (issued == sum_end) begin
                         state <= SUM_WAIT;
                     end
                 end
@@ -418,11 +428,19 @@ module esp_completion (
     // The template is streamed from the header buffer one word per beat with
     // its length, protocol and checksum fields replaced and the ESP header
     // appended. An IPv4 template is read once before that to sum its first
-    // 20 bytes with the checksum field at zero.
+    // 20 bytes with the checksum field at zero. An IPv6 UDP template is read
+    // once from word 1 to sum the addresses, the UDP header and the ESP
+    // header. In that pass the checksum field carries the UDP length, which
+    // the pseudo-header counts a second time, and the sum starts from the
+    // crypto subsystem's sum of its bytes and next header 17. That sum
+    // comes from the context in pay_len, so the start is taken in
+    // LENGTH_PAYLOAD, before pay_len turns into the outbound length.
     logic [63:0] rewritten;
     logic [7:0]  protocol;
     logic [63:0] esp_header;
     logic [15:0] checksum;
+    logic [15:0] udp_checksum;
+    logic [16:0] udp_start;
     logic [1:0]  variant;
     logic [2:0]  word_index;
 
@@ -432,6 +450,18 @@ module esp_completion (
     assign esp_header = {spi, sequence_low};
     assign variant    = {ipv6, udp};
     assign checksum   = sum_phase ? 16'd0 : ~sum;
+    assign udp_start  = 17'(pay_len) + 17'd17;
+
+    // A checksum that computes to 0 is sent as all ones.
+    always_comb begin
+        if (sum_phase) begin
+            udp_checksum = udp_length;
+        end else if (sum == 16'hFFFF) begin
+            udp_checksum = 16'hFFFF;
+        end else begin
+            udp_checksum = ~sum;
+        end
+    end
     assign word_index = arrived;
 
     always_comb begin
@@ -482,8 +512,11 @@ module esp_completion (
                         if (udp && p == 45) begin
                             rewritten[8*i +: 8] = udp_length[7:0];
                         end
-                        if (udp && (p == 46 || p == 47)) begin
-                            rewritten[8*i +: 8] = 8'd0;
+                        if (udp && p == 46) begin
+                            rewritten[8*i +: 8] = udp_checksum[15:8];
+                        end
+                        if (udp && p == 47) begin
+                            rewritten[8*i +: 8] = udp_checksum[7:0];
                         end
                     end
                     for (int v = 0; v < 4; v++) begin
@@ -504,11 +537,13 @@ module esp_completion (
     ) u_checksum (
         .clk        (clk),
         .rst_n      (rst_n),
-        .clear      (state == LENGTH_OUTER),
+        .clear      (state == LENGTH_PAYLOAD),
+        .start      (udp6 ? udp_start : 17'd0),
+        .whole      (udp6),
         .step_valid (word_arrive && sum_phase),
         .step_index ({1'b0, word_index}),
         .step_data  (rewritten),
-        .step_last  (word_index == 3'd2),
+        .step_last  (word_index == sum_end - 3'd1),
         .done       (sum_done),
         .sum        (sum)
     );
diff --git a/rtl/esp_ipv4_checksum.sv b/rtl/esp_ipv4_checksum.sv
index 9596136..d091ab2 100644
--- a/rtl/esp_ipv4_checksum.sv
+++ b/rtl/esp_ipv4_checksum.sv
@@ -1,6 +1,6 @@
 // ===========================================================================
 // esp_ipv4_checksum.sv
-// IPv4 header sum accumulated one step at a time
+// Header ones' complement sum, one step at a time
 // ===========================================================================
 
 module esp_ipv4_checksum #(
@@ -10,6 +10,8 @@ module esp_ipv4_checksum #(
     input  logic             rst_n,
 
     input  logic             clear,
+    input  logic [16:0]      start,
+    input  logic             whole,
     input  logic             step_valid,
     input  logic [3:0]       step_index,
     input  logic [WIDTH-1:0] step_data,
@@ -25,8 +27,9 @@ module esp_ipv4_checksum #(
     // -----------------------------------------------------------------------
     // Step sum
     // -----------------------------------------------------------------------
-    // Only the words of header bytes 0 to 19 count. Header bytes are
-    // big-endian on the wire, byte 0 of a step in bits 7:0.
+    // Only the words of header bytes 0 to 19 count, or every word with
+    // whole. Header bytes are big-endian on the wire, byte 0 of a step in
+    // bits 7:0.
     logic [19:0] step_total;
     logic [19:0] step_sum;
     logic        step_sum_valid;
@@ -35,7 +38,7 @@ module esp_ipv4_checksum #(
     always_comb begin
         step_total = '0;
         for (int j = 0; j < WORDS; j++) begin
-            if ((32'(step_index) * BYTES + 2 * j) < 20) begin
+            if (whole || (32'(step_index) * BYTES + 2 * j) < 20) begin
                 step_total = step_total + 20'({step_data[16*j +: 8], step_data[16*j+8 +: 8]});
             end
         end
@@ -58,7 +61,7 @@ module esp_ipv4_checksum #(
     // -----------------------------------------------------------------------
     // Accumulate and fold
     // -----------------------------------------------------------------------
-    logic [19:0] total;
+    logic [20:0] total;
     logic        total_last;
     logic [16:0] folded;
     logic        folded_valid;
@@ -74,17 +77,18 @@ module esp_ipv4_checksum #(
             total_last   <= step_sum_last && !clear;
             folded_valid <= total_last && !clear;
             if (clear) begin
-                total <= '0;
+                total <= 21'(start);
             end else if (step_sum_valid) begin
                 total <= total + step_sum;
             end
             if (total_last) begin
-                folded <= 17'(total[15:0]) + 17'(total[19:16]);
+                folded <= 17'(total[15:0]) + 17'(total[20:16]);
             end
         end
     end
 
-    // The first fold leaves at most one carry, and adding it back cannot
+    // The total holds 24 words and the start without overflow. The first
+    // fold leaves at most one carry, and adding it back cannot
     // carry again. The sum holds until the next clear.
     assign carried = folded[15:0] + 16'(folded[16]);
     assign done    = folded_valid;
diff --git a/rtl/esp_lane_arb.sv b/rtl/esp_lane_arb.sv
index a512c01..1958de5 100644
--- a/rtl/esp_lane_arb.sv
+++ b/rtl/esp_lane_arb.sv
@@ -241,9 +241,9 @@ module esp_lane_arb (
 
     // Each lane writes into a two-entry buffer. Ready comes from a flop
     // set from the next occupancy, so it never depends on an input in the
-    // same cycle. Only bits 24:0 of a completion are defined, and only
+    // same cycle. Only bits 40:0 of a completion are defined, and only
     // those are kept.
-    localparam int CPL_BITS = 25;
+    localparam int CPL_BITS = 41;
 
     logic [1:0][CPL_BITS-1:0]  cpl0_buffer;
     logic [1:0][CPL_BITS-1:0]  cpl1_buffer;
diff --git a/rtl/esp_parser.sv b/rtl/esp_parser.sv
index 8995189..a25b273 100644
--- a/rtl/esp_parser.sv
+++ b/rtl/esp_parser.sv
@@ -152,6 +152,7 @@ module esp_parser #(
     logic [7:0] byte9;
     logic [7:0] udp_field [4];
     logic [7:0] esp_field [8];
+    logic [1:0] checksum_zero;
     logic       seen_ipv6;
     logic       seen_udp;
 
@@ -174,6 +175,7 @@ module esp_parser #(
             for (int j = 0; j < 8; j++) begin
                 esp_field[j] <= '0;
             end
+            checksum_zero <= '0;
         end else if (step_valid) begin
             if (step_index == 4'(0 / BYTES)) begin
                 version_ihl <= step_data[(0 % BYTES) * 8 +: 8];
@@ -207,6 +209,11 @@ module esp_parser #(
                     udp_field[j] <= step_data[((42 + j) % BYTES) * 8 +: 8];
                 end
             end
+            for (int j = 0; j < 2; j++) begin
+                if (step_index == 4'((46 + j) / BYTES)) begin
+                    checksum_zero[j] <= step_data[((46 + j) % BYTES) * 8 +: 8] == 8'd0;
+                end
+            end
             for (int j = 0; j < 8; j++) begin
                 if (!seen_ipv6 && !seen_udp && step_index == 4'((20 + j) / BYTES)) begin
                     esp_field[j] <= step_data[((20 + j) % BYTES) * 8 +: 8];
@@ -233,6 +240,8 @@ module esp_parser #(
         .clk        (clk),
         .rst_n      (rst_n),
         .clear      (reader_start),
+        .start      (17'd0),
+        .whole      (1'b0),
         .step_valid (step_valid),
         .step_index (step_index),
         .step_data  (step_data),
@@ -287,6 +296,11 @@ module esp_parser #(
             if (seen_udp && udp_port != 16'd4500) begin
                 header_bad = 1'b1;
             end
+            // IPv6 forbids a zero UDP checksum, and the packet buffer
+            // verifies any other value.
+            if (is_ipv6 && seen_udp && checksum_zero == 2'b11) begin
+                header_bad = 1'b1;
+            end
             if (spi == 32'd0) begin
                 header_bad = 1'b1;
             end
