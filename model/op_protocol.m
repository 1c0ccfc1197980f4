-- ============================================================================
-- op_protocol.m : foot, slice and core message protocol
-- ============================================================================

-- Each slice holds one slot, so slot s lives in slice s. Every path between
-- the foot and a slice is an in-order channel with its own delay.

-- A frame may be short (below 60 bytes), as the source chooses at its start
-- beat. An ACCESS of a READY slot stands for a resize, and the core chooses
-- when it issues the op whether the frame is then short or long enough to
-- send.

const
  SLICES:      2;
  TAGS:        2;
  OP_CREDITS:  1;
  IG_CREDITS:  1;
  TX_LIMIT:    1;
  FOOT_QUEUE:  2;
  RETURN_DEPTH: 1;
  ORDER_DEPTH: 2;      -- SLICES * TX_LIMIT
  EXPECT_DEPTH: 3;     -- ORDER_DEPTH plus the op in the foot or its port register

  -- true: ready bit cleared when a start beat leaves the foot, not at the
  -- free report
  STALE_READY: false;

  -- true: the foot decides hold or reject when the op leaves its skid
  -- register, not when it leaves the port register one edge after it was
  -- accepted
  LATE_CLASSIFY: false;

  -- true: a TRANSMIT of a short frame answers LENGTH but sends the frame
  LENGTH_SENDS: false;

  -- true: an ACCESS clears the slice's length flag but never sets it
  LENGTH_ONLY_GROWS: false;

type
  slice_t:  0..SLICES-1;
  tag_t:    0..TAGS-1;
  kind_t:   enum { ACCESS, TRANSMIT, DROP };
  status_t: enum { OK, STATE, LENGTH };
  view_t:   enum { V_FREE, V_OPEN, V_ENDED };
  slot_t:   enum { FREE, FILLING, READY, SENDING };
  report_t: enum { RDY, FREED };

  beat_t: record
    slot:  slice_t;
    sop:   boolean;
    eop:   boolean;
    gen:   boolean;
    short: boolean;
  end;

  op_t: record
    slot:   slice_t;
    tag:    tag_t;
    kind:   kind_t;
    short:  boolean;
    reject: boolean;
  end;

  rsp_t: record
    tag:    tag_t;
    status: status_t;
  end;

  token_t: record
    skip: boolean;
    gen:  boolean;
  end;

  expect_t: record
    slot: slice_t;
    skip: boolean;
    gen:  boolean;
  end;

  ig_queue_t:     record count: 0..IG_CREDITS;  entry: array [0..IG_CREDITS-1]  of beat_t;   end;
  foot_queue_t:   record count: 0..FOOT_QUEUE;  entry: array [0..FOOT_QUEUE-1]  of beat_t;   end;
  op_queue_t:     record count: 0..OP_CREDITS;  entry: array [0..OP_CREDITS-1]  of op_t;     end;
  rsp_queue_t:    record count: 0..RETURN_DEPTH;      entry: array [0..RETURN_DEPTH-1]      of rsp_t;    end;
  report_queue_t: record count: 0..RETURN_DEPTH;      entry: array [0..RETURN_DEPTH-1]      of report_t; end;
  token_queue_t:  record count: 0..TX_LIMIT;    entry: array [0..TX_LIMIT-1]    of token_t;  end;
  order_queue_t:  record count: 0..ORDER_DEPTH; entry: array [0..ORDER_DEPTH-1] of slice_t;  end;
  expect_queue_t: record count: 0..EXPECT_DEPTH; entry: array [0..EXPECT_DEPTH-1] of expect_t; end;

var
  -- ------------------------------------------------------------------------
  -- Core cluster and ingress source, as seen at the pins
  -- ------------------------------------------------------------------------
  view:        array [slice_t] of view_t;
  closed:      array [slice_t] of boolean;
  frame_gen:   array [slice_t] of boolean;
  frame_short: array [slice_t] of boolean;
  tag_busy:    array [tag_t] of boolean;
  tag_expect:  array [tag_t] of status_t;
  expected:    expect_queue_t;
  draining:    boolean;
  fresh:       array [slice_t] of boolean;   -- end beat taken at this edge

  -- ------------------------------------------------------------------------
  -- Foot station
  -- ------------------------------------------------------------------------
  port_beat:   beat_t;
  port_beat_busy: boolean;
  port_op:     op_t;
  port_op_busy: boolean;
  in_slot:     slice_t;
  allocatable: array [slice_t] of boolean;
  held:        beat_t;
  foot_beats:  foot_queue_t;
  ig_credit:   array [slice_t] of 0..IG_CREDITS;
  ready:       array [slice_t] of boolean;
  ended:       array [slice_t] of boolean;
  foot_op:     op_t;
  foot_busy:   boolean;
  op_credit:   array [slice_t] of 0..OP_CREDITS;
  tx_count:    array [slice_t] of 0..TX_LIMIT;
  order:       order_queue_t;

  -- ------------------------------------------------------------------------
  -- Spine paths
  -- ------------------------------------------------------------------------
  ig_path:     array [slice_t] of ig_queue_t;
  op_path:     array [slice_t] of op_queue_t;
  rsp_path:    array [slice_t] of rsp_queue_t;
  report_path: array [slice_t] of report_queue_t;
  eg_path:     array [slice_t] of token_queue_t;

  -- ------------------------------------------------------------------------
  -- Slices
  -- ------------------------------------------------------------------------
  state:      array [slice_t] of slot_t;
  slot_gen:   array [slice_t] of boolean;
  slot_short: array [slice_t] of boolean;
  eg_queue:   array [slice_t] of token_queue_t;

-- ============================================================================
-- Queue helpers
-- ============================================================================

procedure push_foot(var q: foot_queue_t; b: beat_t);
begin
  assert q.count < FOOT_QUEUE "foot ingress queue overflow";
  q.entry[q.count] := b;
  q.count := q.count + 1;
end;

procedure pop_foot(var q: foot_queue_t);
var
  i: 0..FOOT_QUEUE;
begin
  i := 0;
  while i + 1 < q.count do
    q.entry[i] := q.entry[i+1];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure pop_ig(var q: ig_queue_t);
var
  i: 0..IG_CREDITS;
begin
  i := 0;
  while i + 1 < q.count do
    q.entry[i] := q.entry[i+1];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure pop_op(var q: op_queue_t);
var
  i: 0..OP_CREDITS;
begin
  i := 0;
  while i + 1 < q.count do
    q.entry[i] := q.entry[i+1];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_rsp(var q: rsp_queue_t; tag: tag_t; status: status_t);
begin
  q.entry[q.count].tag := tag;
  q.entry[q.count].status := status;
  q.count := q.count + 1;
end;

procedure pop_rsp(var q: rsp_queue_t);
var
  i: 0..RETURN_DEPTH;
begin
  i := 0;
  while i + 1 < q.count do
    q.entry[i] := q.entry[i+1];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_report(var q: report_queue_t; r: report_t);
begin
  assert q.count < RETURN_DEPTH "report path overflow";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_report(var q: report_queue_t);
var
  i: 0..RETURN_DEPTH;
begin
  i := 0;
  while i + 1 < q.count do
    q.entry[i] := q.entry[i+1];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_token(var q: token_queue_t; skip: boolean; gen: boolean);
begin
  assert q.count < TX_LIMIT "egress queue overflow";
  q.entry[q.count].skip := skip;
  q.entry[q.count].gen := gen & !skip;
  q.count := q.count + 1;
end;

procedure pop_token(var q: token_queue_t);
var
  i: 0..TX_LIMIT;
begin
  i := 0;
  while i + 1 < q.count do
    q.entry[i] := q.entry[i+1];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure pop_order(var q: order_queue_t);
var
  i: 0..ORDER_DEPTH;
begin
  i := 0;
  while i + 1 < q.count do
    q.entry[i] := q.entry[i+1];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure pop_expect(var q: expect_queue_t);
var
  i: 0..EXPECT_DEPTH;
begin
  i := 0;
  while i + 1 < q.count do
    q.entry[i] := q.entry[i+1];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for s: slice_t do
    view[s] := V_FREE;
    closed[s] := false;
    frame_gen[s] := false;
    frame_short[s] := false;
    allocatable[s] := true;
    ig_credit[s] := IG_CREDITS;
    ready[s] := false;
    ended[s] := false;
    op_credit[s] := OP_CREDITS;
    tx_count[s] := 0;
    fresh[s] := false;
    state[s] := FREE;
    undefine slot_gen[s];
    undefine slot_short[s];
    undefine ig_path[s];
    ig_path[s].count := 0;
    undefine op_path[s];
    op_path[s].count := 0;
    undefine rsp_path[s];
    rsp_path[s].count := 0;
    undefine report_path[s];
    report_path[s].count := 0;
    undefine eg_path[s];
    eg_path[s].count := 0;
    undefine eg_queue[s];
    eg_queue[s].count := 0;
  end;
  for t: tag_t do
    tag_busy[t] := false;
    undefine tag_expect[t];
  end;
  undefine expected;
  expected.count := 0;
  draining := false;
  undefine port_beat;
  port_beat_busy := false;
  undefine port_op;
  port_op_busy := false;
  undefine in_slot;
  undefine held;
  undefine foot_beats;
  foot_beats.count := 0;
  undefine foot_op;
  foot_busy := false;
  undefine order;
  order.count := 0;
end;

-- ============================================================================
-- Ingress at the pins
-- ============================================================================

-- The pins take a beat into F's port register, and the allocator moves
-- in_slot at once. Room in the foot is reserved at the pins, so the port
-- register always empties at the next edge.
ruleset single: boolean; short: boolean do
  rule "start beat accepted"
    !draining & !isundefined(in_slot) & !port_beat_busy
    & foot_beats.count + (isundefined(held.slot) ? 0 : 1) + (single ? 1 : 0) <= FOOT_QUEUE
  ==>
  var
    s: slice_t;
  begin
    s := in_slot;
    for other: slice_t do
      if view[other] = V_OPEN then
        view[other] := V_ENDED;
        fresh[other] := true;
      end;
    end;
    frame_gen[s] := !frame_gen[s];
    frame_short[s] := short;
    view[s] := single ? V_ENDED : V_OPEN;
    fresh[s] := single;
    closed[s] := false;
    port_beat.slot := s;
    port_beat.sop := true;
    port_beat.eop := single;
    port_beat.gen := frame_gen[s];
    port_beat.short := short;
    port_beat_busy := true;
    undefine in_slot;
  end;
end;

ruleset s: slice_t do
  rule "end beat accepted"
    !draining & view[s] = V_OPEN & !port_beat_busy & foot_beats.count + 2 <= FOOT_QUEUE
  ==>
  begin
    view[s] := V_ENDED;
    fresh[s] := true;
    port_beat.slot := s;
    port_beat.sop := false;
    port_beat.eop := true;
    port_beat.gen := frame_gen[s];
    port_beat.short := false;
    port_beat_busy := true;
  end;
end;

-- ============================================================================
-- Foot station
-- ============================================================================

-- A start beat inside a frame ends that frame. The foot forwards a beat
-- without in_eop only once the next beat is accepted, so it can mark it.
procedure close_held();
begin
  if !isundefined(held.slot) then
    held.eop := true;
    push_foot(foot_beats, held);
    ended[held.slot] := true;
    undefine held;
  end;
end;

-- One edge of the port registers. The op is classified first, against
-- ended bits that beats of earlier edges set, and then the beat of the same
-- edge acts on the foot.
rule "port registers advance"
  port_beat_busy | port_op_busy
==>
var
  beat: beat_t;
begin
  if port_op_busy then
    assert !foot_busy "op port register full while the foot holds an op";
    foot_op := port_op;
    if !LATE_CLASSIFY then
      foot_op.reject := !ended[port_op.slot];
    end;
    foot_busy := true;
    undefine port_op;
    port_op_busy := false;
  end;

  if port_beat_busy then
    beat := port_beat;
    if beat.sop then
      close_held();
      if beat.eop then
        push_foot(foot_beats, beat);
        ended[beat.slot] := true;
      else
        held := beat;
      end;
    else
      assert !isundefined(held.slot) & held.slot = beat.slot "end beat with no frame held at the foot";
      push_foot(foot_beats, held);
      push_foot(foot_beats, beat);
      ended[beat.slot] := true;
      undefine held;
    end;
    undefine port_beat;
    port_beat_busy := false;
  end;

  for s: slice_t do
    fresh[s] := false;
  end;
end;

ruleset s: slice_t do
  rule "allocate in_slot"
    isundefined(in_slot) & allocatable[s]
  ==>
  begin
    in_slot := s;
    allocatable[s] := false;
  end;
end;

rule "dispatch ingress beat"
  foot_beats.count > 0 & ig_credit[foot_beats.entry[0].slot] > 0
==>
var
  s: slice_t;
begin
  s := foot_beats.entry[0].slot;
  ig_credit[s] := ig_credit[s] - 1;
  ig_path[s].entry[ig_path[s].count] := foot_beats.entry[0];
  ig_path[s].count := ig_path[s].count + 1;
  if STALE_READY & foot_beats.entry[0].sop then
    ready[s] := false;
  end;
  pop_foot(foot_beats);
end;

-- An op is marked rejected when it leaves the port register and its frame
-- had no end beat at an earlier edge. Any other op waits here until the
-- slot's ready bit is set.
rule "dispatch op"
  foot_busy
  & (LATE_CLASSIFY ? (ready[foot_op.slot] | !ended[foot_op.slot])
                   : (ready[foot_op.slot] | foot_op.reject))
  & op_credit[foot_op.slot] > 0
  & (foot_op.kind != TRANSMIT | tx_count[foot_op.slot] < TX_LIMIT)
==>
var
  s: slice_t;
begin
  s := foot_op.slot;
  if LATE_CLASSIFY then
    foot_op.reject := !ready[s];
  end;
  op_credit[s] := op_credit[s] - 1;
  op_path[s].entry[op_path[s].count] := foot_op;
  op_path[s].count := op_path[s].count + 1;
  if foot_op.kind = TRANSMIT then
    tx_count[s] := tx_count[s] + 1;
    assert order.count < ORDER_DEPTH "order queue overflow";
    order.entry[order.count] := s;
    order.count := order.count + 1;
  end;
  undefine foot_op;
  foot_busy := false;
end;

ruleset s: slice_t do
  rule "report reaches foot"
    report_path[s].count > 0
  ==>
  begin
    if report_path[s].entry[0] = RDY then
      assert ended[s] "end row report for a slot whose end beat was not accepted";
      assert !ready[s] "end row report for a slot already ready";
      ready[s] := true;
    else
      assert ready[s] | STALE_READY "free report for a slot not ready";
      assert !allocatable[s] & (isundefined(in_slot) | in_slot != s) "free report for a free slot";
      if !STALE_READY then
        ready[s] := false;
      end;
      ended[s] := false;
      allocatable[s] := true;
    end;
    pop_report(report_path[s]);
  end;
end;

-- ============================================================================
-- Slices
-- ============================================================================

ruleset s: slice_t do
  rule "ingress row written"
    ig_path[s].count > 0
    & (!ig_path[s].entry[0].eop | report_path[s].count < RETURN_DEPTH)
  ==>
  var
    beat: beat_t;
  begin
    beat := ig_path[s].entry[0];
    if beat.sop then
      assert state[s] = FREE "start beat for a slot in use";
      state[s] := FILLING;
      slot_gen[s] := beat.gen;
      slot_short[s] := beat.short;
    else
      assert state[s] = FILLING "beat for a slot not filling";
    end;
    if beat.eop then
      state[s] := READY;
      push_report(report_path[s], RDY);
    end;
    pop_ig(ig_path[s]);
    ig_credit[s] := ig_credit[s] + 1;
  end;

  rule "op issued"
    op_path[s].count > 0 & rsp_path[s].count < RETURN_DEPTH & report_path[s].count < RETURN_DEPTH
  ==>
  var
    op: op_t;
    status: status_t;
  begin
    op := op_path[s].entry[0];
    status := STATE;
    if op.reject then
      if op.kind = TRANSMIT then
        push_token(eg_queue[s], true, false);
      end;
    else
      assert state[s] = READY "op dispatched to a slot that is not ready";
      if state[s] = READY then
        status := OK;
        switch op.kind
          case ACCESS:
            if !(LENGTH_ONLY_GROWS & op.short) then
              slot_short[s] := op.short;
            end;
          case TRANSMIT:
            if slot_short[s] then
              status := LENGTH;
              if LENGTH_SENDS then
                state[s] := SENDING;
                push_token(eg_queue[s], false, slot_gen[s]);
              else
                push_token(eg_queue[s], true, false);
              end;
            else
              state[s] := SENDING;
              push_token(eg_queue[s], false, slot_gen[s]);
            end;
          case DROP:
            state[s] := FREE;
            undefine slot_gen[s];
            undefine slot_short[s];
            push_report(report_path[s], FREED);
        end;
      elsif op.kind = TRANSMIT then
        push_token(eg_queue[s], true, false);
      end;
    end;
    push_rsp(rsp_path[s], op.tag, status);
    pop_op(op_path[s]);
    op_credit[s] := op_credit[s] + 1;
  end;

  rule "egress token sent"
    eg_queue[s].count > 0 & eg_path[s].count < TX_LIMIT
    & (eg_queue[s].entry[0].skip | report_path[s].count < RETURN_DEPTH)
  ==>
  var
    token: token_t;
  begin
    token := eg_queue[s].entry[0];
    if !token.skip then
      assert state[s] = SENDING "frame token for a slot not sending";
      state[s] := FREE;
      undefine slot_gen[s];
      undefine slot_short[s];
      push_report(report_path[s], FREED);
    end;
    eg_path[s].entry[eg_path[s].count] := token;
    eg_path[s].count := eg_path[s].count + 1;
    pop_token(eg_queue[s]);
  end;
end;

-- ============================================================================
-- Core cluster
-- ============================================================================

ruleset s: slice_t; kind: kind_t; tag: tag_t; short: boolean do
  rule "op accepted"
    !draining & !port_op_busy & !foot_busy & !tag_busy[tag] & !closed[s]
    & (kind = ACCESS | !short)
  ==>
  var
    expect: status_t;
  begin
    expect := STATE;
    if view[s] = V_ENDED & !fresh[s] then
      expect := (kind = TRANSMIT & frame_short[s]) ? LENGTH : OK;
    end;
    if kind = ACCESS & expect = OK then
      frame_short[s] := short;
    end;
    tag_busy[tag] := true;
    tag_expect[tag] := expect;
    port_op.slot := s;
    port_op.tag := tag;
    port_op.kind := kind;
    port_op.short := short;
    port_op.reject := false;
    port_op_busy := true;
    if kind = TRANSMIT then
      expected.entry[expected.count].slot := s;
      expected.entry[expected.count].skip := expect != OK;
      expected.entry[expected.count].gen := frame_gen[s] & expect = OK;
      expected.count := expected.count + 1;
    end;
    -- Nothing reads frame_short again before the next start beat, so it is
    -- cleared here to keep dead values from splitting states.
    if kind != ACCESS & expect = OK then
      closed[s] := true;
      frame_short[s] := false;
    end;
  end;
end;

ruleset s: slice_t do
  rule "response at pins"
    rsp_path[s].count > 0
  ==>
  var
    rsp: rsp_t;
  begin
    rsp := rsp_path[s].entry[0];
    assert tag_busy[rsp.tag] "response for a tag with no op";
    assert rsp.status = tag_expect[rsp.tag] "wrong response status";
    tag_busy[rsp.tag] := false;
    undefine tag_expect[rsp.tag];
    pop_rsp(rsp_path[s]);
  end;
end;

-- Skip markers are consumed at the foot and never shown at the pins.
rule "egress token at foot"
  order.count > 0 & eg_path[order.entry[0]].count > 0
==>
var
  s: slice_t;
  token: token_t;
begin
  s := order.entry[0];
  token := eg_path[s].entry[0];
  assert expected.count > 0 "egress token with no TRANSMIT";
  assert expected.entry[0].slot = s "egress out of TRANSMIT order";
  assert expected.entry[0].skip = token.skip "frame and skip marker swapped";
  assert expected.entry[0].gen = token.gen "stale frame sent";
  pop_expect(expected);
  pop_token(eg_path[s]);
  pop_order(order);
  tx_count[s] := tx_count[s] - 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "egress token from a slice with no TRANSMIT outstanding"
  forall s: slice_t do
    eg_path[s].count + eg_queue[s].count <= tx_count[s]
  end;

invariant "foot op slot ready only if its frame ended"
  forall s: slice_t do
    ready[s] -> ended[s] | STALE_READY
  end;

-- Once the core and the ingress source stop, every state must reach one in
-- which no op and no TRANSMIT is outstanding. Run with stuck-state deadlock
-- detection, so a drained state with work outstanding is an error.
rule "core and source stop"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & (forall t: tag_t do !tag_busy[t] end) & expected.count = 0
==>
begin
end;
