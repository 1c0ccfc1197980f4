// ============================================================================
// pre_pointer_unit.sv : slot pointers, state and op rule checks
// ============================================================================

module pre_pointer_unit #(
  parameter int FWD_ENTRIES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // issue register
  input  logic                   issue_valid,
  input  logic [3:0]             issue_code,
  input  logic [4:0]             issue_tag,
  input  logic [1:0]             issue_slot,
  input  logic [15:0]            issue_offset,
  input  logic [1:0]             issue_size,
  input  logic [63:0]            issue_wdata,
  input  logic                   issue_reject,
  input  logic [1:0]             issue_egress_index,
  output logic                   issue_squash,

  // ordering behind a waiting adjust
  output logic [3:0]             parked_slots,
  output logic                   side_busy,
  output logic                   check_replay,

  // buffer read address of the issued op
  output logic [3:0][7:0]        read_address,
  output logic [3:0]             read_lanes,

  // hazard tracker
  output logic                   access_valid,
  output logic [1:0]             access_slot,
  output logic [10:0]            access_address,
  output logic                   store_take,
  output logic [11:0]            store_end,
  output logic                   adjust_valid,
  output logic [11:0]            adjust_old,
  output logic [11:0]            adjust_new,
  input  logic [FWD_ENTRIES-1:0] entry_cross,
  input  logic [FWD_ENTRIES-1:0] entry_freeing,
  input  logic [3:0]             slot_held,

  // checked op to the load/store unit
  output logic                   check_valid,
  output logic [4:0]             check_tag,
  output logic [2:0]             check_status,
  output logic                   check_load,
  output logic                   check_store,
  output logic [1:0]             check_slot,
  output logic [10:0]            check_address,
  output logic [1:0]             check_size,
  output logic [63:0]            check_payload,

  // waiting adjust response
  output logic                   side_response_valid,
  output logic [4:0]             side_response_tag,
  output logic [63:0]            side_response_data,

  // egress queue outcome
  output logic                   outcome_valid,
  output logic [1:0]             outcome_index,
  output logic                   outcome_ok,

  // ingress and egress
  input  logic                   fill_valid,
  input  logic [1:0]             fill_slot,
  input  logic                   ready_valid,
  input  logic [1:0]             ready_slot,
  input  logic [11:0]            ready_end,
  input  logic                   done_valid,
  input  logic [1:0]             done_slot,
  output logic [3:0][11:0]       slot_data,
  output logic [3:0][11:0]       slot_end,
  output logic [3:0][1:0]        slot_state,

  // free reports and counter events
  output logic                   free_valid,
  output logic [1:0]             free_slot,
  output logic                   issued_event,
  output logic                   side_wait_event
);

  localparam logic [3:0] OP_LOAD          = 4'd0;
  localparam logic [3:0] OP_STORE         = 4'd1;
  localparam logic [3:0] OP_ADJUST_HEAD   = 4'd2;
  localparam logic [3:0] OP_ADJUST_TAIL   = 4'd3;
  localparam logic [3:0] OP_ADJUST_META   = 4'd4;
  localparam logic [3:0] OP_READ_POINTERS = 4'd5;
  localparam logic [3:0] OP_TRANSMIT      = 4'd6;
  localparam logic [3:0] OP_DROP          = 4'd7;

  localparam logic [2:0] STATUS_OK        = 3'd0;
  localparam logic [2:0] STATUS_STATE     = 3'd1;
  localparam logic [2:0] STATUS_BOUNDS    = 3'd2;
  localparam logic [2:0] STATUS_ADJUST    = 3'd3;
  localparam logic [2:0] STATUS_OPCODE    = 3'd4;
  localparam logic [2:0] STATUS_LENGTH    = 3'd5;

  localparam logic [1:0] SLOT_FREE        = 2'd0;
  localparam logic [1:0] SLOT_FILLING     = 2'd1;
  localparam logic [1:0] SLOT_READY       = 2'd2;
  localparam logic [1:0] SLOT_SENDING     = 2'd3;

  localparam int         MIN_HEADER       = 14;
  localparam int         SLOT_BYTES       = 2048;
  localparam int         MIN_FRAME        = 60;

  logic                  reset_n_q;
  logic [3:0][11:0]      meta_q;
  logic [3:0][11:0]      data_q;
  logic [3:0][11:0]      end_q;
  logic [3:0][1:0]       state_q;
  logic [3:0]            free_pending_q;
  logic                  free_valid_q;
  logic [1:0]            free_slot_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Slot read
  // ---------------------------------------------------------------------------

  logic [11:0] meta;
  logic [11:0] data;
  logic [11:0] frame_end;
  logic [1:0]  state;

  assign meta      = meta_q[issue_slot];
  assign data      = data_q[issue_slot];
  assign frame_end = end_q[issue_slot];
  assign state     = state_q[issue_slot];

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic is_load;
  logic is_store;
  logic is_head;
  logic is_tail;
  logic is_meta;
  logic is_adjust;
  logic is_transmit;
  logic is_drop;
  logic code_ok;
  logic state_ok;

  assign is_load     = (issue_code == OP_LOAD);
  assign is_store    = (issue_code == OP_STORE);
  assign is_head     = (issue_code == OP_ADJUST_HEAD);
  assign is_tail     = (issue_code == OP_ADJUST_TAIL);
  assign is_meta     = (issue_code == OP_ADJUST_META);
  assign is_adjust   = is_head || is_tail || is_meta;
  assign is_transmit = (issue_code == OP_TRANSMIT);
  assign is_drop     = (issue_code == OP_DROP);
  assign code_ok     = !issue_code[3];
  assign state_ok    = !issue_reject && (state == SLOT_READY);

  // ---------------------------------------------------------------------------
  // Address and rule checks
  // ---------------------------------------------------------------------------

  // Each rule is written as the sign of one sum, so that synthesis builds a
  // carry-save adder ahead of a single carry chain instead of two in series.
  logic signed [17:0] offset;
  logic signed [17:0] size_bytes;
  logic signed [17:0] base_meta;
  logic signed [17:0] base_data;
  logic signed [17:0] base_end;
  logic signed [17:0] address;
  logic [5:0]         next_row;
  logic               bounds_ok;
  logic               head_ok;
  logic               tail_ok;
  logic               meta_ok;
  logic               head_below_meta;
  logic               adjust_ok;

  assign offset     = 18'(signed'(issue_offset));
  assign size_bytes = 18'(1) <<< issue_size;
  assign base_meta  = signed'({6'd0, meta});
  assign base_data  = signed'({6'd0, data});
  assign base_end   = signed'({6'd0, frame_end});

  assign address          = base_data + offset;
  assign next_row = 6'((base_data + offset + 18'sd32) >>> 5);

  assign bounds_ok = (base_data + offset - base_meta >= 0)
                  && (base_data + offset + size_bytes - base_end <= 0);

  assign head_ok = (base_data + offset >= 0)
                && (base_data + offset + 18'(MIN_HEADER) - base_end <= 0);

  assign tail_ok = (base_end + offset - base_data - 18'(MIN_HEADER) >= 0)
                && (base_end + offset - 18'(SLOT_BYTES) <= 0);

  assign meta_ok = (base_meta + offset >= 0)
                && (base_meta + offset - base_data <= 0);

  assign head_below_meta = (base_data + offset - base_meta < 0);

  assign adjust_ok = (is_head && head_ok) || (is_tail && tail_ok) || (is_meta && meta_ok);

  // Frame length of each slot, compared from the slot's own registers so
  // that the compare does not wait for the slot multiplexer
  logic [3:0] slot_short;
  logic       length_ok;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_short[slot] = (signed'({6'd0, end_q[slot]}) - signed'({6'd0, data_q[slot]}) - 18'(MIN_FRAME) < 0);
    end
  end

  assign length_ok = !slot_short[issue_slot];

  logic [2:0] status;

  always_comb begin
    if (!code_ok) begin
      status = STATUS_OPCODE;
    end else if (!state_ok) begin
      status = STATUS_STATE;
    end else if (is_transmit && !length_ok) begin
      status = STATUS_LENGTH;
    end else if ((is_load || is_store) && !bounds_ok) begin
      status = STATUS_BOUNDS;
    end else if (is_adjust && !adjust_ok) begin
      status = STATUS_ADJUST;
    end else begin
      status = STATUS_OK;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer address: lanes below the first lane read the next row
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_address[lane] = (2'(lane) < address[4:3]) ? {issue_slot, next_row}
                                                       : {issue_slot, address[10:5]};
    end
  end

  // Lanes that the access touches: its first lane, and the next if it spans
  logic spans;

  assign spans = (4'(address[2:0]) + 4'(size_bytes)) > 4'd8;

  always_comb begin
    read_lanes = '0;
    read_lanes[address[4:3]] = 1'b1;
    read_lanes[address[4:3] + 2'd1] = spans;
  end

  // ---------------------------------------------------------------------------
  // Pointers after the op
  // ---------------------------------------------------------------------------

  logic [11:0] new_meta;
  logic [11:0] new_data;
  logic [11:0] new_end;

  always_comb begin
    new_meta = meta;
    new_data = data;
    new_end  = frame_end;
    if (is_head) begin
      new_data = address[11:0];
      if (head_below_meta) begin
        new_meta = address[11:0];
      end
    end
    if (is_tail) begin
      new_end = 12'(base_end + offset);
    end
    if (is_meta) begin
      new_meta = 12'(base_meta + offset);
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker requests
  // ---------------------------------------------------------------------------

  logic live;
  logic passed;

  assign live   = issue_valid && !issue_squash;
  assign passed = live && (status == STATUS_OK);

  assign access_valid   = live && !issue_reject && (is_load || is_store);
  assign access_slot    = issue_slot;
  assign access_address = address[10:0];
  assign store_take     = passed && is_store;
  assign store_end      = 12'(address + size_bytes);

  assign adjust_valid = passed && is_adjust;

  always_comb begin
    if (is_head) begin
      adjust_old = data;
      adjust_new = 12'(base_data + offset);
    end else if (is_tail) begin
      adjust_old = frame_end;
      adjust_new = 12'(base_end + offset);
    end else begin
      adjust_old = meta;
      adjust_new = 12'(base_meta + offset);
    end
  end

  // While the side register is taken, an adjust to a slot that has a store
  // in flight goes back to the op queue instead of waiting, so the pointer
  // write never depends on the result of the crossing compare.
  logic [FWD_ENTRIES-1:0] crossed;
  logic                   replay;
  logic                   must_wait;

  assign crossed   = entry_cross & ~entry_freeing;
  assign replay    = adjust_valid && side_busy && slot_held[issue_slot];
  assign must_wait = adjust_valid && !replay && (crossed != '0);

  // ---------------------------------------------------------------------------
  // Check register (+1)
  // ---------------------------------------------------------------------------

  logic                   check_live_q;
  logic                   check_wait_q;
  logic                   check_replay_q;
  logic [FWD_ENTRIES-1:0] check_crossed_q;
  logic                   check_pointers;

  assign check_pointers = is_adjust || (issue_code == OP_READ_POINTERS);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      check_live_q   <= 1'b0;
      check_wait_q   <= 1'b0;
      check_replay_q <= 1'b0;
    end else begin
      check_live_q   <= live;
      check_wait_q   <= must_wait;
      check_replay_q <= replay;
    end
  end

  always_ff @(posedge clk) begin
    check_tag       <= issue_tag;
    check_status    <= status;
    check_load      <= is_load && (status == STATUS_OK);
    check_store     <= is_store && (status == STATUS_OK);
    check_slot      <= issue_slot;
    check_address   <= address[10:0];
    check_size      <= issue_size;
    check_crossed_q <= crossed;
    if (is_store) begin
      check_payload <= issue_wdata;
    end else if (check_pointers && (status == STATUS_OK)) begin
      check_payload <= {16'd0, 4'd0, new_meta, 4'd0, new_end, 4'd0, new_data};
    end else begin
      check_payload <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Side register for an adjust that crosses an unretired store
  // ---------------------------------------------------------------------------

  // The adjust has already written its pointers: no op can read them until
  // the register empties, because every op to the slot waits behind it.
  logic                   side_valid_q;
  logic [1:0]             side_slot_q;
  logic [4:0]             side_tag_q;
  logic [63:0]            side_data_q;
  logic [FWD_ENTRIES-1:0] side_crossed_q;
  logic                   side_load;
  logic                   side_retire;
  logic                   side_aged_q;
  logic                   check_held;

  assign check_held  = check_live_q && (check_wait_q || check_replay_q);
  assign side_load   = check_live_q && check_wait_q;
  // A waiting adjust answers no earlier than the response register would
  // have, one cycle after it was parked, so contention only delays it
  assign side_retire = side_valid_q && side_aged_q && ((side_crossed_q & ~entry_freeing) == '0);

  always_ff @(posedge clk) begin
    if (side_load) begin
      side_aged_q <= 1'b0;
    end else begin
      side_aged_q <= side_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      side_valid_q <= 1'b0;
    end else if (side_load) begin
      side_valid_q <= 1'b1;
    end else if (side_retire) begin
      side_valid_q <= 1'b0;
    end
  end

  logic side_clock;

  pre_clock_gate u_side_gate (
    .clk       (clk),
    .enable    (side_load),
    .test_mode (scan_en),
    .gclk      (side_clock)
  );

  always_ff @(posedge side_clock) begin
    side_slot_q <= check_slot;
    side_tag_q  <= check_tag;
    side_data_q <= check_payload;
  end

  always_ff @(posedge clk) begin
    if (side_load) begin
      side_crossed_q <= check_crossed_q & ~entry_freeing;
    end else begin
      side_crossed_q <= side_crossed_q & ~entry_freeing;
    end
  end

  assign side_response_valid = side_retire;
  assign side_response_tag   = side_tag_q;
  assign side_response_data  = side_data_q;

  always_comb begin
    parked_slots = '0;
    if (side_valid_q) begin
      parked_slots[side_slot_q] = 1'b1;
    end
    if (check_held) begin
      parked_slots[check_slot] = 1'b1;
    end
  end

  assign side_busy    = side_valid_q || (check_live_q && check_wait_q);
  assign issue_squash = issue_valid && check_held && (check_slot == issue_slot);
  assign check_replay = check_live_q && check_replay_q;

  assign check_valid     = check_live_q && !check_wait_q && !check_replay_q;
  assign issued_event    = check_live_q && !check_replay_q;
  assign side_wait_event = side_valid_q;

  // ---------------------------------------------------------------------------
  // Slot state and pointers
  // ---------------------------------------------------------------------------

  logic apply;

  assign apply = passed && !replay;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      state_q <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (fill_valid && (fill_slot == 2'(slot))) begin
          state_q[slot] <= SLOT_FILLING;
        end else if (ready_valid && (ready_slot == 2'(slot))) begin
          state_q[slot] <= SLOT_READY;
        end else if (done_valid && (done_slot == 2'(slot))) begin
          state_q[slot] <= SLOT_FREE;
        end else if (apply && (issue_slot == 2'(slot))) begin
          if (is_transmit) begin
            state_q[slot] <= SLOT_SENDING;
          end
          if (is_drop) begin
            state_q[slot] <= SLOT_FREE;
          end
        end
      end
    end
  end

  // The gates open on every ready, whatever its slot, and on every adjust
  // issued to the slot ahead of its rule checks, because ready_slot and the
  // checks settle late. They also open in reset, which clears the pointers.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        pointer_clock;
    logic        slot_fill;
    logic        slot_ready;
    logic        slot_done;
    logic [11:0] slot_meta_q;
    logic [11:0] slot_data_q;
    logic [11:0] slot_end_q;

    assign slot_fill  = fill_valid && (fill_slot == 2'(slot));
    assign slot_ready = ready_valid && (ready_slot == 2'(slot));
    assign slot_done  = done_valid && (done_slot == 2'(slot));

    pre_clock_gate u_pointer_gate (
      .clk       (clk),
      .enable    (ready_valid || (issue_valid && is_adjust && (issue_slot == 2'(slot)))),
      .test_mode (scan_en || !reset_n_q),
      .gclk      (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
      if (!reset_n_q) begin
        slot_meta_q <= '0;
        slot_data_q <= '0;
        slot_end_q  <= '0;
      end else if (!slot_fill && slot_ready) begin
        slot_meta_q <= 12'd256;
        slot_data_q <= 12'd256;
        slot_end_q  <= ready_end;
      end else if (!slot_fill && !slot_done && apply && is_adjust && (issue_slot == 2'(slot))) begin
        slot_meta_q <= new_meta;
        slot_data_q <= new_data;
        slot_end_q  <= new_end;
      end
    end

    assign meta_q[slot] = slot_meta_q;
    assign data_q[slot] = slot_data_q;
    assign end_q[slot]  = slot_end_q;
  end

  assign slot_data  = data_q;
  assign slot_end   = end_q;
  assign slot_state = state_q;

  // ---------------------------------------------------------------------------
  // TRANSMIT outcome
  // ---------------------------------------------------------------------------

  logic       transmit_q;
  logic [1:0] transmit_index_q;
  logic       transmit_ok_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      transmit_q <= 1'b0;
    end else begin
      transmit_q <= live && is_transmit;
    end
  end

  always_ff @(posedge clk) begin
    transmit_index_q <= issue_egress_index;
    transmit_ok_q    <= (status == STATUS_OK);
  end

  assign outcome_valid = transmit_q;
  assign outcome_index = transmit_index_q;
  assign outcome_ok    = transmit_ok_q;

  // ---------------------------------------------------------------------------
  // Free reports, one a cycle
  // ---------------------------------------------------------------------------

  // A dropped slot is reported only once no tracker entry holds it, so a
  // new frame can never be written under a store still in flight.
  logic [3:0] reportable;
  logic       report;
  logic [1:0] report_slot;

  assign reportable = free_pending_q & ~slot_held;

  always_comb begin
    report      = 1'b0;
    report_slot = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (reportable[slot]) begin
        report      = 1'b1;
        report_slot = 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      free_pending_q <= '0;
      free_valid_q   <= 1'b0;
      free_slot_q    <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if ((apply && is_drop && (issue_slot == 2'(slot))) || (done_valid && (done_slot == 2'(slot)))) begin
          free_pending_q[slot] <= 1'b1;
        end else if (report && (report_slot == 2'(slot))) begin
          free_pending_q[slot] <= 1'b0;
        end
      end
      free_valid_q <= report;
      free_slot_q  <= report_slot;
    end
  end

  assign free_valid = free_valid_q;
  assign free_slot  = free_slot_q;

endmodule
