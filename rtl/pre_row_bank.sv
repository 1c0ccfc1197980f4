// ============================================================================
// pre_row_bank.sv : spine register bank for one slice row
// ============================================================================

module pre_row_bank (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_mode,
  output logic                slice_rst_n,

  // Ingress from the mid station
  input  logic                mid_ig_valid,
  input  logic [255:0]        mid_ig_data,
  input  logic                mid_ig_sop,
  input  logic                mid_ig_eop,
  input  logic [5:0]          mid_ig_bytes,
  input  logic [2:0]          mid_ig_slot,

  // Ops from the mid station
  input  logic                mid_op_valid,
  input  logic [3:0]          mid_op_code,
  input  logic [4:0]          mid_op_tag,
  input  logic [2:0]          mid_op_slot,
  input  logic [15:0]         mid_op_offset,
  input  logic [1:0]          mid_op_size,
  input  logic [63:0]         mid_op_wdata,
  input  logic                mid_op_reject,

  // Credits and reports to the mid station
  output logic [1:0]          mid_ig_credit,
  output logic [1:0]          mid_op_credit,
  output logic [7:0]          mid_ready_report,
  output logic [7:0]          mid_free_report,

  // Responses to the mid station
  output logic                mid_rsp_valid,
  input  logic                mid_rsp_ready,
  output logic [63:0]         mid_rsp_rdata,
  output logic [4:0]          mid_rsp_tag,
  output logic [2:0]          mid_rsp_status,

  // Egress to the mid station
  output logic                mid_eg_valid,
  input  logic                mid_eg_ready,
  output logic [255:0]        mid_eg_data,
  output logic                mid_eg_sop,
  output logic                mid_eg_eop,
  output logic [5:0]          mid_eg_bytes,
  output logic [2:0]          mid_eg_slot,
  output logic                mid_eg_skip,

  // Ingress to the slices
  output logic [1:0]          slice_ig_valid,
  output logic [255:0]        slice_ig_data,
  output logic                slice_ig_sop,
  output logic                slice_ig_eop,
  output logic [5:0]          slice_ig_bytes,
  output logic [1:0]          slice_ig_slot,
  input  logic [1:0]          slice_ig_credit,

  // Ops to the slices
  output logic [1:0]          slice_op_valid,
  output logic [3:0]          slice_op_code,
  output logic [4:0]          slice_op_tag,
  output logic [1:0]          slice_op_slot,
  output logic [15:0]         slice_op_offset,
  output logic [1:0]          slice_op_size,
  output logic [63:0]         slice_op_wdata,
  output logic                slice_op_reject,
  input  logic [1:0]          slice_op_credit,

  // Responses from the slices
  input  logic [1:0]          slice_rsp_valid,
  output logic [1:0]          slice_rsp_ready,
  input  logic [1:0][63:0]    slice_rsp_rdata,
  input  logic [1:0][4:0]     slice_rsp_tag,
  input  logic [1:0][2:0]     slice_rsp_status,

  // Egress from the slices
  input  logic [1:0]          slice_eg_valid,
  output logic [1:0]          slice_eg_ready,
  input  logic [1:0][255:0]   slice_eg_data,
  input  logic [1:0]          slice_eg_sop,
  input  logic [1:0]          slice_eg_eop,
  input  logic [1:0][5:0]     slice_eg_bytes,
  input  logic [1:0][1:0]     slice_eg_slot,
  input  logic [1:0]          slice_eg_skip,

  // Slot reports from the slices
  input  logic [1:0]          slice_rdy_valid,
  input  logic [1:0][1:0]     slice_rdy_slot,
  input  logic [1:0]          slice_free_valid,
  input  logic [1:0][1:0]     slice_free_slot
);

  localparam logic [3:0] OP_TRANSMIT = 4'd6;

  typedef struct packed {
    logic [63:0] rdata;
    logic [4:0]  tag;
    logic [2:0]  status;
  } response_t;

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
    logic [2:0]   slot;
    logic         skip;
  } token_t;

  always_ff @(posedge clk) begin
    slice_rst_n <= reset_n;
  end

  // ==========================================================================
  // Ingress and ops toward the slices
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_ig_valid <= 2'd0;
      slice_op_valid <= 2'd0;
    end else begin
      slice_ig_valid <= mid_ig_valid ? (2'd1 << mid_ig_slot[2]) : 2'd0;
      slice_op_valid <= mid_op_valid ? (2'd1 << mid_op_slot[2]) : 2'd0;
    end
  end

  // Data follows the mid station every cycle and counts only with its valid
  always_ff @(posedge clk) begin
    slice_ig_data   <= mid_ig_data;
    slice_ig_sop    <= mid_ig_sop;
    slice_ig_eop    <= mid_ig_eop;
    slice_ig_bytes  <= mid_ig_bytes;
    slice_ig_slot   <= mid_ig_slot[1:0];
    slice_op_code   <= mid_op_code;
    slice_op_tag    <= mid_op_tag;
    slice_op_slot   <= mid_op_slot[1:0];
    slice_op_offset <= mid_op_offset;
    slice_op_size   <= mid_op_size;
    slice_op_wdata  <= mid_op_wdata;
    slice_op_reject <= mid_op_reject;
  end

  // ==========================================================================
  // Credits and reports toward the mid station
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mid_ig_credit    <= 2'd0;
      mid_op_credit    <= 2'd0;
      mid_ready_report <= 8'd0;
      mid_free_report  <= 8'd0;
    end else begin
      mid_ig_credit <= slice_ig_credit;
      mid_op_credit <= slice_op_credit;
      for (int side = 0; side < 2; side++) begin
        mid_ready_report[4 * side +: 4] <= slice_rdy_valid[side] ? (4'd1 << slice_rdy_slot[side]) : 4'd0;
        mid_free_report[4 * side +: 4]  <= slice_free_valid[side] ? (4'd1 << slice_free_slot[side]) : 4'd0;
      end
    end
  end

  // ==========================================================================
  // Response merge
  // ==========================================================================

  logic [1:0]      rsp_head_valid;
  logic [1:0]      rsp_skid_valid;
  logic [1:0]      rsp_head_valid_next;
  logic [1:0]      rsp_skid_valid_next;
  logic [1:0]      rsp_push;
  logic [1:0]      rsp_pop;
  response_t [1:0] rsp_head;
  response_t [1:0] rsp_skid;
  logic            rsp_last;
  logic            rsp_last_next;
  logic            rsp_pick;
  logic            rsp_pick_next;

  // The merge picks a cycle ahead from the next valid bits, so the output
  // mux selects from registers. Each copy of the pick serves a group of
  // lanes.
  localparam int RSP_GROUP  = 16;
  localparam int RSP_COPIES = 64 / RSP_GROUP + 1;

  logic [RSP_COPIES-1:0] rsp_select;

  // Alternate when both slices wait
  assign rsp_last_next = (mid_rsp_valid && mid_rsp_ready) ? rsp_pick : rsp_last;
  assign rsp_pick_next = (rsp_head_valid_next == 2'b11) ? !rsp_last_next : rsp_head_valid_next[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_last   <= 1'b1;
      rsp_pick   <= 1'b0;
      rsp_select <= '0;
    end else begin
      rsp_last   <= rsp_last_next;
      rsp_pick   <= rsp_pick_next;
      rsp_select <= {RSP_COPIES{rsp_pick_next}};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      mid_rsp_rdata[lane] = rsp_head[rsp_select[lane / RSP_GROUP]].rdata[lane];
    end
    mid_rsp_tag    = rsp_head[rsp_select[RSP_COPIES-1]].tag;
    mid_rsp_status = rsp_head[rsp_select[RSP_COPIES-1]].status;
  end

  assign mid_rsp_valid = |rsp_head_valid;
  assign rsp_pop       = (mid_rsp_valid && mid_rsp_ready) ? (2'd1 << rsp_pick) : 2'd0;
  assign rsp_push      = slice_rsp_valid & slice_rsp_ready;

  for (genvar side = 0; side < 2; side++) begin : g_rsp
    response_t arriving;

    assign arriving = '{rdata: slice_rsp_rdata[side], tag: slice_rsp_tag[side], status: slice_rsp_status[side]};

    assign rsp_head_valid_next[side] = (!rsp_head_valid[side] || rsp_pop[side])
                                       ? (rsp_skid_valid[side] || rsp_push[side]) : 1'b1;
    assign rsp_skid_valid_next[side] = (!rsp_head_valid[side] || rsp_pop[side])
                                       ? (rsp_skid_valid[side] && rsp_push[side])
                                       : (rsp_skid_valid[side] || rsp_push[side]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rsp_head_valid[side]  <= 1'b0;
        rsp_skid_valid[side]  <= 1'b0;
        slice_rsp_ready[side] <= 1'b0;
      end else begin
        rsp_head_valid[side]  <= rsp_head_valid_next[side];
        rsp_skid_valid[side]  <= rsp_skid_valid_next[side];
        slice_rsp_ready[side] <= !(rsp_head_valid_next[side] && rsp_skid_valid_next[side]);
      end
    end

    logic skid_clock;

    pre_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (rsp_push[side]),
      .test_mode (test_mode),
      .gclk      (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      rsp_skid[side] <= arriving;
    end

    // The head stays on the plain clock, because its load waits for the merge
    always_ff @(posedge clk) begin
      if ((!rsp_head_valid[side] || rsp_pop[side]) && (rsp_skid_valid[side] || rsp_push[side])) begin
        rsp_head[side] <= rsp_skid_valid[side] ? rsp_skid[side] : arriving;
      end
    end
  end

  // ==========================================================================
  // Egress order and merge
  // ==========================================================================

  // Slice of every TRANSMIT sent to this row, oldest at entry 0. At most
  // eight are open, four per slice, which the foot enforces. order_fill is
  // one-hot in the number of entries.
  logic [7:0] order;
  logic [7:0] order_shifted;
  logic [8:0] order_fill;
  logic [8:0] order_place;
  logic       order_push;
  logic       order_pop;
  logic       order_valid_next;
  logic       order_head_next;

  logic   eg_accept;
  logic   eg_head_valid;
  logic   eg_skid_valid;
  logic   eg_head_valid_next;
  logic   eg_skid_valid_next;
  logic   eg_pop;
  token_t eg_arriving;
  token_t eg_head;
  token_t eg_skid;

  // The token select is copied once per group of lanes to keep its fanout
  // low. Every copy loads the same value as the head of the order.
  localparam int SELECT_GROUP  = 16;
  localparam int SELECT_COPIES = 256 / SELECT_GROUP + 1;

  logic [SELECT_COPIES-1:0] eg_select;
  logic                     control_select;

  always_ff @(posedge clk) begin
    eg_select <= {SELECT_COPIES{order_head_next}};
  end

  assign control_select = eg_select[SELECT_COPIES-1];

  always_comb begin
    for (int lane = 0; lane < 256; lane++) begin
      eg_arriving.data[lane] = slice_eg_data[eg_select[lane / SELECT_GROUP]][lane];
    end
    eg_arriving.sop   = slice_eg_sop[control_select];
    eg_arriving.eop   = slice_eg_eop[control_select];
    eg_arriving.bytes = slice_eg_bytes[control_select];
    eg_arriving.slot  = {control_select, slice_eg_slot[control_select]};
    eg_arriving.skip  = slice_eg_skip[control_select];
  end

  assign eg_accept = |(slice_eg_valid & slice_eg_ready);

  // Pushed from the slice op register, a cycle after the TRANSMIT passes,
  // which is still long before its token can arrive
  assign order_push       = |slice_op_valid && slice_op_code == OP_TRANSMIT;
  assign order_pop        = |(slice_eg_valid & slice_eg_ready & slice_eg_eop);
  assign order_place      = order_pop ? {1'b0, order_fill[8:1]} : order_fill;
  assign order_valid_next = order_push || !order_place[0];
  assign order_head_next  = (order_push && order_place[0]) ? slice_op_valid[1]
                          : (order_pop ? order[1] : order[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_fill <= 9'd1;
    end else if (order_push && !order_pop) begin
      order_fill <= {order_fill[7:0], 1'b0};
    end else if (order_pop && !order_push) begin
      order_fill <= {1'b0, order_fill[8:1]};
    end
  end

  assign order_shifted = {order[7], order[7:1]};

  for (genvar entry = 0; entry < 8; entry++) begin : g_order
    always_ff @(posedge clk) begin
      if (order_push && order_place[entry]) begin
        order[entry] <= slice_op_valid[1];
      end else if (order_pop) begin
        order[entry] <= order_shifted[entry];
      end
    end
  end

  // Merged stream skid buffer
  assign eg_pop             = eg_head_valid && mid_eg_ready;
  assign eg_head_valid_next = (!eg_head_valid || eg_pop) ? (eg_skid_valid || eg_accept) : 1'b1;
  assign eg_skid_valid_next = (!eg_head_valid || eg_pop) ? (eg_skid_valid && eg_accept)
                                                         : (eg_skid_valid || eg_accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eg_head_valid  <= 1'b0;
      eg_skid_valid  <= 1'b0;
      slice_eg_ready <= 2'd0;
    end else begin
      eg_head_valid  <= eg_head_valid_next;
      eg_skid_valid  <= eg_skid_valid_next;
      slice_eg_ready <= (order_valid_next && !(eg_head_valid_next && eg_skid_valid_next))
                        ? (2'd1 << order_head_next) : 2'd0;
    end
  end

  logic eg_skid_clock;
  logic eg_head_clock;
  logic eg_head_load;

  assign eg_head_load = (!eg_head_valid || eg_pop) && (eg_skid_valid || eg_accept);

  pre_clock_gate u_eg_skid_gate (
    .clk       (clk),
    .enable    (eg_accept),
    .test_mode (test_mode),
    .gclk      (eg_skid_clock)
  );

  pre_clock_gate u_eg_head_gate (
    .clk       (clk),
    .enable    (eg_head_load),
    .test_mode (test_mode),
    .gclk      (eg_head_clock)
  );

  always_ff @(posedge eg_skid_clock) begin
    eg_skid <= eg_arriving;
  end

  always_ff @(posedge eg_head_clock) begin
    eg_head <= eg_skid_valid ? eg_skid : eg_arriving;
  end

  assign mid_eg_valid = eg_head_valid;
  assign {mid_eg_data, mid_eg_sop, mid_eg_eop, mid_eg_bytes, mid_eg_slot, mid_eg_skip} = eg_head;

endmodule
