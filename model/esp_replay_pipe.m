-- ------------------------------------------------------------------------
-- esp_replay_pipe.m    Replay bank pipeline and slot schedule
-- ------------------------------------------------------------------------

-- ------------------------------------------------------------------------
-- Sizes and fault switch
-- ------------------------------------------------------------------------

-- A sequence number is HIGH_VALUES x 2^LOW_BITS wide instead of 2^32 x 2^32.
-- High-half inference needs only the low half modulo its size and the
-- window, so every case of RFC 4303 Appendix A2 (window below and across
-- the low-half wrap) is still reachable with WINDOW < 2^(LOW_BITS-1).
const
  ENGINES     : 4;
  PHASES      : 8;
  LOW_BITS    : 2;
  LOW_SIZE    : 4;          -- 2^LOW_BITS
  HIGH_VALUES : 2;
  NUMBERS     : 8;          -- HIGH_VALUES * LOW_SIZE
  WINDOW      : 2;
  WRITES      : 1;          -- configuration writes in one run
  BANK1       : false;      -- also send requests to the second bank (SA 1)

  -- FAULT selects one deliberately wrong design (0 is the design):
  --   1 no forwarding from EX to the operation behind it
  --   2 commit infers the high half again from the current window
  --   3 slot strobe one cycle late at the engine pin
  --   4 forwarding without the SA compare
  FAULT       : 0;

-- ------------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------------

type
  engine_t : 0..ENGINES-1;
  phase_t  : 0..PHASES-1;
  bank_t   : 0..1;
  sa_t     : 0..2;         -- SA 0 inbound ESN, SA 2 outbound ESN (bank 0), SA 1 inbound (bank 1)
  number_t : 0..NUMBERS-1;
  low_t    : 0..LOW_SIZE-1;
  bit_t    : 0..WINDOW-1;
  age_t    : 0..7;

  entry_t : record
    top  : number_t;        -- ESN word
    bits : array [bit_t] of boolean;   -- window word
  end;

  op_kind_t : enum { ASSIGN, CHECK, COMMIT, WRITE };

  op_t : record
    kind     : op_kind_t;
    sa       : sa_t;
    engine   : engine_t;
    number   : number_t;    -- check: low half, commit: full number
    age      : age_t;       -- cycles since the request was at the engine pin
    value    : entry_t;     -- RX: read data, EX: operand, WR: result
    ok       : boolean;     -- WR: response
    result   : number_t;    -- WR: response number
    ref_ok   : boolean;     -- sequential reference, taken in RD order
    ref_num  : number_t;
    ref_next : entry_t;
  end;

  stage_t : record
    valid : boolean;
    op    : op_t;
  end;

  request_t : record
    valid  : boolean;
    kind   : op_kind_t;
    sa     : sa_t;
    number : number_t;
    age    : age_t;
  end;

  response_t : record
    valid : boolean;
    age   : age_t;
  end;

-- ------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------

var
  phase       : phase_t;
  strobe_in   : array [engine_t] of boolean;      -- engine input flop
  out_flop    : array [engine_t] of request_t;    -- engine output flop
  req_flop    : array [engine_t] of request_t;    -- top request flop
  rsp_in      : array [engine_t] of response_t;   -- engine input flop
  sram        : array [sa_t] of entry_t;
  reference   : array [sa_t] of entry_t;
  rx          : array [bank_t] of stage_t;
  ex          : array [bank_t] of stage_t;
  wr          : array [bank_t] of stage_t;
  writes_left : 0..WRITES;

-- ------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------

function bank_of(s : sa_t) : bank_t;
begin
  return s % 2;
end;

function esn(s : sa_t) : boolean;
begin
  return s != 1;
end;

function high(n : number_t) : number_t;
begin
  return n / LOW_SIZE;
end;

function low(n : number_t) : low_t;
begin
  return n % LOW_SIZE;
end;

-- High-half inference of RFC 4303 Appendix A2. Results outside the number
-- space count as zero, which always fails the check.
function infer(e : entry_t; l : low_t; with_esn : boolean) : number_t;
var th : 0..HIGH_VALUES; tl : low_t; h : 0..HIGH_VALUES;
begin
  if !with_esn then
    return l;
  end;
  th := high(e.top);
  tl := low(e.top);
  if tl >= WINDOW - 1 then
    if l + WINDOW - 1 >= tl then
      h := th;
    else
      h := th + 1;
    end;
  else
    if l >= (tl + LOW_SIZE + 1 - WINDOW) % LOW_SIZE then
      if th = 0 then
        return 0;
      end;
      h := th - 1;
    else
      h := th;
    end;
  end;
  if h >= HIGH_VALUES then
    return 0;
  end;
  return h * LOW_SIZE + l;
end;

function passes(e : entry_t; n : number_t) : boolean;
begin
  if n = 0 then
    return false;
  end;
  if n > e.top then
    return true;
  end;
  if e.top - n >= WINDOW then
    return false;
  end;
  return !e.bits[e.top - n];
end;

function advance(e : entry_t; n : number_t) : entry_t;
var r : entry_t; shift : number_t;
begin
  r := e;
  if n > e.top then
    shift := n - e.top;
    for i : bit_t do
      if i >= shift then
        r.bits[i] := e.bits[i - shift];
      else
        r.bits[i] := false;
      end;
    end;
    r.bits[0] := true;
    r.top := n;
  else
    r.bits[e.top - n] := true;
  end;
  return r;
end;

function zero_entry() : entry_t;
var r : entry_t;
begin
  r.top := 0;
  for i : bit_t do
    r.bits[i] := false;
  end;
  return r;
end;

-- One operation on one entry. Returns the new entry in o.value, the
-- response in o.ok and o.result.
procedure execute(var o : op_t; e : entry_t; reinfer : boolean);
var n : number_t; limit : number_t;
begin
  o.value := e;
  o.ok := false;
  o.result := 0;
  switch o.kind
  case ASSIGN:
    limit := esn(o.sa) ? NUMBERS - 1 : LOW_SIZE - 1;
    if e.top != limit then
      o.value.top := e.top + 1;
      o.ok := true;
      o.result := e.top + 1;
    end;
  case CHECK:
    n := infer(e, o.number, esn(o.sa));
    o.ok := passes(e, n);
    o.result := n;
  case COMMIT:
    n := o.number;
    if reinfer then
      n := infer(e, low(o.number), esn(o.sa));
    end;
    if passes(e, n) then
      o.value := advance(e, n);
      o.ok := true;
    end;
    o.result := n;
  case WRITE:
    o.value := zero_entry();
    o.ok := true;
  end;
end;

function writes(o : op_t) : boolean;
begin
  return o.kind = WRITE | (o.ok & (o.kind = ASSIGN | o.kind = COMMIT));
end;

function strobe_phase(e : engine_t) : phase_t;
begin
  if FAULT = 3 then
    return (2 * e + PHASES - 2) % PHASES;
  end;
  return (2 * e + PHASES - 3) % PHASES;
end;

-- ------------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------------

startstate
begin
  phase := 0;
  for e : engine_t do
    strobe_in[e] := false;
    undefine out_flop[e];
    out_flop[e].valid := false;
    undefine req_flop[e];
    req_flop[e].valid := false;
    undefine rsp_in[e];
    rsp_in[e].valid := false;
  end;
  for s : sa_t do
    sram[s] := zero_entry();
    reference[s] := zero_entry();
  end;
  for b : bank_t do
    undefine rx[b];
    rx[b].valid := false;
    undefine ex[b];
    ex[b].valid := false;
    undefine wr[b];
    wr[b].valid := false;
  end;
  writes_left := WRITES;
end;

-- ------------------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------------------

-- choice is what the engine whose strobe is in its input flop sends:
-- 0 nothing, 1 assign, 2 to 1+LOW_SIZE a check of a low half, then a
-- commit of a full number. request_sa is its SA. write_sa asks for a
-- configuration write to that SA (3 for none), taken only in a free slot.
ruleset choice : 0..1+LOW_SIZE+NUMBERS; request_sa : sa_t; write_sa : 0..3 do
  rule "cycle"
    (choice = 0 -> request_sa = 0)
    & (choice = 1 -> request_sa = 2)
    & (choice > 1 -> request_sa != 2)
    & (request_sa = 1 -> BANK1)
    & (write_sa = 1 -> BANK1)
    & ((choice > 1 + LOW_SIZE & request_sa = 1) -> choice - 2 - LOW_SIZE < LOW_SIZE)
    & (write_sa != 3 -> (writes_left > 0 & phase % 2 = 0))
    & (choice > 0 -> exists e : engine_t do strobe_in[e] end)
  ==>
  var
    next_rx  : array [bank_t] of stage_t;
    next_ex  : array [bank_t] of stage_t;
    next_wr  : array [bank_t] of stage_t;
    next_rsp : array [engine_t] of response_t;
    next_out : array [engine_t] of request_t;
    taken    : boolean;
    operand  : entry_t;
    o        : op_t;
  begin
    -- response capture in the engines
    for e : engine_t do
      undefine next_rsp[e];
      next_rsp[e].valid := false;
      if rsp_in[e].valid then
        assert rsp_in[e].age = 5 "sequence latency is not 5 cycles";
      end;
    end;

    for b : bank_t do
      undefine next_rx[b];
      next_rx[b].valid := false;
      undefine next_ex[b];
      next_ex[b].valid := false;
      undefine next_wr[b];
      next_wr[b].valid := false;

      -- WR: write-back in odd cycles, response flop to the engine
      if wr[b].valid then
        assert !(wr[b].op.kind = CHECK & writes(wr[b].op)) "check writes";
        if writes(wr[b].op) then
          assert phase % 2 = 1 "SRAM write in an even cycle";
          sram[wr[b].op.sa] := wr[b].op.value;
        end;
        if wr[b].op.kind != WRITE then
          next_rsp[wr[b].op.engine].valid := true;
          next_rsp[wr[b].op.engine].age := wr[b].op.age + 1;
        end;
      end;

      -- EX: check or advance, result registered
      if ex[b].valid then
        o := ex[b].op;
        execute(o, o.value, FAULT = 2);
        assert o.ok = o.ref_ok "response differs from the sequential reference";
        assert o.kind = WRITE | o.result = o.ref_num
          "returned number differs from the sequential reference";
        if writes(o) then
          assert o.value = o.ref_next "written entry differs from the sequential reference";
        end;
        o.age := o.age + 1;
        next_wr[b].valid := true;
        next_wr[b].op := o;
      end;

      -- RX: read data registered, forwarding from the result in WR
      if rx[b].valid then
        o := rx[b].op;
        operand := o.value;
        if wr[b].valid & FAULT != 1 then
          if (wr[b].op.sa = o.sa | FAULT = 4) & writes(wr[b].op) then
            operand := wr[b].op.value;
          end;
        end;
        o.value := operand;
        o.age := o.age + 1;
        next_ex[b].valid := true;
        next_ex[b].op := o;
      end;
    end;

    -- RD: the request flop addresses the SRAM, in the owner's phase only
    taken := false;
    for e : engine_t do
      if req_flop[e].valid then
        assert phase % 2 = 0 "SRAM read in an odd cycle";
        assert phase = 2 * e "request out of its owner's phase";
        assert !taken "two requests in one read slot";
        taken := true;
        undefine o;
        o.kind := req_flop[e].kind;
        o.sa := req_flop[e].sa;
        o.engine := e;
        o.number := req_flop[e].number;
        execute(o, reference[o.sa], false);
        o.ref_ok := o.ok;
        o.ref_num := o.result;
        o.ref_next := o.value;
        reference[o.sa] := o.value;
        o.value := sram[o.sa];
        undefine o.ok;
        undefine o.result;
        o.age := req_flop[e].age + 1;
        next_rx[bank_of(o.sa)].valid := true;
        next_rx[bank_of(o.sa)].op := o;
      end;
    end;

    -- configuration write in a read slot that no engine took
    if write_sa != 3 then
      if !next_rx[bank_of(write_sa)].valid then
        undefine o;
        o.kind := WRITE;
        o.sa := write_sa;
        o.engine := 0;
        o.number := 0;
        execute(o, reference[o.sa], false);
        o.ref_ok := true;
        o.ref_num := 0;
        o.ref_next := o.value;
        reference[o.sa] := o.value;
        o.value := sram[o.sa];
        undefine o.ok;
        undefine o.result;
        o.age := 2;
        next_rx[bank_of(o.sa)].valid := true;
        next_rx[bank_of(o.sa)].op := o;
        writes_left := writes_left - 1;
      end;
    end;

    -- engine output flops
    for e : engine_t do
      undefine next_out[e];
      next_out[e].valid := false;
      if strobe_in[e] & choice > 0 then
        next_out[e].valid := true;
        next_out[e].sa := request_sa;
        next_out[e].age := 0;
        if choice = 1 then
          next_out[e].kind := ASSIGN;
          next_out[e].number := 0;
        elsif choice <= 1 + LOW_SIZE then
          next_out[e].kind := CHECK;
          next_out[e].number := choice - 2;
        else
          next_out[e].kind := COMMIT;
          next_out[e].number := choice - 2 - LOW_SIZE;
        end;
      end;
    end;

    -- register update
    for e : engine_t do
      req_flop[e] := out_flop[e];
      if req_flop[e].valid then
        req_flop[e].age := 1;
      end;
      out_flop[e] := next_out[e];
      rsp_in[e] := next_rsp[e];
      strobe_in[e] := (strobe_phase(e) = phase);
    end;
    for b : bank_t do
      rx[b] := next_rx[b];
      ex[b] := next_ex[b];
      wr[b] := next_wr[b];
    end;
    phase := (phase + 1) % PHASES;
  end;
end;

-- ------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------

invariant "SRAM equals the reference when no operation is in flight"
  forall s : sa_t do
    (!(rx[bank_of(s)].valid & rx[bank_of(s)].op.sa = s)
     & !(ex[bank_of(s)].valid & ex[bank_of(s)].op.sa = s)
     & !(wr[bank_of(s)].valid & wr[bank_of(s)].op.sa = s))
    -> sram[s] = reference[s]
  end;
