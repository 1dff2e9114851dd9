// ---------------------------------------------------------------------
// esp_ref_pkg.sv    Reference model and scoreboard of the cluster
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package esp_ref_pkg;

  // ===================================================================
  // Codes and field layouts
  // ===================================================================

  localparam int KIND_INBOUND   = 0;
  localparam int KIND_OUTBOUND  = 1;
  localparam int KIND_CONTROL   = 2;
  localparam int KIND_RESERVED  = 3;

  localparam int STATUS_FORWARD  = 0;
  localparam int STATUS_DROP     = 1;
  localparam int STATUS_RESPONSE = 2;
  localparam int STATUS_NOTICE   = 3;

  localparam int R_BAD_DESCRIPTOR  = 1;
  localparam int R_BAD_HEADER      = 2;
  localparam int R_BAD_LENGTH      = 3;
  localparam int R_SA_INVALID      = 4;
  localparam int R_SA_EXPIRED      = 5;
  localparam int R_SPI_MISMATCH    = 6;
  localparam int R_BAD_PAYLOAD     = 7;
  localparam int R_REPLAY          = 8;
  localparam int R_SEQ_OVERFLOW    = 9;
  localparam int R_ICV_FAIL        = 10;
  localparam int R_BAD_PADDING     = 11;
  localparam int R_BAD_NEXT_HEADER = 12;
  localparam int R_REPLAY_COMMIT   = 13;

  localparam int OP_INSTALL     = 1;
  localparam int OP_REMOVE      = 2;
  localparam int OP_READ        = 3;
  localparam int OP_READ_STATUS = 4;

  localparam int NOTICE_SOFT = 1;
  localparam int NOTICE_HARD = 2;

  localparam int  SA_COUNT       = 512;
  localparam int  WINDOW         = 64;
  localparam int  UDP_PORT       = 4500;
  localparam longint LIFE_UNIT   = 65536;
  localparam longint BYTES_MAX   = 64'hFF_FFFF_FFFF;
  localparam longint PACKETS_MAX = 64'h3F_FFFF;

  // Read-back freedom. A lifetime update can trail its packet's egress
  // while up to 64 threads queue for the lifetime unit, 4 cycles each.
  localparam longint UPDATE_SETTLE = 300;
  // A hard expiry is taken as written to the SA table this long after
  // its notice has left egress.
  localparam longint EXPIRY_SETTLE = 256;

  function automatic string reason_name(int code);
    case (code)
      0:  return "none";
      1:  return "bad_descriptor";
      2:  return "bad_header";
      3:  return "bad_length";
      4:  return "sa_invalid";
      5:  return "sa_expired";
      6:  return "spi_mismatch";
      7:  return "bad_payload";
      8:  return "replay";
      9:  return "seq_overflow";
      10: return "icv_fail";
      11: return "bad_padding";
      12: return "bad_next_header";
      13: return "replay_commit";
      default: return $sformatf("code_%0d", code);
    endcase
  endfunction

  function automatic logic [63:0] ingress_descriptor(int kind, int sa, int hdr_len, int pkt_len,
                                                     int slot, bit inner6, int op);
    logic [63:0] d;
    d        = '0;
    d[1:0]   = kind[1:0];
    d[10:2]  = sa[8:0];
    d[18:11] = hdr_len[7:0];
    d[34:19] = pkt_len[15:0];
    d[50:35] = slot[15:0];
    d[51]    = inner6;
    d[55:52] = op[3:0];
    return d;
  endfunction

  function automatic logic [127:0] sa_entry(bit valid, bit expired, bit outbound, bit esn, bit udp,
                                            int icv, int iv, int block, logic [31:0] spi,
                                            logic [15:0] key, int soft_limit, int hard_limit);
    logic [127:0] e;
    e          = '0;
    e[0]       = valid;
    e[1]       = expired;
    e[2]       = outbound;
    e[3]       = esn;
    e[4]       = udp;
    e[6:5]     = icv[1:0];
    e[8:7]     = iv[1:0];
    e[10:9]    = block[1:0];
    e[63:32]   = spi;
    e[79:64]   = key;
    e[103:80]  = soft_limit[23:0];
    e[127:104] = hard_limit[23:0];
    return e;
  endfunction

  function automatic int icv_bytes(logic [1:0] code);
    case (code)
      2'd0: return 8;
      2'd1: return 12;
      default: return 16;
    endcase
  endfunction

  function automatic int iv_bytes(logic [1:0] code);
    case (code)
      2'd0: return 0;
      2'd1: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int block_bytes(logic [1:0] code);
    case (code)
      2'd0: return 4;
      2'd1: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int pad_for(int pkt_len, logic [1:0] block);
    int b;
    b = block_bytes(block);
    return (b - ((pkt_len + 2) % b)) % b;
  endfunction

  function automatic logic [63:0] lifetime_word(longint bytes, longint packets, bit soft_flag, bit hard_flag);
    logic [63:0] w;
    w        = '0;
    w[39:0]  = bytes[39:0];
    w[61:40] = packets[21:0];
    w[62]    = soft_flag;
    w[63]    = hard_flag;
    return w;
  endfunction

  // ===================================================================
  // Header bytes
  // ===================================================================

  typedef byte unsigned bytes_t[$];

  function automatic int get16(input bytes_t b, input int at);
    return (int'(b[at]) << 8) | int'(b[at + 1]);
  endfunction

  function automatic logic [31:0] get32(input bytes_t b, input int at);
    return {b[at], b[at + 1], b[at + 2], b[at + 3]};
  endfunction

  function automatic void put16(inout bytes_t b, input int at, input int value);
    b[at]     = value[15:8];
    b[at + 1] = value[7:0];
  endfunction

  function automatic void put32(inout bytes_t b, input int at, input logic [31:0] value);
    b[at]     = value[31:24];
    b[at + 1] = value[23:16];
    b[at + 2] = value[15:8];
    b[at + 3] = value[7:0];
  endfunction

  function automatic int ipv4_checksum(input bytes_t b, input int at);
    int unsigned sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      if (i != 10)
        sum += (int'(b[at + i]) << 8) | int'(b[at + i + 1]);
    while (sum > 32'hFFFF)
      sum = (sum & 32'hFFFF) + (sum >> 16);
    return (~sum) & 32'hFFFF;
  endfunction

  function automatic bit ipv4_checksum_ok(input bytes_t b, input int at);
    return ipv4_checksum(b, at) == get16(b, at + 10);
  endfunction

  // ===================================================================
  // Random numbers
  // ===================================================================

  // Own generator, so that a run repeats from its +seed whatever the
  // simulator does with $urandom.
  class esp_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 1;
      void'(next64());
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] r;
      if (limit <= 1)
        return 0;
      r = next64();
      return int'(r[63:32] % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function byte unsigned octet();
      logic [63:0] r;
      r = next64();
      return r[39:32];
    endfunction
  endclass

  // ===================================================================
  // Packets and SA states
  // ===================================================================

  typedef class esp_sa_state;

  class esp_packet;
    int          id;
    int          kind;
    int          sa;
    int          hdr_len;
    int          pkt_len;
    int          slot;
    bit          inner6;
    int          op;
    logic [63:0] desc;
    bytes_t      bytes;
    int          beats;

    // Crypto plan, keyed by slot
    bit          icv_ok;
    bit          pad_valid;
    bit          crypto_error;
    int          pad_len;
    int          next_header;
    int          latency;
    bit          held;

    // Control operands
    logic [127:0] ctl_entry;
    logic [63:0]  ctl_esn;
    logic [63:0]  ctl_window;
    logic [63:0]  ctl_life;

    // Model state at acceptance
    esp_sa_state  st;
    logic [127:0] entry;
    bit           removed_at_accept;
    bit           may_invalid;
    bit           install_near;
    longint       accept_cycle;
    int           inflight_at_accept;

    // Observed
    bit           job_seen;
    logic [255:0] job;
    int           job_lane;
    int           job_engine;
    int           job_thread;
    logic [63:0]  job_seq;
    longint       job_cycle;
    bit           cpl_seen;
    logic [63:0]  cpl;
    longint       cpl_cycle;
    bit           done;
    bit           lost;
    int           status;
    int           reason;
    longint       egress_cycle;
    logic [127:0] rsp[$];
    int           rsp_hdr_len;
    longint       stale_before_accept;
    longint       stale_before_response;

    function new();
      id = 0;
      kind = 0;
      sa = 0;
      hdr_len = 0;
      pkt_len = 0;
      slot = 0;
      inner6 = 0;
      op = 0;
      desc = '0;
      beats = 0;
      icv_ok = 1;
      pad_valid = 1;
      crypto_error = 0;
      pad_len = 0;
      next_header = 4;
      latency = -1;
      held = 0;
      ctl_entry = '0;
      ctl_esn = '0;
      ctl_window = '0;
      ctl_life = '0;
      st = null;
      entry = '0;
      removed_at_accept = 0;
      may_invalid = 0;
      install_near = 0;
      accept_cycle = -1;
      inflight_at_accept = 0;
      job_seen = 0;
      job = '0;
      job_lane = 0;
      job_engine = 0;
      job_thread = 0;
      job_seq = '0;
      job_cycle = -1;
      cpl_seen = 0;
      cpl = '0;
      cpl_cycle = -1;
      done = 0;
      lost = 0;
      status = -1;
      reason = -1;
      egress_cycle = -1;
      rsp_hdr_len = 0;
      stale_before_accept = 0;
      stale_before_response = 0;
    endfunction

    function bit forwarded();
      return done && status == STATUS_FORWARD;
    endfunction

    function string name();
      string k;
      case (kind)
        KIND_INBOUND:  k = "inbound";
        KIND_OUTBOUND: k = "outbound";
        KIND_CONTROL:  k = "control";
        default:       k = "kind 3";
      endcase
      return $sformatf("slot %0d (%s sa %0d)", slot, k, sa);
    endfunction
  endclass

  // One installed life of an SA, from an install (or the sweep) to the
  // next install. A remove only marks it.
  class esp_sa_state;
    int           sa;
    int           number;
    logic [127:0] entry;
    longint       start_cycle;
    bit           removed;
    longint       removed_cycle;
    bit           superseded;
    bit           inflight_at_supersede;
    logic [63:0]  esn0;
    logic [63:0]  window0;
    logic [63:0]  life0;
    logic [63:0]  last_egress_seq;
    int           soft_notices;
    int           hard_notices;
    longint       hard_notice_cycle;
    esp_packet    packets[$];

    function new(int sa_index, int serial, logic [127:0] e, logic [63:0] esn, logic [63:0] window,
                 logic [63:0] life, longint cycle);
      sa = sa_index;
      number = serial;
      entry = e;
      start_cycle = cycle;
      removed = 0;
      removed_cycle = -1;
      superseded = 0;
      inflight_at_supersede = 0;
      esn0 = esn;
      window0 = window;
      life0 = life;
      last_egress_seq = esn;
      soft_notices = 0;
      hard_notices = 0;
      hard_notice_cycle = -1;
    endfunction

    function bit outbound();
      return entry[2];
    endfunction

    function bit esn();
      return entry[3];
    endfunction

    function longint soft_bytes();
      return longint'(entry[103:80]) * LIFE_UNIT;
    endfunction

    function longint hard_bytes();
      return longint'(entry[127:104]) * LIFE_UNIT;
    endfunction

    // Initial window: is number f marked received or too old
    function bit initial_rejects(logic [63:0] f);
      logic [63:0] d;
      if (f > esn0)
        return 0;
      d = esn0 - f;
      if (d >= WINDOW)
        return 1;
      return window0[d[5:0]];
    endfunction

    // Commits known to have happened before a cycle (their egress came first)
    function logic [63:0] top_before(longint cycle, esp_packet except);
      logic [63:0] t;
      t = esn0;
      foreach (packets[i])
        if (packets[i] != except && packets[i].forwarded() && packets[i].egress_cycle < cycle
            && packets[i].job_seq > t)
          t = packets[i].job_seq;
      return t;
    endfunction

    function bit rejected_before(logic [63:0] f, longint cycle, esp_packet except);
      if (f == 0)
        return 1;
      if (initial_rejects(f))
        return 1;
      foreach (packets[i])
        if (packets[i] != except && packets[i].forwarded() && packets[i].egress_cycle < cycle
            && (packets[i].job_seq == f || packets[i].job_seq >= f + WINDOW))
          return 1;
      return 0;
    endfunction

    function bit initial_received(logic [63:0] f);
      logic [63:0] d;
      if (f > esn0)
        return 0;
      d = esn0 - f;
      return d < WINDOW && window0[d[5:0]];
    endfunction

    // Commits that may have happened before a cycle: a packet with a job
    // that was accepted before it and not dropped
    function bit may_commit(esp_packet p, longint cycle);
      return p.job_seen && !(p.done && !p.forwarded()) && p.accept_cycle < cycle;
    endfunction

    function logic [63:0] top_possible(longint cycle, esp_packet except);
      logic [63:0] t;
      t = esn0;
      foreach (packets[i])
        if (packets[i] != except && may_commit(packets[i], cycle) && packets[i].job_seq > t)
          t = packets[i].job_seq;
      return t;
    endfunction

    function bit rejected_possible(logic [63:0] f, longint cycle, esp_packet except);
      if (f == 0)
        return 1;
      if (initial_rejects(f))
        return 1;
      foreach (packets[i])
        if (packets[i] != except && may_commit(packets[i], cycle)
            && (packets[i].job_seq == f || packets[i].job_seq >= f + WINDOW))
          return 1;
      return 0;
    endfunction

    function longint forwarded_bytes(longint cycle, bit by_egress);
      longint b;
      b = longint'(life0[39:0]);
      foreach (packets[i])
        if (packets[i].forwarded()
            && (by_egress ? packets[i].egress_cycle < cycle : packets[i].accept_cycle < cycle))
          b += packets[i].pkt_len;
      return b > BYTES_MAX ? BYTES_MAX : b;
    endfunction

    // Bytes that the lifetime unit may have counted so far
    function longint possible_bytes();
      longint b;
      b = longint'(life0[39:0]);
      foreach (packets[i])
        if (packets[i].forwarded() || (!packets[i].done && !packets[i].lost))
          b += packets[i].pkt_len;
      return b > BYTES_MAX ? BYTES_MAX : b;
    endfunction

    function longint forwarded_packets(longint cycle, bit by_egress);
      longint n;
      n = longint'(life0[61:40]);
      foreach (packets[i])
        if (packets[i].forwarded()
            && (by_egress ? packets[i].egress_cycle < cycle : packets[i].accept_cycle < cycle))
          n++;
      return n > PACKETS_MAX ? PACKETS_MAX : n;
    endfunction

    function int assigned_count(longint cycle, bit by_egress);
      int n;
      n = 0;
      foreach (packets[i])
        if (packets[i].job_seen && packets[i].kind == KIND_OUTBOUND
            && (by_egress ? (packets[i].done && packets[i].egress_cycle < cycle)
                          : packets[i].accept_cycle < cycle))
          n++;
      return n;
    endfunction
  endclass

  // RFC 4303 Appendix A2: high half of a number from the window top
  function automatic logic [63:0] infer_number(logic [63:0] top, logic [31:0] low, bit esn);
    logic [31:0] tl;
    logic [31:0] th;
    logic [31:0] bottom;
    if (!esn)
      return {32'h0, low};
    tl = top[31:0];
    th = top[63:32];
    bottom = tl - (WINDOW - 1);
    if (tl >= WINDOW - 1) begin
      if (low >= bottom)
        return {th, low};
      return {th + 32'd1, low};
    end
    if (low >= bottom)
      return {th - 32'd1, low};
    return {th, low};
  endfunction

  class esp_completion;
    esp_packet   packet;
    logic [63:0] data;
    longint      due;
    longint      order;
  endclass

  // ===================================================================
  // Packet builders
  // ===================================================================

  class esp_builder;
    esp_random rng;
    int        next_slot;
    int        next_id;

    function new(longint seed);
      rng = new(seed);
      next_slot = 1;
      next_id = 0;
    endfunction

    function esp_packet fresh(int kind, int sa);
      esp_packet p;
      p = new();
      p.id = next_id;
      next_id++;
      p.kind = kind;
      p.sa = sa;
      p.slot = next_slot;
      next_slot = next_slot == 16'hFFFF ? 1 : next_slot + 1;
      return p;
    endfunction

    function void pad_bytes(esp_packet p, int count);
      while (p.bytes.size() < count)
        p.bytes.push_back(rng.octet());
    endfunction

    function void seal(esp_packet p);
      int n;
      if (p.beats == 0)
        p.beats = p.hdr_len == 0 ? 1 : (p.hdr_len + 15) / 16;
      if (p.beats > 8)
        p.beats = 8;
      if (p.beats < 1)
        p.beats = 1;
      n = p.beats * 16;
      pad_bytes(p, n);
      while (p.bytes.size() > n)
        void'(p.bytes.pop_back());
      p.desc = ingress_descriptor(p.kind, p.sa, p.hdr_len, p.pkt_len, p.slot, p.inner6, p.op);
    endfunction

    function void ip_header(inout bytes_t b, input int version, input int proto, input int payload_after_ip, input bit fix_sum);
      if (version == 4) begin
        b.push_back(8'h45);
        b.push_back(rng.chance(50) ? 8'h00 : 8'hB8);
        b.push_back(0);
        b.push_back(0);
        put16(b, 2, 20 + payload_after_ip);
        b.push_back(rng.octet());
        b.push_back(rng.octet());
        b.push_back(8'h40);
        b.push_back(8'h00);
        b.push_back(8'd64);
        b.push_back(proto[7:0]);
        b.push_back(0);
        b.push_back(0);
        for (int i = 0; i < 8; i++)
          b.push_back(rng.octet());
        if (fix_sum)
          put16(b, 10, ipv4_checksum(b, 0));
      end else begin
        b.push_back(8'h60 | (rng.octet() & 8'h0F));
        b.push_back(rng.octet());
        b.push_back(rng.octet());
        b.push_back(rng.octet());
        b.push_back(0);
        b.push_back(0);
        put16(b, 4, payload_after_ip);
        b.push_back(proto[7:0]);
        b.push_back(8'd64);
        for (int i = 0; i < 32; i++)
          b.push_back(rng.octet());
      end
    endfunction

    // Inbound packet of plaintext region length plain (after IV, before ICV)
    function esp_packet inbound(int sa, logic [127:0] e, logic [31:0] seq, int version, int plain, int hdr_len);
      esp_packet p;
      int ip;
      int udp;
      int ivb;
      int icvb;
      int esp_at;
      int pkt_len;
      int region;
      p = fresh(KIND_INBOUND, sa);
      ip = version == 4 ? 20 : 40;
      udp = e[4] ? 8 : 0;
      ivb = iv_bytes(e[8:7]);
      icvb = icv_bytes(e[6:5]);
      esp_at = ip + udp;
      pkt_len = esp_at + 8 + ivb + plain + icvb;
      p.pkt_len = pkt_len;
      ip_header(p.bytes, version, udp != 0 ? 17 : 50, pkt_len - ip, 1);
      if (udp != 0) begin
        p.bytes.push_back(8'h11);
        p.bytes.push_back(8'h94);
        p.bytes.push_back(8'h11);
        p.bytes.push_back(8'h94);
        p.bytes.push_back(0);
        p.bytes.push_back(0);
        put16(p.bytes, ip + 4, pkt_len - ip);
        p.bytes.push_back(0);
        p.bytes.push_back(0);
      end
      for (int i = 0; i < 8; i++)
        p.bytes.push_back(0);
      put32(p.bytes, esp_at, e[63:32]);
      put32(p.bytes, esp_at + 4, seq);
      region = hdr_len > 0 ? hdr_len : esp_at + 8 + ivb + int'(rng.below(9));
      if (region > pkt_len)
        region = pkt_len;
      if (region > 128)
        region = 128;
      p.hdr_len = region;
      p.pad_len = plain >= 2 ? int'(rng.below((plain - 2 > 14 ? 14 : plain - 2) + 1)) : 0;
      p.next_header = rng.chance(70) ? 4 : 41;
      seal(p);
      return p;
    endfunction

    function esp_packet outbound(int sa, logic [127:0] e, int version, int pkt_len, bit inner6);
      esp_packet p;
      int ip;
      p = fresh(KIND_OUTBOUND, sa);
      ip = version == 4 ? 20 : 40;
      p.pkt_len = pkt_len;
      p.inner6 = inner6;
      ip_header(p.bytes, version, rng.octet(), int'(rng.below(2000)), 0);
      if (version == 4) begin
        p.bytes[10] = rng.octet();
        p.bytes[11] = rng.octet();
      end
      if (e[4]) begin
        p.bytes.push_back(rng.chance(50) ? 8'h11 : 8'hC3);
        p.bytes.push_back(rng.chance(50) ? 8'h94 : 8'h51);
        p.bytes.push_back(8'h11);
        p.bytes.push_back(8'h94);
        for (int i = 0; i < 4; i++)
          p.bytes.push_back(rng.octet());
      end
      p.hdr_len = ip + (e[4] ? 8 : 0);
      p.pad_valid = rng.chance(50);
      p.pad_len = rng.octet();
      p.next_header = rng.octet();
      seal(p);
      return p;
    endfunction

    function esp_packet control(int op, int sa, int beats);
      esp_packet p;
      p = fresh(KIND_CONTROL, sa);
      p.op = op;
      p.beats = beats;
      p.hdr_len = beats == 3 ? 40 : beats * 16;
      p.pkt_len = 0;
      seal(p);
      return p;
    endfunction

    function void put_word(esp_packet p, int at, logic [63:0] w);
      for (int i = 0; i < 8; i++)
        p.bytes[at + i] = w[8 * i +: 8];
    endfunction

    function esp_packet install(int sa, logic [127:0] e, logic [63:0] esn, logic [63:0] window, logic [63:0] life);
      esp_packet p;
      p = control(OP_INSTALL, sa, 3);
      p.ctl_entry = e;
      p.ctl_esn = esn;
      p.ctl_window = window;
      p.ctl_life = life;
      put_word(p, 0, e[63:0]);
      put_word(p, 8, e[127:64]);
      put_word(p, 16, esn);
      put_word(p, 24, window);
      put_word(p, 32, life);
      return p;
    endfunction
  endclass

  // ===================================================================
  // Scoreboard
  // ===================================================================

  class esp_scoreboard;
    longint      cycle;
    int          errors;
    int          error_limit;
    bit          trace;
    string       test;
    bit          finish_request;

    esp_builder  build;
    esp_sa_state current[SA_COUNT];
    esp_sa_state lives[$];
    int          life_serial;

    esp_packet   to_send[$];
    esp_packet   by_slot[int];
    esp_packet   packets[$];
    esp_packet   tags[int];

    // Neighbour model settings
    int          ingress_gap_percent;
    int          egress_stall_percent;
    bit          egress_hold;
    int          job_stall_percent;
    int          lane0_stall_percent;
    int          latency_min;
    int          latency_max;
    int          completion_order;
    bit          armed;
    bit          random_inputs;
    logic [63:0] stale_queue[2][$];

    // Counters
    int          accepted;
    bit          ingress_busy;
    int          inflight_count;
    int          egressed;
    int          jobs;
    int          completions;
    int          stale_injected;
    int          stale_accepted;
    int          engine_jobs[4];
    int          lane_jobs[2];
    int          outcome_count[int];
    int          notices_seen;
    longint      last_egress_cycle;
    longint      accept_cycles[$];
    longint      egress_cycles[$];
    int          home_checked;

    // Latest read_status values, for the figures
    int          fill_latency[4];
    int          seq_latency[4];
    bit          status_seen;

    function new(string name, longint seed);
      test = name;
      cycle = 0;
      errors = 0;
      error_limit = 10;
      trace = 0;
      finish_request = 0;
      build = new(seed);
      life_serial = 0;
      ingress_gap_percent = 0;
      egress_stall_percent = 0;
      egress_hold = 0;
      job_stall_percent = 0;
      lane0_stall_percent = -1;
      latency_min = 12;
      latency_max = 40;
      completion_order = 0;
      armed = 0;
      random_inputs = 0;
      accepted = 0;
      ingress_busy = 0;
      inflight_count = 0;
      egressed = 0;
      jobs = 0;
      completions = 0;
      stale_injected = 0;
      stale_accepted = 0;
      notices_seen = 0;
      last_egress_cycle = 0;
      home_checked = 0;
      status_seen = 0;
      foreach (engine_jobs[i])
        engine_jobs[i] = 0;
      foreach (lane_jobs[i])
        lane_jobs[i] = 0;
      foreach (fill_latency[i])
        fill_latency[i] = 0;
      foreach (seq_latency[i])
        seq_latency[i] = 0;
      sweep();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= error_limit)
        finish_request = 1;
    endfunction

    function void info(string message);
      $display("INFO cycle %0d: %s", cycle, message);
    endfunction

    // -----------------------------------------------------------------
    // Model tables
    // -----------------------------------------------------------------

    function void sweep();
      for (int s = 0; s < SA_COUNT; s++) begin
        current[s] = new(s, life_serial, '0, '0, '0, '0, cycle);
        life_serial++;
      end
    endfunction

    function int recent_egress(longint span);
      int n;
      n = 0;
      for (int i = egress_cycles.size() - 1; i >= 0 && egress_cycles[i] > cycle - span; i--)
        n++;
      return n;
    endfunction

    function bit idle();
      return to_send.size() == 0 && !ingress_busy && inflight_count == 0;
    endfunction

    // Reset of the cluster with its neighbours: every packet inside is lost
    function void cluster_reset();
      check_deferred();
      foreach (packets[i])
        if (!packets[i].done)
          packets[i].lost = 1;
      to_send.delete();
      by_slot.delete();
      tags.delete();
      packets.delete();
      lives.delete();
      stale_injected = 0;
      stale_accepted = 0;
      status_seen = 0;
      inflight_count = 0;
      sweep();
    endfunction

    // -----------------------------------------------------------------
    // Ingress
    // -----------------------------------------------------------------

    function void send(esp_packet p);
      to_send.push_back(p);
    endfunction

    function void accept(esp_packet p);
      esp_sa_state st;
      p.accept_cycle = cycle;
      if (trace)
        $display("TRACE cycle %0d: ingress %s descriptor %0h", cycle, p.name(), p.desc);
      p.inflight_at_accept = inflight_count + recent_egress(64);
      inflight_count++;
      accepted++;
      accept_cycles.push_back(cycle);
      if (by_slot.exists(p.slot))
        error($sformatf("bench slot %0d reused while in flight", p.slot));
      by_slot[p.slot] = p;
      packets.push_back(p);
      st = current[p.sa];
      p.st = st;
      p.entry = st.entry;
      p.removed_at_accept = st.removed;
      p.stale_before_accept = stale_accepted;
      if (p.kind == KIND_INBOUND || p.kind == KIND_OUTBOUND) begin
        st.packets.push_back(p);
        return;
      end
      if (p.kind != KIND_CONTROL || !control_well_formed(p))
        return;
      if (p.op == OP_INSTALL) begin
        foreach (st.packets[i])
          if (!st.packets[i].done && !st.packets[i].lost) begin
            st.packets[i].may_invalid = 1;
            st.packets[i].install_near = 1;
            st.inflight_at_supersede = 1;
          end
        st.superseded = 1;
        lives.push_back(st);
        current[p.sa] = new(p.sa, life_serial, p.ctl_entry, p.ctl_esn, p.ctl_window, p.ctl_life, cycle);
        life_serial++;
      end else if (p.op == OP_REMOVE) begin
        foreach (st.packets[i])
          if (!st.packets[i].done && !st.packets[i].lost)
            st.packets[i].may_invalid = 1;
        if (!st.removed) begin
          st.removed = 1;
          st.removed_cycle = cycle;
        end
      end
    endfunction

    function bit control_well_formed(esp_packet p);
      if (p.hdr_len == 0 || p.hdr_len > 128 || p.beats != (p.hdr_len + 15) / 16)
        return 0;
      case (p.op)
        OP_INSTALL:     return p.beats == 3;
        OP_REMOVE:      return p.beats == 1;
        OP_READ:        return p.beats == 1;
        OP_READ_STATUS: return p.beats == 1;
        default:        return 0;
      endcase
    endfunction

    // -----------------------------------------------------------------
    // Static checks (codes 1 to 7) against one SA entry
    // -----------------------------------------------------------------

    function int static_reason(esp_packet p, logic [127:0] e);
      int version;
      int ip;
      int proto;
      bit udp;
      int esp_at;
      int ivb;
      int icvb;
      int blk;
      int plain;
      int outer;
      bit codes_bad;
      if (p.kind == KIND_RESERVED || p.hdr_len == 0 || p.hdr_len > 128 || p.beats != (p.hdr_len + 15) / 16)
        return R_BAD_DESCRIPTOR;
      version = int'(p.bytes[0] >> 4);
      codes_bad = e[6:5] == 3 || e[8:7] == 3 || e[10:9] == 3;
      ivb = iv_bytes(e[8:7]);
      icvb = icv_bytes(e[6:5]);
      blk = block_bytes(e[10:9]);
      if (p.kind == KIND_OUTBOUND) begin
        if (version == 4 && (p.bytes[0] & 8'h0F) == 5)
          ip = 20;
        else if (version == 6)
          ip = 40;
        else
          return R_BAD_HEADER;
        if (p.hdr_len != ip + (e[4] ? 8 : 0))
          return R_BAD_HEADER;
        if (!e[0] || !e[2] || codes_bad)
          return R_SA_INVALID;
        if (e[1])
          return R_SA_EXPIRED;
        outer = ip + (e[4] ? 8 : 0) + 8 + ivb + p.pkt_len + pad_for(p.pkt_len, e[10:9]) + 2 + icvb;
        if (outer > 65535)
          return R_BAD_PAYLOAD;
        return 0;
      end
      if (version == 4) begin
        if ((p.bytes[0] & 8'h0F) != 5 || p.hdr_len < 20)
          return R_BAD_HEADER;
        ip = 20;
        if (!ipv4_checksum_ok(p.bytes, 0))
          return R_BAD_HEADER;
        if ((p.bytes[6] & 8'h3F) != 0 || p.bytes[7] != 0)
          return R_BAD_HEADER;
        proto = p.bytes[9];
      end else if (version == 6) begin
        if (p.hdr_len < 40)
          return R_BAD_HEADER;
        ip = 40;
        proto = p.bytes[6];
      end else begin
        return R_BAD_HEADER;
      end
      if (proto != 50 && proto != 17)
        return R_BAD_HEADER;
      udp = proto == 17;
      if (udp != e[4])
        return R_BAD_HEADER;
      esp_at = ip + (udp ? 8 : 0);
      if (p.hdr_len < esp_at + 8 + ivb)
        return R_BAD_HEADER;
      if (udp && get16(p.bytes, ip + 2) != UDP_PORT)
        return R_BAD_HEADER;
      if (get32(p.bytes, esp_at) == 0)
        return R_BAD_HEADER;
      if (version == 4 && get16(p.bytes, 2) != p.pkt_len)
        return R_BAD_LENGTH;
      if (version == 6 && get16(p.bytes, 4) + 40 != p.pkt_len)
        return R_BAD_LENGTH;
      if (udp && get16(p.bytes, ip + 4) != p.pkt_len - ip)
        return R_BAD_LENGTH;
      if (!e[0] || e[2] || codes_bad)
        return R_SA_INVALID;
      if (e[1])
        return R_SA_EXPIRED;
      if (get32(p.bytes, esp_at) != e[63:32])
        return R_SPI_MISMATCH;
      plain = p.pkt_len - esp_at - 8 - ivb - icvb;
      if (plain < 2 || plain % blk != 0)
        return R_BAD_PAYLOAD;
      return 0;
    endfunction

    function int esp_offset(esp_packet p);
      int ip;
      ip = (p.bytes[0] >> 4) == 4 ? 20 : 40;
      return ip + (p.entry[4] ? 8 : 0);
    endfunction

    function int plain_length(esp_packet p);
      return p.pkt_len - esp_offset(p) - 8 - iv_bytes(p.entry[8:7]) - icv_bytes(p.entry[6:5]);
    endfunction

    // Entries that the packet may have found at its lookup
    function void candidates(esp_packet p, ref logic [127:0] list[$]);
      logic [127:0] e;
      list.delete();
      e = p.entry;
      if (!p.removed_at_accept)
        list.push_back(e);
      if (p.removed_at_accept || p.may_invalid) begin
        list.push_back(e & ~128'h1);
        list.push_back('0);
      end
      if (e[127:104] != 0 && !e[1])
        list.push_back(e | 128'h2);
    endfunction

    // The SA's hard notice left long enough ago for the entry to be expired
    function bit must_be_expired(esp_packet p);
      esp_sa_state st;
      st = p.st;
      if (st.hard_notice_cycle < 0 || p.entry[127:104] == 0)
        return 0;
      return p.accept_cycle > st.hard_notice_cycle + EXPIRY_SETTLE;
    endfunction

    // -----------------------------------------------------------------
    // Cipher jobs and completions
    // -----------------------------------------------------------------

    function esp_packet job_seen(int lane, logic [255:0] j);
      esp_packet p;
      int slot;
      int tag;
      logic [127:0] e;
      int esp_at;
      logic [63:0] expected_seq;
      logic [63:0] low_top;
      logic [63:0] high_top;
      logic [63:0] f_low;
      logic [63:0] f_high;
      jobs++;
      lane_jobs[lane]++;
      slot = int'(j[47:32]);
      tag = int'(j[5:0]);
      engine_jobs[j[5:4]]++;
      if (!by_slot.exists(slot)) begin
        error($sformatf("job on lane %0d for slot %0d, which no packet in flight holds", lane, slot));
        return null;
      end
      p = by_slot[slot];
      if (p.done || (p.kind != KIND_INBOUND && p.kind != KIND_OUTBOUND)) begin
        error($sformatf("job for %s, which is %s", p.name(), p.done ? string'("already out") : string'("not a data packet")));
        return null;
      end
      if (p.job_seen) begin
        error($sformatf("second job for %s", p.name()));
        return null;
      end
      if (tags.exists(tag)) begin
        error($sformatf("job tag engine %0d thread %0d reused while %s still waits for its completion",
                        tag >> 4, tag & 15, tags[tag].name()));
      end
      tags[tag] = p;
      p.job_seen = 1;
      p.job = j;
      p.job_lane = lane;
      p.job_engine = int'(j[5:4]);
      p.job_thread = int'(j[3:0]);
      p.job_seq = j[223:160];
      p.job_cycle = cycle;
      e = p.entry;
      if (trace)
        $display("TRACE cycle %0d: job lane %0d engine %0d thread %0d %s number %0h", cycle, lane, p.job_engine,
                 p.job_thread, p.name(), p.job_seq);

      if (p.removed_at_accept)
        error($sformatf("job for %s, whose SA was removed before it arrived", p.name()));
      if (static_reason(p, e) != 0)
        error($sformatf("job for %s, which the reference drops as %s", p.name(), reason_name(static_reason(p, e))));
      if (must_be_expired(p))
        error($sformatf("job for %s, accepted %0d cycles after its SA's hard notice", p.name(),
                        p.accept_cycle - p.st.hard_notice_cycle));

      // Dispatch to the home engine while it surely holds a credit
      if (p.inflight_at_accept <= 8) begin
        home_checked++;
        if (p.job_engine != p.sa % 4)
          error($sformatf("%s ran on engine %0d, not its home engine %0d, with %0d packets in flight",
                          p.name(), p.job_engine, p.sa % 4, p.inflight_at_accept));
      end

      check_field(p, "encrypt", j[6], p.kind == KIND_OUTBOUND);
      check_field(p, "esn", j[7], e[3]);
      check_field(p, "sa", j[16:8], p.sa);
      check_field(p, "reserved 31:17", j[31:17], 0);
      check_field(p, "key", j[63:48], e[79:64]);
      check_field(p, "icv", j[113:112], e[6:5]);
      check_field(p, "iv", j[115:114], e[8:7]);
      check_field(p, "reserved 127:116", j[127:116], 0);
      check_field(p, "spi", j[159:128], e[63:32]);
      check_field(p, "reserved 255:224", j[255:224], 0);
      if (p.kind == KIND_OUTBOUND) begin
        check_field(p, "offset", j[79:64], 0);
        check_field(p, "length", j[95:80], p.pkt_len);
        check_field(p, "pad", j[103:96], pad_for(p.pkt_len, e[10:9]));
        check_field(p, "next", j[111:104], p.inner6 ? 41 : 4);
        check_assign(p);
      end else begin
        esp_at = esp_offset(p);
        check_field(p, "offset", j[79:64], esp_at + 8);
        check_field(p, "length", j[95:80], p.pkt_len - esp_at - 8 - icv_bytes(e[6:5]));
        check_field(p, "pad", j[103:96], 0);
        check_field(p, "next", j[111:104], 0);
        if (p.job_seq[31:0] != get32(p.bytes, esp_at + 4))
          error($sformatf("job for %s carries number %0h, header has %0h", p.name(), p.job_seq,
                          get32(p.bytes, esp_at + 4)));
        low_top = p.st.top_before(p.accept_cycle, p);
        high_top = p.st.top_possible(cycle + 1, p);
        if (high_top < low_top)
          high_top = low_top;
        f_low = infer_number(low_top, p.job_seq[31:0], e[3]);
        f_high = infer_number(high_top, p.job_seq[31:0], e[3]);
        if (p.job_seq[63:32] < f_low[63:32] || p.job_seq[63:32] > f_high[63:32])
          error($sformatf("job for %s carries number %0h; the window (top %0h to %0h) infers %0h to %0h",
                          p.name(), p.job_seq, low_top, high_top, f_low, f_high));
        if (p.st.rejected_before(p.job_seq, p.accept_cycle, p))
          error($sformatf("job for %s with number %0h, which its check had to refuse as a replay",
                          p.name(), p.job_seq));
      end
      return p;
    endfunction

    function void check_field(esp_packet p, string field, logic [63:0] seen, logic [63:0] expected);
      if (seen !== expected)
        error($sformatf("job for %s: %s is %0h, expected %0h", p.name(), field, seen, expected));
    endfunction

    function void check_assign(esp_packet p);
      esp_sa_state st;
      logic [63:0] limit;
      st = p.st;
      limit = st.esn() ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
      if (p.job_seq <= st.esn0 || p.job_seq > limit)
        error($sformatf("job for %s with number %0h outside the SA's range after %0h", p.name(), p.job_seq, st.esn0));
      foreach (st.packets[i])
        if (st.packets[i] != p && st.packets[i].job_seen && st.packets[i].job_seq == p.job_seq)
          error($sformatf("job for %s with number %0h, also given to %s", p.name(), p.job_seq, st.packets[i].name()));
    endfunction

    // The crypto model's answer for a job
    function logic [63:0] completion_for(esp_packet p, esp_random rng);
      logic [63:0] c;
      c = '0;
      c[3:0] = p.job[3:0];
      c[5:4] = p.job[5:4];
      c[6] = p.icv_ok;
      c[24] = p.crypto_error;
      if (p.kind == KIND_INBOUND) begin
        c[7] = p.pad_valid;
        c[15:8] = p.pad_len[7:0];
        c[23:16] = p.next_header[7:0];
      end else begin
        c[7] = rng.chance(50);
        c[15:8] = rng.octet();
        c[23:16] = rng.octet();
      end
      return c;
    endfunction

    function void completion_accepted(int lane, logic [63:0] c);
      int tag;
      esp_packet p;
      tag = int'(c[5:0]);
      completions++;
      if (trace)
        $display("TRACE cycle %0d: completion lane %0d %0h%s", cycle, lane, c, tags.exists(tag) ? string'("") : string'(" (stale)"));
      if (!tags.exists(tag)) begin
        stale_accepted++;
        return;
      end
      p = tags[tag];
      tags.delete(tag);
      p.cpl_seen = 1;
      p.cpl = c;
      p.cpl_cycle = cycle;
    endfunction

    // -----------------------------------------------------------------
    // Egress
    // -----------------------------------------------------------------

    function void egress(logic [63:0] d, logic [127:0] data[$], logic [15:0] keep[$]);
      int status;
      int reason;
      int slot;
      int hdr_len;
      int count;
      bytes_t b;
      esp_packet p;
      egressed++;
      last_egress_cycle = cycle;
      egress_cycles.push_back(cycle);
      status = int'(d[1:0]);
      reason = int'(d[5:2]);
      slot = int'(d[38:23]);
      hdr_len = int'(d[22:15]);
      if (d[63] !== 1'b0)
        error($sformatf("egress descriptor %0h has reserved bit 63 set", d));

      // Beats and byte qualifiers from hdr_len
      count = hdr_len == 0 ? 1 : (hdr_len + 15) / 16;
      if (data.size() != count)
        error($sformatf("egress packet of slot %0d has %0d beats for hdr_len %0d", slot, data.size(), hdr_len));
      foreach (keep[i]) begin
        int n;
        logic [15:0] mask;
        n = hdr_len - 16 * i;
        if (n > 16)
          n = 16;
        if (n < 0)
          n = 0;
        mask = n == 16 ? 16'hFFFF : 16'((32'h1 << n) - 1);
        if (keep[i] !== mask)
          error($sformatf("egress beat %0d of slot %0d has tkeep %0h, expected %0h for hdr_len %0d",
                          i, slot, keep[i], mask, hdr_len));
      end
      foreach (data[i])
        for (int k = 0; k < 16; k++)
          b.push_back(data[i][8 * k +: 8]);

      if (status == STATUS_NOTICE) begin
        notice(d, data);
        return;
      end
      if (!by_slot.exists(slot)) begin
        error($sformatf("egress descriptor %0h (status %0d, %s) names slot %0d, which no packet in flight holds",
                        d, status, reason_name(reason), slot));
        return;
      end
      p = by_slot[slot];
      if (trace)
        $display("TRACE cycle %0d: egress %s descriptor %0h status %0d %s", cycle, p.name(), d, status,
                 reason_name(reason));
      by_slot.delete(slot);
      inflight_count--;
      p.done = 1;
      p.status = status;
      p.reason = reason;
      p.egress_cycle = cycle;
      outcome_count[status * 16 + reason] = outcome_count.exists(status * 16 + reason)
                                            ? outcome_count[status * 16 + reason] + 1 : 1;
      if (int'(d[14:6]) != p.sa)
        error($sformatf("egress of %s names sa %0d", p.name(), d[14:6]));
      if (p.kind == KIND_CONTROL || p.kind == KIND_RESERVED)
        control_egress(p, d, data);
      else
        data_egress(p, d, b);
    endfunction

    function void plain_descriptor(esp_packet p, logic [63:0] d, int hdr_len);
      if (int'(d[22:15]) != hdr_len)
        error($sformatf("egress of %s: hdr_len %0d, expected %0d", p.name(), d[22:15], hdr_len));
      if (d[62:39] != 0)
        error($sformatf("egress of %s: pay_off %0d and pay_len %0d, expected 0", p.name(), d[46:39], d[62:47]));
    endfunction

    function void control_egress(esp_packet p, logic [63:0] d, logic [127:0] data[$]);
      if (p.kind != KIND_CONTROL || !control_well_formed(p)) begin
        if (p.status != STATUS_DROP || p.reason != R_BAD_DESCRIPTOR)
          error($sformatf("egress of %s: status %0d %s, expected a drop as bad_descriptor", p.name(),
                          p.status, reason_name(p.reason)));
        plain_descriptor(p, d, 0);
        return;
      end
      if (p.status != STATUS_RESPONSE || p.reason != 0) begin
        error($sformatf("egress of %s (op %0d): status %0d %s, expected a response", p.name(), p.op,
                        p.status, reason_name(p.reason)));
        return;
      end
      p.stale_before_response = stale_accepted;
      foreach (data[i])
        p.rsp.push_back(data[i]);
      p.rsp_hdr_len = int'(d[22:15]);
      case (p.op)
        OP_INSTALL, OP_REMOVE: plain_descriptor(p, d, 0);
        OP_READ:               plain_descriptor(p, d, 40);
        OP_READ_STATUS: begin
          if (d[22:15] != 12 && d[22:15] != 16)
            error($sformatf("egress of %s: hdr_len %0d, expected 12 (or 16)", p.name(), d[22:15]));
          if (d[62:39] != 0)
            error($sformatf("egress of %s: pay_off and pay_len not 0", p.name()));
          read_status(p);
        end
        default: ;
      endcase
    endfunction

    function void read_status(esp_packet p);
      logic [127:0] w;
      w = p.rsp[0];
      status_seen = 1;
      for (int e = 0; e < 4; e++) begin
        fill_latency[e] = int'(w[64 + 4 * e +: 4]);
        seq_latency[e] = int'(w[80 + 4 * e +: 4]);
        if (fill_latency[e] != 0 && (fill_latency[e] < 4 || fill_latency[e] > 7))
          error($sformatf("read_status: fill latency of engine %0d is %0d, specified 4 to 7", e, fill_latency[e]));
        if (seq_latency[e] != 0 && seq_latency[e] != 5)
          error($sformatf("read_status: sequence latency of engine %0d is %0d, specified 5", e, seq_latency[e]));
      end
      if (w[63:32] != 0)
        error($sformatf("read_status: %0d replay requests discarded out of phase", w[63:32]));
      if (p.rsp_hdr_len == 16 && w[127:96] != 0)
        error($sformatf("read_status: bits 127:96 are %0h, expected 0", w[127:96]));
      if (w[31:0] < p.stale_before_accept || w[31:0] > p.stale_before_response)
        error($sformatf("read_status: stale completion count %0d, expected %0d to %0d", w[31:0],
                        p.stale_before_accept, p.stale_before_response));
    endfunction

    function void data_egress(esp_packet p, logic [63:0] d, bytes_t b);
      logic [127:0] list[$];
      bit allowed[int];
      int r;
      candidates(p, list);
      foreach (list[i])
        allowed[static_reason(p, list[i])] = 1;

      if (p.status == STATUS_DROP && p.reason >= R_BAD_DESCRIPTOR && p.reason <= R_BAD_PAYLOAD) begin
        if (!allowed.exists(p.reason))
          error($sformatf("%s dropped as %s; the reference gives %s", p.name(), reason_name(p.reason),
                          allowed_text(allowed)));
        if (p.job_seen)
          error($sformatf("%s dropped as %s after its cipher job", p.name(), reason_name(p.reason)));
        plain_descriptor(p, d, 0);
        return;
      end
      if (p.status == STATUS_DROP || p.status == STATUS_FORWARD) begin
        if (!allowed.exists(0)) begin
          error($sformatf("%s came out as status %0d %s; the reference gives %s", p.name(), p.status,
                          reason_name(p.reason), allowed_text(allowed)));
          return;
        end
      end
      if (p.status == STATUS_FORWARD && must_be_expired(p))
        error($sformatf("%s forwarded, accepted %0d cycles after its SA's hard notice", p.name(),
                        p.accept_cycle - p.st.hard_notice_cycle));
      if (p.status == STATUS_DROP) begin
        case (p.reason)
          R_REPLAY: begin
            if (p.kind != KIND_INBOUND || p.job_seen)
              error($sformatf("%s dropped as replay %s", p.name(), p.job_seen ? string'("after its job") : string'("but is outbound")));
            plain_descriptor(p, d, 0);
            return;
          end
          R_SEQ_OVERFLOW: begin
            if (p.kind != KIND_OUTBOUND || p.job_seen)
              error($sformatf("%s dropped as seq_overflow %s", p.name(), p.job_seen ? string'("after its job") : string'("but is inbound")));
            plain_descriptor(p, d, 0);
            return;
          end
          default: ;
        endcase
      end
      if (p.status != STATUS_DROP && p.status != STATUS_FORWARD) begin
        error($sformatf("%s came out with status %0d", p.name(), p.status));
        return;
      end
      if (!p.job_seen || !p.cpl_seen) begin
        error($sformatf("%s came out as %s before %s", p.name(),
                        p.status == 0 ? string'("forward") : reason_name(p.reason), p.job_seen ? string'("its completion") : string'("any job")));
        return;
      end
      order_check(p);
      r = completion_reason(p);
      if (r != 0) begin
        if (p.status != STATUS_DROP || p.reason != r)
          error($sformatf("%s: completion %0h gives %s, seen status %0d %s", p.name(), p.cpl, reason_name(r),
                          p.status, reason_name(p.reason)));
        plain_descriptor(p, d, 0);
        return;
      end
      if (p.status == STATUS_DROP) begin
        if (p.reason != R_REPLAY_COMMIT || p.kind != KIND_INBOUND)
          error($sformatf("%s dropped as %s after a good completion", p.name(), reason_name(p.reason)));
        plain_descriptor(p, d, 0);
        return;
      end
      if (p.kind == KIND_INBOUND)
        inbound_forward(p, d);
      else
        outbound_forward(p, d, b);
    endfunction

    function string allowed_text(bit allowed[int]);
      string s;
      s = "";
      foreach (allowed[r])
        s = {s, s == "" ? string'("") : string'(" or "), r == 0 ? string'("no static drop") : reason_name(r)};
      return s;
    endfunction

    function int completion_reason(esp_packet p);
      int plain;
      if (!p.cpl[6] || p.cpl[24])
        return R_ICV_FAIL;
      if (p.kind == KIND_OUTBOUND)
        return 0;
      plain = plain_length(p);
      if (!p.cpl[7] || int'(p.cpl[15:8]) + 2 > plain)
        return R_BAD_PADDING;
      if (p.cpl[23:16] != 4 && p.cpl[23:16] != 41)
        return R_BAD_NEXT_HEADER;
      return 0;
    endfunction

    // Outbound packets with a number leave in number order, without gaps
    function void order_check(esp_packet p);
      esp_sa_state st;
      if (p.kind != KIND_OUTBOUND)
        return;
      st = p.st;
      if (p.job_seq != st.last_egress_seq + 1)
        error($sformatf("%s with number %0h left egress after number %0h of its SA", p.name(), p.job_seq,
                        st.last_egress_seq));
      st.last_egress_seq = p.job_seq;
    endfunction

    function void inbound_forward(esp_packet p, logic [63:0] d);
      esp_sa_state st;
      int pay_off;
      int pay_len;
      st = p.st;
      pay_off = esp_offset(p) + 8 + iv_bytes(p.entry[8:7]);
      pay_len = p.pkt_len - pay_off - icv_bytes(p.entry[6:5]) - int'(p.cpl[15:8]) - 2;
      if (d[5:2] != 0 || d[22:15] != 0 || int'(d[46:39]) != pay_off || int'(d[62:47]) != pay_len)
        error($sformatf("forward of %s: reason %0d hdr_len %0d pay_off %0d pay_len %0d, expected 0 0 %0d %0d",
                        p.name(), d[5:2], d[22:15], d[46:39], d[62:47], pay_off, pay_len));
      foreach (st.packets[i])
        if (st.packets[i] != p && st.packets[i].forwarded() && st.packets[i].job_seq == p.job_seq)
          error($sformatf("%s and %s both committed number %0h", p.name(), st.packets[i].name(), p.job_seq));
      if (st.rejected_before(p.job_seq, p.accept_cycle, p))
        error($sformatf("%s forwarded with number %0h, which its check had to refuse", p.name(), p.job_seq));
      else if (st.rejected_before(p.job_seq, p.cpl_cycle, p))
        error($sformatf("%s forwarded with number %0h, which its commit had to refuse", p.name(), p.job_seq));
    endfunction

    function void outbound_forward(esp_packet p, logic [63:0] d, bytes_t b);
      logic [127:0] e;
      int ip;
      int udp;
      int outer;
      int pad;
      int hdr_len;
      int pay_len;
      bytes_t x;
      e = p.entry;
      ip = (p.bytes[0] >> 4) == 4 ? 20 : 40;
      udp = e[4] ? 8 : 0;
      pad = pad_for(p.pkt_len, e[10:9]);
      outer = ip + udp + 8 + iv_bytes(e[8:7]) + p.pkt_len + pad + 2 + icv_bytes(e[6:5]);
      hdr_len = ip + udp + 8;
      pay_len = iv_bytes(e[8:7]) + p.pkt_len + pad + 2 + icv_bytes(e[6:5]);
      for (int i = 0; i < ip + udp; i++)
        x.push_back(p.bytes[i]);
      if (ip == 20) begin
        put16(x, 2, outer);
        x[9] = udp != 0 ? 17 : 50;
        put16(x, 10, ipv4_checksum(x, 0));
      end else begin
        put16(x, 4, outer - 40);
        x[6] = udp != 0 ? 17 : 50;
      end
      if (udp != 0) begin
        put16(x, ip + 4, outer - ip);
        put16(x, ip + 6, 0);
      end
      for (int i = 0; i < 8; i++)
        x.push_back(0);
      put32(x, ip + udp, e[63:32]);
      put32(x, ip + udp + 4, p.job_seq[31:0]);
      if (d[5:2] != 0 || int'(d[22:15]) != hdr_len || d[46:39] != 0 || int'(d[62:47]) != pay_len)
        error($sformatf("forward of %s: reason %0d hdr_len %0d pay_off %0d pay_len %0d, expected 0 %0d 0 %0d",
                        p.name(), d[5:2], d[22:15], d[46:39], d[62:47], hdr_len, pay_len));
      for (int i = 0; i < hdr_len && i < b.size(); i++)
        if (b[i] !== x[i]) begin
          error($sformatf("forward of %s: header byte %0d is %02h, expected %02h", p.name(), i, b[i], x[i]));
          break;
        end
    endfunction

    // -----------------------------------------------------------------
    // Notices
    // -----------------------------------------------------------------

    function void notice(logic [63:0] d, logic [127:0] data[$]);
      int sa;
      int kind;
      logic [63:0] w;
      esp_sa_state st;
      esp_sa_state owner;
      longint bytes;
      longint limit;
      notices_seen++;
      sa = int'(d[14:6]);
      kind = int'(d[5:2]);
      w = data[0][63:0];
      if (kind != NOTICE_SOFT && kind != NOTICE_HARD) begin
        error($sformatf("notice for sa %0d with kind %0d", sa, kind));
        return;
      end
      if (d[22:15] != 8 || d[38:23] != 0 || d[62:39] != 0)
        error($sformatf("notice for sa %0d: hdr_len %0d slot %0d pay %0h, expected 8 0 0", sa, d[22:15],
                        d[38:23], d[62:39]));
      bytes = longint'(w[39:0]);
      if (trace)
        $display("TRACE cycle %0d: notice descriptor %0h word %0h", cycle, d, w);
      owner = null;
      foreach (lives[i])
        if (lives[i].sa == sa && owner == null && notice_fits(lives[i], kind, bytes))
          owner = lives[i];
      if (owner == null && notice_fits(current[sa], kind, bytes))
        owner = current[sa];
      if (owner == null) begin
        error($sformatf("%s notice for sa %0d with byte count %0d, which no life of the SA expects (current limit %0d)",
                        kind == NOTICE_SOFT ? string'("soft") : string'("hard"), sa, bytes,
                        kind == NOTICE_SOFT ? current[sa].soft_bytes() : current[sa].hard_bytes()));
        return;
      end
      if (kind == NOTICE_SOFT)
        owner.soft_notices++;
      else begin
        owner.hard_notices++;
        owner.hard_notice_cycle = cycle;
      end
    endfunction

    function bit notice_fits(esp_sa_state st, int kind, longint bytes);
      longint limit;
      bit flag;
      limit = kind == NOTICE_SOFT ? st.soft_bytes() : st.hard_bytes();
      flag = kind == NOTICE_SOFT ? st.life0[62] : st.life0[63];
      if (limit == 0 || flag)
        return 0;
      if ((kind == NOTICE_SOFT ? st.soft_notices : st.hard_notices) != 0)
        return 0;
      if (bytes < limit || bytes > st.possible_bytes())
        return 0;

      // The notice comes with the update that reached the limit, so one of
      // the SA's packets must take the count from below the limit to it.
      if (longint'(st.life0[39:0]) < limit && bytes < BYTES_MAX) begin
        foreach (st.packets[i])
          if ((st.packets[i].forwarded() || (!st.packets[i].done && !st.packets[i].lost))
              && bytes - longint'(st.packets[i].pkt_len) < limit)
            return 1;
        return 0;
      end
      return 1;
    endfunction

    // -----------------------------------------------------------------
    // Checks that need every outcome
    // -----------------------------------------------------------------

    function void check_deferred();
      esp_sa_state all[$];
      all = lives;
      foreach (current[s])
        all.push_back(current[s]);
      foreach (all[i])
        check_life(all[i]);
      foreach (packets[i])
        if (packets[i].done && packets[i].kind == KIND_CONTROL && packets[i].op == OP_READ
            && packets[i].status == STATUS_RESPONSE)
          check_read(packets[i]);
    endfunction

    function void check_life(esp_sa_state st);
      bit lost_any;
      longint bytes;
      logic [63:0] limit;
      logic [63:0] top;
      lost_any = 0;
      foreach (st.packets[i])
        if (st.packets[i].lost || !st.packets[i].done)
          lost_any = 1;
      foreach (st.packets[i]) begin
        esp_packet p;
        p = st.packets[i];
        if (!p.done)
          continue;
        if (p.status == STATUS_DROP && p.reason == R_REPLAY) begin
          logic [31:0] low;
          logic [63:0] f_low;
          logic [63:0] f_high;
          low = get32(p.bytes, esp_offset(p) + 4);
          f_low = infer_number(st.top_before(p.accept_cycle, p), low, st.esn());
          f_high = infer_number(st.top_possible(p.egress_cycle, p), low, st.esn());
          if (!st.rejected_possible(f_low, p.egress_cycle, p) && !st.rejected_possible(f_high, p.egress_cycle, p)
              && !lost_any)
            error($sformatf("%s dropped as replay, but number %0h was neither received nor too old", p.name(), f_high));
        end
        if (p.status == STATUS_DROP && p.reason == R_REPLAY_COMMIT) begin
          if (st.rejected_before(p.job_seq, p.accept_cycle, p))
            error($sformatf("%s dropped as replay_commit, but its check had to refuse number %0h", p.name(), p.job_seq));
          else if (!st.rejected_possible(p.job_seq, p.egress_cycle, p) && !lost_any)
            error($sformatf("%s dropped as replay_commit, but no other packet committed or outran number %0h",
                            p.name(), p.job_seq));
        end
        if (p.status == STATUS_DROP && p.reason == R_SEQ_OVERFLOW) begin
          limit = st.esn() ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
          top = st.esn0 + st.assigned_count(p.egress_cycle, 0);
          if (top != limit)
            error($sformatf("%s dropped as seq_overflow with the counter at %0h", p.name(), top));
        end
        if (p.status == STATUS_DROP && p.reason == R_SA_EXPIRED && !p.entry[1]) begin
          if (st.forwarded_bytes(p.egress_cycle, 0) < st.hard_bytes())
            error($sformatf("%s dropped as sa_expired, but only %0d bytes were forwarded before it left, limit %0d",
                            p.name(), st.forwarded_bytes(p.egress_cycle, 0), st.hard_bytes()));
        end
      end
      if (lost_any)
        return;
      bytes = st.forwarded_bytes(64'h7FFF_FFFF_FFFF_FFFF, 0);
      if (st.soft_notices != expected_notices(st, NOTICE_SOFT, bytes))
        error($sformatf("sa %0d (life %0d): %0d soft notices, expected %0d (bytes %0d, limit %0d)", st.sa, st.number,
                        st.soft_notices, expected_notices(st, NOTICE_SOFT, bytes), bytes, st.soft_bytes()));
      if (st.hard_notices != expected_notices(st, NOTICE_HARD, bytes)
          && !(st.inflight_at_supersede && st.hard_notices == 0))
        error($sformatf("sa %0d (life %0d): %0d hard notices, expected %0d (bytes %0d, limit %0d)", st.sa, st.number,
                        st.hard_notices, expected_notices(st, NOTICE_HARD, bytes), bytes, st.hard_bytes()));
    endfunction

    function int expected_notices(esp_sa_state st, int kind, longint bytes);
      longint limit;
      bit flag;
      limit = kind == NOTICE_SOFT ? st.soft_bytes() : st.hard_bytes();
      flag = kind == NOTICE_SOFT ? st.life0[62] : st.life0[63];
      if (limit == 0 || flag || bytes < limit || st.forwarded_packets(64'h7FFF_FFFF_FFFF_FFFF, 0) == longint'(st.life0[61:40]))
        return 0;
      return 1;
    endfunction

    // A read samples the tables once between its acceptance and its response
    function void check_read(esp_packet p);
      esp_sa_state st;
      logic [127:0] entry;
      logic [63:0] esn_word;
      logic [63:0] window_word;
      logic [63:0] life;
      longint early;
      longint late;
      longint bytes_low;
      longint bytes_high;
      longint packets_low;
      longint packets_high;
      logic [63:0] top_low;
      logic [63:0] top_high;
      bit exact;
      st = p.st;
      if (p.rsp.size() < 3) begin
        error($sformatf("read response of %s has %0d beats", p.name(), p.rsp.size()));
        return;
      end
      entry = p.rsp[0];
      esn_word = p.rsp[1][63:0];
      window_word = p.rsp[1][127:64];
      life = p.rsp[2][63:0];
      early = p.accept_cycle - UPDATE_SETTLE;
      late = p.egress_cycle;

      // SA entry
      if (st.removed && st.removed_cycle < p.accept_cycle) begin
        if (entry[0] || (entry[127:2] != 0 && entry[127:2] != st.entry[127:2]))
          error($sformatf("read of %s: entry %0h, expected the removed entry %0h invalid", p.name(), entry, st.entry));
      end else if ((entry & ~128'h2) != (st.entry & ~128'h2)) begin
        error($sformatf("read of %s: entry %0h, expected %0h", p.name(), entry, st.entry));
      end
      if (!st.entry[1] && st.hard_bytes() != 0) begin
        if (entry[1] && st.forwarded_bytes(late, 0) < st.hard_bytes())
          error($sformatf("read of %s: entry expired below the hard limit", p.name()));
        if (!entry[1] && st.hard_notice_cycle >= 0 && st.hard_notice_cycle + EXPIRY_SETTLE < p.accept_cycle)
          error($sformatf("read of %s: entry not expired %0d cycles after the hard notice", p.name(),
                          p.accept_cycle - st.hard_notice_cycle));
      end else if (entry[1] != st.entry[1]) begin
        error($sformatf("read of %s: expired bit %0d, expected %0d", p.name(), entry[1], st.entry[1]));
      end

      // Lifetime word
      bytes_low = st.forwarded_bytes(early, 1);
      bytes_high = st.forwarded_bytes(late, 0);
      packets_low = st.forwarded_packets(early, 1);
      packets_high = st.forwarded_packets(late, 0);
      if (longint'(life[39:0]) < bytes_low || longint'(life[39:0]) > bytes_high
          || longint'(life[61:40]) < packets_low || longint'(life[61:40]) > packets_high)
        error($sformatf("read of %s: lifetime %0d bytes %0d packets, expected %0d to %0d bytes, %0d to %0d packets",
                        p.name(), life[39:0], life[61:40], bytes_low, bytes_high, packets_low, packets_high));
      if (life[62] != (st.life0[62] || (st.soft_bytes() != 0 && longint'(life[39:0]) >= st.soft_bytes()
                                        && longint'(life[61:40]) > longint'(st.life0[61:40]))))
        error($sformatf("read of %s: soft flag %0d with %0d bytes, limit %0d", p.name(), life[62], life[39:0],
                        st.soft_bytes()));
      if (life[63] != (st.life0[63] || (st.hard_bytes() != 0 && longint'(life[39:0]) >= st.hard_bytes()
                                        && longint'(life[61:40]) > longint'(st.life0[61:40]))))
        error($sformatf("read of %s: hard flag %0d with %0d bytes, limit %0d", p.name(), life[63], life[39:0],
                        st.hard_bytes()));

      // Replay words
      if (st.outbound()) begin
        top_low = st.esn0 + st.assigned_count(p.accept_cycle, 1);
        top_high = st.esn0 + st.assigned_count(late, 0);
        if (esn_word < top_low || esn_word > top_high)
          error($sformatf("read of %s: counter %0h, expected %0h to %0h", p.name(), esn_word, top_low, top_high));
        if (window_word != st.window0)
          error($sformatf("read of %s: outbound window word %0h, expected %0h as installed", p.name(), window_word,
                          st.window0));
        return;
      end
      top_low = st.top_before(p.accept_cycle, null);
      top_high = st.top_possible(late, null);
      exact = top_low == top_high && bytes_low == bytes_high;
      if (esn_word < top_low || esn_word > top_high) begin
        error($sformatf("read of %s: window top %0h, expected %0h to %0h", p.name(), esn_word, top_low, top_high));
        return;
      end
      if (exact) begin
        logic [63:0] w;
        w = '0;
        for (int i = 0; i < WINDOW; i++)
          if (esn_word >= i && (st.initial_received(esn_word - i) || committed(st, esn_word - i)))
            w[i] = 1;
        if (window_word != w)
          error($sformatf("read of %s: window word %0h, expected %0h (top %0h)", p.name(), window_word, w, esn_word));
      end
    endfunction

    function bit committed(esp_sa_state st, logic [63:0] f);
      foreach (st.packets[i])
        if (st.packets[i].forwarded() && st.packets[i].kind == KIND_INBOUND && st.packets[i].job_seq == f)
          return 1;
      return 0;
    endfunction

    // -----------------------------------------------------------------
    // End of run
    // -----------------------------------------------------------------

    function void final_checks();
      check_deferred();
      if (stale_accepted != stale_injected)
        error($sformatf("%0d stale completions offered, %0d taken", stale_injected, stale_accepted));
      foreach (packets[i])
        if (!packets[i].done && !packets[i].lost)
          error($sformatf("%s never left egress", packets[i].name()));
      if (to_send.size() != 0)
        error($sformatf("%0d packets were never taken by ingress", to_send.size()));
      if (tags.size() != 0)
        error($sformatf("%0d jobs never completed", tags.size()));
    endfunction

    function void summary();
      string s;
      s = "";
      foreach (outcome_count[k])
        s = {s, $sformatf(" %s=%0d", k / 16 == 0 ? string'("forward") : k / 16 == 2 ? string'("response") : reason_name(k % 16),
                          outcome_count[k])};
      $display("INFO %s: %0d accepted, %0d out, %0d jobs (engines %0d %0d %0d %0d, lanes %0d %0d), %0d notices,",
               test, accepted, egressed, jobs, engine_jobs[0], engine_jobs[1], engine_jobs[2], engine_jobs[3],
               lane_jobs[0], lane_jobs[1], notices_seen);
      $display("INFO outcomes%s; %0d packets checked for their home engine", s, home_checked);
    endfunction
  endclass

  esp_scoreboard sb;

endpackage
