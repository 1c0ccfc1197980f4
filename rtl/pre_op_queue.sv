// ============================================================================
// pre_op_queue.sv : op queue, bypass and issue register
// ============================================================================

module pre_op_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ops from the row bank
  input  logic              op_valid,
  input  logic [3:0]        op_code,
  input  logic [4:0]        op_tag,
  input  logic [1:0]        op_slot,
  input  logic [15:0]       op_offset,
  input  logic [1:0]        op_size,
  input  logic [63:0]       op_wdata,
  input  logic              op_reject,
  output logic              op_credit,

  // egress queue entry for each TRANSMIT
  output logic              egress_allocate,
  output logic [1:0]        egress_allocate_slot,
  input  logic [1:0]        egress_index,

  // issue conditions
  input  logic              port_free,
  input  logic              response_room,
  input  logic              store_room,
  input  logic [3:0]        parked_slots,
  input  logic              side_busy,
  input  logic              issue_squash,
  input  logic              check_replay,

  // issue register
  output logic              issue_valid,
  output logic              issue_read,
  output logic              issue_store,
  output logic [3:0]        issue_code,
  output logic [4:0]        issue_tag,
  output logic [1:0]        issue_slot,
  output logic [15:0]       issue_offset,
  output logic [1:0]        issue_size,
  output logic [63:0]       issue_wdata,
  output logic              issue_reject,
  output logic [1:0]        issue_egress_index,
  output logic              issue_new
);

  localparam int ENTRIES = 8;

  localparam logic [3:0] OP_STORE       = 4'd1;
  localparam logic [3:0] OP_ADJUST_HEAD = 4'd2;
  localparam logic [3:0] OP_ADJUST_TAIL = 4'd3;
  localparam logic [3:0] OP_ADJUST_META = 4'd4;
  localparam logic [3:0] OP_TRANSMIT    = 4'd6;

  typedef struct packed {
    logic [3:0]  code;
    logic [4:0]  tag;
    logic [1:0]  slot;
    logic [15:0] offset;
    logic [1:0]  size;
    logic [63:0] wdata;
    logic        reject;
    logic [1:0]  egress_index;
    logic        read;
    logic        store;
    logic        adjust;
  } op_t;

  logic                          reset_n_q;
  op_t                           stored    [ENTRIES];
  logic [ENTRIES-1:0]            valid_q;
  logic [ENTRIES-1:0]            pending_q;
  logic [ENTRIES-1:0]            replay_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] older_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Arrival
  // ---------------------------------------------------------------------------

  op_t                arriving;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] arrive_onehot;

  assign arriving.code         = op_code;
  assign arriving.tag          = op_tag;
  assign arriving.slot         = op_slot;
  assign arriving.offset       = op_offset;
  assign arriving.size         = op_size;
  assign arriving.wdata        = op_wdata;
  assign arriving.reject       = op_reject;
  assign arriving.egress_index = egress_index;
  assign arriving.read         = !op_reject && (op_code[3:1] == 3'd0);
  assign arriving.store        = !op_reject && (op_code == OP_STORE);
  assign arriving.adjust       = !op_reject && ((op_code == OP_ADJUST_HEAD) || (op_code == OP_ADJUST_TAIL)
                                                || (op_code == OP_ADJUST_META));

  // lowest free entry, which the row bank's credits guarantee
  always_comb begin
    lowest_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        lowest_free = '0;
        lowest_free[entry] = 1'b1;
      end
    end
  end

  assign arrive_onehot = op_valid ? lowest_free : '0;

  assign egress_allocate      = op_valid && (op_code == OP_TRANSMIT);
  assign egress_allocate_slot = op_slot;

  // ---------------------------------------------------------------------------
  // Issue selection
  // ---------------------------------------------------------------------------

  logic               issue_replayed_q;
  logic [2:0]         issue_entry_q;
  logic               check_adjust_q;
  logic [2:0]         check_entry_q;
  logic [3:0]         blocked;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] head;
  logic               queue_head;
  logic               bypass_head;
  op_t                selected;
  logic [2:0]         selected_entry;
  logic               selected_replay;
  logic               issue;

  always_comb begin
    blocked = parked_slots;
    if (issue_valid && issue_replayed_q) begin
      blocked[issue_slot] = 1'b1;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid_q[entry] && replay_q[entry]) begin
        blocked[stored[entry].slot] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate[entry] = valid_q[entry] && !pending_q[entry]
                      && (!blocked[stored[entry].slot] || (replay_q[entry] && !side_busy));
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head[entry] = candidate[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (candidate[other] && older_q[other][entry]) begin
          head[entry] = 1'b0;
        end
      end
    end
  end

  assign queue_head  = (candidate != '0);
  assign bypass_head = !queue_head && op_valid && !blocked[op_slot];

  always_comb begin
    selected        = arriving;
    selected_entry  = '0;
    selected_replay = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (arrive_onehot[entry]) begin
        selected_entry = 3'(entry);
      end
    end
    if (queue_head) begin
      selected = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (head[entry]) begin
          selected        = selected | stored[entry];
          selected_entry  = 3'(entry);
          selected_replay = replay_q[entry];
        end
      end
    end
  end

  assign issue = (queue_head || bypass_head) && response_room
              && (!selected.read || port_free) && (!selected.store || store_room);

  // ---------------------------------------------------------------------------
  // Issue register (+0)
  // ---------------------------------------------------------------------------

  op_t issue_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_q          <= selected;
    issue_entry_q    <= selected_entry;
    issue_replayed_q <= selected_replay;
  end

  assign issue_read         = issue_valid && issue_q.read;
  assign issue_store        = issue_valid && issue_q.store;
  assign issue_code         = issue_q.code;
  assign issue_tag          = issue_q.tag;
  assign issue_slot         = issue_q.slot;
  assign issue_offset       = issue_q.offset;
  assign issue_size         = issue_q.size;
  assign issue_wdata        = issue_q.wdata;
  assign issue_reject       = issue_q.reject;
  assign issue_egress_index = issue_q.egress_index;
  assign issue_new          = issue;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  // An entry stays until its op has passed the check without a squash; an
  // adjust stays one cycle longer, until it is known not to go back.
  logic               release_issue;
  logic               release_check;
  logic [1:0]         credit_due;
  logic [2:0]         credit_total;
  logic [2:0]         credit_count_q;
  logic               credit_q;

  assign release_issue = issue_valid && !issue_squash && !issue_q.adjust;
  assign release_check = check_adjust_q && !check_replay;
  assign credit_due    = 2'(release_issue) + 2'(release_check);
  assign credit_total  = credit_count_q + 3'(credit_due);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q        <= '0;
      pending_q      <= '0;
      replay_q       <= '0;
      check_adjust_q <= 1'b0;
      credit_count_q <= '0;
      credit_q       <= 1'b0;
    end else begin
      check_adjust_q <= issue_valid && !issue_squash && issue_q.adjust;
      check_entry_q  <= issue_entry_q;

      if (issue_valid && issue_squash) begin
        pending_q[issue_entry_q] <= 1'b0;
      end
      if (release_issue) begin
        valid_q[issue_entry_q] <= 1'b0;
      end
      if (check_adjust_q && check_replay) begin
        pending_q[check_entry_q] <= 1'b0;
        replay_q[check_entry_q]  <= 1'b1;
      end
      if (release_check) begin
        valid_q[check_entry_q] <= 1'b0;
      end

      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (arrive_onehot[entry]) begin
          valid_q[entry]   <= 1'b1;
          pending_q[entry] <= issue && bypass_head;
          replay_q[entry]  <= 1'b0;
        end
      end
      if (issue && queue_head) begin
        pending_q[selected_entry] <= 1'b1;
        replay_q[selected_entry]  <= 1'b0;
      end

      credit_q       <= (credit_total != 3'd0);
      credit_count_q <= credit_total - 3'(credit_total != 3'd0);
    end
  end

  assign op_credit = credit_q;

  // ---------------------------------------------------------------------------
  // Entry storage and age matrix
  // ---------------------------------------------------------------------------

  // The gates open on the lowest free entry, and the age matrix on any free
  // entry, without op_valid, because op_valid is a slice input and settles
  // too late for a gate. The exact arrival stays as the load condition.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;
    op_t  entry_q;

    pre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (lowest_free[entry]),
      .test_mode (scan_en),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (arrive_onehot[entry]) begin
        entry_q <= arriving;
      end
    end

    assign stored[entry] = entry_q;
  end

  logic older_clock;

  pre_clock_gate u_older_gate (
    .clk       (clk),
    .enable    (valid_q != '1),
    .test_mode (scan_en),
    .gclk      (older_clock)
  );

  always_ff @(posedge older_clock) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (arrive_onehot[entry]) begin
        for (int other = 0; other < ENTRIES; other++) begin
          older_q[entry][other] <= 1'b0;
          older_q[other][entry] <= valid_q[other];
        end
      end
    end
  end

endmodule
