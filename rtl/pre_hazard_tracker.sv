// ============================================================================
// pre_hazard_tracker.sv : in-flight store entries, forwarding and crossing
// ============================================================================

module pre_hazard_tracker #(
  parameter int FWD_ENTRIES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // access in the issue register (+0)
  input  logic                   access_valid,
  input  logic [1:0]             access_slot,
  input  logic [10:0]            access_address,
  input  logic [1:0]             access_size,
  input  logic                   store_take,
  input  logic [11:0]            store_end,
  input  logic                   issue_store,

  // adjust in the issue register (+0)
  input  logic                   adjust_valid,
  input  logic [11:0]            adjust_old,
  input  logic [11:0]            adjust_new,
  output logic [FWD_ENTRIES-1:0] entry_cross,

  // entry state
  output logic [FWD_ENTRIES-1:0] entry_freeing,
  output logic [3:0]             slot_held,
  output logic [3:0]             entries_in_use,
  output logic                   store_room,

  // forwarding at the merge (+3)
  output logic [1:0]             forward_valid,
  output logic [1:0][63:0]       forward_data,
  input  logic                   merge_valid,
  input  logic [1:0][63:0]       merge_data
);

  localparam int INDEX_BITS = $clog2(FWD_ENTRIES);

  // An entry lives from edge +1 to edge +5 of its store, so its age runs
  // from 0 to 3 and it is cleared at the edge that ends age 3. The merge
  // registered at that edge still reads it.
  localparam logic [1:0] LAST_AGE = 2'd3;

  logic                               reset_n_q;
  logic [FWD_ENTRIES-1:0]             valid_q;
  logic [FWD_ENTRIES-1:0][1:0]        age_q;
  logic [FWD_ENTRIES-1:0][1:0]        slot_q;
  logic [FWD_ENTRIES-1:0][7:0]        lane_q;
  logic [FWD_ENTRIES-1:0][7:0]        lane_next_q;
  logic [FWD_ENTRIES-1:0][7:0]        lane_prev_q;
  logic [FWD_ENTRIES-1:0]             span_q;
  logic [FWD_ENTRIES-1:0][10:0]       first_q;
  logic [FWD_ENTRIES-1:0][11:0]       end_q;
  logic [FWD_ENTRIES-1:0][1:0][63:0]  data_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic [FWD_ENTRIES-1:0] free_onehot;
  logic [INDEX_BITS-1:0]  free_index;

  always_comb begin
    free_onehot = '0;
    free_index  = '0;
    for (int entry = FWD_ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_onehot        = '0;
        free_onehot[entry] = 1'b1;
        free_index         = INDEX_BITS'(entry);
      end
    end
  end

  always_comb begin
    entries_in_use = '0;
    slot_held      = '0;
    for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
      entries_in_use = entries_in_use + 4'(valid_q[entry]);
      if (valid_q[entry]) begin
        slot_held[slot_q[entry]] = 1'b1;
      end
      entry_freeing[entry] = valid_q[entry] && (age_q[entry] == LAST_AGE);
    end
  end

  // a store at +0 may still take an entry at the next edge
  assign store_room = (5'(entries_in_use) + 5'(issue_store)) < 5'(FWD_ENTRIES);

  // ---------------------------------------------------------------------------
  // Entry allocation (+1) and store data (+3)
  // ---------------------------------------------------------------------------

  logic [3:0]            size_bytes;
  logic [7:0]            access_lane;
  logic                  take_q;
  logic [INDEX_BITS-1:0] take_index_q;
  logic                  merge_pending_q;
  logic [INDEX_BITS-1:0] merge_index_q;

  assign size_bytes  = 4'd1 << access_size;
  assign access_lane = access_address[10:3];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q         <= '0;
      take_q          <= 1'b0;
      merge_pending_q <= 1'b0;
    end else begin
      for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
        if (store_take && free_onehot[entry]) begin
          valid_q[entry] <= 1'b1;
        end else if (entry_freeing[entry]) begin
          valid_q[entry] <= 1'b0;
        end
      end
      take_q          <= store_take;
      merge_pending_q <= take_q;
    end
  end

  always_ff @(posedge clk) begin
    take_index_q  <= free_index;
    merge_index_q <= take_index_q;
    for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
      age_q[entry] <= age_q[entry] + 2'd1;
      if (issue_store && free_onehot[entry]) begin
        age_q[entry] <= '0;
      end
    end
  end

  // Entry fields and store data, two clock gates per entry
  for (genvar entry = 0; entry < FWD_ENTRIES; entry++) begin : g_entry
    logic             entry_clock;
    logic             data_clock;
    logic [1:0]       entry_slot_q;
    logic [7:0]       entry_lane_q;
    logic [7:0]       entry_lane_next_q;
    logic [7:0]       entry_lane_prev_q;
    logic             entry_span_q;
    logic [10:0]      entry_first_q;
    logic [11:0]      entry_end_q;
    logic [1:0][63:0] entry_data_q;

    pre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (issue_store && free_onehot[entry]),
      .test_mode (scan_en),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_slot_q      <= access_slot;
      entry_lane_q      <= access_lane;
      entry_lane_next_q <= access_lane + 8'd1;
      entry_lane_prev_q <= access_lane - 8'd1;
      entry_span_q      <= (4'(access_address[2:0]) + size_bytes) > 4'd8;
      entry_first_q     <= access_address;
      entry_end_q       <= store_end;
    end

    pre_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (merge_pending_q && merge_valid && (merge_index_q == INDEX_BITS'(entry))),
      .test_mode (scan_en),
      .gclk      (data_clock)
    );

    always_ff @(posedge data_clock) begin
      entry_data_q <= merge_data;
    end

    assign slot_q[entry]      = entry_slot_q;
    assign lane_q[entry]      = entry_lane_q;
    assign lane_next_q[entry] = entry_lane_next_q;
    assign lane_prev_q[entry] = entry_lane_prev_q;
    assign span_q[entry]      = entry_span_q;
    assign first_q[entry]     = entry_first_q;
    assign end_q[entry]       = entry_end_q;
    assign data_q[entry]      = entry_data_q;
  end

  // ---------------------------------------------------------------------------
  // Forwarding compare (+1)
  // ---------------------------------------------------------------------------

  // Only stores one or two cycles older than the access can still be ahead
  // of its read. A store three cycles older would write in the read cycle of
  // the access, which the issue rule forbids, and an older one has written.
  // hit[lane][entry][entry lane]
  logic [1:0][FWD_ENTRIES-1:0][1:0] hit;
  logic [1:0][FWD_ENTRIES-1:0][1:0] hit_q;
  logic [FWD_ENTRIES-1:0]           youngest_q;

  always_comb begin
    for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
      logic candidate;
      candidate = access_valid && valid_q[entry] && !age_q[entry][1] && (slot_q[entry] == access_slot);
      hit[0][entry][0] = candidate && (access_lane == lane_q[entry]);
      hit[0][entry][1] = candidate && span_q[entry] && (access_lane == lane_next_q[entry]);
      hit[1][entry][0] = candidate && (access_lane == lane_prev_q[entry]);
      hit[1][entry][1] = candidate && span_q[entry] && (access_lane == lane_q[entry]);
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= hit;
    for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
      youngest_q[entry] <= (age_q[entry] == 2'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Youngest store wins (+2)
  // ---------------------------------------------------------------------------

  logic [1:0][FWD_ENTRIES-1:0][1:0] select_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic young_hit;
      young_hit = 1'b0;
      for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
        if (youngest_q[entry] && (hit_q[lane][entry] != 2'b00)) begin
          young_hit = 1'b1;
        end
      end
      for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
        select_q[lane][entry] <= (youngest_q[entry] || !young_hit) ? hit_q[lane][entry] : 2'b00;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge data (+3)
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      forward_valid[lane] = 1'b0;
      forward_data[lane]  = '0;
      for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
        for (int source = 0; source < 2; source++) begin
          forward_valid[lane] = forward_valid[lane] || select_q[lane][entry][source];
          forward_data[lane]  = forward_data[lane] | ({64{select_q[lane][entry][source]}} & data_q[entry][source]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Adjust crossing compare (+1)
  // ---------------------------------------------------------------------------

  // A store crosses when one of its bytes lies between the old and the new
  // pointer, so its byte range meets the range between the two values.
  always_comb begin
    for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
      entry_cross[entry] = adjust_valid && valid_q[entry] && (slot_q[entry] == access_slot)
                        && (adjust_new != adjust_old)
                        && ((12'(first_q[entry]) < adjust_old) || (12'(first_q[entry]) < adjust_new))
                        && ((adjust_old < end_q[entry]) || (adjust_new < end_q[entry]));
    end
  end

endmodule
