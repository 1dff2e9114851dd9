# ---------------------------------------------------------------------
# tb.patch    Release 1.4 bench change: dummy padding and lifetime
# ---------------------------------------------------------------------

diff --git a/tb/esp_cluster_tb.sv b/tb/esp_cluster_tb.sv
--- a/tb/esp_cluster_tb.sv
+++ b/tb/esp_cluster_tb.sv
@@ -2036,7 +2036,7 @@
 
   // In-band read of the SA, replay and lifetime words. The caller waits
   // for its packets first. The pause covers the lifetime updates of 16
-  // forwards from one engine, which the unit takes 8 cycles apart.
+  // counted packets from one engine, which the unit takes 8 cycles apart.
   task automatic read_sa(int sa, output logic [127:0] entry, output logic [63:0] top, output logic [63:0] window,
                          output logic [63:0] life, input int settle = 150);
     esp_packet one[$];
@@ -2070,19 +2070,36 @@
                          expected_top, expected_window));
   endfunction
 
-  // Counts against the forwards of the SA's current life alone
+  // Counts against the forwards and committed dummies of the SA's current
+  // life alone
   function automatic void expect_counts(string label, int sa, logic [63:0] life);
     esp_sa_state st;
     longint bytes;
     longint packets;
     st = sb.current[sa];
-    bytes = st.forwarded_bytes(sb.cycle + 1, 1);
-    packets = st.forwarded_packets(sb.cycle + 1, 1);
+    bytes = st.counted_bytes(sb.cycle + 1, 1);
+    packets = st.counted_packets(sb.cycle + 1, 1);
     if (longint'(life[39:0]) != bytes || longint'(life[61:40]) != packets)
-      sb.error($sformatf("%s: sa %0d counts %0d bytes and %0d packets, expected %0d and %0d from its forwards",
+      sb.error($sformatf("%s: sa %0d counts %0d bytes and %0d packets, expected %0d and %0d from its forwards and dummies",
                          label, sa, life[39:0], life[61:40], bytes, packets));
   endfunction
 
+  // Each packet of the list adds its pkt_len and 1 to the earlier counts
+  function automatic void expect_added(string label, int sa, logic [63:0] earlier, logic [63:0] later,
+                                       esp_packet added[$]);
+    longint bytes;
+    longint packets;
+    bytes = longint'(earlier[39:0]);
+    packets = longint'(earlier[61:40]);
+    foreach (added[i]) begin
+      bytes += added[i].pkt_len;
+      packets++;
+    end
+    if (longint'(later[39:0]) != bytes || longint'(later[61:40]) != packets)
+      sb.error($sformatf("%s: sa %0d counts %0d bytes and %0d packets, expected %0d and %0d with %0d more counted",
+                         label, sa, later[39:0], later[61:40], bytes, packets, added.size()));
+  endfunction
+
   function automatic void expect_same_life(string label, int sa, logic [63:0] earlier, logic [63:0] later);
     if (earlier != later)
       sb.error($sformatf("%s: lifetime word of sa %0d went from %0h to %0h", label, sa, earlier, later));
@@ -2092,6 +2109,7 @@
   // stream of dummies and forwards on one SA
   task automatic dummy_plain();
     esp_packet batch[$];
+    esp_packet added[$];
     esp_packet p;
     logic [127:0] entry;
     logic [63:0] top;
@@ -2104,10 +2122,11 @@
     send_alone(inbound_number(80, 2), STATUS_FORWARD, 0, label);
     read_sa(80, entry, top, window, life_before);
     expect_counts(label, 80, life_before);
-    send_alone(dummy(80, 3), STATUS_DROP, R_DUMMY, label);
+    added.push_back(dummy(80, 3));
+    send_alone(added[0], STATUS_DROP, R_DUMMY, label);
     read_sa(80, entry, top, window, life);
     expect_window(label, 80, top, window, 3, 64'h7);
-    expect_same_life(label, 80, life_before, life);
+    expect_added(label, 80, life_before, life, added);
     send_alone(inbound_number(80, 3), STATUS_DROP, R_REPLAY, label);
     send_alone(dummy(80, 3), STATUS_DROP, R_REPLAY, label);
 
@@ -2217,12 +2236,14 @@
     wait_for(batch, 0);
     foreach (batch[i])
       expect_outcome(batch[i], STATUS_FORWARD, 0, label);
+    read_sa(84, entry, top, window, life_before);
+    expect_counts(label, 84, life_before);
     release_and_wait(late);
     expect_outcome(late, STATUS_DROP, R_REPLAY_COMMIT, label);
     read_sa(84, entry, top, window, life);
     // The one number missing at top 1000 (940) has left the window
     expect_window(label, 84, top, window, 1010, 64'hFFFF_FFFF_FFFF_FFFF);
-    expect_counts(label, 84, life);
+    expect_same_life(label, 84, life_before, life);
   endtask
 
   // A dummy and a data packet with one number, both past their check, and
@@ -2326,11 +2347,12 @@
     expect_counts(label, 86, life);
   endtask
 
-  // Completion faults on dummies commit nothing
+  // A bad ICV or a crypto error on a dummy wins over its padding, and
+  // commits and counts nothing
   task automatic dummy_faults();
     esp_packet batch[$];
+    esp_packet added[$];
     esp_packet p;
-    int codes[$];
     int plain;
     logic [127:0] entry;
     logic [63:0] top;
@@ -2341,62 +2363,50 @@
     label = "dummy with a completion fault";
     plain = plain_for(87, 2);
     read_sa(87, entry, top, window, life_before);
-    for (int n = 1; n <= 7; n++) begin
+    for (int n = 1; n <= 6; n++) begin
       p = dummy(87, n, plain);
       case (n)
-        1: begin
-          p.pad_valid = 0;
-          codes.push_back(R_BAD_PADDING);
-        end
-        2: begin
-          p.pad_len = plain - 1;
-          codes.push_back(R_BAD_PADDING);
-        end
+        1: p.icv_ok = 0;
+        2: p.crypto_error = 1;
         3: begin
           p.icv_ok = 0;
-          codes.push_back(R_ICV_FAIL);
+          p.pad_valid = 0;
         end
         4: begin
           p.crypto_error = 1;
-          codes.push_back(R_ICV_FAIL);
+          p.pad_len = plain - 1;
         end
         5: begin
           p.icv_ok = 0;
-          p.pad_valid = 0;
-          codes.push_back(R_ICV_FAIL);
-        end
-        6: begin
           p.crypto_error = 1;
-          p.pad_len = plain - 1;
-          codes.push_back(R_ICV_FAIL);
-        end
-        default: begin
-          p.pad_len = plain - 2;
-          codes.push_back(R_DUMMY);
+          p.pad_len = 255;
         end
+        default: p.pad_len = plain - 2;
       endcase
       batch.push_back(p);
       send(p);
     end
     wait_for(batch, 0);
     foreach (batch[i])
-      expect_outcome(batch[i], STATUS_DROP, codes[i], label);
+      expect_outcome(batch[i], STATUS_DROP, i == 5 ? R_DUMMY : R_ICV_FAIL, label);
+    added.push_back(batch[5]);
     read_sa(87, entry, top, window, life);
-    expect_window(label, 87, top, window, 7, 64'h1);
-    expect_same_life(label, 87, life_before, life);
+    expect_window(label, 87, top, window, 6, 64'h1);
+    expect_added(label, 87, life_before, life, added);
 
     // Only the last one took its number
     label = "numbers of the faulty dummies";
-    for (int n = 1; n <= 6; n++)
+    for (int n = 1; n <= 5; n++)
       send_alone(inbound_number(87, n), STATUS_FORWARD, 0, label);
     read_sa(87, entry, top, window, life);
-    expect_window(label, 87, top, window, 7, 64'h7F);
+    expect_window(label, 87, top, window, 6, 64'h3F);
     expect_counts(label, 87, life);
   endtask
 
   // UDP encapsulation, an IPv6 outer header, and both with extended
   // numbers across a step of the high half
   task automatic dummy_encapsulation();
+    esp_packet added[$];
     logic [127:0] entry;
     logic [63:0] top;
     logic [63:0] window;
@@ -2408,10 +2418,12 @@
     labels = '{"dummy with UDP encapsulation, IPv4", "dummy on an IPv6 outer header"};
     foreach (sas[i]) begin
       read_sa(sas[i], entry, top, window, life_before);
-      send_alone(dummy(sas[i], 5), STATUS_DROP, R_DUMMY, labels[i]);
+      added.delete();
+      added.push_back(dummy(sas[i], 5));
+      send_alone(added[0], STATUS_DROP, R_DUMMY, labels[i]);
       read_sa(sas[i], entry, top, window, life);
       expect_window(labels[i], sas[i], top, window, 5, 64'h1);
-      expect_same_life(labels[i], sas[i], life_before, life);
+      expect_added(labels[i], sas[i], life_before, life, added);
       send_alone(inbound_number(sas[i], 5), STATUS_DROP, R_REPLAY, labels[i]);
       send_alone(inbound_number(sas[i], 4), STATUS_FORWARD, 0, labels[i]);
     end
@@ -2419,10 +2431,12 @@
     // Low half 5 at top 1_FFFF_FFF0 is taken as 2_0000_0005
     labels[0] = "dummy with UDP on IPv6, extended numbers";
     read_sa(82, entry, top, window, life_before);
-    send_alone(dummy(82, 32'h5), STATUS_DROP, R_DUMMY, labels[0]);
+    added.delete();
+    added.push_back(dummy(82, 32'h5));
+    send_alone(added[0], STATUS_DROP, R_DUMMY, labels[0]);
     read_sa(82, entry, top, window, life);
     expect_window(labels[0], 82, top, window, 64'h2_0000_0005, 64'h1 | (64'h1 << 21));
-    expect_same_life(labels[0], 82, life_before, life);
+    expect_added(labels[0], 82, life_before, life, added);
     send_alone(inbound_number(82, 32'hFFFF_FFF8), STATUS_FORWARD, 0, labels[0]);
     send_alone(dummy(82, 32'h5), STATUS_DROP, R_REPLAY, labels[0]);
     send_alone(inbound_number(82, 32'hFFFF_FFF0), STATUS_DROP, R_REPLAY, labels[0]);
@@ -2498,6 +2512,7 @@
     expect_window(label, 92, top, window, 5, 64'h11);
     expect_counts(label, 92, life);
     send_alone(inbound_number(92, 5), STATUS_DROP, R_SA_INVALID, label);
+    send_alone(dummy(92, 6), STATUS_DROP, R_SA_INVALID, label);
 
     // The install waits for the dummy's thread, and then writes its own window
     label = "dummy in flight at an install";
@@ -2528,6 +2543,397 @@
     send_alone(inbound_number(93, 6), STATUS_DROP, R_REPLAY, label);
   endtask
 
+  // A dummy with bad padding of either kind commits like a good one. Only
+  // packets that are not dummies are judged on their padding.
+  task automatic dummy_padding();
+    int values[$];
+    esp_packet batch[$];
+    esp_packet added[$];
+    esp_packet late;
+    esp_packet p;
+    int plain;
+    logic [127:0] entry;
+    logic [63:0] top;
+    logic [63:0] window;
+    logic [63:0] life;
+    logic [63:0] life_before;
+    string label;
+    label = "dummy with bad padding";
+    plain = plain_for(95, 2);
+    read_sa(95, entry, top, window, life_before);
+    for (int n = 1; n <= 5; n++) begin
+      p = dummy(95, n, plain);
+      case (n)
+        1: p.pad_valid = 0;
+        2: p.pad_len = plain - 1;
+        3: p.pad_len = 255;
+        4: begin
+          p.pad_valid = 0;
+          p.pad_len = plain - 1;
+        end
+        default: p.pad_len = plain - 2;
+      endcase
+      batch.push_back(p);
+      send(p);
+    end
+    wait_for(batch, 0);
+    foreach (batch[i])
+      expect_outcome(batch[i], STATUS_DROP, R_DUMMY, label);
+    read_sa(95, entry, top, window, life);
+    expect_window(label, 95, top, window, 5, 64'h1F);
+    expect_added(label, 95, life_before, life, batch);
+    for (int n = 1; n <= 4; n++)
+      send_alone(inbound_number(95, n), STATUS_DROP, R_REPLAY, label);
+    p = dummy(95, 2, plain);
+    p.pad_valid = 0;
+    send_alone(p, STATUS_DROP, R_REPLAY, label);
+
+    // Next header values one bit from 59, and 4 and 41, keep the padding
+    // check and commit nothing
+    label = "bad padding on a packet that is not a dummy";
+    values = '{4, 41, 58, 187, 27, 63};
+    batch.delete();
+    read_sa(95, entry, top, window, life_before);
+    foreach (values[i]) begin
+      p = inbound_number(95, 10 + i, plain);
+      p.next_header = values[i];
+      if (i % 2 == 0)
+        p.pad_valid = 0;
+      else
+        p.pad_len = plain - 1;
+      batch.push_back(p);
+      send(p);
+    end
+    wait_for(batch, 0);
+    foreach (batch[i])
+      expect_outcome(batch[i], STATUS_DROP, R_BAD_PADDING, $sformatf("%s (%0d)", label, values[i]));
+    read_sa(95, entry, top, window, life);
+    expect_window(label, 95, top, window, 5, 64'h1F);
+    expect_same_life(label, 95, life_before, life);
+
+    // A forward takes the number first, so the dummy's commit fails
+    label = "dummy with bad padding whose commit fails";
+    late = dummy(95, 20, plain);
+    late.pad_valid = 0;
+    hold_until_job(late);
+    send_alone(inbound_number(95, 20), STATUS_FORWARD, 0, label);
+    read_sa(95, entry, top, window, life_before);
+    release_and_wait(late);
+    expect_outcome(late, STATUS_DROP, R_REPLAY_COMMIT, label);
+    read_sa(95, entry, top, window, life);
+    expect_window(label, 95, top, window, 20, 64'h1 | (64'h1F << 15));
+    expect_same_life(label, 95, life_before, life);
+    for (int n = 10; n < 10 + values.size(); n++)
+      send_alone(inbound_number(95, n), STATUS_FORWARD, 0, label);
+
+    // Plaintext of 40,000 bytes sets bit 15 of the padding sum
+    label = "long plaintext";
+    plain = plain_for(95, 5000);
+    send_alone(inbound_number(95, 30, plain), STATUS_FORWARD, 0, label);
+    p = dummy(95, 31, plain);
+    p.pad_valid = 0;
+    send_alone(p, STATUS_DROP, R_DUMMY, label);
+    p = inbound_number(95, 32, plain);
+    p.pad_len = 255;
+    send_alone(p, STATUS_FORWARD, 0, label);
+    read_sa(95, entry, top, window, life);
+    expect_counts(label, 95, life);
+  endtask
+
+  // Dummies take the byte count of SA 96 exactly to its soft limit and past
+  // it. A forward of SA 100, which has no limits, runs before each dummy on
+  // the same engine, so that each dummy's update must carry the limits of
+  // its own SA.
+  task automatic dummy_soft_limit();
+    esp_packet added[$];
+    esp_packet p;
+    int waited;
+    logic [127:0] entry;
+    logic [63:0] top;
+    logic [63:0] window;
+    logic [63:0] life;
+    logic [63:0] life_before;
+    string label;
+    label = "dummies reach the soft limit";
+    read_sa(96, entry, top, window, life_before);
+    for (int n = 1; n <= 3; n++) begin
+      send_alone(inbound_number(100, n, 16), STATUS_FORWARD, 0, label);
+      p = dummy(96, n, 16);
+      send_alone(p, STATUS_DROP, R_DUMMY, label);
+      added.push_back(p);
+    end
+    waited = 0;
+    while (sb.current[96].soft_notices == 0 && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (sb.current[96].soft_notices != 1)
+      sb.error($sformatf("%s: %0d soft notices for sa 96, expected 1", label, sb.current[96].soft_notices));
+    read_sa(96, entry, top, window, life);
+    expect_added(label, 96, life_before, life, added);
+    if (!life[62] || life[63] || entry[1])
+      sb.error($sformatf("%s: sa 96 lifetime word %0h and entry %0h, expected the soft flag alone", label, life,
+                         entry));
+    send_alone(inbound_number(96, 4, 16), STATUS_FORWARD, 0, label);
+  endtask
+
+  // A dummy takes the byte count of SA 97 to its hard limit while a forward
+  // and a dummy with bad padding of the SA are past their lookup. Those two
+  // complete with the parameters that they hold, and packets that look the
+  // SA up after the expiry are dropped.
+  task automatic dummy_hard_reach();
+    esp_packet held[$];
+    esp_packet added[$];
+    esp_packet p;
+    int waited;
+    logic [127:0] entry;
+    logic [63:0] top;
+    logic [63:0] window;
+    logic [63:0] life;
+    logic [63:0] life_before;
+    string label;
+    label = "dummy reaches the hard limit";
+    read_sa(97, entry, top, window, life_before);
+    held.push_back(inbound_number(97, 1, 16));
+    held.push_back(dummy(97, 2, 16));
+    held[1].pad_valid = 0;
+    foreach (held[i]) begin
+      held[i].held = 1;
+      send(held[i]);
+    end
+    wait_for(held, 1);
+    send_alone(inbound_number(101, 1, 16), STATUS_FORWARD, 0, label);
+    p = dummy(97, 3, 16);
+    send_alone(p, STATUS_DROP, R_DUMMY, label);
+    waited = 0;
+    while (sb.current[97].hard_notices == 0 && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (sb.current[97].hard_notices != 1)
+      sb.error($sformatf("%s: %0d hard notices for sa 97, expected 1", label, sb.current[97].hard_notices));
+    cycles(EXPIRY_SETTLE + 50);
+    send_alone(inbound_number(97, 4, 16), STATUS_DROP, R_SA_EXPIRED, label);
+    send_alone(dummy(97, 5, 16), STATUS_DROP, R_SA_EXPIRED, label);
+    release_all(held);
+    wait_for(held, 0);
+    expect_outcome(held[0], STATUS_FORWARD, 0, label);
+    expect_outcome(held[1], STATUS_DROP, R_DUMMY, label);
+    read_sa(97, entry, top, window, life);
+    if (!entry[1] || !life[63])
+      sb.error($sformatf("%s: sa 97 entry %0h and lifetime word %0h, expected both expired", label, entry, life));
+    expect_window(label, 97, top, window, 3, 64'h7);
+    added.push_back(p);
+    added.push_back(held[0]);
+    added.push_back(held[1]);
+    expect_added(label, 97, life_before, life, added);
+  endtask
+
+  // Sixteen dummies complete at once on engine 2, and sixteen forwards on
+  // each other engine, so that the lifetime unit is busy and each dummy's
+  // update can still be waiting when the next dummy is ready to post. A
+  // thread frees only after its update is acknowledged, and a second wave
+  // of sixteen dummies takes the threads as they free.
+  task automatic dummy_threads();
+    int others[3];
+    esp_packet first[$];
+    esp_packet second[$];
+    esp_packet forwards[$];
+    esp_packet dummies[$];
+    esp_packet p;
+    engine_counts_t spread;
+    logic [127:0] entry;
+    logic [63:0] top;
+    logic [63:0] window;
+    logic [63:0] life;
+    logic [63:0] life_before;
+    string label;
+    label = "sixteen dummies at once on one engine";
+    others = '{88, 89, 99};
+    read_sa(98, entry, top, window, life_before);
+    for (int n = 1; n <= 16; n++) begin
+      p = dummy(98, n);
+      if (n % 4 == 0)
+        p.pad_valid = 0;
+      p.held = 1;
+      first.push_back(p);
+      send(p);
+    end
+    foreach (others[k])
+      for (int i = 0; i < 16; i++) begin
+        p = inbound(others[k]);
+        p.held = 1;
+        forwards.push_back(p);
+        send(p);
+      end
+    wait_for(first, 1);
+    wait_for(forwards, 1);
+    foreach (first[i])
+      if (first[i].job_engine != 2)
+        sb.error($sformatf("%s: bench placed %s in engine %0d", label, first[i].name(), first[i].job_engine));
+    for (int n = 17; n <= 32; n++) begin
+      p = dummy(98, n);
+      second.push_back(p);
+      send(p);
+    end
+    cycles(20);
+    release_all(first);
+    release_all(forwards);
+    wait_for(first, 0);
+    wait_for(second, 0);
+    wait_for(forwards, 0);
+    foreach (first[i])
+      dummies.push_back(first[i]);
+    foreach (second[i])
+      dummies.push_back(second[i]);
+    foreach (dummies[i])
+      expect_outcome(dummies[i], STATUS_DROP, R_DUMMY, label);
+    foreach (forwards[i])
+      expect_outcome(forwards[i], STATUS_FORWARD, 0, label);
+
+    // Updates of all four engines can still queue for the lifetime unit
+    read_sa(98, entry, top, window, life, UPDATE_SETTLE);
+    expect_window(label, 98, top, window, 32, 64'hFFFF_FFFF);
+    expect_added(label, 98, life_before, life, dummies);
+    spread = engine_jobs_of(second, 98);
+    sb.info($sformatf("%s: second wave on engines %s", label, spread_text(spread)));
+    if (spread[2] == 0)
+      sb.error($sformatf("%s: no dummy of the second wave took a thread of engine 2", label));
+  endtask
+
+  // A dummy in flight at a remove takes the byte count of SA 102 to its
+  // hard limit, and a forward does the same on SA 103. The expiry marks
+  // the removed entry, which stays invalid.
+  task automatic dummy_remove_hard();
+    esp_packet added[$];
+    esp_packet one[$];
+    esp_packet d;
+    int waited;
+    logic [127:0] entry;
+    logic [63:0] top;
+    logic [63:0] window;
+    logic [63:0] life;
+    logic [63:0] life_before;
+    string label;
+    for (int sa = 102; sa <= 103; sa++) begin
+      label = $sformatf("%s in flight at a remove reaches the hard limit", sa == 102 ? string'("dummy")
+                                                                                    : string'("forward"));
+      read_sa(sa, entry, top, window, life_before);
+      d = sa == 102 ? dummy(sa, 7, 16) : inbound_number(sa, 7, 16);
+      d.pad_len = sa == 102 ? 255 : 2;
+      hold_until_job(d);
+      one.delete();
+      one.push_back(control(OP_REMOVE, sa));
+      wait_for(one, 0);
+      cycles(20);
+      release_and_wait(d);
+      expect_outcome(d, sa == 102 ? STATUS_DROP : STATUS_FORWARD, sa == 102 ? R_DUMMY : 0, label);
+
+      waited = 0;
+      while (sb.current[sa].hard_notices == 0 && waited < 1000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (sb.current[sa].hard_notices != 1)
+        sb.error($sformatf("%s: %0d hard notices for sa %0d, expected 1", label, sb.current[sa].hard_notices, sa));
+      cycles(EXPIRY_SETTLE + 50);
+      read_sa(sa, entry, top, window, life);
+      if (entry != 128'h2 || !life[63])
+        sb.error($sformatf("%s: sa %0d entry %0h and lifetime word %0h, expected entry 2 and the hard flag", label,
+                           sa, entry, life));
+      expect_window(label, sa, top, window, 7, 64'h1);
+      added.delete();
+      added.push_back(d);
+      expect_added(label, sa, life_before, life, added);
+      send_alone(dummy(sa, 8, 16), STATUS_DROP, R_SA_INVALID, label);
+    end
+  endtask
+
+  // First packets of SAs installed with zero counts, so that each lifetime
+  // word shows exactly which packet was counted
+  task automatic dummy_fresh_sas();
+    esp_packet added[$];
+    esp_packet pair[$];
+    esp_packet p;
+    esp_packet q;
+    esp_packet d;
+    logic [127:0] entry;
+    logic [63:0] top;
+    logic [63:0] window;
+    logic [63:0] life;
+    string label;
+
+    // A dummy with good padding, pad-valid clear, and pad length over the
+    // plaintext, then a data packet with its number
+    for (int k = 0; k < 3; k++) begin
+      label = $sformatf("first packet of sa %0d a dummy with %s", 104 + k,
+                        k == 0 ? string'("good padding") : k == 1 ? string'("pad-valid clear")
+                                                                 : string'("pad length over the plaintext"));
+      d = dummy(104 + k, 1, plain_for(104 + k, 2 + k));
+      if (k == 1)
+        d.pad_valid = 0;
+      if (k == 2)
+        d.pad_len = plain_for(104 + k, 2 + k) - 1;
+      send_alone(d, STATUS_DROP, R_DUMMY, label);
+      added.delete();
+      added.push_back(d);
+      read_sa(104 + k, entry, top, window, life);
+      expect_window(label, 104 + k, top, window, 1, 64'h1);
+      expect_added(label, 104 + k, 64'd0, life, added);
+      p = inbound_number(104 + k, 1);
+      send_alone(p, STATUS_DROP, R_REPLAY, label);
+      if (p.job_seen)
+        sb.error($sformatf("%s: %s with the dummy's number reached a cipher job", label, p.name()));
+      read_sa(104 + k, entry, top, window, life);
+      expect_added(label, 104 + k, 64'd0, life, added);
+    end
+
+    // A data packet and a dummy with number 1, both past their check, and
+    // the commits in both orders. Only the winner is counted.
+    for (int k = 0; k < 2; k++) begin
+      label = $sformatf("data packet and dummy with number 1 on sa %0d, %s commits first", 107 + k,
+                        k == 0 ? string'("data packet") : string'("dummy"));
+      q = inbound_number(107 + k, 1, plain_for(107 + k, 2));
+      d = dummy(107 + k, 1, plain_for(107 + k, 4));
+      d.pad_valid = k;
+      q.held = 1;
+      d.held = 1;
+      pair.delete();
+      pair.push_back(q);
+      pair.push_back(d);
+      send(q);
+      send(d);
+      wait_for(pair, 1);
+      release_and_wait(k == 0 ? q : d);
+      release_and_wait(k == 0 ? d : q);
+      expect_outcome(q, k == 0 ? STATUS_FORWARD : STATUS_DROP, k == 0 ? 0 : R_REPLAY_COMMIT, label);
+      expect_outcome(d, STATUS_DROP, k == 0 ? R_REPLAY_COMMIT : R_DUMMY, label);
+      added.delete();
+      added.push_back(k == 0 ? q : d);
+      read_sa(107 + k, entry, top, window, life);
+      expect_window(label, 107 + k, top, window, 1, 64'h1);
+      expect_added(label, 107 + k, 64'd0, life, added);
+    end
+
+    // An outbound packet that the crypto subsystem fails takes its number
+    // and counts nothing
+    label = "outbound crypto error on sa 109";
+    p = outbound(109, 200);
+    p.crypto_error = 1;
+    send_alone(p, STATUS_DROP, R_ICV_FAIL, label);
+    read_sa(109, entry, top, window, life);
+    if (top != 1 || life != 0)
+      sb.error($sformatf("%s: counter %0h and lifetime word %0h, expected 1 and 0", label, top, life));
+    p = outbound(109, 300);
+    send_alone(p, STATUS_FORWARD, 0, label);
+    if (p.job_seq != 2)
+      sb.error($sformatf("%s: %s took number %0h, expected 2", label, p.name(), p.job_seq));
+    added.delete();
+    added.push_back(p);
+    read_sa(109, entry, top, window, life);
+    expect_added(label, 109, 64'd0, life, added);
+  endtask
+
   // Resets from the dummy's completion to its egress, two cycles apart, so
   // that some land while it waits for its slot and some while its commit
   // is out. After each the SA is read unused, then installed again with
@@ -2602,8 +3008,24 @@
     install(93, new_sa(0, 0, 0, 1, 1, 1), 0, 0, lifetime_word(555, 6, 0, 0), 4);
     install(94, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 4);
     install(90, new_sa(0, 0, 0, 1, 1, 1), 0, 0, lifetime_word(900, 9, 0, 0), 4);
+    install(95, new_sa(0, 0, 0, 1, 1, 1), 0, 0, lifetime_word(4321, 11, 0, 0), 4);
+    install(96, new_sa(0, 0, 0, 1, 1, 1, 1, 0), 0, 0, lifetime_word(LIFE_UNIT - 2 * 64, 12, 0, 0), 4);
+    install(97, new_sa(0, 0, 0, 1, 1, 1, 0, 1), 0, 0, lifetime_word(LIFE_UNIT - 64, 13, 0, 0), 4);
+    install(98, new_sa(0, 0, 0, 1, 1, 1), 0, 0, lifetime_word(3000, 30, 0, 0), 4);
+    install(88, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 4);
+    install(89, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 4);
+    install(99, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 4);
+    install(100, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 4);
+    install(101, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 4);
+    install(102, new_sa(0, 0, 0, 1, 1, 1, 0, 1), 0, 0, lifetime_word(LIFE_UNIT - 64, 14, 0, 0), 4);
+    install(103, new_sa(0, 0, 0, 1, 1, 1, 0, 1), 0, 0, lifetime_word(LIFE_UNIT - 64, 15, 0, 0), 4);
+    for (int sa = 104; sa <= 108; sa++)
+      install(sa, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 4);
+    install(109, new_sa(1, 0, 0, 1, 1, 1), 0, 0, 0, 4);
     drain();
 
+    dummy_fresh_sas();
+    dummy_padding();
     dummy_plain();
     dummy_next_headers();
     dummy_replays();
@@ -2611,7 +3033,11 @@
     dummy_faults();
     dummy_encapsulation();
     dummy_hard_limit();
+    dummy_soft_limit();
+    dummy_hard_reach();
+    dummy_threads();
     dummy_remove_install();
+    dummy_remove_hard();
     drain();
     void'(control(OP_READ_STATUS, 0));
     drain();
diff --git a/tb/esp_ref_pkg.sv b/tb/esp_ref_pkg.sv
--- a/tb/esp_ref_pkg.sv
+++ b/tb/esp_ref_pkg.sv
@@ -358,7 +358,8 @@
       return done && status == STATUS_FORWARD;
     endfunction
 
-    // A dummy packet's commit enters the window like a forward's
+    // A dummy packet's commit enters the window and the lifetime counts
+    // like a forward's
     function bit committed();
       return forwarded() || (done && status == STATUS_DROP && reason == R_DUMMY);
     endfunction
@@ -499,11 +500,11 @@
       return 0;
     endfunction
 
-    function longint forwarded_bytes(longint cycle, bit by_egress);
+    function longint counted_bytes(longint cycle, bit by_egress);
       longint b;
       b = longint'(life0[39:0]);
       foreach (packets[i])
-        if (packets[i].forwarded()
+        if (packets[i].committed()
             && (by_egress ? packets[i].egress_cycle < cycle : packets[i].accept_cycle < cycle))
           b += packets[i].pkt_len;
       return b > BYTES_MAX ? BYTES_MAX : b;
@@ -514,16 +515,16 @@
       longint b;
       b = longint'(life0[39:0]);
       foreach (packets[i])
-        if (packets[i].forwarded() || (!packets[i].done && !packets[i].lost))
+        if (packets[i].committed() || (!packets[i].done && !packets[i].lost))
           b += packets[i].pkt_len;
       return b > BYTES_MAX ? BYTES_MAX : b;
     endfunction
 
-    function longint forwarded_packets(longint cycle, bit by_egress);
+    function longint counted_packets(longint cycle, bit by_egress);
       longint n;
       n = longint'(life0[61:40]);
       foreach (packets[i])
-        if (packets[i].forwarded()
+        if (packets[i].committed()
             && (by_egress ? packets[i].egress_cycle < cycle : packets[i].accept_cycle < cycle))
           n++;
       return n > PACKETS_MAX ? PACKETS_MAX : n;
@@ -1485,12 +1486,13 @@
       int plain;
       if (!p.cpl[6] || p.cpl[24])
         return R_ICV_FAIL;
-      if (p.kind == KIND_OUTBOUND)
+      // A dummy packet commits whatever its padding
+      if (p.kind == KIND_OUTBOUND || p.cpl[23:16] == NEXT_NO_NEXT)
         return 0;
       plain = plain_length(p);
       if (!p.cpl[7] || int'(p.cpl[15:8]) + 2 > plain)
         return R_BAD_PADDING;
-      if (p.cpl[23:16] != 4 && p.cpl[23:16] != 41 && p.cpl[23:16] != NEXT_NO_NEXT)
+      if (p.cpl[23:16] != 4 && p.cpl[23:16] != 41)
         return R_BAD_NEXT_HEADER;
       return 0;
     endfunction
@@ -1639,7 +1641,7 @@
       // the SA's packets must take the count from below the limit to it.
       if (longint'(st.life0[39:0]) < limit && bytes < BYTES_MAX) begin
         foreach (st.packets[i])
-          if ((st.packets[i].forwarded() || (!st.packets[i].done && !st.packets[i].lost))
+          if ((st.packets[i].committed() || (!st.packets[i].done && !st.packets[i].lost))
               && bytes - longint'(st.packets[i].pkt_len) < limit)
             return 1;
         return 0;
@@ -1703,14 +1705,14 @@
             error($sformatf("%s dropped as seq_overflow with the counter at %0h", p.name(), top));
         end
         if (p.status == STATUS_DROP && p.reason == R_SA_EXPIRED && !p.entry[1]) begin
-          if (st.forwarded_bytes(p.egress_cycle, 0) < st.hard_bytes())
-            error($sformatf("%s dropped as sa_expired, but only %0d bytes were forwarded before it left, limit %0d",
-                            p.name(), st.forwarded_bytes(p.egress_cycle, 0), st.hard_bytes()));
+          if (st.counted_bytes(p.egress_cycle, 0) < st.hard_bytes())
+            error($sformatf("%s dropped as sa_expired, but only %0d bytes were counted before it left, limit %0d",
+                            p.name(), st.counted_bytes(p.egress_cycle, 0), st.hard_bytes()));
         end
       end
       if (lost_any)
         return;
-      bytes = st.forwarded_bytes(64'h7FFF_FFFF_FFFF_FFFF, 0);
+      bytes = st.counted_bytes(64'h7FFF_FFFF_FFFF_FFFF, 0);
       if (st.soft_notices != expected_notices(st, NOTICE_SOFT, bytes))
         error($sformatf("sa %0d (life %0d): %0d soft notices, expected %0d (bytes %0d, limit %0d)", st.sa, st.number,
                         st.soft_notices, expected_notices(st, NOTICE_SOFT, bytes), bytes, st.soft_bytes()));
@@ -1725,7 +1727,7 @@
       bit flag;
       limit = kind == NOTICE_SOFT ? st.soft_bytes() : st.hard_bytes();
       flag = kind == NOTICE_SOFT ? st.life0[62] : st.life0[63];
-      if (limit == 0 || flag || bytes < limit || st.forwarded_packets(64'h7FFF_FFFF_FFFF_FFFF, 0) == longint'(st.life0[61:40]))
+      if (limit == 0 || flag || bytes < limit || st.counted_packets(64'h7FFF_FFFF_FFFF_FFFF, 0) == longint'(st.life0[61:40]))
         return 0;
       return 1;
     endfunction
@@ -1766,7 +1768,7 @@
         error($sformatf("read of %s: entry %0h, expected %0h", p.name(), entry, st.entry));
       end
       if (!st.entry[1] && st.hard_bytes() != 0) begin
-        if (entry[1] && st.forwarded_bytes(late, 0) < st.hard_bytes())
+        if (entry[1] && st.counted_bytes(late, 0) < st.hard_bytes())
           error($sformatf("read of %s: entry expired below the hard limit", p.name()));
         if (!entry[1] && st.hard_notice_cycle >= 0 && st.hard_notice_cycle + EXPIRY_SETTLE < p.accept_cycle)
           error($sformatf("read of %s: entry not expired %0d cycles after the hard notice", p.name(),
@@ -1776,10 +1778,10 @@
       end
 
       // Lifetime word
-      bytes_low = st.forwarded_bytes(early, 1);
-      bytes_high = st.forwarded_bytes(late, 0);
-      packets_low = st.forwarded_packets(early, 1);
-      packets_high = st.forwarded_packets(late, 0);
+      bytes_low = st.counted_bytes(early, 1);
+      bytes_high = st.counted_bytes(late, 0);
+      packets_low = st.counted_packets(early, 1);
+      packets_high = st.counted_packets(late, 0);
       if (longint'(life[39:0]) < bytes_low || longint'(life[39:0]) > bytes_high
           || longint'(life[61:40]) < packets_low || longint'(life[61:40]) > packets_high)
         error($sformatf("read of %s: lifetime %0d bytes %0d packets, expected %0d to %0d bytes, %0d to %0d packets",
