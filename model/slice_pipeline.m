-- ============================================================================
-- slice_pipeline.m : slice op pipeline against an atomic reference
-- ============================================================================

-- One slice with two slots. Each slot is one buffer lane of two one-bit
-- bytes, with the frame from data up to the end of the lane. Every rule
-- firing is one clk cycle. The minimum frame is the whole lane, so a
-- TRANSMIT faults with LENGTH once the head has moved up by one byte.

const
  SLOTS:       2;
  BYTES:       2;
  QUEUE:       1;
  FWD_ENTRIES: 2;
  EG_DEPTH:    1;
  PORT_WAIT:   2;      -- cycles before ingress or egress takes the port
  STALL_LIMIT: 10;
  MIN_FRAME:   2;

  -- true: a store's tracker entry is freed at +4 instead of +5
  EARLY_FREE: false;

  -- true: a TRANSMIT's length is judged from data at arrival, not at +1
  LENGTH_STALE_DATA: false;


type
  slot_id: 0..SLOTS-1;
  byte_id: 0..BYTES-1;
  lane_t:  array [byte_id] of boolean;
  kind_t:  enum { LOAD, STORE, ADJUST, TRANSMIT };
  state_t: enum { FREE, READY, SENDING };
  status_t: enum { OK, BOUNDS, ADJUST_FAULT, STATE, LENGTH_FAULT };
  entry_id: 0..FWD_ENTRIES-1;

  op_t: record
    kind:   kind_t;
    slot:   slot_id;
    offset: byte_id;
    up:     boolean;           -- adjust direction
    value:  boolean;           -- store data
    status: status_t;          -- reference result
    result: boolean;           -- reference load data
    short_on_arrival: boolean; -- LENGTH_STALE_DATA only
  end;

  stage_t: record
    op:      op_t;
    address: byte_id;
    lane:    lane_t;
    merged:  boolean;
    entry:   entry_id;
  end;

  entry_t: record
    slot:  slot_id;
    byte:  byte_id;
    age:   0..5;
    ready: boolean;
    lane:  lane_t;
    order: 0..FWD_ENTRIES;     -- 1 is the youngest
  end;

  frame_t: record
    slot:     slot_id;
    resolved: boolean;
    skip:     boolean;         -- LENGTH fault, nothing to read
    frame:    lane_t;          -- reference bytes, data to end
    data:     byte_id;
  end;

var
  -- reference
  ref_state: array [slot_id] of state_t;
  ref_data:  array [slot_id] of byte_id;
  ref_mem:   array [slot_id] of lane_t;

  -- slice
  state:     array [slot_id] of state_t;
  data:      array [slot_id] of byte_id;
  sram:      array [slot_id] of lane_t;
  queue:     array [0..QUEUE-1] of op_t;
  queued:    0..QUEUE;
  stage:     array [0..4] of stage_t;
  busy:      array [0..4] of boolean;
  side:      op_t;
  side_busy: boolean;
  entries:   array [entry_id] of entry_t;
  held:      array [entry_id] of boolean;
  eg_queue:  array [0..EG_DEPTH-1] of frame_t;
  eg_count:  0..EG_DEPTH;
  eg_wait:   0..PORT_WAIT;
  refill:    array [slot_id] of boolean;
  ig_wait:   0..PORT_WAIT;
  stalled:   0..STALL_LIMIT;

-- ============================================================================
-- Helpers
-- ============================================================================

function slot_held(s: slot_id): boolean;
begin
  for e: entry_id do
    if held[e] & entries[e].slot = s then
      return true;
    end;
  end;
  return false;
end;

function crossed(s: slot_id; old: byte_id; up: boolean): boolean;
begin
  -- a head move of one byte crosses byte min(old, new)
  for e: entry_id do
    if held[e] & entries[e].slot = s then
      if up & entries[e].byte = old then
        return true;
      end;
      if !up & old > 0 & entries[e].byte = old - 1 then
        return true;
      end;
    end;
  end;
  return false;
end;

function adjust_ok(d: byte_id; up: boolean): boolean;
begin
  return up ? d + 1 < BYTES : d > 0;
end;

function length_ok(d: byte_id): boolean;
begin
  return BYTES - d >= MIN_FRAME;
end;

procedure apply_adjust(s: slot_id; up: boolean);
begin
  if up then
    data[s] := data[s] + 1;
  else
    data[s] := data[s] - 1;
  end;
end;

procedure free_entry(e: entry_id);
begin
  for other: entry_id do
    if held[other] & entries[other].order > entries[e].order then
      entries[other].order := entries[other].order - 1;
    end;
  end;
  held[e] := false;
  undefine entries[e];
end;

procedure pop_queue(index: 0..QUEUE-1);
var
  i: 0..QUEUE;
begin
  i := index;
  while i + 1 < queued do
    queue[i] := queue[i+1];
    i := i + 1;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure pop_egress();
var
  i: 0..EG_DEPTH;
begin
  i := 0;
  while i + 1 < eg_count do
    eg_queue[i] := eg_queue[i+1];
    i := i + 1;
  end;
  eg_count := eg_count - 1;
  undefine eg_queue[eg_count];
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for s: slot_id do
    ref_state[s] := READY;
    ref_data[s] := 0;
    state[s] := READY;
    data[s] := 0;
    refill[s] := false;
    for b: byte_id do
      ref_mem[s][b] := false;
      sram[s][b] := false;
    end;
  end;
  undefine queue;
  queued := 0;
  undefine stage;
  for k := 0 to 4 do
    busy[k] := false;
  end;
  undefine side;
  side_busy := false;
  undefine entries;
  for e: entry_id do
    held[e] := false;
  end;
  undefine eg_queue;
  eg_count := 0;
  eg_wait := 0;
  ig_wait := 0;
  stalled := 0;
end;

-- ============================================================================
-- One clk cycle
-- ============================================================================

-- The core sends an op only to a slot that is READY in the reference, so
-- every op reaches the slice through the foot's hold rule.
ruleset send: boolean; kind: kind_t; s: slot_id; offset: byte_id; flag: boolean do
rule "clk"
  (!send | (ref_state[s] = READY & queued < QUEUE
            & (kind != TRANSMIT | eg_count < EG_DEPTH)))
  & (send | (kind = LOAD & s = 0 & offset = 0 & !flag))
==>
var
  op: op_t;
  address: byte_id;
  lane: lane_t;
  port_busy: boolean;
  ingress_slot: slot_id;
  ingress_req: boolean;
  egress_req: boolean;
  best: 0..FWD_ENTRIES;
  pick: 0..QUEUE;
  found: boolean;
  next_stage: array [0..4] of stage_t;
  next_busy: array [0..4] of boolean;
  advance: boolean;
  free_id: entry_id;
  has_free: boolean;
  store_write: boolean;
  op_wants: boolean;
  progress: boolean;
  was_parked: boolean;
  parked_slot: slot_id;
begin
  progress := false;
  was_parked := side_busy;
  if side_busy then
    parked_slot := side.slot;
  end;
  undefine next_stage;
  for k := 0 to 4 do
    next_busy[k] := false;
  end;
  port_busy := false;

  -- ---------------------------------------------------------------------
  -- +4: response, store write
  -- ---------------------------------------------------------------------
  store_write := false;
  if busy[3] then
    next_stage[4] := stage[3];
    next_busy[4] := true;
    op := stage[3].op;
    if op.kind = STORE & op.status = OK then
      sram[op.slot] := stage[3].lane;
      store_write := true;
      port_busy := true;
    end;
    if op.kind = LOAD & op.status = OK then
      assert stage[3].lane[stage[3].address] = op.result "load returned a stale byte";
    end;
  end;

  -- ---------------------------------------------------------------------
  -- +3: merge with the youngest older store of the lane
  -- ---------------------------------------------------------------------
  if busy[2] then
    next_stage[3] := stage[2];
    next_busy[3] := true;
    if stage[2].op.status = OK & (stage[2].op.kind = LOAD | stage[2].op.kind = STORE) then
      best := 0;
      for e: entry_id do
        if held[e] & entries[e].ready & entries[e].slot = stage[2].op.slot then
          if best = 0 | entries[e].order < best then
            best := entries[e].order;
            next_stage[3].lane := entries[e].lane;
          end;
        end;
      end;
      if stage[2].op.kind = STORE then
        next_stage[3].lane[stage[2].address] := stage[2].op.value;
        entries[stage[2].entry].lane := next_stage[3].lane;
        entries[stage[2].entry].ready := true;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- +2: read data register
  -- ---------------------------------------------------------------------
  if busy[1] then
    next_stage[2] := stage[1];
    next_busy[2] := true;
  end;

  -- ---------------------------------------------------------------------
  -- Side register
  -- ---------------------------------------------------------------------
  if side_busy then
    if !crossed(side.slot, data[side.slot], side.up) then
      apply_adjust(side.slot, side.up);
      progress := true;
      undefine side;
      side_busy := false;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Ingress and egress on the buffer port
  -- ---------------------------------------------------------------------
  -- a skip marker leaves without the port
  if eg_count > 0 then
    if eg_queue[0].resolved & eg_queue[0].skip then
      pop_egress();
      progress := true;
    end;
  end;

  egress_req := false;
  if eg_count > 0 then
    if eg_queue[0].resolved & !eg_queue[0].skip & !slot_held(eg_queue[0].slot) then
      egress_req := true;
    end;
  end;
  ingress_req := false;
  for s2: slot_id do
    if refill[s2] then
      ingress_req := true;
      ingress_slot := s2;
    end;
  end;
  op_wants := busy[0] & (stage[0].op.kind = LOAD | stage[0].op.kind = STORE);

  -- A request that has waited PORT_WAIT cycles goes ahead of the op at +0.
  -- Ingress and egress take turns through their wait counters.
  if !port_busy & egress_req
     & (eg_wait = PORT_WAIT | !op_wants)
     & (!ingress_req | eg_wait >= ig_wait) then
    port_busy := true;
    progress := true;
    lane := sram[eg_queue[0].slot];
    for b: byte_id do
      if b >= eg_queue[0].data then
        assert lane[b] = eg_queue[0].frame[b] "egress frame differs from reference";
      end;
    end;
    assert data[eg_queue[0].slot] = eg_queue[0].data "egress pointer differs from reference";
    state[eg_queue[0].slot] := FREE;
    refill[eg_queue[0].slot] := true;
    pop_egress();
    eg_wait := 0;
    egress_req := false;
  end;
  if !port_busy & ingress_req & (ig_wait = PORT_WAIT | !op_wants) then
    port_busy := true;
    progress := true;
    for b: byte_id do
      sram[ingress_slot][b] := false;
      ref_mem[ingress_slot][b] := false;
    end;
    data[ingress_slot] := 0;
    ref_data[ingress_slot] := 0;
    state[ingress_slot] := READY;
    ref_state[ingress_slot] := READY;
    refill[ingress_slot] := false;
    ig_wait := 0;
    ingress_req := false;
  end;
  if egress_req & eg_wait < PORT_WAIT then
    eg_wait := eg_wait + 1;
  end;
  if ingress_req & ig_wait < PORT_WAIT then
    ig_wait := ig_wait + 1;
  end;

  -- ---------------------------------------------------------------------
  -- +1: decode, pointer check, SRAM read, tracker entry
  -- ---------------------------------------------------------------------
  advance := false;
  if busy[0] & !(port_busy & op_wants) then
    op := stage[0].op;
    has_free := false;
    for e: entry_id do
      if !held[e] then
        has_free := true;
        free_id := e;
      end;
    end;
    advance := true;
    if op.kind = STORE & !has_free then
      advance := false;
    end;
    if op.kind = ADJUST & side_busy then
      advance := false;
    end;
  end;

  -- an op that stays at +0 holds the queue
  if busy[0] & !advance then
    next_stage[0] := stage[0];
    next_busy[0] := true;
  end;

  if advance then
    progress := true;
    next_stage[1] := stage[0];
    next_busy[1] := true;
    if state[op.slot] != READY then
      assert op.status = STATE "op carried out on a slot not ready";
    elsif op.kind = LOAD | op.kind = STORE then
      if data[op.slot] + op.offset >= BYTES then
        assert op.status = BOUNDS "bounds check differs from reference";
      else
        assert op.status = OK "bounds check differs from reference";
        address := data[op.slot] + op.offset;
        next_stage[1].address := address;
        next_stage[1].lane := sram[op.slot];
        port_busy := true;
        if op.kind = STORE then
          for e: entry_id do
            if held[e] then
              entries[e].order := entries[e].order + 1;
            end;
          end;
          held[free_id] := true;
          entries[free_id].slot := op.slot;
          entries[free_id].byte := address;
          entries[free_id].age := 0;
          entries[free_id].ready := false;
          entries[free_id].order := 1;
          undefine entries[free_id].lane;
          next_stage[1].entry := free_id;
        end;
      end;
    elsif op.kind = ADJUST then
      if !adjust_ok(data[op.slot], op.up) then
        assert op.status = ADJUST_FAULT "adjust check differs from reference";
      else
        assert op.status = OK "adjust check differs from reference";
        if crossed(op.slot, data[op.slot], op.up) then
          side := op;
          side_busy := true;
        else
          apply_adjust(op.slot, op.up);
        end;
      end;
    else
      if LENGTH_STALE_DATA ? !op.short_on_arrival : length_ok(data[op.slot]) then
        assert op.status = OK "TRANSMIT differs from reference";
        state[op.slot] := SENDING;
      else
        assert op.status = LENGTH_FAULT "length check differs from reference";
      end;
      for i := 0 to EG_DEPTH-1 do
        if i < eg_count then
          if eg_queue[i].slot = op.slot & !eg_queue[i].resolved then
            eg_queue[i].resolved := true;
          end;
        end;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- +0: oldest queued op whose slot is not parked
  -- ---------------------------------------------------------------------
  if !next_busy[0] then
    found := false;
    pick := 0;
    for i := 0 to QUEUE-1 do
      if !found & i < queued then
        if !(was_parked & parked_slot = queue[i].slot)
           & !(next_busy[1] & next_stage[1].op.kind = ADJUST
               & next_stage[1].op.slot = queue[i].slot)
        then
          found := true;
          pick := i;
        end;
      end;
    end;
    if found then
      next_stage[0].op := queue[pick];
      next_busy[0] := true;
      pop_queue(pick);
      progress := true;
    end;
  end;

  stage := next_stage;
  busy := next_busy;

  -- ---------------------------------------------------------------------
  -- Tracker ageing
  -- ---------------------------------------------------------------------
  for e: entry_id do
    if held[e] then
      entries[e].age := entries[e].age + 1;
      if entries[e].age = (EARLY_FREE ? 4 : 5) then
        free_entry(e);
      end;
    end;
  end;

  -- No requester waits without bound.
  if progress | (queued = 0 & !side_busy & eg_count = 0 & !busy[0]
                 & (forall s3: slot_id do !refill[s3] end)) then
    stalled := 0;
  else
    assert stalled + 1 < STALL_LIMIT "no progress for STALL_LIMIT cycles";
    stalled := stalled + 1;
  end;

  -- ---------------------------------------------------------------------
  -- Op arrival, applied to the reference at once
  -- ---------------------------------------------------------------------
  if send then
    op.kind := kind;
    op.slot := s;
    op.offset := offset;
    op.up := flag & kind = ADJUST;
    op.value := flag & kind = STORE;
    op.result := false;
    op.status := OK;
    op.short_on_arrival := LENGTH_STALE_DATA & kind = TRANSMIT & !length_ok(data[s]);
    switch kind
      case LOAD, STORE:
        if ref_data[s] + offset >= BYTES then
          op.status := BOUNDS;
        elsif kind = LOAD then
          op.result := ref_mem[s][ref_data[s] + offset];
        else
          ref_mem[s][ref_data[s] + offset] := op.value;
        end;
      case ADJUST:
        if !adjust_ok(ref_data[s], flag) then
          op.status := ADJUST_FAULT;
        elsif flag then
          ref_data[s] := ref_data[s] + 1;
        else
          ref_data[s] := ref_data[s] - 1;
        end;
      case TRANSMIT:
        if length_ok(ref_data[s]) then
          ref_state[s] := SENDING;
        else
          op.status := LENGTH_FAULT;
        end;
        eg_queue[eg_count].slot := s;
        eg_queue[eg_count].resolved := false;
        eg_queue[eg_count].skip := op.status = LENGTH_FAULT;
        eg_queue[eg_count].data := ref_data[s];
        for b: byte_id do
          eg_queue[eg_count].frame[b] := ref_mem[s][b] & b >= ref_data[s] & op.status = OK;
        end;
        eg_count := eg_count + 1;
    end;
    if kind = TRANSMIT | kind = ADJUST then
      op.offset := 0;
    end;
    queue[queued] := op;
    queued := queued + 1;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "stored byte lost"
  forall s: slot_id do
    (ref_state[s] != FREE & !refill[s] & state[s] = READY & queued = 0
     & !side_busy & (forall k: 0..4 do !busy[k] end))
    -> sram[s] = ref_mem[s] & data[s] = ref_data[s]
  end;
