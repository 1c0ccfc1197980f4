// ============================================================================
// pre_foot_station.sv : spine foot with port registers and dispatch
// ============================================================================

module pre_foot_station (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         mid_reset_n,

  // Ingress port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_bytes,
  output logic [4:0]   in_slot,

  // Egress port
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [5:0]   eg_bytes,
  output logic [4:0]   eg_slot,

  // Op port
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [3:0]   op_code,
  input  logic [4:0]   op_tag,
  input  logic [4:0]   op_slot,
  input  logic [15:0]  op_offset,
  input  logic [1:0]   op_size,
  input  logic [63:0]  op_wdata,

  // Response port
  output logic         rsp_valid,
  output logic [63:0]  rsp_rdata,
  output logic [4:0]   rsp_tag,
  output logic [2:0]   rsp_status,

  // Ingress to the mid station
  output logic         mid_ig_valid,
  output logic [255:0] mid_ig_data,
  output logic         mid_ig_sop,
  output logic         mid_ig_eop,
  output logic [5:0]   mid_ig_bytes,
  output logic [4:0]   mid_ig_slot,

  // Ops to the mid station
  output logic         mid_op_valid,
  output logic [3:0]   mid_op_code,
  output logic [4:0]   mid_op_tag,
  output logic [4:0]   mid_op_slot,
  output logic [15:0]  mid_op_offset,
  output logic [1:0]   mid_op_size,
  output logic [63:0]  mid_op_wdata,
  output logic         mid_op_reject,

  // Credits and reports from the mid station
  input  logic [7:0]   mid_ig_credit,
  input  logic [7:0]   mid_op_credit,
  input  logic [31:0]  mid_ready_report,
  input  logic [31:0]  mid_free_report,

  // Responses from the mid station
  input  logic         mid_rsp_valid,
  input  logic [63:0]  mid_rsp_rdata,
  input  logic [4:0]   mid_rsp_tag,
  input  logic [2:0]   mid_rsp_status,

  // Egress from the mid station
  input  logic         mid_eg_valid,
  output logic         mid_eg_ready,
  input  logic [255:0] mid_eg_data,
  input  logic         mid_eg_sop,
  input  logic         mid_eg_eop,
  input  logic [5:0]   mid_eg_bytes,
  input  logic [4:0]   mid_eg_slot,
  input  logic         mid_eg_skip,

  // Statistics
  input  logic         count_run,
  input  logic         count_hold,
  output logic [15:0]  count0,
  output logic [15:0]  count1,
  output logic [15:0]  count2,
  output logic [15:0]  count3,
  output logic [15:0]  count4,
  output logic [15:0]  status
);

  localparam logic [3:0] OP_TRANSMIT   = 4'd6;
  localparam logic [5:0] LAST_BEAT     = 6'd55;
  localparam logic [5:0] FULL_BEAT     = 6'd32;

  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   slot;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
  } held_t;

  typedef struct packed {
    held_t beat;
    logic  keep;
    logic  close_previous;
  } beat_t;

  typedef struct packed {
    logic         valid;
    logic         ready;
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
    logic [4:0]   slot;
    logic         allocated;
  } in_port_t;

  typedef struct packed {
    logic [4:0] slot;
    logic       eop;
    logic       keep;
    logic       close_previous;
  } beat_class_t;

  typedef struct packed {
    logic        valid;
    logic        ready;
    logic [3:0]  code;
    logic [4:0]  tag;
    logic [4:0]  slot;
    logic [15:0] offset;
    logic [1:0]  size;
    logic [63:0] wdata;
  } op_port_t;

  typedef struct packed {
    logic [3:0]  code;
    logic [4:0]  tag;
    logic [4:0]  slot;
    logic [15:0] offset;
    logic [1:0]  size;
    logic [63:0] wdata;
    logic        end_seen;
  } op_t;

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
    logic [4:0]   slot;
  } token_t;

  // ==========================================================================
  // Reset pipeline and port opening
  // ==========================================================================

  logic [2:0] open_delay;
  logic       ports_open;

  always_ff @(posedge clk) begin
    mid_reset_n <= reset_n;
  end

  // Opens the ports once the reset has passed J, Rk and the slices' own stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_delay <= 3'd0;
      ports_open <= 1'b0;
    end else begin
      if (!ports_open) begin
        open_delay <= open_delay + 3'd1;
      end
      ports_open <= ports_open || (open_delay == 3'd7);
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [31:0]     ready_bits;
  logic [31:0]     end_accepted;
  logic [31:0]     end_set;
  logic            slot_valid;
  logic            slot_candidate;
  logic [5:0]      free_count;
  logic [5:0]      ready_count;
  logic [3:0][3:0] ready_partial;
  logic [3:0][3:0] ready_partial_next;
  in_port_t        in_port;
  logic            in_port_new;

  pre_slot_allocator u_allocator (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .start_valid    (in_valid),
    .start_sop      (in_sop),
    .start_eop      (in_eop),
    .start_ready    (in_ready),
    .consume_valid  (in_port_new && in_port.sop && in_port.allocated),
    .consume_slot   (in_port.slot),
    .free_report    (mid_free_report),
    .slot           (in_slot),
    .slot_valid     (slot_valid),
    .slot_candidate (slot_candidate),
    .free_count     (free_count)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_bits   <= 32'd0;
      end_accepted <= 32'd0;
    end else begin
      ready_bits   <= (ready_bits | mid_ready_report) & ~mid_free_report;
      end_accepted <= (end_accepted | end_set) & ~mid_free_report;
    end
  end

  // STATUS ready bit count, in two steps
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      ready_partial_next[group] = 4'd0;
      for (int index = 0; index < 8; index++) begin
        ready_partial_next[group] = ready_partial_next[group] + 4'(ready_bits[8 * group + index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_partial <= '0;
      ready_count   <= 6'd0;
    end else begin
      ready_partial <= ready_partial_next;
      ready_count   <= 6'(ready_partial[0]) + 6'(ready_partial[1]) + 6'(ready_partial[2]) + 6'(ready_partial[3]);
    end
  end

  // ==========================================================================
  // Ingress port
  // ==========================================================================

  logic in_frame;
  logic in_frame_next;
  logic [3:0] in_frame_taken;
  logic ready_base;
  logic ready_idle;
  logic ready_after_start;
  logic ready_after_single;
  logic ready_after_end;
  logic [3:0] ready_taken;
  logic ready_next;

  logic     in_port_clock;
  logic     in_port_load;
  logic     in_port_fresh;
  logic     in_port_accepted;
  logic     in_port_hold;
  logic     in_port_move;

  logic beat_head_valid;
  logic beat_skid_valid;
  logic beat_head_valid_next;
  logic beat_skid_valid_next;
  logic beat_take;

  // Frame-open bit at the port. It sees in_eop at the accepting edge, so
  // in_ready can fall ahead of a start beat that would find no slot. The
  // reset is folded into the terms, which come from registers.
  assign in_frame_taken = {4{reset_n}} & (in_ready ? {1'b0, 1'b1, 1'b0, in_frame} : {4{in_frame}});

  pre_port_select u_frame_select (
    .valid (in_valid),
    .sop   (in_sop),
    .eop   (in_eop),
    .taken (in_frame_taken),
    .idle  (reset_n && in_frame),
    .next  (in_frame_next)
  );

  always_ff @(posedge clk) begin
    in_frame <= in_frame_next;
  end

  // Port register. It loads in every cycle but one in which it holds a beat
  // that has no place in the skid buffer.
  assign in_port_accepted = in_port.valid && in_port.ready;
  assign in_port_new      = in_port_fresh && in_port_accepted;
  assign in_port_hold     = in_port_accepted && beat_head_valid && beat_skid_valid && !beat_take;
  assign in_port_move     = in_port_accepted && !in_port_hold;
  assign in_port_load     = !in_port_hold;

  pre_clock_gate u_in_port_gate (
    .clk       (clk),
    .enable    (in_port_load),
    .test_mode (test_mode),
    .gclk      (in_port_clock)
  );

  always_ff @(posedge in_port_clock) begin
    in_port <= '{valid: in_valid, ready: in_ready, data: in_data, sop: in_sop, eop: in_eop,
                 bytes: in_bytes, slot: in_slot, allocated: slot_valid};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_port_fresh <= 1'b0;
    end else begin
      in_port_fresh <= in_port_load;
    end
  end

  // Ready, split on in_valid, in_sop and in_eop so that each of them passes
  // only the last cells. A possible arrival counts as held in the port
  // register.
  assign ready_base         = ports_open && !(beat_skid_valid_next && (in_port_hold || in_ready));
  assign ready_idle         = ready_base && (in_frame || slot_valid || slot_candidate);
  assign ready_after_start  = ready_base;
  assign ready_after_single = ready_base && slot_candidate;
  assign ready_after_end    = ready_base && (slot_valid || slot_candidate);
  assign ready_taken        = {4{reset_n}} & (in_ready ? {ready_after_single, ready_after_start, ready_after_end, ready_idle}
                                                       : {4{ready_idle}});

  pre_port_select u_ready_select (
    .valid (in_valid),
    .sop   (in_sop),
    .eop   (in_eop),
    .taken (ready_taken),
    .idle  (reset_n && ready_idle),
    .next  (ready_next)
  );

  always_ff @(posedge clk) begin
    in_ready <= ready_next;
  end

  // ==========================================================================
  // Ingress classification
  // ==========================================================================

  logic        kept_open;
  logic [4:0]  frame_slot;
  logic [5:0]  beat_index;
  logic [5:0]  next_index;
  beat_class_t class_found;
  beat_class_t class_kept;
  beat_class_t class_used;
  logic        last_kept;
  beat_t       arriving;

  assign next_index = beat_index + 6'd1;

  // Beat tag, found at the first edge after the transfer and kept while the
  // beat waits in the port register
  always_comb begin
    class_found = '0;
    if (in_port.sop) begin
      class_found.slot           = in_port.slot;
      class_found.eop            = in_port.eop;
      class_found.keep           = in_port.allocated;
      class_found.close_previous = kept_open;
    end else begin
      class_found.slot = frame_slot;
      class_found.eop  = in_port.eop || next_index == LAST_BEAT;
      class_found.keep = kept_open;
    end
  end

  always_ff @(posedge clk) begin
    if (in_port_new) begin
      class_kept <= class_found;
    end
  end

  assign class_used = in_port_fresh ? class_found : class_kept;
  assign last_kept  = class_found.keep && class_found.eop;

  always_comb begin
    arriving                     = '0;
    arriving.beat.data           = in_port.data;
    arriving.beat.sop            = in_port.sop;
    arriving.beat.bytes          = FULL_BEAT;
    arriving.beat.slot           = class_used.slot;
    arriving.beat.eop            = class_used.eop;
    arriving.keep                = class_used.keep;
    arriving.close_previous      = class_used.close_previous;
    if (in_port.eop && in_port.bytes != 6'd0 && in_port.bytes < FULL_BEAT) begin
      arriving.beat.bytes = in_port.bytes;
    end
  end

  // A start beat inside a frame ends that frame, and beats past the 56th
  // are dropped, so every frame sent on ends with an end beat.
  always_comb begin
    end_set = 32'd0;
    if (in_port_new) begin
      if (in_port.sop && kept_open) begin
        end_set[frame_slot] = 1'b1;
      end
      if (last_kept) begin
        end_set[class_found.slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kept_open  <= 1'b0;
      frame_slot <= 5'd0;
      beat_index <= 6'd0;
    end else if (in_port_new) begin
      if (in_port.sop) begin
        frame_slot <= in_port.slot;
        beat_index <= 6'd0;
      end else if (kept_open) begin
        beat_index <= next_index;
      end
      if (in_port.sop || kept_open) begin
        kept_open <= class_found.keep && !class_found.eop;
      end
    end
  end

  // ==========================================================================
  // Ingress skid buffer and dispatch
  // ==========================================================================

  beat_t beat_head;
  beat_t beat_skid;
  beat_t beat_loaded;

  // The skid select is copied once per group of lanes to keep its fanout
  // low. Every copy loads the same value as beat_skid_valid.
  localparam int SELECT_GROUP  = 16;
  localparam int SELECT_COPIES = 256 / SELECT_GROUP + 1;

  logic [SELECT_COPIES-1:0] beat_select;

  logic  held_valid;
  held_t held;
  logic  held_release;
  logic  held_dispatch;

  assign beat_take            = beat_head_valid && (!held_valid || held_dispatch);
  assign beat_head_valid_next = (!beat_head_valid || beat_take) ? (beat_skid_valid || in_port_move) : 1'b1;
  assign beat_skid_valid_next = (!beat_head_valid || beat_take) ? (beat_skid_valid && in_port_move)
                                                                : (beat_skid_valid || in_port_move);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_head_valid <= 1'b0;
      beat_skid_valid <= 1'b0;
      beat_select     <= '0;
    end else begin
      beat_head_valid <= beat_head_valid_next;
      beat_skid_valid <= beat_skid_valid_next;
      beat_select     <= {SELECT_COPIES{beat_skid_valid_next}};
    end
  end

  // Wide registers load through clock gates
  logic beat_skid_clock;
  logic beat_head_clock;
  logic beat_head_load;

  assign beat_head_load = (!beat_head_valid || beat_take) && (beat_skid_valid || in_port_move);

  pre_clock_gate u_beat_skid_gate (
    .clk       (clk),
    .enable    (in_port_move),
    .test_mode (test_mode),
    .gclk      (beat_skid_clock)
  );

  pre_clock_gate u_beat_head_gate (
    .clk       (clk),
    .enable    (beat_head_load),
    .test_mode (test_mode),
    .gclk      (beat_head_clock)
  );

  always_ff @(posedge beat_skid_clock) begin
    beat_skid <= arriving;
  end

  always_comb begin
    beat_loaded = beat_select[SELECT_COPIES-1] ? beat_skid : arriving;
    for (int lane = 0; lane < 256; lane++) begin
      beat_loaded.beat.data[lane] = beat_select[lane / SELECT_GROUP] ? beat_skid.beat.data[lane]
                                                                     : arriving.beat.data[lane];
    end
  end

  always_ff @(posedge beat_head_clock) begin
    beat_head <= beat_loaded;
  end

  // The held beat waits for the next beat unless it ends its frame, because
  // a start beat arriving next must turn it into the end beat.
  logic [7:0][7:0] ig_credits;
  logic [7:0]      ig_credit_taken;
  logic            held_ends;

  assign held_ends     = held.eop || (beat_head_valid && beat_head.close_previous);
  assign held_release  = held_valid && (held.eop || beat_head_valid);
  assign held_dispatch = held_release && ig_credits[held.slot[4:2]][0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (!held_valid || held_dispatch) begin
      held_valid <= beat_head_valid && beat_head.keep;
    end
  end

  logic held_clock;

  pre_clock_gate u_held_gate (
    .clk       (clk),
    .enable    ((!held_valid || held_dispatch) && beat_head_valid),
    .test_mode (test_mode),
    .gclk      (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= beat_head.beat;
  end

  assign mid_ig_valid = held_dispatch;
  assign mid_ig_data  = held.data;
  assign mid_ig_sop   = held.sop;
  assign mid_ig_eop   = held_ends;
  assign mid_ig_bytes = held.bytes;
  assign mid_ig_slot  = held.slot;

  // Ingress credits. Credit and TRANSMIT counts are thermometer codes, so
  // that dispatch tests a single bit.
  always_comb begin
    ig_credit_taken = 8'd0;
    ig_credit_taken[held.slot[4:2]] = held_dispatch;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_ig_credit
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ig_credits[slice] <= 8'hff;
      end else if (mid_ig_credit[slice] && !ig_credit_taken[slice]) begin
        ig_credits[slice] <= {ig_credits[slice][6:0], 1'b1};
      end else if (!mid_ig_credit[slice] && ig_credit_taken[slice]) begin
        ig_credits[slice] <= {1'b0, ig_credits[slice][7:1]};
      end
    end
  end

  // ==========================================================================
  // Op port and dispatch
  // ==========================================================================

  op_port_t op_port;
  logic     op_port_clock;
  logic     op_port_load;
  logic     op_port_fresh;
  logic     op_port_accepted;
  logic     op_port_new;
  logic     op_port_hold;
  logic     op_port_move;
  logic     end_seen_found;
  logic     end_seen_kept;

  op_t  op_arriving;
  logic op_head_valid;
  logic op_skid_valid;
  logic op_head_valid_next;
  logic op_skid_valid_next;
  op_t  op_head;
  op_t  op_skid;
  logic op_take;

  logic [2:0] op_slice;
  logic       op_defined;
  logic       op_transmit;
  logic       op_slot_ready;
  logic       op_slot_known;
  logic       op_hold_filling;
  logic       op_hold_transmit;
  logic       op_dispatch;

  logic [7:0][7:0] op_credits;
  logic [7:0]      op_credit_taken;
  logic [7:0][3:0] transmits;
  logic [7:0][1:0] transmits_done;
  logic [7:0]      transmit_sent;
  logic [7:0]      transmit_skipped;
  logic [7:0]      transmit_left;

  // Port register, loaded as the ingress one
  assign op_port_accepted = op_port.valid && op_port.ready;
  assign op_port_new      = op_port_fresh && op_port_accepted;
  assign op_port_hold     = op_port_accepted && op_head_valid && op_skid_valid && !op_take;
  assign op_port_move     = op_port_accepted && !op_port_hold;
  assign op_port_load     = !op_port_hold;

  pre_clock_gate u_op_port_gate (
    .clk       (clk),
    .enable    (op_port_load),
    .test_mode (test_mode),
    .gclk      (op_port_clock)
  );

  always_ff @(posedge op_port_clock) begin
    op_port <= '{valid: op_valid, ready: op_ready, code: op_code, tag: op_tag, slot: op_slot,
                 offset: op_offset, size: op_size, wdata: op_wdata};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_port_fresh <= 1'b0;
    end else begin
      op_port_fresh <= op_port_load;
    end
  end

  // The op is classified at the first edge after the transfer, from the
  // slot as it was before that edge. Ingress reaches end_accepted one edge
  // late as well, so the outcome is the one of the accepting edge.
  assign end_seen_found = end_accepted[op_port.slot];

  always_ff @(posedge clk) begin
    if (op_port_new) begin
      end_seen_kept <= end_seen_found;
    end
  end

  assign op_arriving = '{code: op_port.code, tag: op_port.tag, slot: op_port.slot,
                         offset: op_port.offset, size: op_port.size, wdata: op_port.wdata,
                         end_seen: op_port_fresh ? end_seen_found : end_seen_kept};

  // Skid buffer. A possible arrival counts as held in the port register, so
  // op_valid reaches no logic.
  assign op_take            = op_head_valid && op_dispatch;
  assign op_head_valid_next = (!op_head_valid || op_take) ? (op_skid_valid || op_port_move) : 1'b1;
  assign op_skid_valid_next = (!op_head_valid || op_take) ? (op_skid_valid && op_port_move)
                                                          : (op_skid_valid || op_port_move);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_head_valid <= 1'b0;
      op_skid_valid <= 1'b0;
      op_ready      <= 1'b0;
    end else begin
      op_head_valid <= op_head_valid_next;
      op_skid_valid <= op_skid_valid_next;
      op_ready      <= ports_open && !(op_skid_valid_next && (op_port_hold || op_ready));
    end
  end

  logic op_skid_clock;

  pre_clock_gate u_op_skid_gate (
    .clk       (clk),
    .enable    (op_port_move),
    .test_mode (test_mode),
    .gclk      (op_skid_clock)
  );

  always_ff @(posedge op_skid_clock) begin
    op_skid <= op_arriving;
  end

  // The head stays on the plain clock, because its load waits for the
  // dispatch decision
  always_ff @(posedge clk) begin
    if ((!op_head_valid || op_take) && (op_skid_valid || op_port_move)) begin
      op_head <= op_skid_valid ? op_skid : op_arriving;
    end
  end

  // Dispatch rules. An undefined opcode goes on unmarked so that the slice
  // answers OPCODE, which ranks above STATE.
  assign op_slice         = op_head.slot[4:2];
  assign op_defined       = !op_head.code[3];
  assign op_transmit      = op_head.code == OP_TRANSMIT;
  assign op_slot_ready    = ready_bits[op_head.slot];
  assign op_slot_known    = op_head.end_seen && end_accepted[op_head.slot];
  assign op_hold_filling  = op_defined && op_slot_known && !op_slot_ready;
  assign op_hold_transmit = op_transmit && transmits[op_slice][3];
  assign op_dispatch      = op_head_valid && op_credits[op_slice][0]
                            && !op_hold_filling && !op_hold_transmit;

  assign mid_op_valid  = op_dispatch;
  assign mid_op_code   = op_head.code;
  assign mid_op_tag    = op_head.tag;
  assign mid_op_slot   = op_head.slot;
  assign mid_op_offset = op_head.offset;
  assign mid_op_size   = op_head.size;
  assign mid_op_wdata  = op_head.wdata;
  assign mid_op_reject = op_defined && !op_slot_known;

  // Op credits and TRANSMITs not yet out of egress
  always_comb begin
    op_credit_taken = 8'd0;
    transmit_sent   = 8'd0;
    op_credit_taken[op_slice] = op_dispatch;
    transmit_sent[op_slice]   = op_dispatch && op_transmit;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_op_credit
    assign transmits_done[slice] = 2'(transmit_skipped[slice]) + 2'(transmit_left[slice]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        op_credits[slice] <= 8'hff;
      end else if (mid_op_credit[slice] && !op_credit_taken[slice]) begin
        op_credits[slice] <= {op_credits[slice][6:0], 1'b1};
      end else if (!mid_op_credit[slice] && op_credit_taken[slice]) begin
        op_credits[slice] <= {1'b0, op_credits[slice][7:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        transmits[slice] <= 4'd0;
      end else begin
        case ({transmit_sent[slice], transmits_done[slice]})
          3'b100:         transmits[slice] <= {transmits[slice][2:0], 1'b1};
          3'b001, 3'b110: transmits[slice] <= {1'b0, transmits[slice][3:1]};
          3'b010:         transmits[slice] <= {2'b00, transmits[slice][3:2]};
          default:        transmits[slice] <= transmits[slice];
        endcase
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic rsp_clock;

  pre_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (mid_rsp_valid || !reset_n),
    .test_mode (test_mode),
    .gclk      (rsp_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= mid_rsp_valid;
    end
  end

  always_ff @(posedge rsp_clock) begin
    if (!reset_n) begin
      {rsp_rdata, rsp_tag, rsp_status} <= '0;
    end else begin
      {rsp_rdata, rsp_tag, rsp_status} <= {mid_rsp_rdata, mid_rsp_tag, mid_rsp_status};
    end
  end

  // ==========================================================================
  // Egress
  // ==========================================================================

  logic   mid_eg_accept;
  logic   skip_consumed;
  logic   eg_push;
  logic   eg_pop;
  logic   eg_frame_sent;
  logic   eg_skid_valid;
  logic   eg_head_valid_next;
  logic   eg_skid_valid_next;
  token_t eg_arriving;
  token_t eg_skid;
  token_t eg_loaded;

  logic [SELECT_COPIES-1:0] eg_select;

  assign mid_eg_accept = mid_eg_valid && mid_eg_ready;
  assign skip_consumed = mid_eg_accept && mid_eg_skip;
  assign eg_push       = mid_eg_accept && !mid_eg_skip;
  assign eg_pop        = eg_valid && eg_ready;
  assign eg_frame_sent = eg_pop && eg_eop;
  assign eg_arriving   = '{data: mid_eg_data, sop: mid_eg_sop, eop: mid_eg_eop,
                           bytes: mid_eg_bytes, slot: mid_eg_slot};

  // Output skid buffer, its head drives eg_*
  assign eg_head_valid_next = (!eg_valid || eg_pop) ? (eg_skid_valid || eg_push) : 1'b1;
  assign eg_skid_valid_next = (!eg_valid || eg_pop) ? (eg_skid_valid && eg_push)
                                                    : (eg_skid_valid || eg_push);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eg_valid      <= 1'b0;
      eg_skid_valid <= 1'b0;
      eg_select     <= '0;
      mid_eg_ready  <= 1'b0;
    end else begin
      eg_valid      <= eg_head_valid_next;
      eg_skid_valid <= eg_skid_valid_next;
      eg_select     <= {SELECT_COPIES{eg_skid_valid_next}};
      mid_eg_ready  <= !eg_skid_valid_next;
    end
  end

  logic eg_skid_clock;

  pre_clock_gate u_eg_skid_gate (
    .clk       (clk),
    .enable    (eg_push),
    .test_mode (test_mode),
    .gclk      (eg_skid_clock)
  );

  always_ff @(posedge eg_skid_clock) begin
    eg_skid <= eg_arriving;
  end

  // The output registers load through a clock gate, so the late eg_ready
  // reaches only the gate's enable and no data mux. The gate also opens in
  // reset, which clears the outputs.
  logic eg_head_clock;
  logic eg_head_load;

  assign eg_head_load = !reset_n || ((!eg_valid || eg_pop) && (eg_skid_valid || eg_push));

  pre_clock_gate u_eg_head_gate (
    .clk       (clk),
    .enable    (eg_head_load),
    .test_mode (test_mode),
    .gclk      (eg_head_clock)
  );

  always_comb begin
    eg_loaded = eg_select[SELECT_COPIES-1] ? eg_skid : eg_arriving;
    for (int lane = 0; lane < 256; lane++) begin
      eg_loaded.data[lane] = eg_select[lane / SELECT_GROUP] ? eg_skid.data[lane] : eg_arriving.data[lane];
    end
  end

  always_ff @(posedge eg_head_clock) begin
    if (!reset_n) begin
      {eg_data, eg_sop, eg_eop, eg_bytes, eg_slot} <= '0;
    end else begin
      {eg_data, eg_sop, eg_eop, eg_bytes, eg_slot} <= eg_loaded;
    end
  end

  // Transfer copy. The late eg_ready stops here, and the TRANSMIT counts and
  // COUNT3 take the frame one cycle after its end beat left.
  logic       sent_copy;
  logic [2:0] sent_slice;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_copy  <= 1'b0;
      sent_slice <= 3'd0;
    end else begin
      sent_copy  <= eg_frame_sent;
      sent_slice <= eg_slot[4:2];
    end
  end

  always_comb begin
    transmit_skipped = 8'd0;
    transmit_left    = 8'd0;
    transmit_skipped[mid_eg_slot[4:2]] = skip_consumed;
    transmit_left[sent_slice]          = sent_copy;
  end

  // ==========================================================================
  // Statistics
  // ==========================================================================

  logic             head_stalled;
  logic             skip_seen;
  logic [4:0]       count_event;
  logic [4:0][15:0] counts;

  // Port transfers count from the port registers and the transfer copy, at
  // the edge after the transfer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_stalled <= 1'b0;
      skip_seen    <= 1'b0;
    end else begin
      head_stalled <= op_head_valid && !op_dispatch;
      skip_seen    <= skip_consumed;
    end
  end

  assign count_event = {skip_seen,
                        sent_copy,
                        in_port_new && in_port.eop,
                        head_stalled,
                        op_port_new};

  for (genvar counter = 0; counter < 5; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_n || count_hold) begin
        counts[counter] <= 16'd0;
      end else if (count_run && count_event[counter]) begin
        counts[counter] <= counts[counter] + 16'd1;
      end
    end
  end

  assign count0 = counts[0];
  assign count1 = counts[1];
  assign count2 = counts[2];
  assign count3 = counts[3];
  assign count4 = counts[4];
  assign status = {2'b00, ready_count, 2'b00, free_count};

endmodule
