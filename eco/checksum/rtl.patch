# ---------------------------------------------------------------------
# rtl.patch    Release 1.5 RTL change: IPv6 UDP checksum
# ---------------------------------------------------------------------

diff --git a/rtl/esp_completion.sv b/rtl/esp_completion.sv
index 1736e09..182d5ca 100644
--- a/rtl/esp_completion.sv
+++ b/rtl/esp_completion.sv
@@ -98,6 +98,7 @@ module esp_completion (
     logic [7:0]  check_next;
     logic        check_error;
     logic [16:0] check_remaining;
+    logic [16:0] outbound_sum;
 
     assign cpl_thread = cpl_data[3:0];
 
@@ -128,13 +129,17 @@ module esp_completion (
     end
 
     // An inbound thread keeps its payload length in place of the cipher
-    // region length once the trailer is known.
+    // region length once the trailer is known. An outbound completion
+    // carries the sum of the bytes that the crypto subsystem wrote in place
+    // of the trailer fields, and its thread keeps that sum added to its
+    // template's sum.
     assign check_remaining = {1'b0, check_pay_base} - 17'(check_pad_len) - 17'd2;
+    assign outbound_sum    = 17'(check_pay_base) + 17'({check_next, check_pad_len});
 
     always_comb begin
         result_valid   = check_valid;
         result_thread  = check_thread;
-        result_pay_len = check_outbound ? check_pay_base : check_remaining[15:0];
+        result_pay_len = check_outbound ? outbound_sum[15:0] + 16'(outbound_sum[16]) : check_remaining[15:0];
         if (!check_icv_ok || check_error) begin
             result_reason = ICV_FAIL;
         end else if (check_outbound) begin
@@ -241,15 +246,17 @@ module esp_completion (
     logic [2:0] issued;
     logic [2:0] arrived;
     logic [1:0] pending;
+    logic       udp6;
     logic       sum_phase;
     logic       data_phase;
     logic       sum_done;
     logic [15:0] sum;
     logic       permit_ok;
 
+    assign udp6        = outbound && ipv6 && udp;
     assign sum_phase   = (state == SUM_READ) || (state == SUM_WAIT);
     assign data_phase  = state == SEND_DATA;
-    assign hdr_request = ((state == SUM_READ) && (issued != 3'd3))
+    assign hdr_request = ((state == SUM_READ) && !udp6 && (issued != 3'd3))
                       || (data_phase && (issued != data_beats) && (credits > 4'(pending)));
     assign hdr_address = {thread, 1'b0, issued};
     assign word_issue  = hdr_request && hdr_grant;
@@ -367,15 +374,18 @@ module esp_completion (
                     udp_length <= pay_len + 16'd16;
                     data_beats <= 3'((hdr_len_out + 8'd7) >> 3);
                     issued     <= '0;
-                    arrived    <= '0;
-                    if (outbound && !ipv6) begin
+                    arrived    <= udp6 ? 3'd5 : 3'd0;
+                    if (outbound && (!ipv6 || udp)) begin
                         state <= SUM_READ;
                     end else begin
                         state <= SEND_DESC;
                     end
                 end
                 SUM_READ: begin
-                    if (issued == 3'd3) begin
+                    if (udp6) begin
+                        arrived <= arrived + 3'd1;
+                    end
+                    if ((udp6 && arrived == 3'd6) || issued == 3'd3) begin
                         state <= SUM_WAIT;
                     end
                 end
@@ -418,11 +428,19 @@ module esp_completion (
     // The template is streamed from the header buffer one word per beat with
     // its length, protocol and checksum fields replaced and the ESP header
     // appended. An IPv4 template is read once before that to sum its first
-    // 20 bytes with the checksum field at zero.
+    // 20 bytes with the checksum field at zero. For the UDP checksum under
+    // an IPv6 header, the thread holds the sum of the template's addresses
+    // and ports and of the crypto subsystem's bytes, which pay_len holds
+    // until LENGTH_PAYLOAD. The sum pass starts from it and steps through
+    // words 5 and 6 without reading the template: the ports, already
+    // summed, are replaced by next header 17, and the checksum field by the
+    // pseudo-header's UDP length, beside the UDP length and the ESP
+    // header.
     logic [63:0] rewritten;
     logic [7:0]  protocol;
     logic [63:0] esp_header;
     logic [15:0] checksum;
+    logic [15:0] udp_checksum;
     logic [1:0]  variant;
     logic [2:0]  word_index;
 
@@ -432,6 +450,17 @@ module esp_completion (
     assign esp_header = {spi, sequence_low};
     assign variant    = {ipv6, udp};
     assign checksum   = sum_phase ? 16'd0 : ~sum;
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
@@ -476,14 +505,23 @@ module esp_completion (
                         if (p == 6) begin
                             rewritten[8*i +: 8] = protocol;
                         end
+                        if (udp && sum_phase && p >= 40 && p <= 42) begin
+                            rewritten[8*i +: 8] = 8'd0;
+                        end
+                        if (udp && sum_phase && p == 43) begin
+                            rewritten[8*i +: 8] = 8'd17;
+                        end
                         if (udp && p == 44) begin
                             rewritten[8*i +: 8] = udp_length[15:8];
                         end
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
@@ -504,11 +542,13 @@ module esp_completion (
     ) u_checksum (
         .clk        (clk),
         .rst_n      (rst_n),
-        .clear      (state == LENGTH_OUTER),
-        .step_valid (word_arrive && sum_phase),
+        .clear      (state == LENGTH_PAYLOAD),
+        .start      (udp6 ? 17'(pay_len) : 17'd0),
+        .span       (udp6 ? 2'd1 : 2'd0),
+        .step_valid (udp6 ? state == SUM_READ : word_arrive && sum_phase),
         .step_index ({1'b0, word_index}),
         .step_data  (rewritten),
-        .step_last  (word_index == 3'd2),
+        .step_last  (word_index == (udp6 ? 3'd6 : 3'd2)),
         .done       (sum_done),
         .sum        (sum)
     );
diff --git a/rtl/esp_engine.sv b/rtl/esp_engine.sv
index 4fd9727..e309544 100644
--- a/rtl/esp_engine.sv
+++ b/rtl/esp_engine.sv
@@ -197,6 +197,7 @@ module esp_engine #(
     logic [5:0]        parse_hdr_bytes;
     logic [31:0]       parse_spi;
     logic [31:0]       parse_sequence;
+    logic [15:0]       parse_template_sum;
 
     logic              lookup_offer_valid;
     logic [3:0]        lookup_offer_thread;
@@ -339,6 +340,7 @@ module esp_engine #(
         .parse_hdr_bytes      (parse_hdr_bytes),
         .parse_spi            (parse_spi),
         .parse_sequence       (parse_sequence),
+        .parse_template_sum   (parse_template_sum),
         .lookup_offer_valid   (lookup_offer_valid),
         .lookup_offer_thread  (lookup_offer_thread),
         .lookup_take          (lookup_take),
@@ -435,7 +437,8 @@ module esp_engine #(
         .done_udp       (parse_udp),
         .done_hdr_bytes (parse_hdr_bytes),
         .done_spi       (parse_spi),
-        .done_sequence  (parse_sequence)
+        .done_sequence  (parse_sequence),
+        .done_template_sum (parse_template_sum)
     );
 
     esp_sa_cache u_sa_cache (
diff --git a/rtl/esp_ipv4_checksum.sv b/rtl/esp_ipv4_checksum.sv
index 9596136..900ba7a 100644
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
+    input  logic [1:0]       span,
     input  logic             step_valid,
     input  logic [3:0]       step_index,
     input  logic [WIDTH-1:0] step_data,
@@ -25,9 +27,12 @@ module esp_ipv4_checksum #(
     // -----------------------------------------------------------------------
     // Step sum
     // -----------------------------------------------------------------------
-    // Only the words of header bytes 0 to 19 count. Header bytes are
-    // big-endian on the wire, byte 0 of a step in bits 7:0.
+    // The words that count are those of header bytes 0 to 19 (span 0), every
+    // word (span 1) or bytes 8 to 43 (span 2). Header bytes are big-endian
+    // on the wire, byte 0 of a step in bits 7:0.
     logic [19:0] step_total;
+    logic        counted;
+    int          offset;
     logic [19:0] step_sum;
     logic        step_sum_valid;
     logic        step_sum_last;
@@ -35,7 +40,13 @@ module esp_ipv4_checksum #(
     always_comb begin
         step_total = '0;
         for (int j = 0; j < WORDS; j++) begin
-            if ((32'(step_index) * BYTES + 2 * j) < 20) begin
+            offset = 32'(step_index) * BYTES + 2 * j;
+            case (span)
+                2'd0:    counted = offset < 20;
+                2'd1:    counted = 1'b1;
+                default: counted = offset >= 8 && offset < 44;
+            endcase
+            if (counted) begin
                 step_total = step_total + 20'({step_data[16*j +: 8], step_data[16*j+8 +: 8]});
             end
         end
@@ -58,7 +69,7 @@ module esp_ipv4_checksum #(
     // -----------------------------------------------------------------------
     // Accumulate and fold
     // -----------------------------------------------------------------------
-    logic [19:0] total;
+    logic [20:0] total;
     logic        total_last;
     logic [16:0] folded;
     logic        folded_valid;
@@ -74,17 +85,18 @@ module esp_ipv4_checksum #(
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
+    // The total holds 18 words and the start without overflow. The first
+    // fold leaves at most one carry, and adding it back cannot
     // carry again. The sum holds until the next clear.
     assign carried = folded[15:0] + 16'(folded[16]);
     assign done    = folded_valid;
diff --git a/rtl/esp_parser.sv b/rtl/esp_parser.sv
index 8995189..1865233 100644
--- a/rtl/esp_parser.sv
+++ b/rtl/esp_parser.sv
@@ -33,7 +33,8 @@ module esp_parser #(
     output logic              done_udp,
     output logic [5:0]        done_hdr_bytes,
     output logic [31:0]       done_spi,
-    output logic [31:0]       done_sequence
+    output logic [31:0]       done_sequence,
+    output logic [15:0]       done_template_sum
 );
 
     localparam int BYTES = HDR_WIDTH / 8;
@@ -152,6 +153,7 @@ module esp_parser #(
     logic [7:0] byte9;
     logic [7:0] udp_field [4];
     logic [7:0] esp_field [8];
+    logic [1:0] checksum_zero;
     logic       seen_ipv6;
     logic       seen_udp;
 
@@ -174,6 +176,7 @@ module esp_parser #(
             for (int j = 0; j < 8; j++) begin
                 esp_field[j] <= '0;
             end
+            checksum_zero <= '0;
         end else if (step_valid) begin
             if (step_index == 4'(0 / BYTES)) begin
                 version_ihl <= step_data[(0 % BYTES) * 8 +: 8];
@@ -207,6 +210,11 @@ module esp_parser #(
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
@@ -225,14 +233,21 @@ module esp_parser #(
     end
 
     // -----------------------------------------------------------------------
-    // Header checksum
+    // Header sums
     // -----------------------------------------------------------------------
+    // Inbound, the IPv4 header is summed for its check. An outbound
+    // template's addresses and UDP ports (bytes 8 to 43) are summed for the
+    // UDP checksum under an IPv6 header, which the completion stage builds.
+    // The sum holds until the next packet's last step, well after the
+    // thread has taken it with the done pulse.
     esp_ipv4_checksum #(
         .WIDTH (HDR_WIDTH)
     ) u_checksum (
         .clk        (clk),
         .rst_n      (rst_n),
         .clear      (reader_start),
+        .start      (17'd0),
+        .span       (outbound ? 2'd2 : 2'd0),
         .step_valid (step_valid),
         .step_index (step_index),
         .step_data  (step_data),
@@ -287,6 +302,11 @@ module esp_parser #(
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
@@ -343,5 +363,6 @@ module esp_parser #(
     // start well after the context has taken them.
     assign done_spi      = spi;
     assign done_sequence = sequence_number;
+    assign done_template_sum = sum;
 
 endmodule
diff --git a/rtl/esp_thread_ctl.sv b/rtl/esp_thread_ctl.sv
index f8268b3..9d85df8 100644
--- a/rtl/esp_thread_ctl.sv
+++ b/rtl/esp_thread_ctl.sv
@@ -62,6 +62,7 @@ module esp_thread_ctl (
     input  logic [5:0]        parse_hdr_bytes,
     input  logic [31:0]       parse_spi,
     input  logic [31:0]       parse_sequence,
+    input  logic [15:0]       parse_template_sum,
 
     output logic              lookup_offer_valid,
     output logic [3:0]        lookup_offer_thread,
@@ -625,7 +626,7 @@ module esp_thread_ctl (
         logic length_write;
 
         assign number_write = ev_parse_done || (ev_response && (state == REPLAY_WAIT) && response_ok);
-        assign length_write = ev_lookup_done || ev_result;
+        assign length_write = ev_parse_done || (ev_lookup_done && !outbound) || ev_result;
 
         esp_clock_gate u_descriptor_gate (
             .clk         (clk),
@@ -674,11 +675,15 @@ module esp_thread_ctl (
             end
         end
 
+        // An outbound thread has no payload base. Its field keeps the
+        // template's address and port sum from the parse, which an outbound
+        // lookup leaves alone, and the completion adds the crypto
+        // subsystem's sum to it.
         always_ff @(posedge length_clock[t] or negedge rst_n) begin
             if (!rst_n) begin
                 pay_base <= '0;
             end else begin
-                pay_base <= ev_lookup_done ? lookup_pay_base : result_pay_len;
+                pay_base <= ev_parse_done ? parse_template_sum : (ev_lookup_done ? lookup_pay_base : result_pay_len);
             end
         end
 
