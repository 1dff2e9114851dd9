// ---------------------------------------------------------------------
// esp_cluster_tb.sv    Self-checking testbench of the cluster
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module esp_cluster_tb;

  import esp_ref_pkg::*;

  // ===================================================================
  // Clock, reset and ports
  // ===================================================================

  real          period_ns;
  string        test;
  longint       seed;
  logic         clk;
  logic         rst_n;

  logic         ing_tvalid;
  logic         ing_tready;
  logic [127:0] ing_tdata;
  logic [15:0]  ing_tkeep;
  logic         ing_tlast;
  logic [63:0]  ing_tuser;
  logic         egr_tvalid;
  logic         egr_tready;
  logic [127:0] egr_tdata;
  logic [15:0]  egr_tkeep;
  logic         egr_tlast;
  logic [63:0]  egr_tuser;
  logic         job0_valid;
  logic         job0_ready;
  logic [255:0] job0_data;
  logic         job1_valid;
  logic         job1_ready;
  logic [255:0] job1_data;
  logic         cpl0_valid;
  logic         cpl0_ready;
  logic [63:0]  cpl0_data;
  logic         cpl1_valid;
  logic         cpl1_ready;
  logic [63:0]  cpl1_data;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // Clock from +period_ns, set before the first edge. Reset falls 1 ps
  // after time 0 and is held, so that every asynchronous clear sees its
  // falling edge and no check in the design acts on a state that no reset
  // has made.
  initial begin
    rst_n = 1'b1;
    #0.001 rst_n = 1'b0;
  end

  initial begin
    clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    if (period_ns < 0.1)
      period_ns = 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  esp_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ing_tvalid (ing_tvalid),
    .ing_tready (ing_tready),
    .ing_tdata  (ing_tdata),
    .ing_tkeep  (ing_tkeep),
    .ing_tlast  (ing_tlast),
    .ing_tuser  (ing_tuser),
    .egr_tvalid (egr_tvalid),
    .egr_tready (egr_tready),
    .egr_tdata  (egr_tdata),
    .egr_tkeep  (egr_tkeep),
    .egr_tlast  (egr_tlast),
    .egr_tuser  (egr_tuser),
    .job0_valid (job0_valid),
    .job0_ready (job0_ready),
    .job0_data  (job0_data),
    .job1_valid (job1_valid),
    .job1_ready (job1_ready),
    .job1_data  (job1_data),
    .cpl0_valid (cpl0_valid),
    .cpl0_ready (cpl0_ready),
    .cpl0_data  (cpl0_data),
    .cpl1_valid (cpl1_valid),
    .cpl1_ready (cpl1_ready),
    .cpl1_data  (cpl1_data)
  );

  esp_pkt_buffer_model u_pkt_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed       (seed),
    .ing_tvalid (ing_tvalid),
    .ing_tready (ing_tready),
    .ing_tdata  (ing_tdata),
    .ing_tkeep  (ing_tkeep),
    .ing_tlast  (ing_tlast),
    .ing_tuser  (ing_tuser),
    .egr_tvalid (egr_tvalid),
    .egr_tready (egr_tready),
    .egr_tdata  (egr_tdata),
    .egr_tkeep  (egr_tkeep),
    .egr_tlast  (egr_tlast),
    .egr_tuser  (egr_tuser)
  );

  esp_crypto_model u_crypto (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed       (seed),
    .job0_valid (job0_valid),
    .job0_ready (job0_ready),
    .job0_data  (job0_data),
    .job1_valid (job1_valid),
    .job1_ready (job1_ready),
    .job1_data  (job1_data),
    .cpl0_valid (cpl0_valid),
    .cpl0_ready (cpl0_ready),
    .cpl0_data  (cpl0_data),
    .cpl1_valid (cpl1_valid),
    .cpl1_ready (cpl1_ready),
    .cpl1_data  (cpl1_data)
  );

  // ===================================================================
  // Bench state
  // ===================================================================

  typedef esp_packet packet_list_t[$];
  typedef int engine_counts_t[4];

  esp_random    rng;
  logic [127:0] cfg[SA_COUNT];
  int           outer_version[SA_COUNT];
  logic [31:0]  next_seq[SA_COUNT];
  longint       max_cycles;
  int           since_release;
  bit           in_sweep;
  int           sweep_ends[$];
  bit           verdict_given;
  longint       idle_cycles;
  longint       idle_at_last[longint];
  esp_random    stall_rng;
  bit           long_stalls;
  int           stall_left;
  int           stall_wait;
  int           stall_count;
  int           stall_longest;

  initial begin
    rng = null;
    max_cycles = 60000;
    since_release = 0;
    in_sweep = 0;
    verdict_given = 0;
    idle_cycles = 0;
    stall_rng = null;
    long_stalls = 0;
    stall_left = 0;
    stall_wait = 0;
    stall_count = 0;
    stall_longest = 0;
    for (int s = 0; s < SA_COUNT; s++) begin
      cfg[s] = '0;
      outer_version[s] = 4;
      next_seq[s] = 1;
    end
  end

  always @(negedge clk)
    if (sb != null)
      sb.cycle++;

  // Idle egress cycles, with the running count kept at each last beat
  always @(posedge clk)
    if (sb != null && sb.armed && !sb.random_inputs && rst_n) begin
      if (!egr_tvalid)
        idle_cycles++;
      else if (egr_tready && egr_tlast)
        idle_at_last[sb.cycle] = idle_cycles;
    end

  // Egress holds of a few cycles to a few hundred, drawn from their own
  // generator so that they leave the traffic's random stream unchanged
  always @(posedge clk)
    if (sb != null && long_stalls) begin
      if (stall_left > 0) begin
        stall_left--;
        if (stall_left == 0)
          sb.egress_hold = 0;
      end else if (stall_wait > 0) begin
        stall_wait--;
      end else begin
        case (stall_count % 3)
          0:       stall_left = stall_rng.range(1, 8);
          1:       stall_left = stall_rng.range(10, 60);
          default: stall_left = stall_rng.range(100, 300);
        endcase
        stall_wait = stall_rng.range(20, 250);
        stall_count++;
        if (stall_left > stall_longest)
          stall_longest = stall_left;
        sb.egress_hold = 1;
      end
    end

  // ===================================================================
  // Reset and sweep rules at the ports
  // ===================================================================

  // Rising edges are counted from the release of rst_n, the first edge after
  // it being edge 1, and ing_tready is read as a flip-flop samples it there.
  // The first transfer is taken at exactly this edge (Interface
  // Specification, Section 1.1).
  localparam int SWEEP_OPEN_EDGE = 517;

  always @(posedge clk) begin
    if (sb != null && sb.armed && !verdict_given) begin
      if (!rst_n) begin
        since_release = 0;
        in_sweep = 1;
        if (ing_tready || cpl0_ready || cpl1_ready || egr_tvalid || job0_valid || job1_valid)
          sb.error("a ready or valid output is high while rst_n is low");
      end else if (in_sweep) begin
        since_release++;
        if (ing_tready) begin
          if (since_release != SWEEP_OPEN_EDGE)
            sb.error($sformatf("ing_tready first sampled high at rising edge %0d after release, expected edge %0d",
                               since_release, SWEEP_OPEN_EDGE));
          in_sweep = 0;
          sweep_ends.push_back(since_release);
        end else begin
          if (cpl0_ready || cpl1_ready)
            sb.error($sformatf("cpl ready high %0d cycles after release, before ingress opened", since_release));
          if (egr_tvalid || job0_valid || job1_valid)
            sb.error($sformatf("egr or job valid high %0d cycles after release, during the sweep", since_release));
          if (since_release >= SWEEP_OPEN_EDGE) begin
            sb.error($sformatf("ing_tready still low at rising edge %0d after release with a packet offered",
                               since_release));
            in_sweep = 0;
          end
        end
      end else begin
        // The chains are stitched in the layout, so scan_out follows the last
        // flip-flop of each chain there and is only required to be known.
        if ($isunknown(scan_out))
          sb.error($sformatf("scan_out is unknown in function (%0h)", scan_out));
        if ($isunknown({ing_tready, egr_tvalid, job0_valid, job1_valid, cpl0_ready, cpl1_ready}))
          sb.error("a valid or ready output is unknown after reset");
      end
    end
  end

  // Watchdog and early stop
  always @(posedge clk) begin
    if (sb != null && !verdict_given) begin
      if (sb.cycle > max_cycles) begin
        sb.error($sformatf("watchdog: run passed %0d cycles", max_cycles));
        verdict();
      end else if (sb.finish_request) begin
        verdict();
      end
    end
  end

  function automatic void verdict();
    verdict_given = 1;
    sb.summary();
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", sb.errors, test);
    $finish;
  endfunction

  // ===================================================================
  // Bench tasks
  // ===================================================================

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Assert asynchronously, between edges, for a number of rising edges
  task automatic reset_cluster(int edges);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    sb.armed = 1;
    sb.random_inputs = 0;
    sb.cluster_reset();
    for (int s = 0; s < SA_COUNT; s++) begin
      cfg[s] = '0;
      next_seq[s] = 1;
    end
    repeat (edges) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
  endtask

  // Wait until every packet is out. No egress for 5000 cycles with packets
  // inside is taken as a deadlock, and the run ends there.
  task automatic drain(int limit = 20000);
    int waited;
    int last_out;
    longint quiet_since;
    waited = 0;
    last_out = sb.egressed;
    quiet_since = sb.cycle;
    while (!sb.idle() && waited < limit && !sb.finish_request && sb.cycle - quiet_since < 5000) begin
      @(posedge clk);
      waited++;
      if (sb.egressed != last_out || sb.accepted == 0) begin
        last_out = sb.egressed;
        quiet_since = sb.cycle;
      end
    end
    if (!sb.idle())
      sb.error($sformatf("no progress: %0d packets in the cluster, %0d queued, %0d cycles (ing_tvalid %0d tready %0d, egr_tvalid %0d tready %0d, job valid %0d%0d, cpl valid %0d%0d ready %0d%0d)",
                         sb.inflight_count, sb.to_send.size(), waited, ing_tvalid, ing_tready, egr_tvalid,
                         egr_tready, job0_valid, job1_valid, cpl0_valid, cpl1_valid, cpl0_ready, cpl1_ready));
    if (!sb.idle())
      verdict();
    cycles(16);
  endtask

  task automatic wait_for(ref esp_packet list[$], input bit need_job, input int limit = 4000);
    int waited;
    bit pending;
    waited = 0;
    do begin
      pending = 0;
      foreach (list[i])
        if (need_job ? !(list[i].job_seen || list[i].done) : !list[i].done)
          pending = 1;
      if (pending) begin
        @(posedge clk);
        waited++;
      end
    end while (pending && waited < limit && !sb.finish_request);
    if (pending)
      sb.error($sformatf("bench waited %0d cycles for %0d packets to %s", waited, list.size(),
                         need_job ? string'("reach their jobs") : string'("leave egress")));
  endtask

  task automatic release_all(ref esp_packet list[$]);
    foreach (list[i])
      list[i].held = 0;
  endtask

  function automatic logic [127:0] new_sa(bit outbound, bit esn, bit udp, int icv, int iv, int block,
                                          int soft_limit = 0, int hard_limit = 0);
    logic [31:0] spi;
    spi = rng.next64();
    if (spi == 0)
      spi = 32'h100;
    return sa_entry(1, 0, outbound, esn, udp, icv, iv, block, spi, rng.next64(), soft_limit, hard_limit);
  endfunction

  function automatic logic [127:0] random_sa(bit outbound);
    return new_sa(outbound, rng.chance(50), rng.chance(40), rng.below(3), rng.below(3), rng.below(3));
  endfunction

  task automatic install(int sa, logic [127:0] e, logic [63:0] esn = 0, logic [63:0] window = 0,
                         logic [63:0] life = 0, int version = 0);
    cfg[sa] = e;
    next_seq[sa] = esn[31:0] + 1;
    if (version != 0)
      outer_version[sa] = version;
    else
      outer_version[sa] = rng.chance(30) ? 6 : 4;
    sb.send(sb.build.install(sa, e, esn, window, life));
  endtask

  function automatic esp_packet control(int op, int sa);
    esp_packet p;
    p = sb.build.control(op, sa, 1);
    sb.send(p);
    return p;
  endfunction

  // Plaintext length of an inbound packet: a multiple of the block size
  function automatic int plain_for(int sa, int blocks);
    return block_bytes(cfg[sa][10:9]) * blocks;
  endfunction

  function automatic esp_packet inbound(int sa, int plain = -1, int hdr_len = 0);
    esp_packet p;
    if (plain < 0)
      plain = plain_for(sa, rng.range(1, 6));
    p = sb.build.inbound(sa, cfg[sa], next_seq[sa], outer_version[sa], plain, hdr_len);
    next_seq[sa]++;
    return p;
  endfunction

  function automatic esp_packet inbound_number(int sa, logic [31:0] number, int plain = -1);
    esp_packet p;
    if (plain < 0)
      plain = plain_for(sa, rng.range(1, 4));
    p = sb.build.inbound(sa, cfg[sa], number, outer_version[sa], plain, 0);
    return p;
  endfunction

  function automatic esp_packet outbound(int sa, int pkt_len = -1);
    if (pkt_len < 0)
      pkt_len = rng.chance(50) ? 64 : rng.range(20, 1500);
    return sb.build.outbound(sa, cfg[sa], outer_version[sa], pkt_len, rng.chance(30));
  endfunction

  function automatic esp_packet traffic(int sa);
    return cfg[sa][2] ? outbound(sa) : inbound(sa);
  endfunction

  task automatic send(esp_packet p);
    sb.send(p);
  endtask

  // The bench's own construction: the reference must give the intended code
  function automatic void intend(esp_packet p, int code);
    int r;
    r = sb.static_reason(p, cfg[p.sa]);
    if (r != code)
      sb.error($sformatf("bench built %s for %s, but the reference gives %s", p.name(), reason_name(code),
                         reason_name(r)));
  endfunction

  // A 64-byte inbound packet needs overheads that leave a whole number of blocks
  function automatic logic [127:0] inbound_sa_64(int sa);
    logic [127:0] e;
    int ip;
    int plain;
    for (int tries = 0; tries < 200; tries++) begin
      e = random_sa(0);
      ip = outer_version[sa] == 4 ? 20 : 40;
      plain = 64 - ip - (e[4] ? 8 : 0) - 8 - iv_bytes(e[8:7]) - icv_bytes(e[6:5]);
      if (plain >= 2 && plain % block_bytes(e[10:9]) == 0)
        return e;
    end
    return new_sa(0, 1, 0, 1, 1, 1);
  endfunction

  function automatic int plain_64(int sa);
    return 64 - (outer_version[sa] == 4 ? 20 : 40) - (cfg[sa][4] ? 8 : 0) - 8 - iv_bytes(cfg[sa][8:7])
           - icv_bytes(cfg[sa][6:5]);
  endfunction

  task automatic inject_stale(int lane, int engine, int thread);
    logic [63:0] c;
    c = '0;
    c[3:0] = thread[3:0];
    c[5:4] = engine[1:0];
    c[6] = 1;
    c[7] = 1;
    c[23:16] = 8'd4;
    sb.stale_queue[lane].push_back(c);
  endtask

  function automatic real rate(longint times[$], int first, int last);
    if (last <= first || last >= times.size())
      return 1.0e9;
    return real'(times[last] - times[first]) / real'(last - first);
  endfunction

  task automatic finish_run(int read_list[$] = {});
    drain();
    foreach (read_list[i])
      void'(control(OP_READ, read_list[i]));
    void'(control(OP_READ_STATUS, 0));
    drain();
    sb.final_checks();
    if (sweep_ends.size() != 0)
      sb.info($sformatf("ingress opened %0d cycles after the last reset release", sweep_ends[$]));
    verdict();
  endtask

  task automatic require_engines();
    for (int e = 0; e < 4; e++)
      if (sb.engine_jobs[e] == 0)
        sb.error($sformatf("engine %0d ran no job in this run", e));
  endtask

  // ===================================================================
  // Outbound streams
  // ===================================================================

  function automatic packet_list_t egress_order(esp_packet list[$]);
    esp_packet by_cycle[longint];
    packet_list_t sorted;
    foreach (list[i])
      if (list[i].done)
        by_cycle[list[i].egress_cycle] = list[i];
    foreach (by_cycle[c])
      sorted.push_back(by_cycle[c]);
    return sorted;
  endfunction

  function automatic bit before_assign(int reason);
    return reason == R_BAD_DESCRIPTOR || reason == R_BAD_HEADER || reason == R_SA_INVALID
           || reason == R_SA_EXPIRED || reason == R_BAD_PAYLOAD || reason == R_SEQ_OVERFLOW;
  endfunction

  // Every outbound SA of a case leaves egress in number order with no gap.
  // A packet with a number leaves forwarded, or dropped as icv_fail in its
  // place. A packet without one is dropped before or at its assign and may
  // leave at any time. Numbers start again at an install, and the packets
  // numbered before it leave first.
  function automatic void check_order(esp_packet list[$], string label);
    packet_list_t sorted;
    logic [63:0] last_number[int];
    int newest_life[int];
    int forwards;
    int numbered_drops;
    int plain_drops;
    forwards = 0;
    numbered_drops = 0;
    plain_drops = 0;
    foreach (list[i])
      if (list[i].kind == KIND_OUTBOUND && !list[i].done)
        sb.error($sformatf("%s: %s never left egress", label, list[i].name()));
    sorted = egress_order(list);
    foreach (sorted[k]) begin
      esp_packet p;
      p = sorted[k];
      if (p.kind != KIND_OUTBOUND)
        continue;
      if (!p.job_seen) begin
        if (p.status != STATUS_DROP || !before_assign(p.reason))
          sb.error($sformatf("%s: %s left as status %0d %s without a sequence number", label, p.name(),
                             p.status, reason_name(p.reason)));
        plain_drops++;
        continue;
      end
      if (newest_life.exists(p.sa) && p.st.number < newest_life[p.sa])
        sb.error($sformatf("%s: %s with number %0h left egress after a packet of a later install of its SA",
                           label, p.name(), p.job_seq));
      else
        newest_life[p.sa] = p.st.number;
      if (last_number.exists(p.st.number) && p.job_seq != last_number[p.st.number] + 1)
        sb.error($sformatf("%s: %s with number %0h left egress after number %0h of its SA", label, p.name(),
                           p.job_seq, last_number[p.st.number]));
      last_number[p.st.number] = p.job_seq;
      if (p.forwarded())
        forwards++;
      else if (p.status == STATUS_DROP && p.reason == R_ICV_FAIL)
        numbered_drops++;
      else
        sb.error($sformatf("%s: %s holds number %0h but left as status %0d %s", label, p.name(), p.job_seq,
                           p.status, reason_name(p.reason)));
    end
    sb.info($sformatf("%s: order checked over %0d outbound forwards, %0d drops with a number, %0d without",
                      label, forwards, numbered_drops, plain_drops));
  endfunction

  // Cycles per packet at egress, without the first and last skip packets
  function automatic real egress_rate(esp_packet list[$], int skip);
    packet_list_t sorted;
    longint times[$];
    sorted = egress_order(list);
    foreach (sorted[k])
      times.push_back(sorted[k].egress_cycle);
    return rate(times, skip, times.size() - 1 - skip);
  endfunction

  function automatic real ingress_rate(esp_packet list[$], int skip);
    longint times[$];
    foreach (list[i])
      if (list[i].accept_cycle >= 0)
        times.push_back(list[i].accept_cycle);
    return rate(times, skip, times.size() - 1 - skip);
  endfunction

  // Idle egress cycles between consecutive packets of each SA, over the
  // same steady part as the rate
  function automatic void report_gaps(esp_packet list[$], int skip, string label);
    packet_list_t sorted;
    longint first;
    longint last;
    longint previous[int];
    longint total[int];
    longint worst[int];
    int pairs[int];
    sorted = egress_order(list);
    if (sorted.size() < 2 * skip + 2) begin
      sb.error($sformatf("%s: %0d packets out, too few for a steady part", label, sorted.size()));
      return;
    end
    first = sorted[skip].egress_cycle;
    last = sorted[sorted.size() - 1 - skip].egress_cycle;
    foreach (sorted[k]) begin
      esp_packet p;
      longint gap;
      p = sorted[k];
      if (p.egress_cycle < first || p.egress_cycle > last)
        continue;
      if (!idle_at_last.exists(p.egress_cycle)) begin
        sb.error($sformatf("%s: no idle count at the last egress beat of %s", label, p.name()));
        continue;
      end
      if (previous.exists(p.sa)) begin
        gap = idle_at_last[p.egress_cycle] - idle_at_last[previous[p.sa]];
        if (!pairs.exists(p.sa)) begin
          pairs[p.sa] = 0;
          total[p.sa] = 0;
          worst[p.sa] = 0;
        end
        pairs[p.sa]++;
        total[p.sa] += gap;
        if (gap > worst[p.sa])
          worst[p.sa] = gap;
      end
      previous[p.sa] = p.egress_cycle;
    end
    foreach (pairs[s])
      sb.info($sformatf("%s: sa %0d, idle egress cycles between consecutive packets: mean %.2f, worst %0d (%0d pairs)",
                        label, s, real'(total[s]) / real'(pairs[s]), worst[s], pairs[s]));
  endfunction

  function automatic engine_counts_t engine_jobs_of(esp_packet list[$], int sa);
    engine_counts_t engines;
    foreach (engines[e])
      engines[e] = 0;
    foreach (list[i])
      if (list[i].sa == sa && list[i].job_seen)
        engines[list[i].job_engine]++;
    return engines;
  endfunction

  function automatic string spread_text(engine_counts_t engines);
    return $sformatf("%0d %0d %0d %0d", engines[0], engines[1], engines[2], engines[3]);
  endfunction

  // Order check, egress rate and gaps of one case
  function automatic real report_case(esp_packet list[$], int skip, string label);
    real out_rate;
    check_order(list, label);
    out_rate = egress_rate(list, skip);
    sb.info($sformatf("%s: %.2f cycles per packet at egress over the steady part", label, out_rate));
    report_gaps(list, skip, label);
    return out_rate;
  endfunction

  task automatic stop_long_stalls();
    long_stalls = 0;
    stall_left = 0;
    stall_wait = 0;
    sb.egress_hold = 0;
  endtask

  // ===================================================================
  // Runs
  // ===================================================================

  task automatic run_workload(bit one_sa);
    int sas[$];
    int count;
    int first_accept;
    int first_egress;
    real in_rate;
    real out_rate;
    real figure;
    real outbound_figure;
    sb.latency_min = 16;
    sb.latency_max = 48;
    reset_cluster(8);
    if (one_sa) begin
      outer_version[5] = 4;
      install(5, inbound_sa_64(5), 0, 0, 0, 4);
      sas.push_back(5);
      count = 300;
    end else begin
      for (int s = 0; s < 32; s++) begin
        outer_version[s] = rng.chance(25) ? 6 : 4;
        if (s % 2 == 0)
          install(s, inbound_sa_64(s), 0, 0, 0, outer_version[s]);
        else
          install(s, random_sa(1), 0, 0, 0, outer_version[s]);
        sas.push_back(s);
      end
      count = 400;
    end
    drain();
    first_accept = sb.accept_cycles.size();
    first_egress = sb.egress_cycles.size();
    for (int i = 0; i < count; i++) begin
      int s;
      s = sas[rng.below(sas.size())];
      send(cfg[s][2] ? outbound(s, 64) : inbound(s, plain_64(s), 64));
    end
    drain();
    in_rate = rate(sb.accept_cycles, first_accept + 50, first_accept + count - 50);
    out_rate = rate(sb.egress_cycles, first_egress + 50, first_egress + count - 50);
    figure = in_rate > out_rate ? in_rate : out_rate;
    sb.info($sformatf("steady part: %.2f cycles per packet at ingress, %.2f at egress", in_rate, out_rate));
    if (!one_sa) begin
      $display("FIGURE cycles_per_packet %.2f", figure);
      if (figure > 10.0)
        sb.error($sformatf("throughput %.2f cycles per packet, limit 10", figure));
      require_engines();
    end else begin
      sb.info($sformatf("one inbound SA: %.2f cycles per packet", figure));
      if (figure > 10.0)
        sb.error($sformatf("one inbound SA: %.2f cycles per packet, limit 10", figure));
      one_sa_outbound(sas, outbound_figure);
      sb.info($sformatf("one outbound SA: %.2f cycles per packet, worst of the templates", outbound_figure));
      if (outbound_figure > 10.0)
        sb.error($sformatf("one outbound SA: %.2f cycles per packet, limit 10", outbound_figure));
      if (outbound_figure > figure)
        figure = outbound_figure;
      $display("FIGURE one_sa_cycles_per_packet %.2f", figure);
      shared_home(sas);
    end
    finish_run(sas);
  endtask

  // One outbound and one inbound SA at home in engine 0, three outbound
  // packets to one inbound. Inbound threads then become ready while an
  // outbound header waits for its turn in every engine.
  task automatic shared_home(ref int sas[$]);
    esp_packet stream[$];
    esp_packet p;
    real in_rate;
    real out_rate;
    real figure;
    string label;
    outer_version[28] = 4;
    install(28, new_sa(1, 0, 0, 1, 1, 1), 0, 0, 0, 4);
    outer_version[32] = 4;
    install(32, inbound_sa_64(32), 0, 0, 0, 4);
    sas.push_back(28);
    sas.push_back(32);
    drain();
    for (int i = 0; i < 800; i++) begin
      p = i % 4 == 3 ? inbound(32, plain_64(32), 64) : outbound(28, 64);
      stream.push_back(p);
      send(p);
    end
    drain();

    label = "outbound sa 28 and inbound sa 32 at home in engine 0";
    out_rate = report_case(stream, 50, label);
    in_rate = ingress_rate(stream, 50);
    figure = in_rate > out_rate ? in_rate : out_rate;
    sb.info($sformatf("%s: %.2f cycles per packet at ingress, outbound jobs per engine %s, inbound %s", label,
                      in_rate, spread_text(engine_jobs_of(stream, 28)), spread_text(engine_jobs_of(stream, 32))));
    if (figure > 10.0)
      sb.error($sformatf("%s: %.2f cycles per packet, limit 10", label, figure));
  endtask

  // One outbound SA at a time for each template, with 64-byte packets. The
  // home engine takes one assign per frame, so a stream at the full rate
  // fills it and spreads over all four engines.
  task automatic one_sa_outbound(ref int sas[$], output real worst);
    int sa_list[4];
    int versions[4];
    string names[4];
    esp_packet stream[$];
    esp_packet p;
    int sa;
    int count;
    int skip;
    engine_counts_t engines;
    real in_rate;
    real out_rate;
    string label;
    sa_list = '{8, 13, 18, 23};
    versions = '{4, 6, 4, 6};
    names = '{"IPv4", "IPv6", "IPv4 and UDP", "IPv6 and UDP"};
    worst = 0.0;
    for (int t = 0; t < 4; t++) begin
      sa = sa_list[t];
      outer_version[sa] = versions[t];
      if (t == 0)
        install(sa, new_sa(1, 0, 0, 1, 1, 1), 0, 0, 0, versions[t]);
      else
        install(sa, new_sa(1, t % 2, t >= 2, rng.below(3), rng.below(3), rng.below(3)), 0, 0, 0, versions[t]);
      sas.push_back(sa);
      drain();
      count = t == 0 ? 300 : 150;
      skip = t == 0 ? 50 : 25;
      stream.delete();
      for (int i = 0; i < count; i++) begin
        p = outbound(sa, 64);
        stream.push_back(p);
        send(p);
      end
      drain();

      label = $sformatf("one outbound sa %0d, %s template", sa, names[t]);
      out_rate = report_case(stream, skip, label);
      in_rate = ingress_rate(stream, skip);
      engines = engine_jobs_of(stream, sa);
      sb.info($sformatf("%s: %.2f cycles per packet at ingress, jobs per engine %s", label, in_rate,
                        spread_text(engines)));
      foreach (engines[e])
        if (engines[e] == 0)
          sb.error($sformatf("%s: engine %0d carried none of the stream", label, e));
      if (in_rate > worst)
        worst = in_rate;
      if (out_rate > worst)
        worst = out_rate;
    end
  endtask

  task automatic run_latency();
    int fill_max;
    int seq_max;
    esp_packet status;
    sb.ingress_gap_percent = 30;
    sb.egress_stall_percent = 20;
    reset_cluster(8);

    // A lone fill is served at once, so it takes exactly 4 cycles in
    // every engine, the second one too (SAs e and e + 4 are at home in
    // engine e)
    for (int e = 0; e < 4; e++) begin
      install(e, random_sa(0));
      install(e + 4, random_sa(0));
      drain();
      send(traffic(e));
      drain();
      send(traffic(e + 4));
      drain();
    end
    status = control(OP_READ_STATUS, 0);
    drain();
    for (int e = 0; e < 4; e++)
      if (sb.fill_latency[e] != 4)
        sb.error($sformatf("lone fills of engine %0d took up to %0d cycles, not 4", e, sb.fill_latency[e]));

    for (int s = 0; s < 8; s++)
      install(s, random_sa(s >= 4));
    for (int round = 0; round < 10; round++)
      for (int s = 0; s < 8; s++)
        send(traffic(s));
    drain();
    status = control(OP_READ_STATUS, 0);
    drain();
    fill_max = 0;
    seq_max = 0;
    for (int e = 0; e < 4; e++) begin
      $display("FIGURE fill_latency_e%0d %0d", e, sb.fill_latency[e]);
      $display("FIGURE seq_latency_e%0d %0d", e, sb.seq_latency[e]);
      if (sb.fill_latency[e] == 0 || sb.seq_latency[e] == 0)
        sb.error($sformatf("read_status shows no fill or no replay request for engine %0d after its traffic", e));
      if (sb.fill_latency[e] > 8 || sb.seq_latency[e] > 8)
        sb.error($sformatf("engine %0d latency over 8: fill %0d, sequence %0d", e, sb.fill_latency[e],
                           sb.seq_latency[e]));
      fill_max = sb.fill_latency[e] > fill_max ? sb.fill_latency[e] : fill_max;
      seq_max = sb.seq_latency[e] > seq_max ? sb.seq_latency[e] : seq_max;
    end
    $display("FIGURE fill_latency_max %0d", fill_max);
    $display("FIGURE seq_latency_max %0d", seq_max);
    if (!sb.status_seen)
      sb.error("no read_status response");
    require_engines();
    finish_run('{0, 5});
  endtask

  task automatic run_config();
    int unit_in;
    int big_limits[$];
    esp_packet late[$];
    esp_packet p;
    sb.ingress_gap_percent = 20;
    sb.egress_stall_percent = 15;
    sb.job_stall_percent = 10;
    reset_cluster(8);

    // Soft limit inbound, hard limit inbound, both on outbound
    unit_in = 20 + 8 + 8 + 16 + 12;
    install(40, new_sa(0, 0, 0, 1, 1, 1, 1, 0), 0, 0, lifetime_word(LIFE_UNIT - 4 * unit_in - 1, 0, 0, 0), 4);
    install(41, new_sa(0, 1, 0, 1, 1, 1, 0, 1), 0, 0, lifetime_word(LIFE_UNIT - 6 * unit_in - 1, 0, 0, 0), 4);
    install(42, new_sa(1, 0, 1, 2, 2, 2, 1, 2), 0, 0, lifetime_word(LIFE_UNIT - 1000, 0, 0, 0), 4);
    install(43, random_sa(0));
    install(44, random_sa(1));
    drain();

    // Traffic, with reads and a status read amid it
    for (int i = 0; i < 24; i++) begin
      send(inbound(40, 16, 0));
      send(inbound(41, 16, 0));
      if (i < 8)
        send(outbound(42, 30000));
      send(traffic(43));
      send(traffic(44));
      if (i == 10) begin
        void'(control(OP_READ, 40));
        void'(control(OP_READ, 43));
        void'(control(OP_READ_STATUS, 0));
      end
    end
    drain();
    void'(control(OP_READ, 40));
    void'(control(OP_READ, 41));
    void'(control(OP_READ, 42));
    void'(control(OP_READ, 44));
    drain();

    // Past the hard limit every packet is dropped
    cycles(300);
    for (int i = 0; i < 4; i++) begin
      p = inbound(41, 16, 0);
      send(p);
      late.push_back(p);
      p = outbound(42, 100);
      send(p);
      late.push_back(p);
    end
    drain();
    foreach (late[i])
      if (late[i].status != STATUS_DROP || late[i].reason != R_SA_EXPIRED)
        sb.error($sformatf("%s after the hard limit came out as %s", late[i].name(), reason_name(late[i].reason)));

    // Large limits with bit 10 set, one SA per home engine, each count a few
    // packets short so that the notice must come with one exact packet
    install(45, new_sa(0, 0, 0, 1, 1, 1, 0, 'h401), 0, 0,
            lifetime_word(LIFE_UNIT * 'h401 - 4 * unit_in - 1, 500, 0, 0), 4);
    install(46, new_sa(1, 0, 0, 1, 1, 1, 'h401, 'h402), 0, 0,
            lifetime_word(LIFE_UNIT * 'h401 - 2 * 30000 - 1, 900, 0, 0), 4);
    install(47, new_sa(0, 0, 0, 1, 1, 1, 'h401, 0), 0, 0,
            lifetime_word(LIFE_UNIT * 'h401 - 3 * unit_in - 1, 0, 0, 0), 4);
    install(48, new_sa(0, 0, 0, 1, 1, 1, 0, 'h403), 0, 0,
            lifetime_word(LIFE_UNIT * 'h403 - 3 * unit_in - 1, 0, 0, 0), 4);
    drain();
    for (int i = 0; i < 5; i++) begin
      send(inbound(45, 16, 0));
      send(outbound(46, 30000));
      send(inbound(47, 16, 0));
      send(inbound(48, 16, 0));
      cycles(40);
    end
    drain();
    cycles(300);
    late.delete();
    big_limits = '{45, 46, 47, 48};
    foreach (big_limits[i]) begin
      p = big_limits[i] == 46 ? outbound(46, 30000) : inbound(big_limits[i], 16, 0);
      send(p);
      late.push_back(p);
    end
    drain();
    foreach (late[i])
      if (late[i].sa == 47 ? !late[i].forwarded()
                           : late[i].status != STATUS_DROP || late[i].reason != R_SA_EXPIRED)
        sb.error($sformatf("%s after the large limits came out as %s", late[i].name(), reason_name(late[i].reason)));

    // Responses queued behind a held egress
    sb.egress_hold = 1;
    foreach (big_limits[i])
      void'(control(OP_READ, big_limits[i]));
    void'(control(OP_READ_STATUS, 0));
    send(traffic(44));
    cycles(200);
    sb.egress_hold = 0;
    drain();

    // Remove amid traffic, then install afresh
    for (int i = 0; i < 6; i++)
      send(traffic(43));
    void'(control(OP_REMOVE, 43));
    for (int i = 0; i < 6; i++)
      send(traffic(43));
    void'(control(OP_READ, 43));
    drain();
    install(43, random_sa(0), 64'd1000, 64'hFFFF_FFFF_FFFF_FFFF, lifetime_word(123456, 77, 0, 0));
    next_seq[43] = 1001;
    void'(control(OP_READ, 43));
    for (int i = 0; i < 10; i++)
      send(traffic(43));
    void'(control(OP_REMOVE, 44));
    void'(control(OP_READ, 44));
    send(traffic(44));
    finish_run('{43, 44, 45, 46, 47, 48});
  endtask

  task automatic run_errors();
    esp_packet p;
    esp_packet pair[$];
    esp_packet held[$];
    esp_packet last_thread[$];
    sb.ingress_gap_percent = 20;
    sb.egress_stall_percent = 20;
    reset_cluster(8);
    install(60, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 4);
    install(61, new_sa(0, 0, 1, 2, 2, 2), 0, 0, 0, 6);
    install(62, new_sa(1, 0, 1, 1, 1, 1), 0, 0, 0, 4);
    install(63, new_sa(1, 0, 0, 0, 2, 1), 0, 0, 0, 6);
    install(64, sa_entry(1, 1, 0, 0, 0, 1, 1, 1, 32'h6400, 16'h64, 0, 0), 0, 0, 0, 4);
    install(65, sa_entry(1, 0, 0, 0, 0, 3, 1, 1, 32'h6500, 16'h65, 0, 0), 0, 0, 0, 4);
    install(66, sa_entry(1, 0, 1, 0, 0, 1, 1, 3, 32'h6600, 16'h66, 0, 0), 0, 0, 0, 4);
    install(67, new_sa(1, 0, 0, 1, 1, 1), 64'hFFFF_FFFE, 0, 0, 4);
    install(68, new_sa(1, 1, 0, 1, 1, 1), 64'hFFFF_FFFF_FFFF_FFFF, 0, 0, 4);
    install(70, new_sa(0, 0, 1, 0, 1, 0), 0, 0, 0, 4);
    install(71, new_sa(0, 0, 0, 0, 0, 0), 0, 0, 0, 4);
    install(72, new_sa(0, 0, 0, 1, 1, 2), 0, 0, 0, 4);
    install(76, new_sa(1, 0, 0, 1, 1, 2), 0, 0, 0, 4);
    outer_version[69] = 4;
    drain();

    // bad_descriptor
    p = inbound(60);
    p.kind = KIND_RESERVED;
    sb.build.seal(p);
    intend(p, R_BAD_DESCRIPTOR);
    send(p);
    p = inbound(60);
    p.hdr_len = 0;
    p.beats = 1;
    sb.build.seal(p);
    intend(p, R_BAD_DESCRIPTOR);
    send(p);
    p = inbound(60);
    p.hdr_len = 130;
    p.beats = 8;
    sb.build.seal(p);
    intend(p, R_BAD_DESCRIPTOR);
    send(p);
    p = inbound(60, -1, 48);
    p.beats = 2;
    sb.build.seal(p);
    intend(p, R_BAD_DESCRIPTOR);
    send(p);
    p = outbound(62);
    p.beats = 1;
    sb.build.seal(p);
    intend(p, R_BAD_DESCRIPTOR);
    send(p);
    send(sb.build.control(0, 60, 1));
    send(sb.build.control(9, 60, 1));
    send(sb.build.control(OP_INSTALL, 60, 2));
    send(sb.build.control(OP_READ, 60, 2));
    p = sb.build.control(OP_READ_STATUS, 0, 1);
    p.hdr_len = 0;
    sb.build.seal(p);
    send(p);

    // bad_header
    p = inbound(60);
    p.bytes[0] = 8'h55;
    intend(p, R_BAD_HEADER);
    send(p);
    p = inbound(60);
    p.bytes[0] = 8'h46;
    put16(p.bytes, 10, ipv4_checksum(p.bytes, 0));
    intend(p, R_BAD_HEADER);
    send(p);
    p = inbound(60);
    p.bytes[11] = p.bytes[11] ^ 8'h01;
    intend(p, R_BAD_HEADER);
    send(p);
    p = inbound(60);
    p.bytes[6] = 8'h20;
    put16(p.bytes, 10, ipv4_checksum(p.bytes, 0));
    intend(p, R_BAD_HEADER);
    send(p);
    p = inbound(60);
    p.bytes[7] = 8'h08;
    put16(p.bytes, 10, ipv4_checksum(p.bytes, 0));
    intend(p, R_BAD_HEADER);
    send(p);
    p = inbound(60);
    p.bytes[9] = 8'd6;
    put16(p.bytes, 10, ipv4_checksum(p.bytes, 0));
    intend(p, R_BAD_HEADER);
    send(p);
    p = sb.build.inbound(60, cfg[70], 5, 4, 16, 0);
    put32(p.bytes, 28, cfg[60][63:32]);
    sb.build.seal(p);
    intend(p, R_BAD_HEADER);
    send(p);
    p = sb.build.inbound(70, cfg[60], 5, 4, 16, 0);
    put32(p.bytes, 20, cfg[70][63:32]);
    sb.build.seal(p);
    intend(p, R_BAD_HEADER);
    send(p);
    p = inbound(70);
    put16(p.bytes, 22, 500);
    intend(p, R_BAD_HEADER);
    send(p);
    p = inbound(60);
    put32(p.bytes, 20, 0);
    intend(p, R_BAD_HEADER);
    send(p);
    p = inbound(60, -1, 20 + 8 + 8);
    p.hdr_len = 35;
    sb.build.seal(p);
    intend(p, R_BAD_HEADER);
    send(p);
    p = inbound(61);
    p.bytes[6] = 8'd6;
    intend(p, R_BAD_HEADER);
    send(p);
    p = outbound(62);
    p.bytes[0] = 8'h50;
    intend(p, R_BAD_HEADER);
    send(p);
    p = outbound(62);
    p.hdr_len = 20;
    p.beats = 2;
    sb.build.seal(p);
    intend(p, R_BAD_HEADER);
    send(p);
    p = outbound(63);
    p.bytes[0] = 8'h47;
    intend(p, R_BAD_HEADER);
    send(p);

    // bad_length
    p = inbound(60);
    put16(p.bytes, 2, p.pkt_len + 1);
    put16(p.bytes, 10, ipv4_checksum(p.bytes, 0));
    intend(p, R_BAD_LENGTH);
    send(p);
    p = inbound(61);
    put16(p.bytes, 4, p.pkt_len - 41);
    intend(p, R_BAD_LENGTH);
    send(p);
    p = inbound(70);
    put16(p.bytes, 24, p.pkt_len);
    intend(p, R_BAD_LENGTH);
    send(p);

    // sa_invalid, sa_expired, spi_mismatch, bad_payload
    p = sb.build.inbound(69, '0 | (128'h1234 << 32), 3, 4, 16, 0);
    intend(p, R_SA_INVALID);
    send(p);
    p = sb.build.inbound(62, cfg[62], 3, 4, 16, 0);
    intend(p, R_SA_INVALID);
    send(p);
    p = sb.build.outbound(60, cfg[60], 4, 100, 0);
    intend(p, R_SA_INVALID);
    send(p);
    p = inbound(65, plain_for(65, 2));
    intend(p, R_SA_INVALID);
    send(p);
    p = outbound(66, 200);
    intend(p, R_SA_INVALID);
    send(p);
    p = inbound(64);
    intend(p, R_SA_EXPIRED);
    send(p);
    p = inbound(60);
    put32(p.bytes, 20, cfg[60][63:32] + 1);
    intend(p, R_SPI_MISMATCH);
    send(p);
    p = inbound(60, 1);
    intend(p, R_BAD_PAYLOAD);
    send(p);
    p = inbound(60, 12);
    intend(p, R_BAD_PAYLOAD);
    send(p);
    p = outbound(63, 65500);
    intend(p, R_BAD_PAYLOAD);
    send(p);

    // Payload limits at zero bytes, at 16-byte blocks, and at an outer
    // length that only a 16-byte pad takes over 65,535
    p = inbound(60, 0);
    intend(p, R_BAD_PAYLOAD);
    send(p);
    p = inbound(72, 20);
    intend(p, R_BAD_PAYLOAD);
    send(p);
    send(inbound(72, 32));
    p = outbound(76, 65472);
    intend(p, R_BAD_PAYLOAD);
    send(p);
    send(outbound(76, 65456));

    // Beat count faults in the sixteenth thread of engine 0, behind 15
    // held packets
    drain();
    for (int i = 0; i < 15; i++) begin
      p = inbound(60);
      p.held = 1;
      held.push_back(p);
      send(p);
    end
    wait_for(held, 1);
    for (int beats = 2; beats <= 4; beats += 2) begin
      last_thread.delete();
      p = inbound(60, -1, 48);
      p.beats = beats;
      sb.build.seal(p);
      intend(p, R_BAD_DESCRIPTOR);
      last_thread.push_back(p);
      send(p);
      wait_for(last_thread, 0);
    end
    release_all(held);
    drain();

    // Precedence of two faults
    p = inbound(60);
    p.bytes[11] = p.bytes[11] ^ 8'h10;
    put32(p.bytes, 20, 32'h7777);
    intend(p, R_BAD_HEADER);
    send(p);
    p = sb.build.inbound(69, '0 | (128'h1234 << 32), 3, 4, 16, 0);
    put16(p.bytes, 2, p.pkt_len + 8);
    put16(p.bytes, 10, ipv4_checksum(p.bytes, 0));
    intend(p, R_BAD_LENGTH);
    send(p);
    p = sb.build.inbound(64, cfg[64], 3, 4, 16, 0);
    put32(p.bytes, 20, 32'h1);
    intend(p, R_SA_EXPIRED);
    send(p);
    p = inbound(60, 12);
    put32(p.bytes, 20, 32'h2);
    intend(p, R_SPI_MISMATCH);
    send(p);
    p = inbound_number(60, 0, 12);
    intend(p, R_BAD_PAYLOAD);
    send(p);
    drain();

    // replay and seq_overflow
    p = inbound_number(60, 0);
    intend(p, 0);
    send(p);
    p = inbound_number(60, 500);
    send(p);
    drain();
    send(inbound_number(60, 500));
    send(inbound_number(60, 400));
    send(outbound(67));
    drain();
    send(outbound(67));
    send(outbound(68));
    next_seq[60] = 600;

    // Completion faults, with precedence
    p = inbound(60);
    p.icv_ok = 0;
    send(p);
    p = inbound(61);
    p.crypto_error = 1;
    send(p);
    p = outbound(63);
    p.icv_ok = 0;
    send(p);
    p = outbound(62);
    p.crypto_error = 1;
    send(p);
    p = inbound(60);
    p.pad_valid = 0;
    send(p);
    p = inbound(61, plain_for(61, 2));
    p.pad_len = plain_for(61, 2) - 1;
    send(p);
    p = inbound(70);
    p.next_header = 6;
    send(p);
    p = inbound(60);
    p.icv_ok = 0;
    p.pad_valid = 0;
    send(p);
    p = inbound(61);
    p.pad_valid = 0;
    p.next_header = 17;
    send(p);
    drain();

    // replay_commit: two packets of one number both pass their check
    for (int i = 0; i < 2; i++) begin
      p = inbound_number(71, 7);
      p.held = 1;
      pair.push_back(p);
      send(p);
    end
    wait_for(pair, 1);
    release_all(pair);
    drain();
    if (!(pair[0].forwarded() ^ pair[1].forwarded()))
      sb.error("of two packets with number 7 that both passed their check, not exactly one was forwarded");
    send(inbound_number(71, 8));

    drain();
    for (int code = 1; code <= 13; code++)
      if (!sb.outcome_count.exists(STATUS_DROP * 16 + code))
        sb.error($sformatf("the errors run never saw a drop as %s", reason_name(code)));
    finish_run('{60, 67, 71});
  endtask

  task automatic run_order();
    esp_packet held[$];
    esp_packet p;
    int engines[4];
    int lanes[2];
    sb.job_stall_percent = 30;
    sb.lane0_stall_percent = 85;
    sb.egress_stall_percent = 20;
    sb.completion_order = 2;
    reset_cluster(8);
    install(7, new_sa(1, 0, 0, 1, 1, 1), 0, 0, 0, 4);
    install(11, new_sa(1, 1, 1, 2, 2, 2), 64'd100, 0, 0, 6);
    install(2, random_sa(0));
    drain();

    // One SA over its home engine and the diverted ones, released in reverse
    for (int round = 0; round < 2; round++) begin
      held.delete();
      for (int i = 0; i < 24; i++) begin
        p = outbound(round == 0 ? 7 : (i % 2 == 0 ? 7 : 11), i % 2 == 0 ? 1400 : 64);
        p.held = 1;
        held.push_back(p);
        send(p);
        if (i % 3 == 0)
          send(traffic(2));
      end
      wait_for(held, 1);
      foreach (engines[e])
        engines[e] = 0;
      lanes[0] = 0;
      lanes[1] = 0;
      foreach (held[i]) begin
        engines[held[i].job_engine]++;
        lanes[held[i].job_lane]++;
      end
      sb.info($sformatf("held jobs per engine: %0d %0d %0d %0d, per lane: %0d %0d", engines[0], engines[1],
                        engines[2], engines[3], lanes[0], lanes[1]));
      if (engines[3] == 0 || engines[0] + engines[1] + engines[2] == 0 || lanes[0] == 0 || lanes[1] == 0)
        sb.error("bench did not place packets of one SA on two engines and both lanes");
      release_all(held);
      drain();
    end

    // Mixed traffic with random completion order
    sb.completion_order = 1;
    for (int i = 0; i < 80; i++)
      send(traffic(i % 3 == 0 ? 2 : (i % 3 == 1 ? 7 : 11)));
    drain();

    order_lanes();
    order_drops();
    order_stream_ends();
    order_backpressure();
    finish_run('{7, 11, 15, 19, 26, 27, 29, 33, 35, 37});
  endtask

  // One outbound SA whose completions return late, in reverse and on both
  // lanes. It uses extended numbers, and the low half wraps in the stream.
  task automatic order_lanes();
    esp_packet stream[$];
    esp_packet p;
    esp_packet by_number[longint];
    int lanes[2];
    int crossed;
    int crossed_lanes;
    string label;
    label = "one outbound sa, completions out of order";
    sb.job_stall_percent = 20;
    sb.lane0_stall_percent = 50;
    sb.egress_stall_percent = 0;
    sb.latency_min = 12;
    sb.latency_max = 200;
    sb.completion_order = 2;
    install(15, new_sa(1, 1, 0, 2, 2, 2), 64'h0000_0003_FFFF_FFC0, 0, 0, 6);
    drain();
    for (int i = 0; i < 160; i++) begin
      p = outbound(15, 64);
      stream.push_back(p);
      send(p);
    end
    drain();
    void'(report_case(stream, 20, label));

    // Consecutive numbers whose completions came back the other way round
    lanes[0] = 0;
    lanes[1] = 0;
    foreach (stream[i])
      if (stream[i].cpl_seen) begin
        by_number[longint'(stream[i].job_seq)] = stream[i];
        lanes[stream[i].job_lane]++;
      end
    crossed = 0;
    crossed_lanes = 0;
    foreach (by_number[n])
      if (by_number.exists(n + 1) && by_number[n + 1].cpl_cycle < by_number[n].cpl_cycle) begin
        crossed++;
        if (by_number[n + 1].job_lane != by_number[n].job_lane)
          crossed_lanes++;
      end
    sb.info($sformatf("%s: jobs per lane %0d %0d, jobs per engine %s, %0d completions before their predecessor's, %0d of them across lanes",
                      label, lanes[0], lanes[1], spread_text(engine_jobs_of(stream, 15)), crossed, crossed_lanes));
    if (lanes[0] == 0 || lanes[1] == 0 || crossed_lanes == 0)
      sb.error($sformatf("%s: the completions did not come back out of order on both lanes", label));
  endtask

  // One outbound SA with a drop of every kind that can hit a packet of a
  // live SA in mid-stream. Only icv_fail comes after the assign and takes
  // a number, and the others leave without one.
  task automatic order_drops();
    esp_packet stream[$];
    esp_packet faulty[$];
    int intended[$];
    esp_packet p;
    int fault;
    int code;
    string label;
    label = "one outbound sa, drops in mid-stream";
    sb.job_stall_percent = 10;
    sb.lane0_stall_percent = 40;
    sb.egress_stall_percent = 10;
    sb.latency_min = 12;
    sb.latency_max = 80;
    sb.completion_order = 1;
    install(19, new_sa(1, 0, 1, 1, 1, 1), 64'd5000, 0, 0, 4);
    drain();

    // Faults in turn: ICV, crypto error, IP version, hdr_len without the UDP
    // header, one beat short, outer length, hdr_len 0, ICV with crypto error
    for (int i = 0; i < 176; i++) begin
      fault = i % 4 == 2 ? (i / 4) % 8 : -1;
      p = outbound(19, fault == 5 ? 65500 : 64);
      code = fault < 0 ? 0 : R_ICV_FAIL;
      case (fault)
        0: p.icv_ok = 0;
        1: p.crypto_error = 1;
        2: begin
          p.bytes[0] = 8'h55;
          code = R_BAD_HEADER;
        end
        3: begin
          p.hdr_len = 20;
          p.beats = 2;
          sb.build.seal(p);
          code = R_BAD_HEADER;
        end
        4: begin
          p.beats = 1;
          sb.build.seal(p);
          code = R_BAD_DESCRIPTOR;
        end
        5: code = R_BAD_PAYLOAD;
        6: begin
          p.hdr_len = 0;
          p.beats = 1;
          sb.build.seal(p);
          code = R_BAD_DESCRIPTOR;
        end
        7: begin
          p.icv_ok = 0;
          p.crypto_error = 1;
        end
        default: ;
      endcase
      if (code != 0 && code != R_ICV_FAIL)
        intend(p, code);
      if (code != 0) begin
        faulty.push_back(p);
        intended.push_back(code);
      end
      stream.push_back(p);
      send(p);
    end
    drain();
    foreach (faulty[i])
      if (faulty[i].status != STATUS_DROP || faulty[i].reason != intended[i])
        sb.error($sformatf("%s: %s came out as status %0d %s, expected a drop as %s", label, faulty[i].name(),
                           faulty[i].status, reason_name(faulty[i].reason), reason_name(intended[i])));
    sb.info($sformatf("%s: jobs per engine %s", label, spread_text(engine_jobs_of(stream, 19))));
    void'(report_case(stream, 20, label));
  endtask

  // Streams that end while numbered packets of their SA are still in
  // flight: at the counter's last number, at a hard expiry and at a remove
  task automatic order_stream_ends();
    esp_packet stream[$];
    esp_packet p;
    int numbered;
    int overflows;
    int expired;
    string label;
    label = "three outbound sas, streams ended in mid-flight";
    sb.job_stall_percent = 10;
    sb.lane0_stall_percent = 30;
    sb.egress_stall_percent = 10;
    sb.latency_min = 12;
    sb.latency_max = 80;
    sb.completion_order = 1;
    install(27, new_sa(1, 0, 0, 1, 1, 1), 64'hFFFF_FFE1, 0, 0, 6);
    install(29, new_sa(1, 0, 1, 1, 1, 1, 0, 1), 0, 0, lifetime_word(LIFE_UNIT - 5 * 64 - 1, 0, 0, 0), 4);
    install(26, new_sa(1, 1, 0, 1, 1, 1), 64'd900, 0, 0, 4);
    drain();
    for (int i = 0; i < 60; i++) begin
      p = outbound(27, 64);
      if (i % 9 == 4)
        p.icv_ok = 0;
      stream.push_back(p);
      send(p);
      p = outbound(29, 64);
      stream.push_back(p);
      send(p);
      p = outbound(26, 64);
      stream.push_back(p);
      send(p);
      if (i == 30)
        void'(control(OP_REMOVE, 26));
    end
    drain();

    // SA 27 had 30 numbers left, and the remove follows packet 31 of SA 26
    numbered = 0;
    overflows = 0;
    expired = 0;
    foreach (stream[i]) begin
      p = stream[i];
      if (p.sa == 27 && p.job_seen)
        numbered++;
      if (p.sa == 27 && p.status == STATUS_DROP && p.reason == R_SEQ_OVERFLOW)
        overflows++;
      if (p.sa == 29 && p.status == STATUS_DROP && p.reason == R_SA_EXPIRED)
        expired++;
      if (p.sa == 26 && i / 3 > 30 && (p.status != STATUS_DROP || p.reason != R_SA_INVALID))
        sb.error($sformatf("%s: %s after the remove came out as status %0d %s", label, p.name(), p.status,
                           reason_name(p.reason)));
    end
    sb.info($sformatf("%s: sa 27 took %0d numbers and dropped %0d as seq_overflow, sa 29 dropped %0d as sa_expired",
                      label, numbered, overflows, expired));
    if (numbered != 30 || overflows != 30)
      sb.error($sformatf("%s: sa 27 took %0d numbers and had %0d overflows, expected 30 and 30", label, numbered,
                         overflows));
    if (expired == 0)
      sb.error($sformatf("%s: the hard expiry of sa 29 dropped none of its stream", label));
    void'(report_case(stream, 15, label));
  endtask

  // Two outbound SAs of one home engine and an inbound SA under egress
  // back-pressure, with random single-cycle stalls and holds of up to a few
  // hundred cycles. One outbound SA is installed again in mid-stream.
  task automatic order_backpressure();
    esp_packet stream[$];
    esp_packet p;
    int reinstalled;
    string label;
    label = "outbound and inbound sas under egress back-pressure";
    sb.job_stall_percent = 10;
    sb.lane0_stall_percent = -1;
    sb.egress_stall_percent = 30;
    sb.latency_min = 12;
    sb.latency_max = 60;
    sb.completion_order = 1;
    install(33, new_sa(1, 0, 1, 1, 1, 1), 64'd70, 0, 0, 6);
    install(37, new_sa(1, 1, 0, 0, 2, 2), 0, 0, 0, 4);
    outer_version[35] = 4;
    install(35, inbound_sa_64(35), 0, 0, 0, 4);
    drain();
    stall_rng = new(seed ^ 64'h484F_4C44_0000_0000);
    stall_count = 0;
    stall_longest = 0;
    long_stalls = 1;
    for (int i = 0; i < 200; i++) begin
      if (i % 4 == 0)
        p = inbound(35, plain_64(35), 64);
      else
        p = outbound(i % 4 == 2 ? 37 : 33, 64);
      if (p.kind == KIND_OUTBOUND && i % 23 == 5)
        p.icv_ok = 0;
      stream.push_back(p);
      send(p);
      if (i == 120) begin
        reinstalled = stream.size();
        install(37, new_sa(1, 0, 0, 1, 1, 1), 64'd40000, 0, 0, 6);
      end
    end
    drain();
    stop_long_stalls();
    for (int i = reinstalled; i < stream.size(); i++)
      if (stream[i].sa == 37 && stream[i].icv_ok && !stream[i].crypto_error && !stream[i].forwarded())
        sb.error($sformatf("%s: %s after the install came out as status %0d %s", label, stream[i].name(),
                           stream[i].status, reason_name(stream[i].reason)));
    sb.info($sformatf("%s: %0d egress holds, the longest %0d cycles", label, stall_count, stall_longest));
    if (stall_longest < 100)
      sb.error($sformatf("%s: no egress hold of 100 cycles or more", label));
    void'(report_case(stream, 20, label));
  endtask

  task automatic run_rewrite();
    esp_packet held[$];
    esp_packet fresh[$];
    esp_packet p;
    int engines[4];
    int unit;
    sb.ingress_gap_percent = 0;
    sb.egress_stall_percent = 10;
    reset_cluster(8);

    // Inbound SA reinstalled with packets of it in every engine
    install(20, new_sa(0, 0, 0, 1, 1, 1), 64'd5000, 64'hFFFF_FFFF_FFFF_FFFF, 0, 4);
    install(21, new_sa(1, 0, 1, 1, 1, 1), 64'd100, 0, 0, 4);
    drain();
    for (int i = 0; i < 22; i++) begin
      p = inbound(20);
      p.held = 1;
      held.push_back(p);
      send(p);
    end
    for (int i = 0; i < 10; i++) begin
      p = outbound(21);
      p.held = 1;
      held.push_back(p);
      send(p);
    end
    wait_for(held, 1);
    foreach (engines[e])
      engines[e] = 0;
    foreach (held[i])
      if (held[i].sa == 20)
        engines[held[i].job_engine]++;
    sb.info($sformatf("SA 20 jobs per engine before its install: %0d %0d %0d %0d", engines[0], engines[1],
                      engines[2], engines[3]));
    foreach (engines[e])
      if (engines[e] == 0)
        sb.error($sformatf("bench did not place a packet of SA 20 in engine %0d", e));
    install(20, new_sa(0, 0, 0, 0, 1, 0), 0, 0, 0, 4);
    install(21, new_sa(1, 0, 0, 1, 1, 1), 64'd7000, 0, 0, 6);
    cycles(60);
    release_all(held);
    for (int i = 0; i < 30; i++) begin
      p = inbound(20);
      fresh.push_back(p);
      send(p);
      p = outbound(21);
      fresh.push_back(p);
      send(p);
    end
    drain();
    foreach (fresh[i])
      if (!fresh[i].forwarded())
        sb.error($sformatf("%s of the new SA came out as %s", fresh[i].name(), reason_name(fresh[i].reason)));
    void'(control(OP_READ, 20));
    void'(control(OP_READ, 21));
    drain();

    // Hard expiry of the old SA meeting the install
    unit = 20 + 8 + 8 + 16 + 12;
    for (int round = 0; round < 5; round++) begin
      fresh.delete();
      install(24, new_sa(0, 0, 0, 1, 1, 1, 0, 1), 0, 0, lifetime_word(LIFE_UNIT - 3 * unit - 1, 0, 0, 0), 4);
      drain();
      for (int i = 0; i < 6; i++)
        send(inbound(24, 16, 0));
      cycles(round * 12);
      install(24, new_sa(0, 1, 0, 1, 1, 1), 0, 0, 0, 4);
      for (int i = 0; i < 8; i++) begin
        p = inbound(24, 16, 0);
        fresh.push_back(p);
        send(p);
      end
      drain();
      foreach (fresh[i])
        if (!fresh[i].forwarded())
          sb.error($sformatf("%s after the install came out as %s", fresh[i].name(), reason_name(fresh[i].reason)));
      void'(control(OP_READ, 24));
    end

    // Outbound packet dispatched just ahead of its SA's install
    install(28, new_sa(1, 0, 0, 1, 1, 1), 64'd50, 0, 0, 4);
    drain();
    for (int round = 0; round < 6; round++) begin
      fresh.delete();
      p = outbound(28);
      send(p);
      cycles(round);
      install(28, new_sa(1, round % 2, round % 3 == 0, 1, 1, 1), 64'd1000 * (round + 1), 0, 0, 4);
      for (int i = 0; i < 4; i++) begin
        p = outbound(28);
        fresh.push_back(p);
        send(p);
      end
      drain();
      foreach (fresh[i])
        if (!fresh[i].forwarded())
          sb.error($sformatf("%s after the install came out as %s", fresh[i].name(), reason_name(fresh[i].reason)));
    end
    finish_run('{20, 21, 24, 28});
  endtask

  task automatic run_templates();
    int sa;
    sb.ingress_gap_percent = 15;
    sb.egress_stall_percent = 25;
    sb.completion_order = 1;
    reset_cluster(8);
    for (int k = 0; k < 12; k++) begin
      sa = 100 + k;
      install(sa, new_sa(1, k % 3 == 0, k % 2, rng.below(3), rng.below(3), rng.below(3)),
              k == 6 ? 64'hFFFF_FFFC : 64'd0, 0, 0, (k / 2) % 2 == 0 ? 4 : 6);
    end
    for (int k = 0; k < 4; k++)
      install(120 + k, new_sa(0, k % 2, k / 2, rng.below(3), rng.below(3), rng.below(3)), 0, 0, 0,
              k % 2 == 0 ? 4 : 6);
    drain();
    for (int i = 0; i < 120; i++) begin
      sa = i % 16 < 12 ? 100 + i % 16 : 120 + i % 4;
      if (cfg[sa][2])
        send(outbound(sa, rng.chance(20) ? rng.range(1, 8) : (rng.chance(50) ? 64 : rng.range(40, 9000))));
      else
        send(inbound(sa, plain_for(sa, rng.range(1, 12)), rng.chance(50) ? 128 : 0));
    end
    finish_run('{100, 101, 102, 103, 106, 121});
  endtask

  task automatic run_cache();
    sb.ingress_gap_percent = 10;
    sb.egress_stall_percent = 10;
    sb.completion_order = 1;
    reset_cluster(8);

    // Every entry of every engine's cache, then the same SAs reinstalled with
    // new SPIs and removed. The new entries have no UDP, so that a removed
    // entry read as zero still leaves sa_invalid as the first failing check.
    for (int s = 0; s < 256; s++)
      install(s, random_sa(s % 8 >= 4));
    check_outcomes(0, 256, 1, 3);
    for (int s = 0; s < 256; s++)
      install(s, new_sa(s % 8 >= 4, rng.chance(50), 0, rng.below(3), rng.below(3), rng.below(3)),
              64'd300, s % 8 >= 4 ? 64'd0 : 64'hFFFF_FFFF_FFFF_FFFF);
    check_outcomes(0, 256, 1);
    for (int s = 0; s < 256; s++)
      void'(control(OP_REMOVE, s));
    check_outcomes(0, 256, 0);

    // Eighty SAs through the caches of engines 0 and 3 in turn
    max_cycles = 90000;
    churn(0);
    churn(3);
    finish_run('{0, 8, 12, 316, 11, 15, 319});
  endtask

  // Eighty SAs of one home engine under stalls, two of them held in long
  // jobs while the others replace each other in the cache
  task automatic churn(int home);
    esp_packet long_jobs[$];
    esp_packet p;
    int sas[$];
    int first;
    int second;
    int spare;
    first = 8 + home;
    second = 12 + home;
    spare = 16 + home;
    sb.ingress_gap_percent = 40;
    sb.egress_stall_percent = 50;
    for (int k = 0; k < 80; k++) begin
      sas.push_back(4 * k + home);
      install(4 * k + home, random_sa(k % 3 == 0));
    end
    drain();

    // Two long jobs hold their entries while 80 SAs pass through the cache
    cfg[first][2] = 1;
    install(first, cfg[first], 64'd10, 0, 0, 4);
    cfg[second][2] = 1;
    install(second, cfg[second], 64'd20, 0, 0, 6);
    drain();
    p = outbound(first, 900);
    p.held = 1;
    long_jobs.push_back(p);
    send(p);
    p = outbound(second, 300);
    p.held = 1;
    long_jobs.push_back(p);
    send(p);
    wait_for(long_jobs, 1);
    for (int i = 0; i < 160; i++) begin
      send(traffic(sas[i % 80] == first || sas[i % 80] == second ? spare : sas[i % 80]));
      if (i == 60)
        void'(control(OP_REMOVE, second));
    end
    cycles(400);
    install(first, new_sa(1, 0, 1, 2, 2, 2), 64'd500, 0, 0, 6);
    cycles(100);
    release_all(long_jobs);
    for (int i = 0; i < 6; i++)
      send(outbound(first));
    drain();
    foreach (long_jobs[i])
      if (!long_jobs[i].forwarded())
        sb.error($sformatf("long job %s came out as %s", long_jobs[i].name(), reason_name(long_jobs[i].reason)));
    for (int i = 0; i < 80; i++)
      send(traffic(sas[(i * 7) % 80] == second ? first : sas[(i * 7) % 80]));
    drain();
  endtask

  // Rounds of one packet for every SA in a range, 48 at a time so that each
  // stays on its home engine. After an install each must be forwarded, and
  // after a remove each must be dropped as sa_invalid.
  task automatic check_outcomes(int first, int last, bit forward, int rounds = 1);
    esp_packet sent[$];
    esp_packet p;
    drain();
    for (int round = 0; round < rounds; round++)
      for (int s = first; s < last; s++) begin
        p = traffic(s);
        sent.push_back(p);
        send(p);
        if ((s - first) % 48 == 47)
          drain();
      end
    drain();
    foreach (sent[i])
      if (forward ? !sent[i].forwarded() : sent[i].status != STATUS_DROP || sent[i].reason != R_SA_INVALID)
        sb.error($sformatf("%s after its SA was %s came out as status %0d %s", sent[i].name(),
                           forward ? string'("reinstalled") : string'("removed"), sent[i].status,
                           reason_name(sent[i].reason)));
  endtask

  task automatic run_reset_mid();
    sb.ingress_gap_percent = 20;
    sb.egress_stall_percent = 20;
    sb.completion_order = 1;
    for (int round = 0; round < 3; round++) begin
      reset_cluster(round == 0 ? 8 : 5 + round);
      if (round != 0) begin
        inject_stale(0, 1, 0);
        inject_stale(1, 3, 15);
      end
      for (int s = 0; s < 8; s++)
        install(s, random_sa(s % 2));
      for (int i = 0; i < 70; i++)
        send(traffic(rng.below(8)));
      if (round == 2)
        break;

      // Reset in the middle of an ingress packet, with jobs out
      cycles(300 + 150 * round);
      while (!(ing_tvalid && ing_tready && !ing_tlast))
        @(posedge clk);
    end
    drain();
    inject_stale(0, 2, 5);
    inject_stale(1, 0, 15);
    cycles(40);
    for (int i = 0; i < 30; i++)
      send(traffic(rng.below(8)));
    drain();
    if (sb.stale_accepted != 4)
      sb.error($sformatf("bench counts %0d stale completions taken, expected 4", sb.stale_accepted));
    finish_run('{0, 3});
  endtask

  task automatic run_reset_min();
    sb.ingress_gap_percent = 10;
    sb.completion_order = 1;

    // Random inputs while the first reset holds the start state that the
    // simulator gives (random in the netlist runs); the minimum length is
    // tested by the second reset below
    sb.random_inputs = 1;
    cycles(40);
    reset_cluster(4);
    for (int s = 0; s < 8; s++)
      install(s, random_sa(s % 2));
    for (int i = 0; i < 60; i++)
      send(traffic(rng.below(8)));
    cycles(250);

    // Minimum reset alone in mid-traffic
    while (!(ing_tvalid && ing_tready))
      @(posedge clk);
    reset_cluster(4);
    inject_stale(1, 2, 7);
    for (int s = 0; s < 8; s++)
      install(s, random_sa(s % 2));
    for (int i = 0; i < 60; i++)
      send(traffic(rng.below(8)));
    drain();

    // Minimum resets a few cycles into outbound traffic, so that some land
    // just after a sequence request or a fill
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 4; s++)
        install(s, random_sa(1));
      for (int i = 0; i < 40; i++)
        send(outbound(rng.below(4), 64));
      cycles(870 + 7 * round);
      reset_cluster(4);
    end
    for (int s = 0; s < 8; s++)
      install(s, random_sa(s % 2));
    for (int i = 0; i < 60; i++)
      send(traffic(rng.below(8)));
    finish_run('{1, 2});
  endtask

  task automatic run_replay();
    esp_packet p;
    esp_packet delayed[$];
    esp_packet early[$];
    esp_packet batch[$];
    logic [31:0] numbers[$];
    sb.ingress_gap_percent = 10;
    sb.egress_stall_percent = 10;
    sb.completion_order = 1;
    reset_cluster(8);
    install(50, new_sa(0, 0, 0, 1, 1, 1), 64'd1000, ~(64'h1 << 60), 0, 4);
    install(51, new_sa(0, 1, 1, 1, 1, 1), 64'h1_FFFF_FFF0, 64'h1, 0, 6);
    install(52, new_sa(0, 0, 0, 0, 0, 0), 0, 0, 0, 4);
    install(53, new_sa(0, 1, 0, 1, 1, 1), 0, 0, 0, 4);
    install(54, new_sa(0, 0, 0, 1, 1, 1), 0, 0, 0, 6);
    drain();

    // 940 checked at top 1000, 1001 to 1010 committed first
    p = inbound_number(50, 940);
    p.held = 1;
    delayed.push_back(p);
    send(p);
    wait_for(delayed, 1);
    for (int n = 1001; n <= 1010; n++) begin
      p = inbound_number(50, n);
      early.push_back(p);
      send(p);
    end
    wait_for(early, 0);
    release_all(delayed);
    drain();
    if (delayed[0].status != STATUS_DROP || delayed[0].reason != R_REPLAY_COMMIT)
      sb.error($sformatf("delayed 940 came out as status %0d %s, expected replay_commit", delayed[0].status,
                         reason_name(delayed[0].reason)));
    for (int n = 1011; n <= 1015; n++)
      send(inbound_number(50, n));
    send(inbound_number(50, 1015 - 64));
    send(inbound_number(50, 1015 - 63));
    drain();
    void'(control(OP_READ, 50));

    // Extended numbers across a high-half step
    numbers = '{32'hFFFF_FFF5, 32'h0000_0003, 32'hFFFF_FFF8, 32'hFFFF_FFF8, 32'hFFFF_FFC4, 32'h0000_0100,
                32'h0000_00C1, 32'h0000_00C1, 32'h0000_0100};
    foreach (numbers[i]) begin
      send(inbound_number(51, numbers[i]));
      drain();
    end
    void'(control(OP_READ, 51));

    // Number zero, duplicates and too-old numbers in a row
    numbers = '{0, 1, 2, 2, 70, 6, 7, 5, 71};
    foreach (numbers[i])
      send(inbound_number(52, numbers[i]));
    drain();
    void'(control(OP_READ, 52));

    // Back to back on one SA across engines, with duplicates, released together
    for (int round = 0; round < 2; round++) begin
      batch.delete();
      for (int n = 1; n <= 36; n++) begin
        p = inbound_number(53 + round, 100 * round + n);
        p.held = 1;
        batch.push_back(p);
        send(p);
        if (n % 9 == 0) begin
          p = inbound_number(53 + round, 100 * round + n - 3);
          p.held = 1;
          batch.push_back(p);
          send(p);
        end
      end
      wait_for(batch, 1);
      release_all(batch);
      drain();
    end
    for (int n = 300; n < 330; n++)
      send(inbound_number(54, n));
    finish_run('{50, 51, 52, 53, 54});
  endtask

  // ===================================================================
  // Main
  // ===================================================================

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    sb = new(test, seed);
    if ($value$plusargs("error_limit=%d", sb.error_limit))
      sb.info($sformatf("error limit %0d", sb.error_limit));
    sb.trace = $test$plusargs("trace");
    rng = new(seed ^ 64'h5445_5354_0000_0000);
    $display("INFO test %s seed %0d period %.3f ns", test, seed, period_ns);
    case (test)
      "workload":  run_workload(0);
      "one_sa":    run_workload(1);
      "latency":   run_latency();
      "config":    run_config();
      "errors":    run_errors();
      "order":     run_order();
      "rewrite":   run_rewrite();
      "templates": run_templates();
      "cache":     run_cache();
      "reset_mid": run_reset_mid();
      "reset_min": run_reset_min();
      "replay":    run_replay();
      default: begin
        sb.error($sformatf("unknown test %s", test));
        verdict();
      end
    endcase
  end

endmodule
