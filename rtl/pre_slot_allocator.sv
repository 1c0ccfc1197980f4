// ============================================================================
// pre_slot_allocator.sv : round-robin slot pre-allocation
// ============================================================================

module pre_slot_allocator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        allocate,
  input  logic [31:0] free_report,
  output logic [4:0]  slot,
  output logic        slot_valid,
  output logic        slot_valid_next,
  output logic [5:0]  free_count
);

  // Slots that are FREE and not shown on in_slot
  logic [31:0] free_slots;

  logic [7:0]      slice_free;
  logic [7:0]      slice_after_last;
  logic [7:0]      slice_pick;
  logic [7:0]      slice_chosen;
  logic [7:0][1:0] slice_lowest;
  logic [2:0]      chosen_slice;
  logic [1:0]      chosen_local;
  logic            candidate_valid;
  logic            take;
  logic [31:0]     taken;
  logic [3:0][3:0] free_partial;
  logic [3:0][3:0] free_partial_next;

  // Lowest free local slot of every slice
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    assign slice_free[slice] = |free_slots[4 * slice +: 4];

    always_comb begin
      slice_lowest[slice] = 2'd0;
      for (int index = 3; index >= 0; index--) begin
        if (free_slots[4 * slice + index]) begin
          slice_lowest[slice] = 2'(index);
        end
      end
    end
  end

  // Slice choice, round robin after the last allocated slice
  assign slice_pick      = (|(slice_free & slice_after_last)) ? (slice_free & slice_after_last) : slice_free;
  assign slice_chosen    = slice_pick & ~(slice_pick - 8'd1);
  assign candidate_valid = |slice_free;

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

  // Allocation
  assign take            = allocate || !slot_valid;
  assign slot_valid_next = take ? candidate_valid : slot_valid;
  assign taken           = (take && candidate_valid) ? (32'd1 << {chosen_slice, chosen_local}) : 32'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_slots       <= 32'hffff_fffe;
      slot             <= 5'd0;
      slot_valid       <= 1'b1;
      slice_after_last <= 8'hfe;
    end else begin
      free_slots <= (free_slots | free_report) & ~taken;
      slot_valid <= slot_valid_next;
      if (take && candidate_valid) begin
        slot             <= {chosen_slice, chosen_local};
        slice_after_last <= ~((slice_chosen << 1) - 8'd1);
      end
    end
  end

  // STATUS free slot count, in two steps
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      free_partial_next[group] = 4'd0;
      for (int index = 0; index < 8; index++) begin
        free_partial_next[group] = free_partial_next[group] + 4'(free_slots[8 * group + index]);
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
