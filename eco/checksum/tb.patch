# ---------------------------------------------------------------------
# tb.patch    Release 1.5 bench change: IPv6 UDP checksum
# ---------------------------------------------------------------------

diff --git a/tb/esp_cluster_tb.sv b/tb/esp_cluster_tb.sv
--- a/tb/esp_cluster_tb.sv
+++ b/tb/esp_cluster_tb.sv
@@ -152,6 +152,7 @@
   int           since_release;
   bit           in_sweep;
   int           sweep_ends[$];
+  longint       sweep_open_cycle;
   bit           verdict_given;
   longint       idle_cycles;
   longint       idle_at_last[longint];
@@ -167,6 +168,7 @@
     max_cycles = 60000;
     since_release = 0;
     in_sweep = 0;
+    sweep_open_cycle = -1;
     verdict_given = 0;
     idle_cycles = 0;
     stall_rng = null;
@@ -244,6 +246,7 @@
                                since_release, SWEEP_OPEN_EDGE));
           in_sweep = 0;
           sweep_ends.push_back(since_release);
+          sweep_open_cycle = sb.cycle;
         end else begin
           if (cpl0_ready || cpl1_ready)
             sb.error($sformatf("cpl ready high %0d cycles after release, before ingress opened", since_release));
@@ -736,10 +739,7 @@
   // outbound header waits for its turn in every engine.
   task automatic shared_home(ref int sas[$]);
     esp_packet stream[$];
-    esp_packet p;
-    real in_rate;
-    real out_rate;
-    real figure;
+    int forwards;
     string label;
     outer_version[28] = 4;
     install(28, new_sa(1, 0, 0, 1, 1, 1), 0, 0, 0, 4);
@@ -748,6 +748,32 @@
     sas.push_back(28);
     sas.push_back(32);
     drain();
+    shared_home_stream(stream, "outbound sa 28 and inbound sa 32 at home in engine 0");
+
+    // SA 28 again on an IPv6 template with UDP, whose checksum adds to
+    // the completion stage's work for every outbound packet
+    install(28, new_sa(1, 0, 1, 1, 1, 1), 0, 0, 0, 6);
+    drain();
+    label = "outbound sa 28 with an IPv6 and UDP template and inbound sa 32 at home in engine 0";
+    stream.delete();
+    shared_home_stream(stream, label);
+    forwards = 0;
+    foreach (stream[i])
+      if (stream[i].sa == 28) begin
+        expect_outcome(stream[i], STATUS_FORWARD, 0, label);
+        if (stream[i].forwarded())
+          forwards++;
+      end
+    sb.info($sformatf("%s: %0d outbound packets forwarded with their UDP checksums checked", label, forwards));
+  endtask
+
+  // Three packets of SA 28 to one of SA 32, then the order, rate and
+  // engine spread of the stream
+  task automatic shared_home_stream(ref esp_packet stream[$], input string label);
+    esp_packet p;
+    real in_rate;
+    real out_rate;
+    real figure;
     for (int i = 0; i < 800; i++) begin
       p = i % 4 == 3 ? inbound(32, plain_64(32), 64) : outbound(28, 64);
       stream.push_back(p);
@@ -755,7 +781,6 @@
     end
     drain();
 
-    label = "outbound sa 28 and inbound sa 32 at home in engine 0";
     out_rate = report_case(stream, 50, label);
     in_rate = ingress_rate(stream, 50);
     figure = in_rate > out_rate ? in_rate : out_rate;
@@ -1722,7 +1747,15 @@
       else
         send(inbound(sa, plain_for(sa, rng.range(1, 12)), rng.chance(50) ? 128 : 0));
     end
-    finish_run('{100, 101, 102, 103, 106, 121});
+
+    // IPv6 templates with UDP, each packet with its own addresses, over
+    // random lengths and both ends of a high-half step
+    for (int k = 0; k < 4; k++)
+      install(112 + k, new_sa(1, k % 2, 1, rng.below(3), rng.below(3), rng.below(3)),
+              k == 1 ? 64'h0000_0002_FFFF_FFFA : 64'd0, 0, 0, 6);
+    for (int i = 0; i < 40; i++)
+      send(outbound(112 + i % 4, rng.chance(20) ? rng.range(1, 8) : (rng.chance(50) ? 64 : rng.range(40, 9000))));
+    finish_run('{100, 101, 102, 103, 106, 113, 121});
   endtask
 
   task automatic run_cache();
@@ -3050,6 +3083,329 @@
   endtask
 
   // ===================================================================
+  // UDP checksum
+  // ===================================================================
+
+  // Worked case: the sum of the bytes that the crypto model writes, and
+  // the checksum of the whole datagram
+  localparam logic [15:0] WORKED_DATA_SUM = 16'h7DEA;
+  localparam logic [15:0] WORKED_CHECKSUM = 16'h1C8D;
+
+  localparam int PLAN_ZERO  = 0;
+  localparam int PLAN_CARRY = 1;
+  localparam int PLAN_ONES  = 2;
+
+  // Release of the reset that has been held since time 0
+  task automatic power_up_reset(int edges);
+    sb.armed = 1;
+    repeat (edges) @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1;
+  endtask
+
+  function automatic int ones_add(int a, int b);
+    int sum;
+    sum = a + b;
+    return (sum & 'hFFFF) + (sum >> 16);
+  endfunction
+
+  function automatic int ones_sum(bytes_t b);
+    int sum;
+    sum = 0;
+    for (int i = 0; i < b.size(); i += 2)
+      sum = ones_add(sum, get16(b, i));
+    return sum;
+  endfunction
+
+  function automatic int data_length(int sa, int pkt_len);
+    return iv_bytes(cfg[sa][8:7]) + pkt_len + pad_for(pkt_len, cfg[sa][10:9]) + 2 + icv_bytes(cfg[sa][6:5]);
+  endfunction
+
+  // Sum of the pseudo-header, the UDP header and the ESP header that a
+  // packet of an IPv6 template will leave with
+  function automatic int header_sum(esp_packet p, logic [31:0] number, int data_bytes);
+    bytes_t covered;
+    int length;
+    length = 16 + data_bytes;
+    for (int i = 8; i < 40; i++)
+      covered.push_back(p.bytes[i]);
+    repeat (8)
+      covered.push_back(0);
+    put16(covered, 34, length);
+    covered[39] = 17;
+    for (int i = 40; i < 44; i++)
+      covered.push_back(p.bytes[i]);
+    repeat (12)
+      covered.push_back(0);
+    put16(covered, 44, length);
+    put32(covered, 48, cfg[p.sa][63:32]);
+    put32(covered, 52, number);
+    return ones_sum(covered);
+  endfunction
+
+  // An outbound packet whose data the bench chooses from the number that
+  // it will take: a checksum that computes to 0, a sum of exactly 0x10000
+  // before its end-around carry, or data of all ones. Returns the
+  // checksum that it must leave with.
+  function automatic int planned_outbound(output esp_packet p, input int sa, input int pkt_len,
+                                          input logic [31:0] number, input int plan);
+    int count;
+    int header;
+    int target;
+    int partial;
+    int last;
+    p = outbound(sa, pkt_len);
+    if (plan != PLAN_ZERO) begin
+      for (int i = 8; i < 40; i++)
+        p.bytes[i] = 8'hFF;
+      p.bytes[40] = 8'hFF;
+      p.bytes[41] = 8'hFF;
+    end
+    count = data_length(sa, pkt_len);
+    header = header_sum(p, number, count);
+    if (plan == PLAN_ONES) begin
+      for (int i = 0; i < count; i++)
+        p.crypto_bytes.push_back(8'hFF);
+      return (~header & 'hFFFF) == 0 ? 'hFFFF : ~header & 'hFFFF;
+    end
+
+    // The last word of the ICV brings the data to its planned sum
+    target = plan == PLAN_ZERO ? ~header & 'hFFFF : 'h10000 - header;
+    for (int i = 0; i < count - 2; i++)
+      p.crypto_bytes.push_back(rng.octet());
+    partial = ones_sum(p.crypto_bytes);
+    last = ones_add(target, ~partial & 'hFFFF);
+    p.crypto_bytes.push_back(last[15:8]);
+    p.crypto_bytes.push_back(last[7:0]);
+    if (ones_sum(p.crypto_bytes) % 'hFFFF != target % 'hFFFF)
+      sb.error($sformatf("bench planned data sum %04h for %s, but its data sum to %04h", target, p.name(),
+                         ones_sum(p.crypto_bytes)));
+    return plan == PLAN_ZERO ? 'hFFFF : 'hFFFE;
+  endfunction
+
+  // The reference must expect the planned checksum, and the packet must
+  // leave with it
+  function automatic void expect_checksum(esp_packet p, int expected, string label);
+    int at;
+    at = (p.bytes[0] >> 4) == 6 ? 46 : 26;
+    if (!p.forwarded())
+      return;
+    if (p.expected_header.size() < at + 2 || get16(p.expected_header, at) != expected)
+      sb.error($sformatf("%s: bench planned UDP checksum %04h for %s, but the reference expects %04h", label,
+                         expected, p.name(), get16(p.expected_header, at)));
+    if (p.out_header.size() < at + 2 || get16(p.out_header, at) != expected)
+      sb.error($sformatf("%s: %s left with UDP checksum %04h, expected %04h", label, p.name(),
+                         get16(p.out_header, at), expected));
+  endfunction
+
+  function automatic void expect_number(esp_packet p, logic [31:0] number, string label);
+    if (p.job_seen && p.job_seq[31:0] != number)
+      sb.error($sformatf("%s: %s took number %0h, planned for %0h", label, p.name(), p.job_seq, number));
+  endfunction
+
+  // From power-up, SA 241 is installed and one outbound packet of 100
+  // bytes leaves under an IPv6 template with UDP
+  task automatic checksum_worked_case();
+    esp_packet install_packet;
+    esp_packet one[$];
+    esp_packet p;
+    logic [127:0] e;
+    byte unsigned template_bytes[48];
+    string label;
+    label = "worked case, sa 241";
+    e = sa_entry(1, 0, 1, 0, 1, 0, 1, 1, 32'hF1F1_F1F1, 16'h00F1, 0, 0);
+    cfg[241] = e;
+    outer_version[241] = 6;
+    install_packet = sb.build.install(241, e, 64'd0, 64'd0, 64'd0);
+    if (e[63:0] != 64'hF1F1_F1F1_0000_0295 || e[127:64] != 64'hF1 || install_packet.beats != 3
+        || install_packet.desc != ingress_descriptor(KIND_CONTROL, 241, 40, 0, install_packet.slot, 0, OP_INSTALL))
+      sb.error($sformatf("%s: bench built entry %0h and install descriptor %0h in %0d beats", label, e,
+                         install_packet.desc, install_packet.beats));
+    one.push_back(install_packet);
+    send(install_packet);
+    power_up_reset(4);
+    wait_for(one, 0);
+    if (install_packet.accept_cycle != sweep_open_cycle)
+      sb.error($sformatf("%s: install taken in cycle %0d, ingress opened in cycle %0d", label,
+                         install_packet.accept_cycle, sweep_open_cycle));
+    if (install_packet.status != STATUS_RESPONSE)
+      sb.error($sformatf("%s: install came out as status %0d, expected a response", label, install_packet.status));
+
+    // Template with its length and checksum fields filled with noise
+    template_bytes = '{8'h60, 8'h0A, 8'hBC, 8'hDE, 8'hFF, 8'hFF, 8'h11, 8'h40,
+                       8'h20, 8'h01, 8'h0D, 8'hB8, 8'h00, 8'h01, 8'h00, 8'hF1,
+                       8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
+                       8'h20, 8'h01, 8'h0D, 8'hB8, 8'h00, 8'h02, 8'h00, 8'hF1,
+                       8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02,
+                       8'h11, 8'h94, 8'h11, 8'h94, 8'h5A, 8'h5A, 8'hA5, 8'hA5};
+    p = sb.build.outbound(241, e, 6, 100, 0);
+    foreach (template_bytes[i])
+      p.bytes[i] = template_bytes[i];
+    if (p.beats != 3 || p.desc != ingress_descriptor(KIND_OUTBOUND, 241, 48, 100, p.slot, 0, 0))
+      sb.error($sformatf("%s: bench built outbound descriptor %0h in %0d beats", label, p.desc, p.beats));
+    for (int i = 0; i < 120; i++)
+      p.crypto_bytes.push_back(8'(i * 53 + 241));
+    p.latency = 20;
+    send_alone(p, STATUS_FORWARD, 0, label);
+
+    if (p.job[103:96] != 2 || p.job[95:80] != 100)
+      sb.error($sformatf("%s: job with pad %0d and length %0d, expected 2 and 100", label, p.job[103:96],
+                         p.job[95:80]));
+    if (!p.cpl[6] || p.cpl[24] || p.cpl[23:8] != WORKED_DATA_SUM || p.cpl[63:25] != 0)
+      sb.error($sformatf("%s: completion %0h from the crypto model, expected icv_ok and data_sum %04h", label,
+                         p.cpl, WORKED_DATA_SUM));
+    if (p.out_desc[1:0] != STATUS_FORWARD || p.out_desc[22:15] != 56 || p.out_desc[62:47] != 120)
+      sb.error($sformatf("%s: egress descriptor %0h, expected a forward with hdr_len 56 and pay_len 120", label,
+                         p.out_desc));
+    if (p.out_header.size() < 48 || get16(p.out_header, 44) != 'h88)
+      sb.error($sformatf("%s: UDP length %04h, expected 0088", label, get16(p.out_header, 44)));
+    expect_checksum(p, WORKED_CHECKSUM, label);
+  endtask
+
+  task automatic checksum_outbound();
+    esp_packet stream[$];
+    esp_packet p;
+    int lengths[3];
+    int expected;
+    int forwards;
+    string label;
+    install(242, new_sa(1, 0, 1, rng.below(3), rng.below(3), rng.below(3)), 0, 0, 0, 6);
+    install(243, new_sa(1, 1, 1, rng.below(3), rng.below(3), rng.below(3)), 64'h1_FFFF_FFF8, 0, 0, 6);
+    install(244, new_sa(1, 0, 1, 1, 2, 2), 64'h1000, 0, 0, 6);
+    install(245, sa_entry(1, 0, 1, 0, 1, 2, 1, 1, 32'hFFFF_FFFF, 16'h0245, 0, 0), 64'hFFFF_FFF0, 0, 0, 6);
+    install(246, new_sa(1, 0, 1, rng.below(3), rng.below(3), rng.below(3)), 0, 0, 0, 4);
+    install(247, new_sa(1, 0, 0, rng.below(3), rng.below(3), rng.below(3)), 64'hFFFF, 0, 0, 6);
+    drain();
+
+    // Random templates and lengths. The extended numbers of SA 243 wrap
+    // their low half in the stream.
+    label = "IPv6 templates with UDP";
+    for (int i = 0; i < 32; i++) begin
+      p = outbound(i % 2 == 0 ? 242 : 243, rng.chance(20) ? rng.range(1, 8) : rng.range(20, 3000));
+      stream.push_back(p);
+      send(p);
+    end
+    drain();
+    forwards = 0;
+    foreach (stream[i]) begin
+      expect_outcome(stream[i], STATUS_FORWARD, 0, label);
+      if (stream[i].forwarded())
+        forwards++;
+    end
+    sb.info($sformatf("%s: %0d packets forwarded with their checksums checked", label, forwards));
+
+    // Checksums that compute to 0 leave as FFFF
+    label = "UDP checksum that computes to 0";
+    lengths = '{1, 64, 999};
+    foreach (lengths[i]) begin
+      expected = planned_outbound(p, 244, lengths[i], 32'h1001 + i, PLAN_ZERO);
+      send_alone(p, STATUS_FORWARD, 0, label);
+      expect_number(p, 32'h1001 + i, label);
+      expect_checksum(p, expected, label);
+    end
+
+    // The longest packet of SA 244 leaves with an outer length of 65,524
+    label = "longest IPv6 packet with UDP";
+    p = outbound(244, 65438);
+    send_alone(p, STATUS_FORWARD, 0, label);
+    if (p.forwarded() && get16(p.out_header, 44) != 65484)
+      sb.error($sformatf("%s: %s left with UDP length %0d, expected 65484", label, p.name(), get16(p.out_header, 44)));
+
+    // All-ones addresses, SPI and data, then data that brings the sum to
+    // exactly 0x10000
+    label = "UDP checksum with end-around carries";
+    expected = planned_outbound(p, 245, 100, 32'hFFFF_FFF1, PLAN_ONES);
+    send_alone(p, STATUS_FORWARD, 0, label);
+    expect_number(p, 32'hFFFF_FFF1, label);
+    expect_checksum(p, expected, label);
+    if (p.cpl_seen && p.cpl[23:8] != 16'hFFFF)
+      sb.error($sformatf("%s: data of all ones returned data_sum %04h", label, p.cpl[23:8]));
+    lengths = '{64, 1500, 7};
+    foreach (lengths[i]) begin
+      expected = planned_outbound(p, 245, lengths[i], 32'hFFFF_FFF2 + i, PLAN_CARRY);
+      send_alone(p, STATUS_FORWARD, 0, label);
+      expect_number(p, 32'hFFFF_FFF2 + i, label);
+      expect_checksum(p, expected, label);
+    end
+
+    // IPv4 keeps a checksum of 0 whatever the template holds, and an IPv6
+    // template without UDP keeps its ESP header where the checksum would be
+    label = "UDP checksum under IPv4";
+    for (int i = 0; i < 4; i++) begin
+      p = outbound(246, rng.range(20, 1500));
+      put16(p.bytes, 26, i == 0 ? 'hFFFF : 1 + int'(rng.below('hFFFF)));
+      send_alone(p, STATUS_FORWARD, 0, label);
+      expect_checksum(p, 0, label);
+    end
+    label = "IPv6 template without UDP";
+    for (int i = 0; i < 3; i++) begin
+      p = outbound(247, 64);
+      send_alone(p, STATUS_FORWARD, 0, label);
+      expect_number(p, 32'h1_0000 + i, label);
+    end
+  endtask
+
+  task automatic checksum_inbound();
+    esp_packet p;
+    int values[$];
+    string label;
+    install(248, new_sa(0, 0, 1, 1, 1, 1), 0, 0, 0, 6);
+    install(249, new_sa(0, 0, 1, 1, 1, 1), 0, 0, 0, 4);
+    install(250, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 6);
+    drain();
+
+    // A checksum of 0 is refused ahead of the length checks, and a dummy
+    // refused for it commits nothing
+    label = "UDP checksum 0 under IPv6";
+    p = inbound_number(248, 1);
+    put16(p.bytes, 46, 0);
+    intend(p, R_BAD_HEADER);
+    send_alone(p, STATUS_DROP, R_BAD_HEADER, label);
+    p = inbound_number(248, 2);
+    put16(p.bytes, 46, 0);
+    put16(p.bytes, 4, p.pkt_len - 32);
+    intend(p, R_BAD_HEADER);
+    send_alone(p, STATUS_DROP, R_BAD_HEADER, label);
+    p = dummy(248, 3);
+    put16(p.bytes, 46, 0);
+    intend(p, R_BAD_HEADER);
+    send_alone(p, STATUS_DROP, R_BAD_HEADER, label);
+
+    label = "UDP checksum other than 0 under IPv6";
+    values = '{'hFFFF, 1, 'h8000, 'h0100, 1 + int'(rng.below('hFFFF))};
+    foreach (values[i]) begin
+      p = inbound_number(248, 3 + i);
+      put16(p.bytes, 46, values[i]);
+      send_alone(p, STATUS_FORWARD, 0, label);
+    end
+    for (int n = 1; n <= 2; n++)
+      send_alone(inbound_number(248, n), STATUS_FORWARD, 0, label);
+
+    label = "UDP checksum under IPv4";
+    values = '{0, 0, 'hFFFF, 1 + int'(rng.below('hFFFF))};
+    foreach (values[i]) begin
+      p = inbound_number(249, 1 + i);
+      put16(p.bytes, 26, values[i]);
+      send_alone(p, STATUS_FORWARD, 0, label);
+    end
+
+    // Bytes 46 and 47 are the low half of the number here
+    label = "IPv6 without UDP, number with a low half-word of 0";
+    send_alone(inbound_number(250, 32'h1_0000), STATUS_FORWARD, 0, label);
+    send_alone(inbound_number(250, 32'h2_0000), STATUS_FORWARD, 0, label);
+  endtask
+
+  task automatic run_checksum();
+    checksum_worked_case();
+    sb.ingress_gap_percent = 10;
+    sb.egress_stall_percent = 10;
+    sb.completion_order = 1;
+    checksum_outbound();
+    checksum_inbound();
+    close_run('{241, 243, 244, 245, 248});
+  endtask
+
+  // ===================================================================
   // Main
   // ===================================================================
 
@@ -3071,7 +3427,14 @@
       "config":    run_config();
       "errors":    run_errors();
       "order":     run_order();
-      "rewrite":   run_rewrite();
+      "rewrite": begin
+        run_checksum();
+        run_rewrite();
+      end
+      "checksum": begin
+        run_checksum();
+        verdict();
+      end
       "templates": run_templates();
       "cache":     run_cache();
       "reset_mid": run_reset_mid();
diff --git a/tb/esp_crypto_model.sv b/tb/esp_crypto_model.sv
--- a/tb/esp_crypto_model.sv
+++ b/tb/esp_crypto_model.sv
@@ -31,6 +31,7 @@
   localparam int ORDER_REVERSE = 2;
 
   esp_random     rng;
+  esp_random     data_rng;
   esp_completion pending[2][$];
   bit            presenting[2];
   longint        serial;
@@ -39,6 +40,7 @@
 
   initial begin
     rng = null;
+    data_rng = null;
     serial = 0;
     presenting[0] = 0;
     presenting[1] = 0;
@@ -54,12 +56,45 @@
     cpl1_data = '0;
   end
 
+  // IV, ciphertext of the inner packet with its padding and trailer, and
+  // ICV, in the lengths that the job asks for
+  function automatic void write_data(esp_packet p);
+    int count;
+    count = iv_bytes(p.job[115:114]) + int'(p.job[95:80]) + int'(p.job[103:96]) + 2 + icv_bytes(p.job[113:112]);
+    if (p.crypto_bytes.size() != 0) begin
+      if (p.crypto_bytes.size() != count)
+        sb.error($sformatf("bench planned %0d data bytes for %s, whose job asks for %0d", p.crypto_bytes.size(),
+                           p.name(), count));
+      return;
+    end
+    for (int i = 0; i < count; i++)
+      p.crypto_bytes.push_back(data_rng.octet());
+  endfunction
+
+  // Ones' complement sum of 16-bit words, first byte high, folded at the end
+  function automatic logic [15:0] data_sum(bytes_t b);
+    longint unsigned total;
+    total = 0;
+    for (int i = 0; i < b.size(); i += 2)
+      total += (longint'(b[i]) << 8) | (i + 1 < b.size() ? longint'(b[i + 1]) : 64'd0);
+    while (total > 64'hFFFF)
+      total = (total & 64'hFFFF) + (total >> 16);
+    return total[15:0];
+  endfunction
+
   function automatic void schedule(int lane, esp_packet p);
     esp_completion c;
     int latency;
     c = new();
     c.packet = p;
     c.data = sb.completion_for(p, rng);
+
+    // Outbound, the sum of the written bytes takes the place of the
+    // trailer fields
+    if (p.kind == KIND_OUTBOUND) begin
+      write_data(p);
+      c.data[23:8] = data_sum(p.crypto_bytes);
+    end
     latency = p.latency >= 0 ? p.latency : rng.range(sb.latency_min, sb.latency_max);
     c.due = sb.cycle + latency;
     c.order = serial;
@@ -117,6 +152,8 @@
   always @(posedge clk or negedge rst_n) begin
     if (rng == null)
       rng = new(seed ^ 64'h4352_5950_544F_0000);
+    if (data_rng == null)
+      data_rng = new(seed ^ 64'h4441_5441_0000_0000);
     if (!rst_n) begin
       job0_ready <= 0;
       job1_ready <= 0;
diff --git a/tb/esp_ref_pkg.sv b/tb/esp_ref_pkg.sv
--- a/tb/esp_ref_pkg.sv
+++ b/tb/esp_ref_pkg.sv
@@ -195,6 +195,39 @@
     return ipv4_checksum(b, at) == get16(b, at + 10);
   endfunction
 
+  // Internet Protocol, Version 6 (IPv6) Specification, Section 8.1, over
+  // a rewritten outer header (IPv6, UDP and ESP headers) and the bytes
+  // that follow it. The carry is added back after every word.
+  function automatic int udp6_checksum(input bytes_t header, input bytes_t data);
+    bytes_t covered;
+    int length;
+    int sum;
+    length = get16(header, 44);
+    for (int i = 8; i < 40; i++)
+      covered.push_back(header[i]);
+    covered.push_back(0);
+    covered.push_back(0);
+    covered.push_back(length[15:8]);
+    covered.push_back(length[7:0]);
+    covered.push_back(0);
+    covered.push_back(0);
+    covered.push_back(0);
+    covered.push_back(17);
+    for (int i = 40; i < 56; i++)
+      covered.push_back(i == 46 || i == 47 ? 8'h00 : header[i]);
+    foreach (data[i])
+      covered.push_back(data[i]);
+    if (covered.size() % 2 != 0)
+      covered.push_back(0);
+    sum = 0;
+    for (int i = 0; i < covered.size(); i += 2) begin
+      sum += get16(covered, i);
+      sum = (sum & 'hFFFF) + (sum >> 16);
+    end
+    sum = ~sum & 'hFFFF;
+    return sum == 0 ? 'hFFFF : sum;
+  endfunction
+
   // ===================================================================
   // Random numbers
   // ===================================================================
@@ -269,6 +302,11 @@
     int          latency;
     bit          held;
 
+    // Bytes that the crypto model writes after the ESP header (IV,
+    // ciphertext and ICV). A list that the bench sets beforehand is
+    // written as it is.
+    bytes_t      crypto_bytes;
+
     // Control operands
     logic [127:0] ctl_entry;
     logic [63:0]  ctl_esn;
@@ -301,6 +339,9 @@
     int           reason;
     longint       egress_cycle;
     logic [127:0] rsp[$];
+    logic [63:0]  out_desc;
+    bytes_t       out_header;
+    bytes_t       expected_header;
     int           rsp_hdr_len;
     longint       stale_before_accept;
     longint       stale_before_response;
@@ -350,6 +391,7 @@
       reason = -1;
       egress_cycle = -1;
       rsp_hdr_len = 0;
+      out_desc = '0;
       stale_before_accept = 0;
       stale_before_response = 0;
     endfunction
@@ -575,15 +617,29 @@
 
   class esp_builder;
     esp_random rng;
+    esp_random checksum_rng;
     int        next_slot;
     int        next_id;
 
     function new(longint seed);
       rng = new(seed);
+      checksum_rng = new(seed ^ 64'h5544_5043_4B53_0000);
       next_slot = 1;
       next_id = 0;
     endfunction
 
+    // UDP checksum of an inbound packet. The packet buffer passes an IPv6
+    // datagram only after it has verified a checksum other than 0, and
+    // under IPv4 a checksum of 0 is common. Drawn from a generator of its
+    // own, so that the other draws of a run stay as they were.
+    function int inbound_udp_checksum(int version);
+      int value;
+      value = int'(checksum_rng.below(65536));
+      if (version == 4 && checksum_rng.chance(50))
+        return 0;
+      return value == 0 ? 'hFFFF : value;
+    endfunction
+
     function esp_packet fresh(int kind, int sa);
       esp_packet p;
       p = new();
@@ -679,6 +735,7 @@
         put16(p.bytes, ip + 4, pkt_len - ip);
         p.bytes.push_back(0);
         p.bytes.push_back(0);
+        put16(p.bytes, ip + 6, inbound_udp_checksum(version));
       end
       for (int i = 0; i < 8; i++)
         p.bytes.push_back(0);
@@ -1043,6 +1100,8 @@
         return R_BAD_HEADER;
       if (udp && get16(p.bytes, ip + 2) != UDP_PORT)
         return R_BAD_HEADER;
+      if (udp && version == 6 && get16(p.bytes, ip + 6) == 0)
+        return R_BAD_HEADER;
       if (get32(p.bytes, esp_at) == 0)
         return R_BAD_HEADER;
       if (version == 4 && get16(p.bytes, 2) != p.pkt_len)
@@ -1320,6 +1379,7 @@
       p.done = 1;
       p.status = status;
       p.reason = reason;
+      p.out_desc = d;
       p.egress_cycle = cycle;
       outcome_count[status * 16 + reason] = outcome_count.exists(status * 16 + reason)
                                             ? outcome_count[status * 16 + reason] + 1 : 1;
@@ -1569,11 +1629,25 @@
         x.push_back(0);
       put32(x, ip + udp, e[63:32]);
       put32(x, ip + udp + 4, p.job_seq[31:0]);
+
+      // UDP checksum under IPv6, from the bytes that the crypto model wrote
+      if (udp != 0 && ip == 40) begin
+        if (p.crypto_bytes.size() != pay_len)
+          error($sformatf("forward of %s: the crypto model wrote %0d bytes, pay_len %0d expected", p.name(),
+                          p.crypto_bytes.size(), pay_len));
+        put16(x, ip + 6, udp6_checksum(x, p.crypto_bytes));
+      end
+      p.out_header = b;
+      p.expected_header = x;
+
       if (d[5:2] != 0 || int'(d[22:15]) != hdr_len || d[46:39] != 0 || int'(d[62:47]) != pay_len)
         error($sformatf("forward of %s: reason %0d hdr_len %0d pay_off %0d pay_len %0d, expected 0 %0d 0 %0d",
                         p.name(), d[5:2], d[22:15], d[46:39], d[62:47], hdr_len, pay_len));
+      if (udp != 0 && b.size() >= ip + 8 && get16(b, ip + 6) != get16(x, ip + 6))
+        error($sformatf("forward of %s: UDP checksum %04h under IPv%0d, expected %04h", p.name(), get16(b, ip + 6),
+                        ip == 20 ? 4 : 6, get16(x, ip + 6)));
       for (int i = 0; i < hdr_len && i < b.size(); i++)
-        if (b[i] !== x[i]) begin
+        if (b[i] !== x[i] && !(udp != 0 && (i == ip + 6 || i == ip + 7))) begin
           error($sformatf("forward of %s: header byte %0d is %02h, expected %02h", p.name(), i, b[i], x[i]));
           break;
         end
