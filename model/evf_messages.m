-- ============================================================================
-- evf_messages.m
-- Time advance, re-injection and link credit protocol
-- ============================================================================
--
-- This model follows the messages of one slice (time-advance unit, two
-- wheels with their evaluators, the overflow store and the link receiver)
-- and a peer slice reduced to its link transmitter, its time and its reset.
-- Every rule is one atomic step, so any interleaving of the units is tried.
-- Busy reports are taken as one consistent snapshot of the slice, because
-- every source reaches the time-advance unit with the same delay, and any
-- number of steps may pass between the snapshot and the broadcast.
--
-- Times wrap modulo TIME_MOD. An offset of BEHIND or more is behind now,
-- offsets 1 to FAR-1 go into wheel slots and offsets of FAR or more go to
-- the store, which scales the 32-slot wheel and the 2^32 time down. Each
-- emitted event carries an identity in a ghost table, which the checks use
-- for loss, duplication, release time and release order per source, wheel,
-- pin and time. The link wires carry flits, credits and the up level in
-- order, each way. The peer drives xs_safe_time as its time plus the
-- minimum delay of 1, and its time advances only while its transmitter is
-- not busy.
--
-- The crossbar, stations and expander stages are reduced to one two-entry
-- queue per source and one output register per destination. The spill
-- channel is one queue shared by both wheels. The model runs with two
-- events, one pin, a one-entry release queue and slot, and one reset of
-- either slice, which is the size at which the run stays within five
-- minutes. Cases that need a third event to move time while two others
-- collide are not covered, and the release queue sizing is left to the
-- wheel model. The store never fills, so overflow is not covered. Only the
-- peer-to-slice direction of the link is modelled, because both ends
-- follow the same rules each way. After a reset of either slice no further
-- events are emitted and the peer sends only flits for another slice, so
-- the credit loop is still exercised while the time of a reset slice is
-- not restarted. The time-advance unit ignores xs_safe_time once it has
-- seen the peer's xs_rx_up fall.

-- ---------------------------------------------------------------------------
-- Sizes and variants
-- ---------------------------------------------------------------------------

const
  TIME_MOD         : 4;
  BEHIND           : 3;
  FAR              : 2;
  NUM_WHEELS       : 2;
  NUM_PINS         : 1;
  NUM_EVENTS       : 2;
  MAX_DELAY        : 2;
  SLOT_SIZE        : 1;
  RQ_SIZE          : 1;
  QUEUE_SIZE       : 2;
  RX_SIZE          : 2;
  WIRE_SIZE        : 4;
  CREDIT_PIPE_SIZE : 1;
  STORE_SIZE       : NUM_EVENTS;
  MAX_RESETS       : 1;
  MAX_MISROUTES    : 3;

  -- Known-bad variants, all 0 in the checked model
  BUG_STALE_CREDITS : 0;
  BUG_NO_MARKER     : 0;
  BUG_FRESH_SAFE    : 0;
  BUG_TX_NOT_BUSY   : 0;
  BUG_RESET_CREDITS : 0;

  FAR_PORT         : NUM_WHEELS;
  PEER             : NUM_WHEELS;

type
  time_t     : 0..TIME_MOD-1;
  offset_t   : 0..TIME_MOD-1;
  wheel_t    : 0..NUM_WHEELS-1;
  port_t     : 0..NUM_WHEELS;
  source_t   : 0..NUM_WHEELS;
  pin_t      : 0..NUM_PINS-1;
  event_t    : 0..NUM_EVENTS-1;
  delay_t    : 1..MAX_DELAY;
  slot_t     : 0..FAR-1;
  status_t   : enum { FREE, HELD, RELEASED, DROPPED, LOST };
  class_t    : enum { FAR_CLASS, SPILL_CLASS };
  phase_t    : enum { PHASE_F, PHASE_S, PHASE_B };
  kind_t     : enum { EVENT, MARKER, MISROUTE };
  message_t  : enum { M_FLIT, M_CREDIT, M_UP, M_DOWN };

  ghost_t : record
    status  : status_t;
    source  : source_t;
    wheel   : wheel_t;
    pin     : pin_t;
    time    : time_t;
    class   : class_t;
    at_risk : boolean;
    flagged : boolean;
  end;

  flit_t : record
    kind  : kind_t;
    id    : event_t;
    port  : port_t;
    reinj : boolean;
  end;

  queue_t : record
    count : 0..QUEUE_SIZE;
    item  : array [0..QUEUE_SIZE-1] of flit_t;
  end;

  outreg_t : record
    valid : boolean;
    flit  : flit_t;
  end;

  credit_t : record
    epoch   : boolean;
    phase_b : boolean;
  end;

  slot_entry_t : record
    count : 0..SLOT_SIZE;
    id    : array [0..SLOT_SIZE-1] of event_t;
  end;

  lane_t : record
    now          : time_t;
    epoch        : boolean;
    phase        : phase_t;
    slot         : array [slot_t] of slot_entry_t;
    rq_count     : 0..RQ_SIZE;
    rq           : array [0..RQ_SIZE-1] of event_t;
    outstanding  : 0..RQ_SIZE;
    credit_count : 0..CREDIT_PIPE_SIZE;
    credit       : array [0..CREDIT_PIPE_SIZE-1] of credit_t;
    eval_busy    : boolean;
  end;

  store_entry_t : record
    id    : event_t;
    class : class_t;
  end;

  wire_t : record
    count : 0..WIRE_SIZE;
    kind  : array [0..WIRE_SIZE-1] of message_t;
    flit  : array [0..WIRE_SIZE-1] of flit_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  ghost        : array [event_t] of ghost_t;
  next_event   : 0..NUM_EVENTS;
  traffic_over : boolean;
  resets       : 0..MAX_RESETS;
  misroutes    : 0..MAX_MISROUTES;

  -- time-advance unit
  now          : time_t;
  epoch        : boolean;
  tau_decided  : boolean;
  tau_step     : offset_t;
  tau_events   : offset_t;

  -- wheels and fabric
  lane         : array [wheel_t] of lane_t;
  egress       : array [wheel_t] of queue_t;
  outreg       : array [port_t] of outreg_t;
  spill        : queue_t;
  reinj        : queue_t;

  -- overflow store
  store_count  : 0..STORE_SIZE;
  store        : array [0..STORE_SIZE-1] of store_entry_t;
  credit_f     : array [wheel_t] of 0..RQ_SIZE;
  credit_b     : array [wheel_t] of 0..RQ_SIZE;
  marker_sent  : array [wheel_t] of boolean;

  -- link receiver of this slice
  a_reset      : boolean;
  a_sees_up    : boolean;
  rx           : queue_t;
  owed         : 0..RX_SIZE;
  safe_open    : boolean;

  -- peer slice
  b_reset      : boolean;
  b_sees_up    : boolean;
  b_credit     : 0..RX_SIZE;
  b_link_lost  : boolean;
  b_now        : time_t;

  wire_ba      : wire_t;
  wire_ab      : wire_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function offset(t : time_t; base : time_t) : offset_t;
begin
  return (t + TIME_MOD - base) % TIME_MOD;
end;

procedure push(var q : queue_t; f : flit_t);
begin
  assert q.count < QUEUE_SIZE "queue overflow";
  q.item[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for i : 0..QUEUE_SIZE-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure clear_queue(var q : queue_t);
begin
  q.count := 0;
  undefine q.item;
end;

function event_flit(id : event_t; port : port_t; is_reinj : boolean) : flit_t;
var f : flit_t;
begin
  undefine f;
  f.kind := EVENT;
  f.id := id;
  f.port := port;
  f.reinj := is_reinj;
  return f;
end;

procedure send(var w : wire_t; k : message_t; f : flit_t);
begin
  assert w.count < WIRE_SIZE "wire model too short";
  w.kind[w.count] := k;
  if k = M_FLIT then
    w.flit[w.count] := f;
  end;
  w.count := w.count + 1;
end;

procedure send_level(var w : wire_t; k : message_t);
var f : flit_t;
begin
  undefine f;
  send(w, k, f);
end;

procedure wire_pop(var w : wire_t);
begin
  for i : 0..WIRE_SIZE-2 do
    if i + 1 < w.count then
      w.kind[i] := w.kind[i + 1];
      w.flit[i] := w.flit[i + 1];
    end;
  end;
  w.count := w.count - 1;
  undefine w.kind[w.count];
  undefine w.flit[w.count];
end;

function wire_holds(w : wire_t; k : message_t) : boolean;
begin
  for i : 0..WIRE_SIZE-1 do
    if i < w.count then
      if w.kind[i] = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function wire_flits(w : wire_t) : 0..WIRE_SIZE;
var n : 0..WIRE_SIZE;
begin
  n := 0;
  for i : 0..WIRE_SIZE-1 do
    if i < w.count then
      if w.kind[i] = M_FLIT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function wire_credits(w : wire_t) : 0..WIRE_SIZE;
var n : 0..WIRE_SIZE;
begin
  n := 0;
  for i : 0..WIRE_SIZE-1 do
    if i < w.count then
      if w.kind[i] = M_CREDIT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Safe offset as the time-advance unit sees it (behind counts as 0)
function safe_offset() : offset_t;
var s : offset_t;
begin
  if safe_open then
    return BEHIND - 1;
  end;
  s := offset((b_now + 1) % TIME_MOD, now);
  if s >= BEHIND then
    return 0;
  end;
  return s;
end;

-- Nearest non-empty slot at offsets 1 to FAR-1, 0 when none
function lane_next(w : wheel_t) : offset_t;
begin
  for o : 1..FAR-1 do
    if lane[w].slot[(lane[w].now + o) % FAR].count > 0 then
      return o;
    end;
  end;
  return 0;
end;

-- Earliest store offset, 0 when empty
function store_earliest() : offset_t;
var best : offset_t;
    o    : offset_t;
begin
  best := 0;
  for i : 0..STORE_SIZE-1 do
    if i < store_count then
      o := offset(ghost[store[i].id].time, now);
      if best = 0 | o < best then
        best := o;
      end;
    end;
  end;
  return best;
end;

function store_busy() : boolean;
begin
  for w : wheel_t do
    if !marker_sent[w] then
      return true;
    end;
  end;
  for i : 0..STORE_SIZE-1 do
    if i < store_count then
      if ghost[store[i].id].time = now then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Snapshot of every busy source, epochs and idles
function slice_quiet() : boolean;
begin
  if a_reset | store_busy() then
    return false;
  end;
  if spill.count > 0 | reinj.count > 0 | rx.count > 0 | outreg[FAR_PORT].valid then
    return false;
  end;
  for w : wheel_t do
    if lane[w].eval_busy | lane[w].epoch != epoch | lane[w].phase != PHASE_B then
      return false;
    end;
    if lane[w].rq_count > 0 | egress[w].count > 0 | outreg[w].valid then
      return false;
    end;

    -- A credit issued before the lane's reported state has reached the
    -- store by the time that report reaches the snapshot, so no old-epoch
    -- credit can be in flight here.
    for i : 0..CREDIT_PIPE_SIZE-1 do
      if i < lane[w].credit_count then
        if lane[w].credit[i].epoch != epoch then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function event_candidate() : offset_t;
var best : offset_t;
    o    : offset_t;
begin
  best := store_earliest();
  for w : wheel_t do
    o := lane_next(w);
    if o > 0 & (best = 0 | o < best) then
      best := o;
    end;
  end;
  return best;
end;

-- Release order per source, wheel, pin and time
procedure check_order(id : event_t);
begin
  for j : event_t do
    if j < id then
      if ghost[j].status = HELD then
        if ghost[j].source = ghost[id].source & ghost[j].wheel = ghost[id].wheel
           & ghost[j].pin = ghost[id].pin & ghost[j].time = ghost[id].time then
          error "release order differs from emission order";
        end;
      end;
    end;
  end;
end;

-- Resolved events keep only what the checks still read
procedure resolve(e : event_t; st : status_t);
var flagged : boolean;
begin
  undefine flagged;
  if st = LOST then
    flagged := ghost[e].flagged;
  end;
  undefine ghost[e];
  ghost[e].status := st;
  if st = LOST then
    ghost[e].at_risk := true;
    ghost[e].flagged := flagged;
  end;
end;

procedure store_write(id : event_t; c : class_t);
begin
  assert store_count < STORE_SIZE "store full";
  store[store_count].id := id;
  store[store_count].class := c;
  store_count := store_count + 1;
  ghost[id].class := c;
end;

procedure store_remove(i : 0..STORE_SIZE-1);
begin
  for j : 0..STORE_SIZE-2 do
    if j >= i & j + 1 < store_count then
      store[j] := store[j + 1];
    end;
  end;
  store_count := store_count - 1;
  undefine store[store_count];
end;

-- A lane leaves reset in phase B of time 0, and the store owes it no marker
procedure lane_clear(w : wheel_t);
begin
  lane[w].now := 0;
  lane[w].epoch := false;
  lane[w].phase := PHASE_B;
  for s : slot_t do
    lane[w].slot[s].count := 0;
    undefine lane[w].slot[s].id;
  end;
  lane[w].rq_count := 0;
  undefine lane[w].rq;
  lane[w].outstanding := 0;
  lane[w].credit_count := 0;
  undefine lane[w].credit;
  lane[w].eval_busy := false;
  clear_queue(egress[w]);
  outreg[w].valid := false;
  undefine outreg[w].flit;
end;

procedure slice_clear();
begin
  now := 0;
  epoch := false;
  tau_decided := false;
  undefine tau_step;
  undefine tau_events;
  for w : wheel_t do
    lane_clear(w);
    credit_f[w] := 0;
    credit_b[w] := 0;
    marker_sent[w] := true;
  end;
  outreg[FAR_PORT].valid := false;
  undefine outreg[FAR_PORT].flit;
  clear_queue(spill);
  clear_queue(reinj);
  clear_queue(rx);
  store_count := 0;
  undefine store;
  owed := 0;
end;

-- ---------------------------------------------------------------------------
-- Evaluators and expanders
-- ---------------------------------------------------------------------------

ruleset k : wheel_t; w : wheel_t; p : pin_t; d : delay_t do
  rule "evaluator emits"
    !a_reset & lane[k].eval_busy & !traffic_over & next_event < NUM_EVENTS
    & egress[k].count < QUEUE_SIZE
  ==>
  var id : event_t;
  begin
    id := next_event;
    ghost[id].status := HELD;
    ghost[id].source := k;
    ghost[id].wheel := w;
    ghost[id].pin := p;
    ghost[id].time := (lane[k].now + d) % TIME_MOD;
    ghost[id].at_risk := false;
    ghost[id].flagged := false;
    next_event := next_event + 1;
    push(egress[k], event_flit(id, (d >= FAR ? FAR_PORT : w), false));
  end;
end;

ruleset k : wheel_t do
  rule "evaluator goes idle"
    !a_reset & lane[k].eval_busy
  ==>
  begin
    lane[k].eval_busy := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Crossbar
-- ---------------------------------------------------------------------------

ruleset k : wheel_t do
  rule "egress to output register"
    !a_reset & egress[k].count > 0 & !outreg[egress[k].item[0].port].valid
  ==>
  begin
    outreg[egress[k].item[0].port].valid := true;
    outreg[egress[k].item[0].port].flit := egress[k].item[0];
    pop(egress[k]);
  end;
end;

rule "re-injection to output register"
  !a_reset & reinj.count > 0 & !outreg[reinj.item[0].port].valid
==>
begin
  outreg[reinj.item[0].port].valid := true;
  outreg[reinj.item[0].port].flit := reinj.item[0];
  pop(reinj);
end;

-- ---------------------------------------------------------------------------
-- Wheels
-- ---------------------------------------------------------------------------

-- The ingress takes a flit only after the lane has adopted the latest
-- broadcast. In the design the broadcast reaches the lane in 2 edges and
-- every flit that enters the fabric after it needs more to reach the wheel.
ruleset w : wheel_t do
  rule "wheel ingress"
    !a_reset & outreg[w].valid & spill.count < QUEUE_SIZE & lane[w].epoch = epoch
  ==>
  var f : flit_t;
      o : offset_t;
      s : slot_t;
  begin
    f := outreg[w].flit;
    outreg[w].valid := false;
    undefine outreg[w].flit;

    if f.reinj then
      if f.kind = MARKER then
        assert lane[w].phase = PHASE_F "marker outside phase F";
        assert lane[w].outstanding > 0 "marker without credit";
        lane[w].outstanding := 0;
        lane[w].phase := PHASE_S;
      else
        assert lane[w].outstanding > 0 "re-injection without credit";
        assert lane[w].rq_count < RQ_SIZE "release queue overflow";
        if BUG_NO_MARKER = 0 then
          assert (ghost[f.id].class = FAR_CLASS) = (lane[w].phase = PHASE_F)
            "re-injection in the wrong phase";
        end;
        lane[w].rq[lane[w].rq_count] := f.id;
        lane[w].rq_count := lane[w].rq_count + 1;
        lane[w].outstanding := lane[w].outstanding - 1;
      end;
    else
      o := offset(ghost[f.id].time, lane[w].now);
      s := ghost[f.id].time % FAR;
      if o >= BEHIND then
        error "flit behind now reached a wheel";
      elsif o = 0 | o >= FAR | lane[w].slot[s].count = SLOT_SIZE then
        push(spill, f);
      else
        lane[w].slot[s].id[lane[w].slot[s].count] := f.id;
        lane[w].slot[s].count := lane[w].slot[s].count + 1;
      end;
    end;
  end;

  rule "wheel grants credit"
    !a_reset & lane[w].phase != PHASE_S
    & RQ_SIZE - lane[w].rq_count > lane[w].outstanding
    & lane[w].credit_count < CREDIT_PIPE_SIZE
  ==>
  begin
    lane[w].outstanding := lane[w].outstanding + 1;
    lane[w].credit[lane[w].credit_count].epoch := lane[w].epoch;
    lane[w].credit[lane[w].credit_count].phase_b := (lane[w].phase = PHASE_B);
    lane[w].credit_count := lane[w].credit_count + 1;
  end;

  rule "wheel reads slot"
    !a_reset & lane[w].phase = PHASE_S
    & RQ_SIZE - lane[w].rq_count > lane[w].outstanding
  ==>
  var s : slot_t;
      n : 0..SLOT_SIZE;
  begin
    s := lane[w].now % FAR;
    n := lane[w].slot[s].count;
    if n = 0 then
      lane[w].phase := PHASE_B;
    else
      assert ghost[lane[w].slot[s].id[0]].time = lane[w].now "slot holds another time";
      lane[w].rq[lane[w].rq_count] := lane[w].slot[s].id[0];
      lane[w].rq_count := lane[w].rq_count + 1;
      for i : 0..SLOT_SIZE-1 do
        if i + 1 < n then
          lane[w].slot[s].id[i] := lane[w].slot[s].id[i + 1];
        end;
      end;
      lane[w].slot[s].count := n - 1;
      undefine lane[w].slot[s].id[n - 1];
    end;
  end;

  rule "wheel releases event"
    !a_reset & lane[w].rq_count > 0
  ==>
  var id : event_t;
  begin
    id := lane[w].rq[0];
    assert ghost[id].status = HELD "event released twice";
    assert ghost[id].time = lane[w].now & ghost[id].time = now "event released at the wrong time";
    check_order(id);
    resolve(id, RELEASED);
    for i : 0..RQ_SIZE-1 do
      if i + 1 < lane[w].rq_count then
        lane[w].rq[i] := lane[w].rq[i + 1];
      end;
    end;
    lane[w].rq_count := lane[w].rq_count - 1;
    undefine lane[w].rq[lane[w].rq_count];
    lane[w].eval_busy := true;
  end;

  rule "lane adopts time"
    !a_reset & lane[w].epoch != epoch
  ==>
  begin
    lane[w].now := now;
    lane[w].epoch := epoch;
    lane[w].phase := (BUG_NO_MARKER = 1 ? PHASE_S : PHASE_F);
    lane[w].outstanding := 0;
  end;
end;

-- ---------------------------------------------------------------------------
-- Overflow store
-- ---------------------------------------------------------------------------

rule "store writes far flit"
  !a_reset & outreg[FAR_PORT].valid
==>
begin
  store_write(outreg[FAR_PORT].flit.id, FAR_CLASS);
  outreg[FAR_PORT].valid := false;
  undefine outreg[FAR_PORT].flit;
end;

rule "store writes spilled flit"
  !a_reset & spill.count > 0
==>
begin
  store_write(spill.item[0].id, SPILL_CLASS);
  pop(spill);
end;

ruleset w : wheel_t do
  rule "store takes credit"
    !a_reset & lane[w].credit_count > 0
  ==>
  var c : credit_t;
  begin
    c := lane[w].credit[0];
    for i : 0..CREDIT_PIPE_SIZE-1 do
      if i + 1 < lane[w].credit_count then
        lane[w].credit[i] := lane[w].credit[i + 1];
      end;
    end;
    lane[w].credit_count := lane[w].credit_count - 1;
    undefine lane[w].credit[lane[w].credit_count];

    if c.epoch = epoch | BUG_STALE_CREDITS = 1 then
      if c.phase_b then
        assert credit_b[w] < RQ_SIZE "store credit count overflow";
        credit_b[w] := credit_b[w] + 1;
      elsif !marker_sent[w] then
        assert credit_f[w] < RQ_SIZE "store credit count overflow";
        credit_f[w] := credit_f[w] + 1;
      end;
    end;
  end;

  rule "store re-injects far phase"
    !a_reset & !marker_sent[w] & credit_f[w] > 0 & reinj.count < QUEUE_SIZE
  ==>
  var f : flit_t;
  begin
    for i : 0..STORE_SIZE-1 do
      if i < store_count then
        if store[i].class = FAR_CLASS & ghost[store[i].id].wheel = w
           & ghost[store[i].id].time = now then
          push(reinj, event_flit(store[i].id, w, true));
          store_remove(i);
          credit_f[w] := credit_f[w] - 1;
          return;
        end;
      end;
    end;

    undefine f;
    f.kind := MARKER;
    f.port := w;
    f.reinj := true;
    push(reinj, f);
    marker_sent[w] := true;
    credit_f[w] := 0;
  end;

  -- Without the marker the store sends both classes in write order here
  rule "store re-injects back phase"
    !a_reset & marker_sent[w] & credit_b[w] > 0 & reinj.count < QUEUE_SIZE
  ==>
  begin
    for i : 0..STORE_SIZE-1 do
      if i < store_count then
        if (store[i].class = SPILL_CLASS | BUG_NO_MARKER = 1)
           & ghost[store[i].id].wheel = w & ghost[store[i].id].time = now then
          push(reinj, event_flit(store[i].id, w, true));
          store_remove(i);
          credit_b[w] := credit_b[w] - 1;
          return;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Time-advance unit
-- ---------------------------------------------------------------------------

rule "snapshot and minimum"
  !tau_decided & slice_quiet() & event_candidate() > 0
  & (event_candidate() < safe_offset() ? event_candidate() : safe_offset()) > 0
==>
begin
  tau_events := event_candidate();
  tau_step := (tau_events < safe_offset() ? tau_events : safe_offset());
  tau_decided := true;
end;

-- Steps of any unit may fall between the snapshot and the broadcast
rule "broadcast"
  !a_reset & tau_decided
==>
begin
  if BUG_FRESH_SAFE = 1 then
    tau_step := (tau_events < safe_offset() ? tau_events : safe_offset());
  end;
  now := (now + tau_step) % TIME_MOD;
  epoch := !epoch;
  tau_decided := false;
  undefine tau_step;
  undefine tau_events;
  for w : wheel_t do
    if BUG_STALE_CREDITS = 0 then
      credit_f[w] := 0;
      credit_b[w] := 0;
    end;
    marker_sent[w] := (BUG_NO_MARKER = 1);
  end;
end;

-- ---------------------------------------------------------------------------
-- Link receiver
-- ---------------------------------------------------------------------------

rule "rx drains"
  !a_reset & rx.count > 0
  & (rx.item[0].kind = MISROUTE | !outreg[rx.item[0].port].valid)
==>
begin
  if rx.item[0].kind = EVENT then
    outreg[rx.item[0].port].valid := true;
    outreg[rx.item[0].port].flit := rx.item[0];
    ghost[rx.item[0].id].at_risk := false;
  end;
  pop(rx);
  if a_sees_up | BUG_RESET_CREDITS = 1 then
    assert owed < RX_SIZE "rx owes more credits than entries";
    owed := owed + 1;
  end;
end;

rule "rx returns credit"
  !a_reset & (a_sees_up | BUG_RESET_CREDITS = 1) & owed > 0 & wire_ab.count < WIRE_SIZE
==>
begin
  send_level(wire_ab, M_CREDIT);
  owed := owed - 1;
end;

-- The port is chosen when the flit enters the crossbar, from the time then
rule "wire delivers to slice"
  wire_ba.count > 0
==>
var f : flit_t;
    o : offset_t;
begin
  switch wire_ba.kind[0]
  case M_FLIT:
    f := wire_ba.flit[0];
    if a_reset then
      if f.kind = EVENT then
        resolve(f.id, LOST);
      end;
    else
      assert rx.count < RX_SIZE "rx buffer overrun";
      if f.kind = EVENT then
        o := offset(ghost[f.id].time, now);
        f.port := (o >= FAR & o < BEHIND ? FAR_PORT : ghost[f.id].wheel);
      end;
      push(rx, f);
    end;
  case M_UP:
    a_sees_up := true;
    if !a_reset & BUG_RESET_CREDITS = 0 then
      owed := RX_SIZE - rx.count;
    end;
  case M_DOWN:
    a_sees_up := false;
    safe_open := true;
    b_now := 0;
    if BUG_RESET_CREDITS = 0 then
      owed := 0;
    end;
  else
    error "unexpected message from the peer";
  end;
  wire_pop(wire_ba);
end;

-- ---------------------------------------------------------------------------
-- Peer slice
-- ---------------------------------------------------------------------------

ruleset w : wheel_t; p : pin_t; d : delay_t do
  rule "peer sends event"
    !b_reset & b_sees_up & b_credit > 0 & wire_ba.count < WIRE_SIZE
    & !traffic_over & next_event < NUM_EVENTS
    & offset((b_now + d) % TIME_MOD, now) < FAR + 1
  ==>
  var id : event_t;
      f  : flit_t;
  begin
    id := next_event;
    ghost[id].status := HELD;
    ghost[id].source := PEER;
    ghost[id].wheel := w;
    ghost[id].pin := p;
    ghost[id].time := (b_now + d) % TIME_MOD;
    ghost[id].at_risk := true;
    ghost[id].flagged := false;
    next_event := next_event + 1;
    f := event_flit(id, w, false);
    send(wire_ba, M_FLIT, f);
    b_credit := b_credit - 1;
  end;
end;

-- These flits touch no wheel or store state, so they are sent only once
-- every event is resolved, which removes interleavings and nothing else.
rule "peer sends flit for another slice"
  !b_reset & b_sees_up & b_credit > 0 & wire_ba.count < WIRE_SIZE & traffic_over
  & misroutes < MAX_MISROUTES & (forall e : event_t do ghost[e].status != HELD end)
==>
var f : flit_t;
begin
  misroutes := misroutes + 1;
  undefine f;
  f.kind := MISROUTE;
  f.reinj := false;
  send(wire_ba, M_FLIT, f);
  b_credit := b_credit - 1;
end;

-- The peer's safe time is its time plus 1, so it advances only while its
-- transmitter is not busy and never more than 1 ahead of this slice.
rule "peer advances time"
  !b_reset & !traffic_over
  & (BUG_TX_NOT_BUSY = 1 | !b_sees_up | b_credit = RX_SIZE)
  & offset(now, b_now) = 1
==>
begin
  b_now := (b_now + 1) % TIME_MOD;
end;

rule "wire delivers to peer"
  wire_ab.count > 0
==>
begin
  switch wire_ab.kind[0]
  case M_CREDIT:
    if !b_reset & b_sees_up then
      assert b_credit < RX_SIZE "tx credit count overflow";
      b_credit := b_credit + 1;
    end;
  case M_UP:
    b_sees_up := true;
  case M_DOWN:
    b_sees_up := false;
    if !b_reset & b_credit < RX_SIZE then
      b_link_lost := true;
      for e : event_t do
        if ghost[e].status = HELD | ghost[e].status = LOST then
          if ghost[e].at_risk then
            ghost[e].flagged := true;
          end;
        end;
      end;
    end;
    b_credit := 0;
  else
    error "unexpected message from the slice";
  end;
  wire_pop(wire_ab);
end;

-- ---------------------------------------------------------------------------
-- Resets
-- ---------------------------------------------------------------------------

-- Events held inside the slice are lost with its reset. Flits still on
-- the wire are lost when they arrive, and the peer must flag them.
rule "slice enters reset"
  !a_reset & resets < MAX_RESETS & wire_ab.count < WIRE_SIZE
==>
var on_wire : boolean;
begin
  for e : event_t do
    if ghost[e].status = HELD then
      on_wire := false;
      for i : 0..WIRE_SIZE-1 do
        if i < wire_ba.count then
          if wire_ba.kind[i] = M_FLIT then
            if wire_ba.flit[i].kind = EVENT then
              if wire_ba.flit[i].id = e then
                on_wire := true;
              end;
            end;
          end;
        end;
      end;
      if !on_wire then
        resolve(e, DROPPED);
      end;
    end;
  end;
  slice_clear();
  a_reset := true;
  safe_open := true;
  b_now := 0;
  resets := resets + 1;
  traffic_over := true;
  send_level(wire_ab, M_DOWN);
end;

-- The reset outlasts the round trip of the link, so the peer has seen
-- xs_rx_up fall and its last flits have arrived before the reset ends.
-- The same holds for the peer's reset with this slice's credits.
rule "slice leaves reset"
  a_reset & !b_sees_up & !wire_holds(wire_ab, M_DOWN) & !wire_holds(wire_ba, M_FLIT)
  & wire_ab.count < WIRE_SIZE
==>
begin
  a_reset := false;
  for w : wheel_t do
    lane_clear(w);
  end;
  send_level(wire_ab, M_UP);
  if BUG_RESET_CREDITS = 1 then
    owed := RX_SIZE;
  elsif a_sees_up then
    owed := RX_SIZE - rx.count;
  end;
end;

rule "peer enters reset"
  !b_reset & resets < MAX_RESETS & wire_ba.count < WIRE_SIZE
==>
begin
  for e : event_t do
    if ghost[e].status = HELD | ghost[e].status = LOST then
      if ghost[e].at_risk then
        ghost[e].flagged := true;
      end;
    end;
  end;
  b_reset := true;
  b_credit := 0;
  b_link_lost := false;
  resets := resets + 1;
  traffic_over := true;
  send_level(wire_ba, M_DOWN);
end;

rule "peer leaves reset"
  b_reset & !a_sees_up & !wire_holds(wire_ba, M_DOWN) & !wire_holds(wire_ab, M_CREDIT)
  & wire_ba.count < WIRE_SIZE
==>
begin
  b_reset := false;
  send_level(wire_ba, M_UP);
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "linked, time 0"
begin
  for e : event_t do
    undefine ghost[e];
    ghost[e].status := FREE;
  end;
  next_event := 0;
  traffic_over := false;
  resets := 0;
  misroutes := 0;
  slice_clear();
  for w : wheel_t do
    lane[w].eval_busy := true;
  end;
  a_reset := false;
  a_sees_up := true;
  safe_open := false;
  b_reset := false;
  b_sees_up := true;
  b_credit := RX_SIZE;
  b_link_lost := false;
  b_now := 0;
  wire_ba.count := 0;
  undefine wire_ba.kind;
  undefine wire_ba.flit;
  wire_ab.count := 0;
  undefine wire_ab.kind;
  undefine wire_ab.flit;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "lost flits are flagged"
  forall e : event_t do
    ghost[e].status = LOST -> (ghost[e].flagged | b_sees_up)
  end;

invariant "link credits conserved"
  (!a_reset & !b_reset & a_sees_up & b_sees_up
   & !wire_holds(wire_ab, M_UP) & !wire_holds(wire_ab, M_DOWN)
   & !wire_holds(wire_ba, M_UP) & !wire_holds(wire_ba, M_DOWN))
  -> b_credit + wire_flits(wire_ba) + rx.count + owed + wire_credits(wire_ab) = RX_SIZE;

invariant "store holds nothing behind now"
  forall i : 0..STORE_SIZE-1 do
    i < store_count -> offset(ghost[store[i].id].time, now) < BEHIND
  end;

invariant "time never passes the peer's safe time"
  safe_open | offset((b_now + 1) % TIME_MOD, now) < BEHIND;

-- Every run is finite, so a state without a successor is a deadlock
-- unless this rule holds it: events resolved and link credits home.
rule "finished"
  (forall e : event_t do ghost[e].status != HELD end)
  & !a_reset & !b_reset & a_sees_up & b_sees_up & b_credit = RX_SIZE
  & rx.count = 0 & wire_ba.count = 0 & wire_ab.count = 0
==>
begin
end;
