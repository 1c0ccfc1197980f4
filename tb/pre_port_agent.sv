// ============================================================================
// pre_port_agent.sv : core clock drivers, monitors and scoreboard
// ============================================================================

`timescale 1ns / 1ps

module pre_port_agent
  import pre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [255:0] in_data,
  output logic         in_sop,
  output logic         in_eop,
  output logic [5:0]   in_bytes,
  input  logic [4:0]   in_slot,

  input  logic         eg_valid,
  output logic         eg_ready,
  input  logic [255:0] eg_data,
  input  logic         eg_sop,
  input  logic         eg_eop,
  input  logic [5:0]   eg_bytes,
  input  logic [4:0]   eg_slot,

  output logic         op_valid,
  input  logic         op_ready,
  output logic [3:0]   op_code,
  output logic [4:0]   op_tag,
  output logic [4:0]   op_slot,
  output logic [15:0]  op_offset,
  output logic [1:0]   op_size,
  output logic [63:0]  op_wdata,

  input  logic         rsp_valid,
  input  logic [63:0]  rsp_rdata,
  input  logic [4:0]   rsp_tag,
  input  logic [2:0]   rsp_status
);

  // ==========================================================================
  // Knobs set by the tests
  // ==========================================================================

  pre_reference model;
  pre_random    random;

  int  ingress_gap_percent = 0;
  int  ingress_gap_max     = 4;
  int  op_gap_percent      = 0;
  int  op_gap_max          = 4;
  int  eg_ready_percent    = 100;
  int  eg_hold_low         = 0;
  int  eg_hold_after_start = 0;
  bit  eg_toggle           = 0;
  bit  watch_in_slot       = 0;
  int  release_level       = 0;
  bit  strict_latency      = 0;
  bit  cases_mode          = 0;
  int  response_timeout    = 4000;

  // the case under way, which leads every message while set
  string case_name = "";

  // random traffic
  int  random_ops_left        = 0;
  int  random_frames_left     = 0;
  int  random_frame_max       = 1800;
  int  random_transmit_weight = 10;
  int  random_fault_percent   = 10;
  int  random_hot_slice       = -1;
  int  random_avoid_slice     = -1;

  // ==========================================================================
  // Counters
  // ==========================================================================

  longint cycle            = 0;
  int     frames_queued    = 0;
  int     frames_started   = 0;
  int     frames_closed    = 0;
  int     started_slot[$];
  int     outstanding      = 0;
  int     egress_frames    = 0;
  int     length_faults    = 0;
  bit     ports_open       = 0;
  int     held_cycles      = 0;
  int     delayed          = 0;
  int     egress_gaps      = 0;
  longint end_beat_cycle   = 0;
  longint egress_end_cycle = 0;

  // edges at which each frame's start beat and end were accepted, and at
  // which each marked op was accepted
  longint frame_start_cycle[int];
  longint frame_end_cycle[int];
  longint mark_cycle[int];
  longint mark_latency[int];

  // With response_order set, every response must belong to an op accepted
  // after the op of the response before it.
  bit     response_order   = 0;
  longint last_answered    = -1;
  int     order_breaks     = 0;
  int     responses        = 0;

  // edges with in_valid high, and those of them that took a beat
  int     in_offer_edges   = 0;
  int     in_taken_edges   = 0;

  // edges with valid high and ready low, and falls of ready under valid
  int     in_stall_edges   = 0;
  int     in_ready_falls   = 0;
  int     op_stall_edges   = 0;
  int     op_ready_falls   = 0;
  int     eg_back_to_back  = 0;

  // since the last reset of the core clock domain
  int     ops_accepted     = 0;
  int     end_beats        = 0;

  // egress frame times for the throughput window
  realtime egress_first_time[$];
  realtime egress_last_time[$];
  int      egress_length[$];
  longint  egress_last_cycle[$];
  int      egress_slot[$];

  // ==========================================================================
  // Queues and state
  // ==========================================================================

  beat_t       ingress_queue[$];
  op_t         op_queue[$];
  expect_t     expected[32];
  egress_frame received[$];
  egress_frame receiving;
  egress_frame last_egress;

  int  ingress_idle       = 0;
  bit  ingress_gap_loaded = 0;
  int  op_idle            = 0;
  bit  op_gap_loaded      = 0;
  op_t presented;
  int  next_tag           = 0;

  bit  frame_open         = 0;
  int  frame_slot         = 0;
  int  frame_beats        = 0;
  int  frame_index        = 0;
  bit  egress_open        = 0;

  // the beat that the ingress driver shows from this edge on
  bit  shown_valid        = 0;
  int  shown_frame        = -1;
  bit  shown_sop          = 0;
  bit  shown_eop          = 0;

  // pins at the previous edge
  bit           last_in_valid  = 0;
  bit           last_in_ready  = 0;
  bit           last_op_valid  = 0;
  bit           last_op_ready  = 0;
  bit           last_eg_held   = 0;
  logic [268:0] last_eg_beat;
  logic [4:0]   last_in_slot;
  bit           last_start     = 0;
  bit           last_eg_fire   = 0;

  bit     reset_active     = 0;
  int     reset_low_edges  = 0;
  int     release_edges    = 0;
  bit     waiting_open     = 0;
  bit     in_opened        = 0;
  bit     op_opened        = 0;

  bit in_fire;
  bit op_fire;
  bit eg_fire;

  bit flush_request = 0;
  bit flushing      = 0;

  initial begin
    model = new();
    random = new(1);
    receiving = null;
    last_egress = null;
    in_valid <= 0;
    in_data <= '0;
    in_sop <= 0;
    in_eop <= 0;
    in_bytes <= '0;
    op_valid <= 0;
    op_code <= '0;
    op_tag <= '0;
    op_slot <= '0;
    op_offset <= '0;
    op_size <= '0;
    op_wdata <= '0;
    eg_ready <= 1;
    for (int tag = 0; tag < 32; tag++) expected[tag].pending = 0;
    clear_statistics();
  end

  function automatic void clear_statistics();
    ops_accepted = 0;
    end_beats = 0;
  endfunction

  function automatic void error(string message);
    if (case_name.len() > 0) message = {case_name, ": ", message};
    report_error($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  // ==========================================================================
  // Per-edge order: reset, responses, egress, ingress, ops, then drive
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    in_fire = 0;
    op_fire = 0;
    eg_fire = 0;

    if (rst_n !== 1'b1) begin
      reset_edge();
    end else begin
      release_edge();
      in_fire = in_valid && in_ready === 1'b1;
      op_fire = op_valid && op_ready === 1'b1;
      eg_fire = eg_valid === 1'b1 && eg_ready;
      if (ports_open) check_known();
      if (ports_open) check_handshakes();
      if (ports_open && in_valid) in_offer_edges++;
      if (ports_open && in_fire) in_taken_edges++;
      if (rsp_valid === 1'b1) take_response();
      if (egress_open && eg_ready && eg_valid !== 1'b1) egress_gaps++;
      if (eg_fire) take_egress_beat();
      if (in_fire) take_ingress_beat();
      if (op_fire) take_op();
      if (op_valid && !op_fire) held_cycles++;
      watch_responses();
    end
    remember_pins();

    flushing = 0;
    if (flush_request) flush_edge();
    drive_ingress();
    drive_ops();
    drive_egress_ready();
  end

  // ==========================================================================
  // Reset of the core clock domain
  // ==========================================================================

  task automatic reset_edge();
    if (!reset_active) begin
      reset_active = 1;
      reset_low_edges = 0;
      ports_open = 0;
      waiting_open = 0;
      model.reset();
      for (int tag = 0; tag < 32; tag++) expected[tag].pending = 0;
      outstanding = 0;
      received.delete();
      receiving = null;
      egress_open = 0;
      frame_open = 0;
      frames_closed = frames_started;
      clear_statistics();
    end
    reset_low_edges++;

    // the first edge that samples the reset may still show the old values
    if (reset_low_edges >= 2) begin
      if (in_ready !== 1'b0) error("in_ready not low during reset");
      if (op_ready !== 1'b0) error("op_ready not low during reset");
      if (eg_valid !== 1'b0) error("eg_valid not low during reset");
      if (rsp_valid !== 1'b0) error("rsp_valid not low during reset");
    end
  endtask

  task automatic release_edge();
    if (reset_active) begin
      reset_active = 0;
      waiting_open = 1;
      release_edges = 0;
      in_opened = 0;
      op_opened = 0;
    end
    if (!waiting_open) return;

    release_edges++;
    if (in_ready === 1'b1) in_opened = 1;
    if (op_ready === 1'b1) op_opened = 1;
    if (eg_valid !== 1'b0) error("eg_valid high before the ports opened");
    if (rsp_valid !== 1'b0) error("rsp_valid high before the ports opened");
    if (in_opened && op_opened) begin
      waiting_open = 0;
      ports_open = 1;
    end else if (release_edges > 17) begin
      error($sformatf("ports still closed %0d cycles after reset release (in_ready %b, op_ready %b)",
                      release_edges - 1, in_ready, op_ready));
      waiting_open = 0;
      ports_open = 1;
    end
  endtask

  function automatic void check_known();
    if ($isunknown({in_ready, op_ready, eg_valid, rsp_valid}))
      error($sformatf("unknown control output: in_ready %b op_ready %b eg_valid %b rsp_valid %b",
                      in_ready, op_ready, eg_valid, rsp_valid));
    if (in_ready === 1'b1 && $isunknown(in_slot)) error("in_slot unknown while in_ready is high");
  endfunction

  // A beat shown at egress with eg_ready low must stay on the pins unchanged.
  // in_slot may change only in the cycle after a start beat is taken, and
  // with free slots left it must then change.
  function automatic void check_handshakes();
    if (last_eg_held && (eg_valid !== 1'b1 || {eg_data, eg_sop, eg_eop, eg_bytes, eg_slot} !== last_eg_beat))
      error($sformatf("egress beat of slot %0d changed or dropped while eg_ready was low", last_eg_beat[4:0]));

    if (in_valid && in_ready === 1'b0) in_stall_edges++;
    if (in_valid && last_in_valid && last_in_ready && in_ready === 1'b0) in_ready_falls++;
    if (op_valid && op_ready === 1'b0) op_stall_edges++;
    if (op_valid && last_op_valid && last_op_ready && op_ready === 1'b0) op_ready_falls++;
    if (eg_fire && last_eg_fire) eg_back_to_back++;

    if (watch_in_slot) begin
      if (!last_start && in_slot !== last_in_slot)
        error($sformatf("in_slot moved from %0d to %0d without a start beat taken at the edge before",
                        last_in_slot, in_slot));
      if (last_start && in_slot === last_in_slot && open_slots() > 0)
        error($sformatf("in_slot still shows slot %0d in the cycle after its start beat", in_slot));
    end
  endfunction

  function automatic void remember_pins();
    last_in_valid = in_valid;
    last_in_ready = in_ready === 1'b1;
    last_op_valid = op_valid;
    last_op_ready = op_ready === 1'b1;
    last_eg_held = rst_n === 1'b1 && eg_valid === 1'b1 && !eg_ready;
    last_eg_beat = {eg_data, eg_sop, eg_eop, eg_bytes, eg_slot};
    last_in_slot = in_slot;
    last_start = in_fire && in_sop;
    last_eg_fire = eg_fire;
  endfunction

  // ==========================================================================
  // Ingress monitor
  // ==========================================================================

  task automatic take_ingress_beat();
    int length;
    int bytes;
    bit within_frame;

    if (in_sop) begin
      if (!cases_mode && !frame_open && open_slots() == 0)
        error($sformatf("start beat taken while every slot holds a frame (in_slot %0d)", in_slot));
      within_frame = frame_open;
      if (frame_open) close_frame(frame_beats * BEAT_BYTES);
      frame_slot = int'(in_slot);
      frame_start_cycle[frames_started] = cycle;
      if (!cases_mode && model.state[frame_slot] inside {SLOT_READY, SLOT_FILLING}) begin
        if (!within_frame) error($sformatf("in_slot %0d names a slot that holds a frame", frame_slot));

        // with no slot allocated, a start beat inside a frame is discarded with its frame
        started_slot.push_back(-1);
        frames_started++;
        frames_closed++;
        return;
      end
      model.start_frame(frame_slot);
      started_slot.push_back(frame_slot);
      frame_index = frames_started;
      frames_started++;
      frame_open = 1;
      frame_beats = 0;
    end

    // a beat with no start beat before it is discarded
    if (!frame_open) return;

    model.write_beat(frame_slot, frame_beats, in_data);
    frame_beats++;

    if (in_eop) begin
      bytes = int'(in_bytes);
      if (bytes == 0 || bytes > BEAT_BYTES) bytes = BEAT_BYTES;
      length = (frame_beats - 1) * BEAT_BYTES + bytes;
      end_beats++;
      close_frame(length);
    end else if (frame_beats == MAX_FRAME / BEAT_BYTES) begin
      // a long frame ends at its 56th beat, and the beats after it are discarded
      close_frame(MAX_FRAME);
    end
  endtask

  // Slots that the spine may have allocated: FREE, or SENDING, whose slot
  // can be freed before its last beat reaches the pins.
  function automatic int open_slots();
    int count;
    count = 0;
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      if (model.state[slot] inside {SLOT_FREE, SLOT_SENDING}) count++;
    return count;
  endfunction

  function automatic void close_frame(int length);
    model.end_frame(frame_slot, length, cycle);
    end_beat_cycle = cycle;
    frame_end_cycle[frame_index] = cycle;
    frames_closed++;
    frame_open = 0;
  endfunction

  // ==========================================================================
  // Op acceptance and expected responses
  // ==========================================================================

  task automatic take_op();
    expect_t result;
    op_t     op;
    int      slot;
    op = presented;
    op.code = op_code;
    op.slot = op_slot;
    op.offset = op_offset;
    op.size = op_size;
    op.wdata = op_wdata;
    slot = int'(op_slot);

    if (expected[op_tag].pending) error($sformatf("tag %0d reused while its op is in flight", op_tag));

    result.pending = 1;
    result.code = op.code;
    result.slot = op.slot;
    result.status = STATUS_STATE;
    result.rdata = 64'h0;
    result.mask = '1;
    result.accepted = cycle;

    // an op accepted at the edge of its slot's end beat is classified as
    // FILLING, so it is rejected unless the opcode faults first
    if (op.given) begin
      result.status = op.given_status;
      result.rdata = op.given_rdata;
    end else if (model.state[slot] == SLOT_READY && model.ready_cycle[slot] == cycle) begin
      if (op.code > OP_DROP) result.status = STATUS_OPCODE;
    end else begin
      model.execute(op, cycle, result);
    end

    result.mark = op.mark;
    if (op.mark >= 0) mark_cycle[op.mark] = cycle;
    result.exact = op.exact || strict_latency;
    expected[op_tag] = result;
    outstanding++;
    ops_accepted++;
  endtask

  task automatic take_response();
    expect_t want;
    longint  latency;
    bit      match;

    if ($isunknown({rsp_tag, rsp_status})) begin
      error($sformatf("response with unknown tag or status: tag %b status %b", rsp_tag, rsp_status));
      return;
    end
    want = expected[rsp_tag];
    if (!want.pending) begin
      error($sformatf("response with tag %0d, which has no op in flight", rsp_tag));
      return;
    end

    latency = cycle - want.accepted;
    if (latency < OP_LATENCY)
      error($sformatf("tag %0d (op %0d slot %0d) answered after %0d cycles, below the fixed latency",
                      rsp_tag, want.code, want.slot, latency));
    if (latency > OP_LATENCY) delayed++;
    if (want.exact && latency != OP_LATENCY)
      error($sformatf("tag %0d (op %0d slot %0d) answered after %0d cycles, expected exactly %0d",
                      rsp_tag, want.code, want.slot, latency, OP_LATENCY));

    match = rsp_status === want.status && ((rsp_rdata ^ want.rdata) & want.mask) === 64'h0;
    if (!match)
      error($sformatf("tag %0d op %0d slot %0d: status %0d rdata %h, expected status %0d rdata %h (mask %h)",
                      rsp_tag, want.code, want.slot, rsp_status, rsp_rdata, want.status, want.rdata, want.mask));

    if (want.mark >= 0) mark_latency[want.mark] = latency;
    if (rsp_status === STATUS_LENGTH) length_faults++;
    if (response_order && want.accepted <= last_answered) begin
      order_breaks++;
      error($sformatf("tag %0d (op %0d slot %0d, taken at edge %0d) answered after an op taken at edge %0d",
                      rsp_tag, want.code, want.slot, want.accepted, last_answered));
    end
    last_answered = want.accepted;
    responses++;
    expected[rsp_tag].pending = 0;
    outstanding--;
  endtask

  // ==========================================================================
  // Egress monitor
  // ==========================================================================

  task automatic take_egress_beat();
    int count;

    if ($isunknown({eg_sop, eg_eop, eg_bytes, eg_slot})) begin
      error($sformatf("egress beat with unknown control: sop %b eop %b bytes %b slot %b",
                      eg_sop, eg_eop, eg_bytes, eg_slot));
      return;
    end

    if (!egress_open) begin
      if (eg_sop !== 1'b1) begin
        error("egress beat outside a frame without eg_sop");
        return;
      end
      receiving = new();
      receiving.slot = int'(eg_slot);
      receiving.first_time = $realtime;
      egress_open = 1;
    end else begin
      if (eg_sop === 1'b1) error("eg_sop inside a frame");
      if (int'(eg_slot) != receiving.slot)
        error($sformatf("eg_slot changed from %0d to %0d inside a frame", receiving.slot, eg_slot));
    end

    count = int'(eg_bytes);
    if (eg_eop !== 1'b1 && count != BEAT_BYTES)
      error($sformatf("eg_bytes %0d on a beat that is not the last", count));
    if (count < 1 || count > BEAT_BYTES) begin
      error($sformatf("eg_bytes %0d out of range", count));
      count = BEAT_BYTES;
    end
    for (int lane = 0; lane < count; lane++) receiving.bytes.push_back(eg_data[8 * lane +: 8]);

    if (eg_eop === 1'b1) begin
      receiving.last_time = $realtime;
      receiving.last_cycle = cycle;
      egress_end_cycle = cycle;
      received.push_back(receiving);
      egress_open = 0;
      compare_egress();
    end
  endtask

  function automatic void compare_egress();
    egress_frame got;
    egress_frame want;
    while (received.size() > 0 && model.egress_queue.size() > 0) begin
      got = received.pop_front();
      want = model.egress_queue.pop_front();
      if (got.slot != want.slot)
        error($sformatf("egress frame from slot %0d, expected slot %0d", got.slot, want.slot));
      if (got.bytes.size() != want.bytes.size())
        error($sformatf("egress frame of slot %0d has %0d bytes, expected %0d",
                        got.slot, got.bytes.size(), want.bytes.size()));
      for (int index = 0; index < got.bytes.size() && index < want.bytes.size(); index++) begin
        if (want.known[index] && got.bytes[index] != want.bytes[index]) begin
          error($sformatf("egress frame of slot %0d byte %0d is %h, expected %h",
                          got.slot, index, got.bytes[index], want.bytes[index]));
          break;
        end
      end
      if (!cases_mode) model.egress_done(want.slot);
      last_egress = got;
      egress_frames++;
      egress_first_time.push_back(got.first_time);
      egress_last_time.push_back(got.last_time);
      egress_length.push_back(got.bytes.size());
      egress_last_cycle.push_back(got.last_cycle);
      egress_slot.push_back(got.slot);
    end
    if (!cases_mode && received.size() > 0) begin
      error($sformatf("egress frame from slot %0d that no TRANSMIT asked for", received[0].slot));
      received.delete();
    end
  endfunction

  // ==========================================================================
  // Responses that never come
  // ==========================================================================

  function automatic void watch_responses();
    if (cycle % 64 != 0) return;
    for (int tag = 0; tag < 32; tag++) begin
      if (expected[tag].pending && cycle - expected[tag].accepted > response_timeout) begin
        error($sformatf("no response for tag %0d (op %0d slot %0d) after %0d cycles",
                        tag, expected[tag].code, expected[tag].slot, cycle - expected[tag].accepted));
        expected[tag].pending = 0;
        outstanding--;
      end
    end
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  task automatic drive_ingress();
    beat_t beat;
    if (in_fire) begin
      void'(ingress_queue.pop_front());
      ingress_gap_loaded = 0;
    end

    // a presented beat is held until it is taken
    if (in_valid && !in_fire && !flushing) return;

    if (ingress_queue.size() == 0 && random_frames_left > 0) begin
      random_frames_left--;
      queue_random_frame();
    end
    if (ingress_queue.size() == 0) begin
      in_valid <= 0;
      shown_valid = 0;
      return;
    end

    if (!ingress_gap_loaded) begin
      ingress_idle = ingress_queue[0].gap;
      if (ingress_gap_percent > 0 && random.chance(ingress_gap_percent))
        ingress_idle += random.range(1, ingress_gap_max);
      ingress_gap_loaded = 1;
    end
    if (ingress_idle > 0 || ingress_queue[0].gate > release_level) begin
      if (ingress_idle > 0) ingress_idle--;
      in_valid <= 0;
      shown_valid = 0;
      return;
    end

    beat = ingress_queue[0];
    shown_valid = 1;
    shown_frame = beat.frame;
    shown_sop = beat.sop;
    shown_eop = beat.eop;
    in_valid <= 1;
    in_data <= beat.data;
    in_sop <= beat.sop;
    in_eop <= beat.eop;
    in_bytes <= beat.bytes;
  endtask

  // Builds the beats of one frame with the pattern of the case files. Bytes
  // past the length continue the pattern, because the whole end beat is
  // written to the buffer.
  function automatic int queue_frame(int length, int seed, int gap = 0, int gate = 0, int end_bytes = -1);
    beat_t beat;
    int    beats;
    beats = (length + BEAT_BYTES - 1) / BEAT_BYTES;
    if (beats < 1) beats = 1;
    for (int index = 0; index < beats; index++) begin
      for (int lane = 0; lane < BEAT_BYTES; lane++)
        beat.data[8 * lane +: 8] = pattern_byte(seed, BEAT_BYTES * index + lane);
      beat.sop = index == 0;
      beat.eop = index == beats - 1;
      beat.bytes = 6'(length - BEAT_BYTES * (beats - 1));
      if (beat.eop && end_bytes >= 0) beat.bytes = 6'(end_bytes);
      beat.gap = index == 0 ? gap : 0;
      beat.gate = gate;
      beat.frame = frames_queued;
      ingress_queue.push_back(beat);
    end
    frames_queued++;
    return frames_queued - 1;
  endfunction

  function automatic void queue_beat(logic [255:0] data, bit sop, bit eop, int bytes, int gap = 0, int gate = 0);
    beat_t beat;
    beat.data = data;
    beat.sop = sop;
    beat.eop = eop;
    beat.bytes = 6'(bytes);
    beat.gap = gap;
    beat.gate = gate;
    if (sop) frames_queued++;
    beat.frame = frames_queued - 1;
    ingress_queue.push_back(beat);
  endfunction

  function automatic void queue_random_frame();
    int length;
    case (random.range(0, 9))
      0, 1, 2, 3: length = random.range(14, 128);
      4, 5, 6:    length = random.range(1, 600);
      7, 8:       length = random.range(600, random_frame_max);
      default:    length = random.range(1, 40);
    endcase
    void'(queue_frame(length, random.range(0, 255)));
  endfunction

  // ==========================================================================
  // Op driver
  // ==========================================================================

  task automatic drive_ops();
    op_t op;
    int  tag;
    if (op_fire) begin
      void'(op_queue.pop_front());
      op_gap_loaded = 0;
    end

    if (op_valid && !op_fire && !flushing) return;

    if (op_queue.size() == 0 && random_ops_left > 0 && rst_n === 1'b1) begin
      random_ops_left--;
      op_queue.push_back(random_op());
    end
    if (op_queue.size() == 0) begin
      op_valid <= 0;
      return;
    end

    if (!op_gap_loaded) begin
      op_idle = op_queue[0].gap;
      if (op_gap_percent > 0 && random.chance(op_gap_percent))
        op_idle += random.range(1, op_gap_max);
      op_gap_loaded = 1;
    end
    op = op_queue[0];
    if (op_idle > 0 || op.gate > release_level || op.after_ends > frames_closed ||
        (op.frame >= 0 && op.frame >= frames_started) || !beside_shown(op)) begin
      if (op_idle > 0) op_idle--;
      op_valid <= 0;
      return;
    end

    tag = -1;
    for (int step = 0; step < 32; step++) begin
      if (!expected[(next_tag + step) % 32].pending) begin
        tag = (next_tag + step) % 32;
        break;
      end
    end
    if (tag < 0) begin
      op_valid <= 0;
      return;
    end
    next_tag = (tag + 1) % 32;

    if (op.frame >= 0) op.slot = 5'(started_slot[op.frame]);
    presented = op;
    op_valid <= 1;
    op_code <= op.code;
    op_tag <= 5'(tag);
    op_slot <= op.slot;
    op_offset <= op.offset;
    op_size <= op.size;
    op_wdata <= op.wdata;
  endtask

  function automatic bit beside_shown(op_t op);
    if (op.beside_frame < 0) return 1;
    return shown_valid && shown_frame == op.beside_frame && (op.beside_start ? shown_sop : shown_eop);
  endfunction

  function automatic op_t make_op(logic [3:0] code, int slot, int offset = 0, int size = 0,
                                  logic [63:0] wdata = 64'h0);
    op_t op;
    op.code = code;
    op.slot = 5'(slot);
    op.offset = 16'(offset);
    op.size = 2'(size);
    op.wdata = wdata;
    op.gap = 0;
    op.gate = 0;
    op.after_ends = 0;
    op.frame = -1;
    op.beside_frame = -1;
    op.beside_start = 0;
    op.mark = -1;
    op.exact = 0;
    op.given = 0;
    op.given_status = STATUS_OK;
    op.given_rdata = 64'h0;
    return op;
  endfunction

  function automatic void queue_op(logic [3:0] code, int slot, int offset = 0, int size = 0,
                                   logic [63:0] wdata = 64'h0, int gap = 0, bit exact = 0);
    op_t op;
    op = make_op(code, slot, offset, size, wdata);
    op.gap = gap;
    op.exact = exact;
    op_queue.push_back(op);
  endfunction

  // ==========================================================================
  // Random ops against the reference model
  // ==========================================================================

  function automatic op_t random_op();
    op_t op;
    int  ready_slots[$];
    int  filling_slots[$];
    int  slot;
    int  pick;
    int  room;
    int  idle_slots[$];
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if (index / 4 == random_avoid_slice) continue;
      if (random_hot_slice >= 0 && index / 4 != random_hot_slice && random.chance(70)) continue;
      if (model.state[index] == SLOT_READY) ready_slots.push_back(index);
      if (model.state[index] == SLOT_FILLING) filling_slots.push_back(index);
      if (model.state[index] == SLOT_FREE) idle_slots.push_back(index);
    end

    // undefined opcodes
    if (random.chance(2)) begin
      slot = random.range(0, 31);
      if (slot / 4 == random_avoid_slice) slot = (slot + 4) % NUM_SLOTS;
      op = make_op(4'(random.range(8, 15)), slot, random.range(-100, 100), random.range(0, 3), random.word());
      return op;
    end

    // a frame still being received answers STATE to reads
    if (filling_slots.size() > 0 && random.chance(4)) begin
      slot = filling_slots[random.range(0, filling_slots.size() - 1)];
      op = make_op(random.chance(50) ? OP_LOAD : OP_READ_POINTERS, slot, random.range(0, 40), random.range(0, 3));
      return op;
    end

    if (ready_slots.size() == 0) begin
      filling_slots = {filling_slots, idle_slots};
      slot = filling_slots.size() > 0 ? filling_slots[random.range(0, filling_slots.size() - 1)] : 0;
      op = make_op(OP_READ_POINTERS, slot, random.range(-5, 5), random.range(0, 3), random.word());
      op.gap = 4;
      return op;
    end

    slot = ready_slots[random.range(0, ready_slots.size() - 1)];
    pick = random.range(0, 79 + random_transmit_weight);
    op = make_op(OP_LOAD, slot, 0, random.range(0, 3), random.word());

    if (pick < 30) begin
      op.code = OP_LOAD;
      op.offset = 16'(random_access_offset(slot, size_bytes(op.size)));
    end else if (pick < 58) begin
      op.code = OP_STORE;
      op.offset = 16'(random_access_offset(slot, size_bytes(op.size)));
    end else if (pick < 64) begin
      op.code = OP_ADJUST_HEAD;
      room = model.tail[slot] - model.data[slot] - MIN_HEADER;
      if (random.chance(random_fault_percent)) op.offset = 16'(random.chance(50) ? room + 1 : -model.data[slot] - 1);
      else op.offset = 16'(random.range(-model.data[slot] < -64 ? -64 : -model.data[slot], room < 64 ? room : 64));
    end else if (pick < 70) begin
      op.code = OP_ADJUST_TAIL;
      room = SLOT_BYTES - model.tail[slot];
      if (random.chance(random_fault_percent)) op.offset = 16'(random.chance(50) ? room + 1 : model.data[slot] + MIN_HEADER - model.tail[slot] - 1);
      else op.offset = 16'(random.range(model.data[slot] + MIN_HEADER - model.tail[slot] < -64 ? -64 :
                                        model.data[slot] + MIN_HEADER - model.tail[slot], room < 64 ? room : 64));
    end else if (pick < 75) begin
      op.code = OP_ADJUST_META;
      if (random.chance(random_fault_percent)) op.offset = 16'(random.chance(50) ? model.data[slot] - model.meta[slot] + 1 : -model.meta[slot] - 1);
      else op.offset = 16'(random.range(-model.meta[slot] < -64 ? -64 : -model.meta[slot], model.data[slot] - model.meta[slot]));
    end else if (pick < 78) begin
      op.code = OP_READ_POINTERS;
      op.offset = 16'(random.range(-500, 500));
    end else if (pick < 80) begin
      op.code = OP_DROP;
    end else begin
      op.code = OP_TRANSMIT;

      // A frame below 60 bytes is refused with LENGTH and stays READY, so
      // about half of them are lengthened instead, to keep slots free.
      room = MIN_FRAME - (model.tail[slot] - model.data[slot]);
      if (room > 0 && random.chance(50)) begin
        if (model.tail[slot] + room <= SLOT_BYTES) begin
          op.code = OP_ADJUST_TAIL;
          op.offset = 16'(model.tail[slot] + room + 40 <= SLOT_BYTES ? room + random.range(0, 40) : room);
        end else begin
          op.code = OP_ADJUST_HEAD;
          op.offset = 16'(-room);
        end
      end
    end
    return op;
  endfunction

  // mostly inside meta..end, sometimes just outside either side
  function automatic int random_access_offset(int slot, int size);
    int low;
    int high;
    low = model.meta[slot] - model.data[slot];
    high = model.tail[slot] - model.data[slot] - size;
    if (random.chance(random_fault_percent)) return random.chance(50) ? low - random.range(1, 8) : high + random.range(1, 8);
    if (random.chance(50)) return random.range(low, high < low + 40 ? high : low + 40);
    return random.range(low, high);
  endfunction

  // ==========================================================================
  // Egress ready
  // ==========================================================================

  // With eg_hold_after_start set, eg_ready falls for that many cycles once
  // a start beat is taken, so the next beat of the frame waits at the pins.
  task automatic drive_egress_ready();
    if (eg_hold_after_start > 0 && eg_fire && eg_sop === 1'b1) begin
      eg_hold_low = eg_hold_after_start;
      eg_hold_after_start = 0;
    end
    if (eg_hold_low > 0) begin
      eg_hold_low--;
      eg_ready <= 0;
    end else if (eg_toggle) begin
      eg_ready <= !eg_ready;
    end else if (eg_ready_percent >= 100) begin
      eg_ready <= 1;
    end else begin
      eg_ready <= random.chance(eg_ready_percent);
    end
  endtask

  // ==========================================================================
  // Queries for the tests
  // ==========================================================================

  function automatic bit idle();
    return ingress_queue.size() == 0 && !in_valid && op_queue.size() == 0 && !op_valid &&
           outstanding == 0 && model.egress_queue.size() == 0 && !egress_open &&
           random_ops_left == 0 && random_frames_left == 0;
  endfunction

  // Drops all queued stimulus, including a beat or op on the port. Only
  // for use while the core clock domain is in reset.
  task automatic flush_stimulus();
    flush_request = 1;
    while (flush_request) @(negedge clk);
  endtask

  function automatic void flush_edge();
    ingress_queue.delete();
    op_queue.delete();
    random_ops_left = 0;
    random_frames_left = 0;
    frames_queued = frames_started;
    ingress_gap_loaded = 0;
    op_gap_loaded = 0;
    flushing = 1;
    flush_request = 0;
  endfunction

endmodule
