-- ------------------------------------------------------------------------
-- esp_coherence.m    SA coherence, replay commit and outbound order
-- ------------------------------------------------------------------------

-- ------------------------------------------------------------------------
-- Sizes and fault switch
-- ------------------------------------------------------------------------

const
  ENGINES     : 2;
  THREADS     : 2;     -- per engine
  ENTRIES     : 2;     -- SA cache entries per engine
  SAS         : 2;     -- SA 0 inbound, SA 1 outbound
  INBOUND_MAX : 2;     -- inbound numbers 1 to INBOUND_MAX
  MAXSEQ      : 3;     -- outbound numbers 1 to MAXSEQ, assign fails at MAXSEQ
  INSTALL_ESN : 2;     -- ESN that an install of SA 1 writes
  WINDOW      : 2;     -- replay window bits
  HARD        : 1;     -- counted packets per generation to the hard limit
  MAX_CONFIG  : 1;     -- control packets in one run
  PACKETS     : 3;     -- data packets in one run
  CHANNEL     : 6;     -- fill-response channel depth (assertion bound)

  -- FAULT selects one deliberately wrong design (0 is the design):
  --   1 install does not wait for the thread credits
  --   2 an expiry raised in the install window may still wait when the
  --     new SA entry is written
  --   3 ingress released before the invalidation reaches the engines
  --   4 engines offer any complete ordered thread, in completion order
  --   5 invalidations overtake fill responses
  --   6 fills may replace an entry that threads still hold
  --   7 install does not wait for the lifetime unit
  --   8 the merge serves ordered packets round robin, without the arrival
  --     queue
  --   9 the completion stage sends an ordered packet without its permit
  --  10 the permit is one bit and does not name the thread
  --  11 the permit names the engine's oldest entry whether or not it is
  --     first
  --  12 a dummy packet is dropped without its commit
  --  13 a dummy packet whose commit succeeds sends no lifetime update
  --  14 the padding check comes ahead of the dummy test, so a dummy with
  --     bad padding is dropped without its commit
  --  15 a dummy packet whose commit fails still sends a lifetime update
  FAULT       : 0;

-- ------------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------------

type
  engine_t  : scalarset(ENGINES);
  thread_t  : scalarset(THREADS);
  entry_t   : scalarset(ENTRIES);
  sa_t      : 0..SAS-1;
  seq_t     : 0..MAXSEQ;
  gen_t     : 0..MAX_CONFIG;
  hold_t    : 0..THREADS;
  slot_t    : 0..CHANNEL-1;
  count_t   : 0..CHANNEL;
  order_t   : 0..ENGINES*THREADS-1;
  olen_t    : 0..ENGINES*THREADS;
  place_t   : 0..PACKETS-1;
  plen_t    : 0..PACKETS;
  bit_t     : 0..WINDOW-1;

  params_t : record
    valid   : boolean;
    expired : boolean;
    gen     : gen_t;      -- stands for every other parameter of the entry
  end;

  thread_state_t : enum { T_FREE, T_LOOKUP, T_FILL, T_SEQ, T_CRYPTO,
                          T_COMMIT, T_DONE, T_HOLD, T_LIFE };

  thread_rec_t : record
    state    : thread_state_t;
    sa       : sa_t;
    seq      : seq_t;      -- inbound number, or outbound assigned number
    holds    : boolean;    -- holds a cache entry
    entry    : entry_t;
    gen      : gen_t;      -- generation of the parameters it looked up
    dispatch : gen_t;      -- table generation when it was dispatched
    counted  : boolean;    -- sends a lifetime update
    due      : boolean;    -- reference: committed, or forwarded outbound
    ordered  : boolean;    -- holds an order list entry
  end;

  cache_rec_t : record
    valid : boolean;       -- can be hit by a lookup
    sa    : sa_t;
    data  : params_t;
    hold  : hold_t;
  end;

  packet_rec_t : record
    seq     : seq_t;
    gen     : gen_t;
  end;

  engine_rec_t : record
    cache       : array [entry_t] of cache_rec_t;
    thread      : array [thread_t] of thread_rec_t;
    fill_busy   : boolean;
    fill_served : boolean;
    fill_sa     : sa_t;
    fill_thread : thread_t;
    permit      : thread_t;     -- engine's copy, undefined when none
    given_back  : boolean;      -- head given back, offered again only with the permit
    buffer      : array [place_t] of packet_rec_t;   -- ordered packets in the merge
    buffer_len  : plen_t;
  end;

  message_t : record
    inval  : boolean;
    sa     : sa_t;
    data   : params_t;
    engine : engine_t;
  end;

  replay_rec_t : record
    gen  : gen_t;
    top  : seq_t;               -- inbound highest number, outbound last assigned
    bits : array [bit_t] of boolean;
  end;

  life_rec_t : record
    gen   : gen_t;
    count : 0..HARD;
    hard  : boolean;
  end;

  order_rec_t : record
    sa     : sa_t;
    engine : engine_t;
    thread : thread_t;
  end;

  config_state_t : enum { C_IDLE, C_INVALID, C_WAIT, C_ENTRY, C_RELEASE };
  config_op_t    : enum { OP_INSTALL, OP_REMOVE };

-- ------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------

var
  table        : array [sa_t] of params_t;
  replay       : array [sa_t] of replay_rec_t;
  life         : array [sa_t] of life_rec_t;
  engine       : array [engine_t] of engine_rec_t;

  channel      : array [slot_t] of message_t;
  channel_len  : count_t;
  early        : array [slot_t] of message_t;   -- FAULT 5 invalidation path
  early_len    : count_t;

  order_list   : array [order_t] of order_rec_t;
  order_len    : olen_t;
  arrival      : array [place_t] of engine_t;   -- engines of ordered arrivals
  arrival_len  : plen_t;

  held         : boolean;       -- dispatcher held behind a control packet
  configs_left : 0..MAX_CONFIG;
  packets_left : 0..PACKETS;
  config_state : config_state_t;
  config_op    : config_op_t;
  config_sa    : sa_t;

  life_busy    : boolean;
  life_sa      : sa_t;
  life_gen     : gen_t;
  expiry_valid : boolean;
  expiry_sa    : sa_t;
  expiry_gen   : gen_t;

  accepted     : array [seq_t] of boolean;      -- SA 0 numbers committed
  owed         : array [sa_t] of boolean;       -- a packet of this generation must count
  last_out     : seq_t;                         -- SA 1 last number on egress
  last_gen     : gen_t;                         -- and its generation

-- ------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------

function is_inbound(s : sa_t) : boolean;
begin
  return s = 0;
end;

function inval_pending(s : sa_t) : boolean;
begin
  for i : slot_t do
    if i < channel_len & channel[i].inval & channel[i].sa = s then
      return true;
    end;
    if i < early_len & early[i].sa = s then
      return true;
    end;
  end;
  return false;
end;

function fill_waiting() : boolean;
begin
  return exists e : engine_t do
    engine[e].fill_busy & !engine[e].fill_served
  end;
end;

function all_free() : boolean;
begin
  return forall e : engine_t do forall t : thread_t do
    engine[e].thread[t].state = T_FREE
  end end;
end;

function quiescent() : boolean;
begin
  return all_free() & config_state = C_IDLE & channel_len = 0 & early_len = 0
         & !life_busy & !expiry_valid & arrival_len = 0
         & forall e : engine_t do
             engine[e].buffer_len = 0 & isundefined(engine[e].permit)
             & !engine[e].given_back
           end;
end;

function install_window(s : sa_t) : boolean;
begin
  return config_state != C_IDLE & config_state != C_RELEASE
         & config_op = OP_INSTALL & config_sa = s;
end;

function replay_ok(s : sa_t; n : seq_t) : boolean;
begin
  if n = 0 then
    return false;
  end;
  if n > replay[s].top then
    return true;
  end;
  if replay[s].top - n >= WINDOW then
    return false;
  end;
  return !replay[s].bits[replay[s].top - n];
end;

procedure replay_advance(s : sa_t; n : seq_t);
var shift : seq_t;
begin
  if n > replay[s].top then
    shift := n - replay[s].top;
    for i : bit_t do
      if WINDOW - 1 - i >= shift then
        replay[s].bits[WINDOW - 1 - i] := replay[s].bits[WINDOW - 1 - i - shift];
      else
        replay[s].bits[WINDOW - 1 - i] := false;
      end;
    end;
    replay[s].bits[0] := true;
    replay[s].top := n;
  else
    replay[s].bits[replay[s].top - n] := true;
  end;
end;

procedure send_inval(s : sa_t);
begin
  if FAULT = 5 then
    assert early_len < CHANNEL "invalidation path overflow";
    early[early_len].inval := true;
    early[early_len].sa := s;
    early_len := early_len + 1;
  else
    assert channel_len < CHANNEL "fill-response channel overflow";
    channel[channel_len].inval := true;
    channel[channel_len].sa := s;
    channel_len := channel_len + 1;
  end;
end;

procedure send_fill(s : sa_t; e : engine_t);
begin
  assert channel_len < CHANNEL "fill-response channel overflow";
  channel[channel_len].inval := false;
  channel[channel_len].sa := s;
  channel[channel_len].data := table[s];
  channel[channel_len].engine := e;
  channel_len := channel_len + 1;
end;

procedure table_write(s : sa_t; d : params_t);
begin
  table[s] := d;
  send_inval(s);
end;

procedure invalidate(s : sa_t);
begin
  for e : engine_t do
    for i : entry_t do
      if engine[e].cache[i].valid then
        if engine[e].cache[i].sa = s then
          engine[e].cache[i].valid := false;
          if engine[e].cache[i].hold = 0 then
            undefine engine[e].cache[i].sa;
            undefine engine[e].cache[i].data;
          end;
        end;
      end;
    end;
  end;
end;

-- The thread must still see the parameters of the generation it looked up.
procedure check_params(e : engine_t; t : thread_t);
begin
  if engine[e].thread[t].holds then
    alias c : engine[e].cache[engine[e].thread[t].entry] do
      assert c.hold > 0 "held entry has no hold count";
      assert c.sa = engine[e].thread[t].sa & c.data.gen = engine[e].thread[t].gen
        "parameters replaced under a holding thread";
    end;
  end;
end;

procedure free_thread(e : engine_t; t : thread_t);
begin
  if engine[e].thread[t].holds then
    alias c : engine[e].cache[engine[e].thread[t].entry] do
      c.hold := c.hold - 1;
      if c.hold = 0 & !c.valid then
        undefine c.sa;
        undefine c.data;
      end;
    end;
  end;
  undefine engine[e].thread[t];
  engine[e].thread[t].state := T_FREE;
end;

-- Lookup result, taken from a hit or from the thread's own fill.
procedure looked_up(e : engine_t; t : thread_t; i : entry_t);
begin
  alias th : engine[e].thread[t]; c : engine[e].cache[i] do
    assert c.data.gen >= th.dispatch
      "lookup returned parameters older than a completed write";
    undefine th.dispatch;
    if !c.data.valid | c.data.expired then
      undefine th.seq;
      th.holds := false;
      th.counted := false;
      th.due := false;
      th.ordered := false;
      th.state := T_DONE;
    else
      c.hold := c.hold + 1;
      th.holds := true;
      th.entry := i;
      th.gen := c.data.gen;
      th.state := T_SEQ;
    end;
  end;
end;

function holders(e : engine_t; i : entry_t) : hold_t;
var n : hold_t;
begin
  n := 0;
  for t : thread_t do
    alias th : engine[e].thread[t] do
      if th.state != T_FREE & th.state != T_LOOKUP & th.state != T_FILL then
        if th.holds then
          if th.entry = i then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

procedure order_remove(e : engine_t; t : thread_t);
var found : boolean;
begin
  found := false;
  for k : order_t do
    if k < order_len then
      if !found & order_list[k].engine = e & order_list[k].thread = t then
        found := true;
      end;
      if found then
        if k + 1 < order_len then
          order_list[k] := order_list[k + 1];
        else
          undefine order_list[k];
        end;
      end;
    end;
  end;
  assert found "ordered packet has no order entry";
  order_len := order_len - 1;
end;

-- Merge's view of the permit, which names thread t when it holds the
-- oldest entry of engine e and no older entry has its SA.
function merge_permits(e : engine_t; t : thread_t) : boolean;
var s : sa_t;
begin
  if !(exists k : order_t do
         k < order_len & order_list[k].engine = e & order_list[k].thread = t
       end) then
    return false;
  end;
  s := engine[e].thread[t].sa;
  for k : order_t do
    if k < order_len then
      if order_list[k].engine = e & order_list[k].thread = t then
        return true;
      end;
      if order_list[k].engine = e | (order_list[k].sa = s & FAULT != 11) then
        return false;
      end;
    end;
  end;
  return false;
end;

function engine_head(e : engine_t; t : thread_t) : boolean;
begin
  for k : order_t do
    if k < order_len then
      if order_list[k].engine = e then
        return order_list[k].thread = t;
      end;
    end;
  end;
  return false;
end;

function permit_stale(e : engine_t) : boolean;
begin
  if isundefined(engine[e].permit) then
    return exists t : thread_t do merge_permits(e, t) end;
  end;
  return !merge_permits(e, engine[e].permit);
end;

-- The engine's copy of the permit lags the merge by at most one change of
-- the list. Before a change, a copy that names a thread whose packet has
-- already arrived is cleared. An older copy would name the same thread,
-- because a thread takes far longer than the permit loop to reach its
-- next assign.
procedure permits_follow();
begin
  for e : engine_t do
    if !isundefined(engine[e].permit) then
      if !merge_permits(e, engine[e].permit) then
        undefine engine[e].permit;
      end;
    end;
  end;
end;

-- A new permit is set in the step that makes it valid, because a late
-- permit can only delay its packet.
procedure permits_set();
begin
  for e : engine_t do
    if isundefined(engine[e].permit) then
      for t : thread_t do
        if merge_permits(e, t) then
          engine[e].permit := t;
        end;
      end;
    end;
  end;
end;

procedure order_append(e : engine_t; t : thread_t);
begin
  permits_follow();
  order_list[order_len].sa := engine[e].thread[t].sa;
  order_list[order_len].engine := e;
  order_list[order_len].thread := t;
  order_len := order_len + 1;
  permits_set();
end;

procedure order_leave(e : engine_t; t : thread_t);
begin
  permits_follow();
  order_remove(e, t);
  permits_set();
end;

function permit_names(e : engine_t; t : thread_t) : boolean;
begin
  return !isundefined(engine[e].permit) & (engine[e].permit = t | FAULT = 10);
end;

-- The stage holds one packet from its offer until the lifetime unit
-- acknowledges it, or until its last beat when it sends no update.
function stage_idle(e : engine_t) : boolean;
begin
  return forall t : thread_t do
    engine[e].thread[t].state != T_HOLD & engine[e].thread[t].state != T_LIFE
  end;
end;

function unordered_waiting(e : engine_t) : boolean;
begin
  return exists t : thread_t do
    engine[e].thread[t].state = T_DONE & !engine[e].thread[t].ordered
  end;
end;

-- The thread is done with the replay unit. A number whose packet passed
-- its ICV check must be in the window by then, so that a replay of it
-- fails the check (RFC 4303, Section 3.4.3). Only a packet that is not a
-- dummy and fails its padding or next header check is exempt.
procedure inbound_done(e : engine_t; t : thread_t);
begin
  alias th : engine[e].thread[t] do
    assert !replay_ok(th.sa, th.seq) "number with a good ICV left open to a replay";
    undefine th.seq;
    th.state := T_DONE;
  end;
end;

-- First beat has reached the merge buffer. The rest of the packet follows
-- without a further wait, because beat credits are left out. Unordered
-- packets leave egress at once, since the merge may serve them in any
-- order and they only delay the packets behind them.
procedure packet_sent(e : engine_t; t : thread_t);
begin
  if engine[e].thread[t].ordered then
    alias b : engine[e].buffer[engine[e].buffer_len] do
      b.seq := engine[e].thread[t].seq;
      b.gen := engine[e].thread[t].gen;
    end;
    engine[e].buffer_len := engine[e].buffer_len + 1;
  end;
  if engine[e].thread[t].counted then
    undefine engine[e].thread[t].seq;
    undefine engine[e].thread[t].ordered;
    engine[e].thread[t].state := T_LIFE;
  else
    if engine[e].thread[t].due then
      error "committed or forwarded packet sends no lifetime update";
    end;
    free_thread(e, t);
  end;
end;

-- ------------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------------

startstate
begin
  for s : sa_t do
    table[s].valid := true;
    table[s].expired := false;
    table[s].gen := 0;
    replay[s].gen := 0;
    replay[s].top := 0;
    for b : bit_t do
      replay[s].bits[b] := false;
    end;
    life[s].gen := 0;
    life[s].count := 0;
    life[s].hard := false;
    owed[s] := false;
  end;
  for e : engine_t do
    for i : entry_t do
      engine[e].cache[i].valid := false;
      undefine engine[e].cache[i].sa;
      undefine engine[e].cache[i].data;
      engine[e].cache[i].hold := 0;
    end;
    for t : thread_t do
      undefine engine[e].thread[t];
      engine[e].thread[t].state := T_FREE;
    end;
    engine[e].fill_busy := false;
    engine[e].fill_served := false;
    undefine engine[e].fill_sa;
    undefine engine[e].fill_thread;
    undefine engine[e].permit;
    engine[e].given_back := false;
    undefine engine[e].buffer;
    engine[e].buffer_len := 0;
  end;
  undefine channel;
  channel_len := 0;
  undefine early;
  early_len := 0;
  undefine order_list;
  order_len := 0;
  undefine arrival;
  arrival_len := 0;
  held := false;
  configs_left := MAX_CONFIG;
  packets_left := PACKETS;
  config_state := C_IDLE;
  undefine config_op;
  undefine config_sa;
  life_busy := false;
  undefine life_sa;
  undefine life_gen;
  expiry_valid := false;
  undefine expiry_sa;
  undefine expiry_gen;
  for n : seq_t do
    accepted[n] := false;
  end;
  last_out := 0;
  last_gen := 0;
end;

-- ------------------------------------------------------------------------
-- Dispatcher
-- ------------------------------------------------------------------------

-- Any engine with a free context may take the packet, which covers the home
-- rule and every diversion.
ruleset e : engine_t; t : thread_t; s : sa_t; n : seq_t do
  rule "dispatch packet"
    !held & packets_left > 0
    & (n > 0 | !is_inbound(s))
    & (n = 0 | is_inbound(s))
    & n <= INBOUND_MAX
    & engine[e].thread[t].state = T_FREE
  ==>
  begin
    packets_left := packets_left - 1;
    alias th : engine[e].thread[t] do
      th.state := T_LOOKUP;
      th.sa := s;
      if is_inbound(s) then
        th.seq := n;
      end;
      th.dispatch := table[s].gen;
    end;
  end;
end;

ruleset s : sa_t; op : config_op_t do
  rule "dispatch control packet"
    !held & config_state = C_IDLE & configs_left > 0
    & (op = OP_REMOVE | table[s].gen < MAX_CONFIG)
  ==>
  begin
    held := true;
    configs_left := configs_left - 1;
    config_state := C_INVALID;
    config_op := op;
    config_sa := s;
  end;
end;

-- ------------------------------------------------------------------------
-- Configuration and SA table port
-- ------------------------------------------------------------------------

rule "config write invalid"
  config_state = C_INVALID & !fill_waiting()
==>
var d : params_t;
begin
  d := table[config_sa];
  d.valid := false;
  table_write(config_sa, d);
  if config_op = OP_INSTALL then
    config_state := C_WAIT;
  else
    config_state := C_RELEASE;
  end;
end;

-- The replay and lifetime entries are written back to back once drained,
-- because nothing else can reach them then.
rule "config drained, write replay and lifetime entries"
  config_state = C_WAIT
  & (all_free() | FAULT = 1)
  & (!life_busy | FAULT = 7)
==>
begin
  replay[config_sa].gen := table[config_sa].gen + 1;
  if is_inbound(config_sa) then
    replay[config_sa].top := 0;
  else
    replay[config_sa].top := INSTALL_ESN;
  end;
  for b : bit_t do
    replay[config_sa].bits[b] := false;
  end;
  if is_inbound(config_sa) then
    for n : seq_t do
      accepted[n] := false;
    end;
  end;
  life[config_sa].gen := table[config_sa].gen + 1;
  life[config_sa].count := 0;
  life[config_sa].hard := false;
  owed[config_sa] := false;
  config_state := C_ENTRY;
end;

-- An expiry request for this SA that is still waiting must be discarded
-- before the new entry is written, or it will mark the new SA expired.
rule "config write SA entry"
  config_state = C_ENTRY & !fill_waiting()
  & (FAULT = 2 | !(expiry_valid & expiry_sa = config_sa))
==>
var d : params_t;
begin
  d.valid := true;
  d.expired := false;
  d.gen := table[config_sa].gen + 1;
  table_write(config_sa, d);
  config_state := C_RELEASE;
end;

rule "config release ingress"
  config_state = C_RELEASE & (!inval_pending(config_sa) | FAULT = 3)
==>
begin
  held := false;
  config_state := C_IDLE;
  undefine config_op;
  undefine config_sa;
end;

-- Expiry writes share the ordered write path. Inside the install window of
-- their own SA they are discarded, so the drain never waits on them.
rule "config discard expiry"
  expiry_valid & install_window(expiry_sa)
==>
begin
  expiry_valid := false;
  undefine expiry_sa;
  undefine expiry_gen;
end;

rule "config write expiry"
  expiry_valid & !install_window(expiry_sa) & !fill_waiting()
  & (config_state = C_IDLE | config_state = C_WAIT | config_state = C_RELEASE)
==>
var d : params_t;
begin
  assert table[expiry_sa].gen = expiry_gen "expiry marks a newer generation";
  d := table[expiry_sa];
  d.expired := true;
  table_write(expiry_sa, d);
  expiry_valid := false;
  undefine expiry_sa;
  undefine expiry_gen;
end;

ruleset e : engine_t do
  rule "table serves fill"
    engine[e].fill_busy & !engine[e].fill_served
  ==>
  begin
    send_fill(engine[e].fill_sa, e);
    engine[e].fill_served := true;
  end;
end;

-- ------------------------------------------------------------------------
-- Fill-response channel
-- ------------------------------------------------------------------------

-- The head reaches every engine in the same cycle. For a fill, i is the
-- entry that the engine chooses among those it may replace.
ruleset i : entry_t do
  rule "deliver fill response"
    channel_len > 0
    & (!channel[0].inval
       -> (engine[channel[0].engine].cache[i].hold = 0 | FAULT = 6))
  ==>
  var m : message_t;
  begin
    m := channel[0];
    for k : slot_t do
      if k + 1 < channel_len then
        channel[k] := channel[k + 1];
      end;
    end;
    undefine channel[channel_len - 1];
    channel_len := channel_len - 1;

    if m.inval then
      invalidate(m.sa);
    else
      alias en : engine[m.engine] do
        if !(en.fill_busy & en.fill_served & en.fill_sa = m.sa) then
          error "unexpected fill response";
        end;
        if en.thread[en.fill_thread].state != T_FILL then
          error "fill response for a thread that is not waiting";
        end;
        for j : entry_t do
            if en.cache[j].valid then
              assert en.cache[j].sa != m.sa "two entries for one SA";
            end;
          end;
          en.cache[i].valid := true;
          en.cache[i].sa := m.sa;
          en.cache[i].data := m.data;
          looked_up(m.engine, en.fill_thread, i);
          en.fill_busy := false;
          en.fill_served := false;
          undefine en.fill_sa;
          undefine en.fill_thread;
      end;
    end;
  end;
end;

rule "deliver early invalidation"
  early_len > 0
==>
var s : sa_t;
begin
  s := early[0].sa;
  for k : slot_t do
    if k + 1 < early_len then
      early[k] := early[k + 1];
    end;
  end;
  undefine early[early_len - 1];
  early_len := early_len - 1;
  invalidate(s);
end;

-- A fill may not be dropped for want of an entry.
invariant "free entry for a fill"
  forall e : engine_t do
    engine[e].fill_busy -> exists i : entry_t do engine[e].cache[i].hold = 0 end
  end;

-- ------------------------------------------------------------------------
-- Engine threads
-- ------------------------------------------------------------------------

ruleset e : engine_t; t : thread_t do

  rule "lookup"
    engine[e].thread[t].state = T_LOOKUP
    & (!engine[e].fill_busy
       | exists i : entry_t do
           engine[e].cache[i].valid & engine[e].cache[i].sa = engine[e].thread[t].sa
         end)
  ==>
  var hit : boolean;
  begin
    hit := false;
    for i : entry_t do
      if !hit & engine[e].cache[i].valid then
        if engine[e].cache[i].sa = engine[e].thread[t].sa then
          hit := true;
          looked_up(e, t, i);
        end;
      end;
    end;
    if !hit then
      engine[e].fill_busy := true;
      engine[e].fill_served := false;
      engine[e].fill_sa := engine[e].thread[t].sa;
      engine[e].fill_thread := t;
      engine[e].thread[t].state := T_FILL;
    end;
  end;

  -- Check or assign, executed whole by the replay unit.
  rule "replay check or assign"
    engine[e].thread[t].state = T_SEQ
  ==>
  begin
    alias th : engine[e].thread[t]; r : replay[engine[e].thread[t].sa] do
      check_params(e, t);
      assert r.gen = th.gen "replay request lands in another generation";
      if is_inbound(th.sa) then
        th.ordered := false;
        if replay_ok(th.sa, th.seq) then
          th.state := T_CRYPTO;
        else
          undefine th.seq;
          th.counted := false;
          th.due := false;
          th.state := T_DONE;
        end;
      else
        if r.top = MAXSEQ then
          th.counted := false;
          th.due := false;
          th.ordered := false;
          th.state := T_DONE;
        else
          r.top := r.top + 1;
          th.seq := r.top;
          th.ordered := true;
          th.state := T_CRYPTO;
          order_append(e, t);
        end;
      end;
    end;
  end;

  -- Outbound completions always succeed, to keep the run within five
  -- minutes. Inbound ones may fail the ICV.
  ruleset good : boolean do
    rule "completion"
      engine[e].thread[t].state = T_CRYPTO
      & (good | is_inbound(engine[e].thread[t].sa))
    ==>
    begin
      alias th : engine[e].thread[t] do
        check_params(e, t);
        if is_inbound(th.sa) & good then
          th.state := T_COMMIT;
        else
          if is_inbound(th.sa) then
            undefine th.seq;
          end;
          th.counted := good;
          th.due := good;
          if good then
            owed[th.sa] := true;
          end;
          th.state := T_DONE;
        end;
      end;
    end;
  end;

  -- Whether the packet is a dummy (next header 59) and whether its padding
  -- is good are chosen here rather than at the completion, because nothing
  -- between the two depends on them. The dummy test comes ahead of the
  -- padding check, so a dummy commits whatever its padding and is then
  -- counted like a forwarded packet. For a packet that is not a dummy, bad
  -- padding also stands for a bad next header.
  ruleset dummy : boolean; padding : boolean do
    rule "replay commit"
      engine[e].thread[t].state = T_COMMIT
    ==>
    var commits : boolean;
    begin
      alias th : engine[e].thread[t] do
        check_params(e, t);
        assert replay[th.sa].gen = th.gen "commit lands in a newer generation";
        if FAULT = 12 then
          commits := !dummy & padding;
        elsif FAULT = 14 then
          commits := padding;
        else
          commits := dummy | padding;
        end;
        th.counted := false;
        th.due := false;
        if commits & replay_ok(th.sa, th.seq) then
          assert !accepted[th.seq] "one number committed twice";
          accepted[th.seq] := true;
          replay_advance(th.sa, th.seq);
          th.counted := !dummy | FAULT != 13;
          th.due := true;
          owed[th.sa] := true;
        elsif commits & dummy & FAULT = 15 then
          th.counted := true;
        end;
        if dummy | padding then
          inbound_done(e, t);
        else
          undefine th.seq;
          th.state := T_DONE;
        end;
      end;
    end;
  end;

  -- Offered once complete, with or without the permit, so that the header
  -- is built while the packet before it is still on its way.
  rule "offer ordered thread"
    engine[e].thread[t].state = T_DONE & engine[e].thread[t].ordered
    & stage_idle(e)
    & (engine_head(e, t) | FAULT = 4)
    & (!engine[e].given_back | permit_names(e, t))
  ==>
  begin
    check_params(e, t);
    engine[e].thread[t].state := T_HOLD;
  end;

  rule "give back held thread"
    engine[e].thread[t].state = T_HOLD & !permit_names(e, t)
    & unordered_waiting(e)
  ==>
  begin
    engine[e].thread[t].state := T_DONE;
    engine[e].given_back := true;
  end;

  rule "send ordered packet"
    engine[e].thread[t].state = T_HOLD
    & (permit_names(e, t) | FAULT = 9)
  ==>
  begin
    check_params(e, t);
    order_leave(e, t);
    if FAULT != 8 then
      arrival[arrival_len] := e;
      arrival_len := arrival_len + 1;
    end;
    engine[e].given_back := false;
    packet_sent(e, t);
  end;

  rule "send unordered packet"
    engine[e].thread[t].state = T_DONE & !engine[e].thread[t].ordered
    & stage_idle(e)
  ==>
  begin
    check_params(e, t);
    packet_sent(e, t);
  end;

  -- The lifetime unit acknowledges when it starts, so the credit returns
  -- while the update is still in the lifetime pipeline.
  rule "lifetime accepts update"
    engine[e].thread[t].state = T_LIFE & !life_busy
  ==>
  begin
    check_params(e, t);
    if !engine[e].thread[t].due then
      error "lifetime update from a packet that does not count";
    end;
    life_busy := true;
    life_sa := engine[e].thread[t].sa;
    life_gen := engine[e].thread[t].gen;
    free_thread(e, t);
  end;

end;

-- ------------------------------------------------------------------------
-- Egress merge
-- ------------------------------------------------------------------------

ruleset e : engine_t do
  rule "permit flip-flop"
    permit_stale(e)
  ==>
  begin
    undefine engine[e].permit;
    for t : thread_t do
      if merge_permits(e, t) then
        engine[e].permit := t;
      end;
    end;
  end;

  -- Ordered packets leave in arrival order
  rule "egress"
    engine[e].buffer_len > 0
    & (FAULT = 8 | (arrival_len > 0 & arrival[0] = e))
  ==>
  var p : packet_rec_t;
  begin
    p := engine[e].buffer[0];
    for k : place_t do
      if k + 1 < engine[e].buffer_len then
        engine[e].buffer[k] := engine[e].buffer[k + 1];
      end;
    end;
    undefine engine[e].buffer[engine[e].buffer_len - 1];
    engine[e].buffer_len := engine[e].buffer_len - 1;

    if FAULT != 8 then
      for k : place_t do
        if k + 1 < arrival_len then
          arrival[k] := arrival[k + 1];
        end;
      end;
      undefine arrival[arrival_len - 1];
      arrival_len := arrival_len - 1;
    end;

    -- sequence order on egress
    if p.gen != last_gen then
      assert p.gen > last_gen "outbound packet of a replaced SA leaves after the new SA";
      last_gen := p.gen;
      last_out := INSTALL_ESN;
    end;
    assert p.seq = last_out + 1 "outbound packets leave egress out of sequence order";
    last_out := p.seq;
  end;
end;

-- ------------------------------------------------------------------------
-- Lifetime unit
-- ------------------------------------------------------------------------

rule "lifetime update"
  life_busy
  & (expiry_valid -> (life[life_sa].hard | life[life_sa].count + 1 < HARD))
==>
begin
  alias l : life[life_sa] do
    assert l.gen = life_gen "lifetime update lands in a newer generation";
    if l.count < HARD then
      l.count := l.count + 1;
    end;
    if l.count = HARD & !l.hard then
      l.hard := true;
      expiry_valid := true;
      expiry_sa := life_sa;
      expiry_gen := l.gen;
    end;
  end;
  life_busy := false;
  undefine life_sa;
  undefine life_gen;
end;

-- ------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------

invariant "cache copy equals the table"
  forall e : engine_t do forall i : entry_t do
    (engine[e].cache[i].valid & !inval_pending(engine[e].cache[i].sa))
    -> engine[e].cache[i].data = table[engine[e].cache[i].sa]
  end end;

invariant "hold count matches holding threads"
  FAULT = 6 |
  forall e : engine_t do forall i : entry_t do
    engine[e].cache[i].hold = holders(e, i)
  end end;

-- Once every packet has gone, an SA has been counted exactly when a packet
-- of its generation committed or was forwarded outbound.
invariant "lifetime count follows the committed and forwarded packets"
  quiescent() ->
    forall s : sa_t do (life[s].count > 0) = owed[s] end;

-- The run ends when the packet budget is spent. This rule keeps that end
-- from counting as a deadlock, and only there.
rule "end of run"
  quiescent()
==>
begin
end;

liveness "every packet leaves"
  quiescent();
