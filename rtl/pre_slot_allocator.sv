// ============================================================================
// pre_slot_allocator.sv : round-robin slot pre-allocation
// ============================================================================

module pre_slot_allocator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        start_valid,
  input  logic        start_sop,
  input  logic        start_eop,
  input  logic        start_ready,
  input  logic        consume_valid,
  input  logic [4:0]  consume_slot,
  input  logic [31:0] free_report,
  output logic [4:0]  slot,
  output logic        slot_valid,
  output logic        slot_candidate,
  output logic [5:0]  free_count
);

  // Slots that are FREE. The shown slot and the one just taken by a start
  // beat in the port register stay in free_slots until that beat's first
  // edge, and are masked from the choice until then.
  logic [31:0] free_slots;
  logic [31:0] shown;
  logic [31:0] consumed;
  logic [31:0] available;

  logic [7:0]      slice_free;
  logic [7:0]      slice_after_last;
  logic [7:0]      slice_pick;
  logic [7:0]      slice_chosen;
  logic [7:0][1:0] slice_lowest;
  logic [2:0]      chosen_slice;
  logic [1:0]      chosen_local;
  logic            shown_kept;
  logic            shown_used;
  logic            load_armed;
  logic            load_idle;
  logic            load_next;
  logic            slot_empty;
  logic            slot_empty_next;
  logic            slot_clock;
  logic [3:0][3:0] free_partial;
  logic [3:0][3:0] free_partial_next;

  assign shown     = slot_valid ? (32'd1 << slot) : 32'd0;
  assign consumed  = consume_valid ? (32'd1 << consume_slot) : 32'd0;
  assign available = free_slots & ~shown & ~consumed;

  // Lowest free local slot of every slice
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    assign slice_free[slice] = |available[4 * slice +: 4];

    always_comb begin
      slice_lowest[slice] = 2'd0;
      for (int index = 3; index >= 0; index--) begin
        if (available[4 * slice + index]) begin
          slice_lowest[slice] = 2'(index);
        end
      end
    end
  end

  // Slice choice, round robin after the last allocated slice
  assign slice_pick      = (|(slice_free & slice_after_last)) ? (slice_free & slice_after_last) : slice_free;
  assign slice_chosen    = slice_pick & ~(slice_pick - 8'd1);
  assign slot_candidate  = |slice_free;

  always_comb begin
    chosen_slice = 3'd0;
    chosen_local = 2'd0;
    for (int index = 0; index < 8; index++) begin
      if (slice_chosen[index]) begin
        chosen_slice = 3'(index);
        chosen_local = slice_lowest[index];
      end
    end
  end

  // Allocation. Only the shown slot takes the accepted start beat from the
  // port, and the start beat meets terms that are ready from registers. The
  // empty bit is stored, so that the reset folds into the terms as a zero,
  // and an unknown in_valid in reset still leaves a slot shown.
  assign load_armed = start_ready && slot_valid && slot_candidate;
  assign load_idle  = !slot_valid && slot_candidate;
  assign shown_kept = slot_candidate || slot_valid;
  assign shown_used = slot_candidate || (slot_valid && !start_ready);

  pre_port_select u_shown_select (
    .valid (start_valid),
    .sop   (start_sop),
    .eop   (start_eop),
    .taken ({4{reset_n}} & ~{{2{shown_used}}, {2{shown_kept}}}),
    .idle  (reset_n && !shown_kept),
    .next  (slot_empty_next)
  );

  always_ff @(posedge clk) begin
    slot_empty <= slot_empty_next;
  end

  assign slot_valid = !slot_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_slots <= 32'hffff_ffff;
    end else begin
      free_slots <= (free_slots | free_report) & ~consumed;
    end
  end

  // The shown slot and the round-robin pointer load through a clock gate.
  // As a mux enable, synthesis folded the start beat into the pointer's
  // next-state logic, eight cells behind in_valid. The gate's test enable
  // is scan_en, so that the pointer holds in test mode as it did behind a
  // mux, and the reset, so that it opens in reset whatever in_valid is.
  pre_port_select u_load_select (
    .valid (start_valid),
    .sop   (start_sop),
    .eop   (start_eop),
    .taken ({{2{load_armed || load_idle}}, {2{load_idle}}}),
    .idle  (load_idle),
    .next  (load_next)
  );

  pre_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (load_next),
    .test_mode (scan_en || !reset_n),
    .gclk      (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (!reset_n) begin
      slot             <= 5'd0;
      slice_after_last <= 8'hfe;
    end else begin
      slot             <= {chosen_slice, chosen_local};
      slice_after_last <= ~((slice_chosen << 1) - 8'd1);
    end
  end

  // STATUS free slot count, in two steps
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      free_partial_next[group] = 4'd0;
      for (int index = 0; index < 8; index++) begin
        free_partial_next[group] = free_partial_next[group] + 4'(available[8 * group + index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_partial <= '0;
      free_count   <= 6'd0;
    end else begin
      free_partial <= free_partial_next;
      free_count   <= 6'(free_partial[0]) + 6'(free_partial[1]) + 6'(free_partial[2]) + 6'(free_partial[3]);
    end
  end

endmodule
