-- ============================================================================
-- evf_wheel.m
-- Wheel pipeline of one lane, cycle by cycle
-- ============================================================================
--
-- One rule is one clock edge of one lane. The edge takes its inputs (a new
-- flit at the ingress, delivery of a re-injected flit or marker from the
-- fabric, the store's choice, evL_out_ready, the spill channel's ready)
-- from the rule's parameters and updates every register at once from the
-- state before the edge. The modelled registers are the ingress register,
-- the slot-count flops with their read-modify-write, the SRAM write
-- request, the slot read in flight, the release queue and output register,
-- the spill queue, the credit counters and the F, S and B phases.
--
-- Around the lane the model keeps what the protocol needs: the two credit
-- flops to the store, the store's credit counts and marker, the fabric
-- from the store back to the wheel with any delay, the report flops, and
-- the time-advance unit with its snapshot, minimum stages and broadcast,
-- and the two flops that carry time_epoch back to the tile. The rest of
-- the slice is one busy bit that the lane's own releases can set.
--
-- Time wraps modulo TIME_MOD with FAR slots, and offsets of FAR or more
-- spill. Slot entries are ghost bits without event data, so release order
-- is left to the message model. The release queue, slot and spill queue
-- are smaller than in the design. The expander, crossbar and store are
-- not modelled beyond their flit and credit timing.

-- ---------------------------------------------------------------------------
-- Sizes and variants
-- ---------------------------------------------------------------------------

const
  TIME_MOD    : 4;
  FAR         : 2;
  SLOT_SIZE   : 2;
  RQ_SIZE     : 2;
  SPILL_SIZE  : 2;
  FABRIC_SIZE : 3;

  -- Known-bad variants, all 0 in the checked model
  BUG_NO_READ_COUNT : 0;
  BUG_SHORT_BUSY    : 0;

type
  time_t    : 0..TIME_MOD-1;
  slot_t    : 0..FAR-1;
  index_t   : 0..SLOT_SIZE-1;
  phase_t   : enum { PHASE_F, PHASE_S, PHASE_B };
  input_t   : enum { IN_NONE, IN_CURRENT, IN_SLOT, IN_FAR, IN_FABRIC };
  store_t   : enum { ST_NONE, ST_EVENT, ST_MARKER };
  fkind_t   : enum { F_SLOT, F_SPILL, F_REINJ, F_MARKER };

  flit_t : record
    kind : fkind_t;
    slot : slot_t;
  end;

  credit_t : record
    valid   : boolean;
    epoch   : boolean;
    phase_b : boolean;
  end;

  report_t : record
    busy       : boolean;
    epoch      : boolean;
    next_valid : boolean;
    next       : time_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- lane
  now          : time_t;
  epoch        : boolean;
  phase        : phase_t;
  read_outs    : 0..2;
  ing_valid    : boolean;
  ing          : flit_t;
  wr_valid     : boolean;
  wr_slot      : slot_t;
  wr_index     : index_t;
  count        : array [slot_t] of 0..SLOT_SIZE;
  written      : array [slot_t] of array [index_t] of boolean;
  rd_valid     : boolean;
  rd_next      : 0..SLOT_SIZE;
  rq_count     : 0..RQ_SIZE;
  out_valid    : boolean;
  outstanding  : 0..RQ_SIZE;
  spill_count  : 0..SPILL_SIZE;
  xi_ready     : boolean;
  release_hold : 0..2;
  epoch_in     : boolean;
  report       : report_t;
  report_held  : boolean;
  credit_flop  : credit_t;

  -- top and store
  credit_top   : credit_t;
  store_f      : 0..RQ_SIZE;
  store_b      : 0..RQ_SIZE;
  marker_sent  : boolean;
  fabric_count : 0..FABRIC_SIZE;
  fabric       : array [0..FABRIC_SIZE-1] of fkind_t;
  rest_busy    : boolean;

  -- time-advance unit
  report_top   : report_t;
  snapshot     : report_t;
  snap_quiet   : boolean;
  top_quiet    : boolean;
  rest_quiet   : boolean;
  min_valid    : array [0..1] of boolean;
  min_step     : array [0..1] of time_t;
  tau_now      : time_t;
  tau_epoch    : boolean;
  epoch_top    : boolean;
  now_top      : time_t;
  now_in       : time_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function next_offset(base : time_t) : time_t;
begin
  for o : 1..FAR-1 do
    if count[(base + o) % FAR] > 0 then
      return o;
    end;
  end;
  return 0;
end;

function lane_busy() : boolean;
begin
  return ing_valid | (wr_valid & BUG_SHORT_BUSY = 0) | rd_valid | spill_count > 0
         | phase != PHASE_B | rq_count > 0 | out_valid | release_hold > 0;
end;

-- Every place that can hold a flit of this lane, written independently
function holds_flit() : boolean;
begin
  return ing_valid | wr_valid | rd_valid | spill_count > 0 | rq_count > 0 | out_valid;
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

ruleset input : input_t; store_act : store_t; out_ready : boolean;
        sp_ready : boolean; rest_done : boolean do
  rule "clock edge"
    (input != IN_FABRIC | fabric_count > 0)
    & ((input != IN_NONE & input != IN_FABRIC) -> rest_busy)
    & ((store_act = ST_EVENT & marker_sent) -> rest_busy)
  ==>
  var n_ing_valid : boolean;
      n_ing       : flit_t;
      n_wr_valid  : boolean;
      n_count     : array [slot_t] of 0..SLOT_SIZE;
      n_rq        : 0..RQ_SIZE;
      n_out       : boolean;
      n_spill     : 0..SPILL_SIZE;
      n_out_c     : 0..RQ_SIZE;
      n_rd_valid  : boolean;
      n_phase     : phase_t;
      grant       : boolean;
      s           : slot_t;
      c           : 0..SLOT_SIZE;
      n_fabric    : 0..FABRIC_SIZE;
      n_store_f   : 0..RQ_SIZE;
      n_store_b   : 0..RQ_SIZE;
      n_marker    : boolean;
      decide      : boolean;
      n_wr_slot   : slot_t;
      n_wr_index  : index_t;
  begin
    undefine n_wr_slot;
    undefine n_wr_index;
    n_ing_valid := false;
    undefine n_ing;
    n_wr_valid := false;
    n_count := count;
    n_rq := rq_count;
    n_out := out_valid;
    n_spill := spill_count;
    n_out_c := outstanding;
    n_rd_valid := false;
    n_phase := phase;
    n_fabric := fabric_count;
    n_store_f := store_f;
    n_store_b := store_b;
    n_marker := marker_sent;

    -- Output register and release queue
    if out_valid & out_ready then
      n_out := false;
    end;
    if n_rq > 0 & !n_out then
      n_rq := n_rq - 1;
      n_out := true;
    end;

    -- Spill queue drains to the store
    if spill_count > 0 & sp_ready then
      n_spill := n_spill - 1;
    end;

    -- SRAM write of the previous classification
    if wr_valid then
      written[wr_slot][wr_index] := true;
    end;

    -- Slot read data lands in the release queue
    if rd_valid then
      assert n_rq < RQ_SIZE "release queue overflow on slot read";
      n_rq := n_rq + 1;
    end;

    -- Classification at the ingress register
    if ing_valid then
      switch ing.kind
      case F_MARKER:
        assert phase = PHASE_F "marker outside phase F";
        assert outstanding > 0 "marker without credit";
        n_out_c := 0;
        n_phase := PHASE_S;
      case F_REINJ:
        assert phase != PHASE_S "re-injection during the slot read";
        assert outstanding > 0 "re-injection without credit";
        assert n_rq < RQ_SIZE "release queue overflow on re-injection";
        n_rq := n_rq + 1;
        n_out_c := n_out_c - 1;
      case F_SPILL:
        assert n_spill < SPILL_SIZE "spill queue overflow";
        n_spill := n_spill + 1;
      case F_SLOT:
        s := ing.slot;
        c := count[s];
        if c = SLOT_SIZE then
          assert n_spill < SPILL_SIZE "spill queue overflow";
          n_spill := n_spill + 1;
        else
          assert !(phase = PHASE_S & s = now % FAR) "write into the slot being read";
          n_count[s] := c + 1;
          n_wr_valid := true;
          n_wr_slot := s;
          n_wr_index := c;
        end;
      end;
    end;

    -- Slot read, one entry per edge while the queue has room
    if phase = PHASE_S & n_phase = PHASE_S then
      s := now % FAR;
      if rd_next < count[s] then
        if RQ_SIZE - rq_count > outstanding + (rd_valid ? 1 : 0) | BUG_NO_READ_COUNT = 1 then
          assert written[s][rd_next] "slot read of an entry not yet written";
          assert !(wr_valid & wr_slot = s & wr_index = rd_next) "slot read during its write";
          written[s][rd_next] := false;
          rd_next := rd_next + 1;
          n_rd_valid := true;
        end;
      elsif !rd_valid then
        n_count[s] := 0;
        rd_next := 0;
        n_phase := PHASE_B;
        read_outs := read_outs + 1;
      end;
    end;

    -- Credit grant, counted against the state before the edge
    grant := false;
    if (phase = PHASE_F | phase = PHASE_B) & n_phase = phase
       & RQ_SIZE - rq_count > outstanding + (rd_valid ? 1 : 0) then
      grant := true;
      n_out_c := n_out_c + 1;
    end;

    -- Ingress register
    if input != IN_NONE & xi_ready then
      n_ing_valid := true;
      switch input
      case IN_CURRENT:
        n_ing.kind := F_SPILL;
      case IN_SLOT:
        n_ing.kind := F_SLOT;
        n_ing.slot := (now + 1) % FAR;
      case IN_FAR:
        n_ing.kind := F_SPILL;
      case IN_FABRIC:
        n_ing.kind := fabric[0];
        for i : 0..FABRIC_SIZE-2 do
          if i + 1 < fabric_count then
            fabric[i] := fabric[i + 1];
          end;
        end;
        undefine fabric[fabric_count - 1];
        n_fabric := n_fabric - 1;
      end;
    end;

    -- Store: credits after two flops, re-injection into the fabric
    if credit_top.valid & credit_top.epoch = tau_epoch then
      if credit_top.phase_b then
        assert n_store_b < RQ_SIZE "store credit count overflow";
        n_store_b := n_store_b + 1;
      elsif !marker_sent then
        assert n_store_f < RQ_SIZE "store credit count overflow";
        n_store_f := n_store_f + 1;
      end;
    end;
    if store_act != ST_NONE & n_fabric < FABRIC_SIZE then
      if !marker_sent & store_f > 0 then
        n_store_f := n_store_f - 1;
        if store_act = ST_MARKER then
          n_marker := true;
          n_store_f := 0;
          fabric[n_fabric] := F_MARKER;
        else
          fabric[n_fabric] := F_REINJ;
        end;
        n_fabric := n_fabric + 1;
      elsif marker_sent & store_b > 0 & store_act = ST_EVENT then
        n_store_b := n_store_b - 1;
        fabric[n_fabric] := F_REINJ;
        n_fabric := n_fabric + 1;
      end;
    end;

    -- Time-advance unit: snapshot, two minimum stages, broadcast
    if min_valid[1] then
      tau_now := (tau_now + min_step[1]) % TIME_MOD;
      tau_epoch := !tau_epoch;
      n_store_f := 0;
      n_store_b := 0;
      n_marker := false;
    end;
    decide := !min_valid[0] & !min_valid[1] & snap_quiet & !snapshot.busy
              & snapshot.epoch = tau_epoch & snapshot.next_valid;
    min_valid[1] := min_valid[0];
    if min_valid[0] then
      min_step[1] := min_step[0];
    else
      undefine min_step[1];
    end;
    min_valid[0] := decide;
    if decide then
      min_step[0] := snapshot.next;
    else
      undefine min_step[0];
    end;
    snapshot := report_top;
    snap_quiet := top_quiet;
    top_quiet := rest_quiet;
    report_top := report;

    -- Rest of the slice and the store report, aligned with the lane report
    rest_quiet := !rest_busy & fabric_count = 0 & marker_sent;
    if rest_done then
      rest_busy := false;
    end;
    if out_valid & out_ready then
      rest_busy := true;
    end;

    -- Lane report from the state before the edge
    report.busy := lane_busy();
    report_held := holds_flit();
    report.epoch := epoch;
    report.next := next_offset(now);
    report.next_valid := report.next > 0;
    release_hold := (out_valid & out_ready ? 2 : (release_hold > 0 ? release_hold - 1 : 0));

    -- Credit pulse through the tile and top flops
    credit_top := credit_flop;
    credit_flop.valid := grant;
    credit_flop.epoch := epoch;
    credit_flop.phase_b := (phase = PHASE_B);
    if !grant then
      undefine credit_flop.epoch;
      undefine credit_flop.phase_b;
    end;
    if !credit_top.valid then
      undefine credit_top.epoch;
      undefine credit_top.phase_b;
    end;

    -- Lane adopts the time carried by the tile input flop
    if epoch_in != epoch then
      assert read_outs = 1 "slot not read out exactly once in the step";
      assert !ing_valid & !n_ing_valid "flit at the ingress across a time change";
      now := now_in;
      epoch := epoch_in;
      n_phase := PHASE_F;
      n_out_c := 0;
      read_outs := 0;
    end;
    epoch_in := epoch_top;
    now_in := now_top;
    epoch_top := tau_epoch;
    now_top := tau_now;

    ing_valid := n_ing_valid;
    ing := n_ing;
    wr_valid := n_wr_valid;
    if n_wr_valid then
      wr_slot := n_wr_slot;
      wr_index := n_wr_index;
    else
      undefine wr_slot;
      undefine wr_index;
    end;
    count := n_count;
    rq_count := n_rq;
    out_valid := n_out;
    spill_count := n_spill;
    outstanding := n_out_c;
    rd_valid := n_rd_valid;
    phase := n_phase;
    fabric_count := n_fabric;
    store_f := n_store_f;
    store_b := n_store_b;
    marker_sent := n_marker;

    -- Ready flop: room in the spill queue for the flit now at the ingress
    xi_ready := spill_count + (ing_valid ? 1 : 0) < SPILL_SIZE;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

-- The lane leaves reset in phase B of time 0 with no marker owed. Time 0
-- has no slot to read, because ingress never writes the current slot, so
-- its read-out counts as done.
startstate "after reset"
begin
  now := 0;
  epoch := false;
  phase := PHASE_B;
  read_outs := 1;
  ing_valid := false;
  undefine ing;
  wr_valid := false;
  undefine wr_slot;
  undefine wr_index;
  for s : slot_t do
    count[s] := 0;
    for i : index_t do
      written[s][i] := false;
    end;
  end;
  rd_valid := false;
  rd_next := 0;
  rq_count := 0;
  out_valid := false;
  outstanding := 0;
  spill_count := 0;
  xi_ready := true;
  release_hold := 0;
  epoch_in := false;
  report.busy := true;
  report_held := false;
  report.epoch := false;
  report.next_valid := false;
  report.next := 0;
  credit_flop.valid := false;
  undefine credit_flop.epoch;
  undefine credit_flop.phase_b;
  credit_top := credit_flop;
  store_f := 0;
  store_b := 0;
  marker_sent := true;
  fabric_count := 0;
  undefine fabric;
  rest_busy := true;
  report_top := report;
  snapshot := report;
  snap_quiet := false;
  top_quiet := false;
  rest_quiet := false;
  for i : 0..1 do
    min_valid[i] := false;
    undefine min_step[i];
  end;
  tau_now := 0;
  tau_epoch := false;
  epoch_top := false;
  now_top := 0;
  now_in := 0;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "credits within the release queue"
  outstanding + rq_count + (rd_valid ? 1 : 0) <= RQ_SIZE;

invariant "busy reported while a flit is held"
  report_held -> report.busy;

invariant "slot counts match written entries"
  forall s : slot_t do
    forall i : index_t do
      (i >= count[s]) -> !written[s][i]
    end
  end;
