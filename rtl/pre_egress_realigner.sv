// ============================================================================
// pre_egress_realigner.sv : egress queue, row reader and byte realigner
// ============================================================================

module pre_egress_realigner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // queue entry for each TRANSMIT on arrival
  input  logic              allocate_valid,
  input  logic [1:0]        allocate_slot,
  output logic [1:0]        allocate_index,

  // outcome of each TRANSMIT at its check
  input  logic              outcome_valid,
  input  logic [1:0]        outcome_index,
  input  logic              outcome_ok,

  // slot pointers and tracker
  input  logic [3:0][11:0]  slot_data,
  input  logic [3:0][11:0]  slot_end,
  input  logic [3:0]        slot_held,

  // buffer port
  output logic              port_request,
  output logic [7:0]        port_address,
  input  logic              port_grant,
  input  logic [3:0][63:0]  lane_rdata,

  // slot freed after its last row read
  output logic              done_valid,
  output logic [1:0]        done_slot,

  // tokens to the row bank
  output logic              eg_valid,
  input  logic              eg_ready,
  output logic [255:0]      eg_data,
  output logic              eg_sop,
  output logic              eg_eop,
  output logic [5:0]        eg_bytes,
  output logic [1:0]        eg_slot,
  output logic              eg_skip
);

  localparam int QUEUE_ENTRIES = 4;
  localparam int OUT_ENTRIES   = 3;

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
    logic [1:0]   slot;
    logic         skip;
  } token_t;

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Egress queue in TRANSMIT arrival order
  // ---------------------------------------------------------------------------

  logic [QUEUE_ENTRIES-1:0][1:0] queue_slot_q;
  logic [QUEUE_ENTRIES-1:0]      queue_known_q;
  logic [QUEUE_ENTRIES-1:0]      queue_ok_q;
  logic [1:0]                    queue_head_q;
  logic [1:0]                    queue_tail_q;
  logic [2:0]                    queue_count_q;
  logic                          queue_pop;
  logic                          head_ready;
  logic                          head_ok;
  logic [1:0]                    head_slot;

  assign allocate_index = queue_tail_q;
  assign head_ready     = (queue_count_q != 3'd0) && queue_known_q[queue_head_q];
  assign head_ok        = queue_ok_q[queue_head_q];
  assign head_slot      = queue_slot_q[queue_head_q];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
      queue_known_q <= '0;
    end else begin
      if (allocate_valid) begin
        queue_slot_q[queue_tail_q]  <= allocate_slot;
        queue_known_q[queue_tail_q] <= 1'b0;
        queue_tail_q                <= queue_tail_q + 2'd1;
      end
      if (outcome_valid) begin
        queue_known_q[outcome_index] <= 1'b1;
        queue_ok_q[outcome_index]    <= outcome_ok;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(allocate_valid) - 3'(queue_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame sequencer
  // ---------------------------------------------------------------------------

  logic [2:0]  out_count_q;
  logic        landing_q;
  logic        active_q;
  logic [1:0]  frame_slot_q;
  logic [5:0]  row_q;
  logic [6:0]  rows_left_q;
  logic [6:0]  landings_left_q;
  logic [4:0]  rotate_q;
  logic [31:0] keep_mask_q;
  logic [5:0]  last_bytes_q;
  logic        first_q;
  logic        sop_pending_q;

  logic [11:0] start_data;
  logic [11:0] start_end;
  logic [11:0] start_length;
  logic [5:0]  start_last_row;
  logic [6:0]  start_beats;
  logic [6:0]  start_rows;
  logic        room;
  logic        start_frame;
  logic        start_skip;
  logic        landing;
  logic        landing_read;
  logic        landing_beat;

  // Three output places cover the landing in flight and the one being
  // requested, so rows stream back to back without looking at eg_ready.
  assign room = (out_count_q + 3'(landing_q)) < 3'(OUT_ENTRIES);

  assign start_data     = slot_data[head_slot];
  assign start_end      = slot_end[head_slot];
  assign start_length   = start_end - start_data;
  assign start_last_row = 6'((start_end - 12'd1) >> 5);
  assign start_beats    = 7'((start_length + 12'd31) >> 5);
  assign start_rows     = 7'(start_last_row) - 7'(start_data[10:5]) + 7'd1;

  assign start_skip  = !active_q && head_ready && !head_ok && room;
  assign start_frame = !active_q && head_ready && head_ok && !slot_held[head_slot];
  assign queue_pop   = start_skip || start_frame;

  assign port_request = active_q && room && (rows_left_q != 7'd0);
  assign port_address = {frame_slot_q, row_q};
  assign landing_read = port_request && port_grant;
  assign landing      = landing_read || (active_q && room && (rows_left_q == 7'd0));
  assign landing_beat = !(first_q && (rotate_q != 5'd0));

  assign done_valid = landing_read && (rows_left_q == 7'd1);
  assign done_slot  = frame_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      active_q <= 1'b0;
    end else if (start_frame) begin
      active_q <= 1'b1;
    end else if (landing && (landings_left_q == 7'd1)) begin
      active_q <= 1'b0;
    end
  end

  // The frame and position gates leave out slot_held, which comes through
  // the hazard tracker's entry scan, and the position gate also leaves out
  // port_grant. Their enables are wider, and the exact loads stay inside.
  logic frame_clock;
  logic frame_enable;
  logic position_clock;
  logic position_enable;

  assign frame_enable    = !active_q && head_ready && head_ok;
  assign position_enable = active_q ? room : (head_ready && head_ok);

  pre_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_enable),
    .test_mode (scan_en),
    .gclk      (frame_clock)
  );

  pre_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (position_enable),
    .test_mode (scan_en),
    .gclk      (position_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (start_frame) begin
      frame_slot_q <= head_slot;
      rotate_q     <= start_data[4:0];
      last_bytes_q <= (start_length[4:0] == 5'd0) ? 6'd32 : 6'(start_length[4:0]);
      for (int index = 0; index < 32; index++) begin
        keep_mask_q[index] <= (index + 32'(start_data[4:0])) < 32;
      end
    end
  end

  always_ff @(posedge position_clock) begin
    if (start_frame) begin
      row_q           <= start_data[10:5];
      rows_left_q     <= start_rows;
      landings_left_q <= start_beats + 7'(start_data[4:0] != 5'd0);
      first_q         <= 1'b1;
      sop_pending_q   <= 1'b1;
    end else if (landing) begin
      row_q           <= row_q + 6'd1;
      rows_left_q     <= rows_left_q - 7'(landing_read);
      landings_left_q <= landings_left_q - 7'd1;
      first_q         <= 1'b0;
      if (landing_beat) begin
        sop_pending_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row landing, rotation and merge
  // ---------------------------------------------------------------------------

  logic        land_skip_q;
  logic        land_beat_q;
  logic        land_flush_q;
  logic        land_sop_q;
  logic        land_eop_q;
  logic [5:0]  land_bytes_q;
  logic [1:0]  land_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      landing_q <= 1'b0;
    end else begin
      landing_q <= landing || start_skip;
    end
  end

  // The landing gate leaves out port_grant, so the exact load stays inside
  // a wider enable.
  logic land_clock;
  logic land_enable;

  assign land_enable = room && (active_q || (head_ready && !head_ok));

  pre_clock_gate u_land_gate (
    .clk       (clk),
    .enable    (land_enable),
    .test_mode (scan_en),
    .gclk      (land_clock)
  );

  always_ff @(posedge land_clock) begin
    if (landing || start_skip) begin
      land_skip_q  <= start_skip;
      land_beat_q  <= start_skip || landing_beat;
      land_flush_q <= !landing_read;
      land_sop_q   <= start_skip || sop_pending_q;
      land_eop_q   <= start_skip || (landings_left_q == 7'd1);
      land_bytes_q <= start_skip ? 6'd0 : ((landings_left_q == 7'd1) ? last_bytes_q : 6'd32);
      land_slot_q  <= start_skip ? head_slot : frame_slot_q;
    end
  end

  logic [31:0][7:0] row_bytes;
  logic [31:0][7:0] rotated;
  logic [31:0][7:0] held_q;
  logic [31:0][7:0] merged;

  assign row_bytes = lane_rdata;

  // byte i of the rotated row is byte (i + rotate) mod 32 of the row
  always_comb begin
    logic [31:0][7:0] stage;
    stage = row_bytes;
    for (int level = 4; level >= 0; level--) begin
      if (rotate_q[level]) begin
        stage = 256'({stage, stage} >> (8 * (1 << level)));
      end
    end
    rotated = stage;
  end

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      merged[index] = (keep_mask_q[index] || land_flush_q) ? held_q[index] : rotated[index];
    end
  end

  logic held_clock;
  logic held_load;

  assign held_load = landing_q && !land_flush_q;

  pre_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load),
    .test_mode (scan_en),
    .gclk      (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_q <= rotated;
  end

  // ---------------------------------------------------------------------------
  // Output tokens
  // ---------------------------------------------------------------------------

  token_t                   out_tokens [OUT_ENTRIES];
  token_t                   push_token;
  logic                     push;
  logic                     pop;

  assign push = landing_q && land_beat_q;
  assign pop  = (out_count_q != 3'd0) && eg_ready;

  assign push_token.data  = (rotate_q == 5'd0) ? rotated : merged;
  assign push_token.sop   = land_sop_q;
  assign push_token.eop   = land_eop_q;
  assign push_token.bytes = land_bytes_q;
  assign push_token.slot  = land_slot_q;
  assign push_token.skip  = land_skip_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      out_count_q <= '0;
    end else begin
      out_count_q <= out_count_q + 3'(push) - 3'(pop);
    end
  end

  // One clock gate per output place. The gates leave out eg_ready, which
  // arrives late from the port, so every gate is open while a token waits
  // and the exact load stays inside.
  for (genvar entry = 0; entry < OUT_ENTRIES; entry++) begin : g_out
    logic   out_enable;
    logic   out_clock;
    token_t out_q;

    assign out_enable = (out_count_q != 3'd0) || (push && (out_count_q == 3'(entry)));

    pre_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_enable),
      .test_mode (scan_en),
      .gclk      (out_clock)
    );

    always_ff @(posedge out_clock) begin
      if (push && (3'(entry) == out_count_q - 3'(pop))) begin
        out_q <= push_token;
      end else if (pop) begin
        out_q <= out_tokens[(entry + 1) % OUT_ENTRIES];
      end
    end

    assign out_tokens[entry] = out_q;
  end

  assign eg_valid = (out_count_q != 3'd0);
  assign eg_data  = out_tokens[0].data;
  assign eg_sop   = out_tokens[0].sop;
  assign eg_eop   = out_tokens[0].eop;
  assign eg_bytes = out_tokens[0].bytes;
  assign eg_slot  = out_tokens[0].slot;
  assign eg_skip  = out_tokens[0].skip;

endmodule
