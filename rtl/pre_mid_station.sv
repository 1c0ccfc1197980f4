// ============================================================================
// pre_mid_station.sv : spine mid station between rows 0 and 1
// ============================================================================

module pre_mid_station (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_mode,
  output logic                row_reset_n,

  // Ingress from the foot
  input  logic                foot_ig_valid,
  input  logic [255:0]        foot_ig_data,
  input  logic                foot_ig_sop,
  input  logic                foot_ig_eop,
  input  logic [5:0]          foot_ig_bytes,
  input  logic [4:0]          foot_ig_slot,

  // Ingress to the row banks
  output logic [3:0]          row_ig_valid,
  output logic [255:0]        row_ig_data,
  output logic                row_ig_sop,
  output logic                row_ig_eop,
  output logic [5:0]          row_ig_bytes,
  output logic [2:0]          row_ig_slot,

  // Ops from the foot
  input  logic                foot_op_valid,
  input  logic [3:0]          foot_op_code,
  input  logic [4:0]          foot_op_tag,
  input  logic [4:0]          foot_op_slot,
  input  logic [15:0]         foot_op_offset,
  input  logic [1:0]          foot_op_size,
  input  logic [63:0]         foot_op_wdata,
  input  logic                foot_op_reject,

  // Ops to the row banks
  output logic [3:0]          row_op_valid,
  output logic [3:0]          row_op_code,
  output logic [4:0]          row_op_tag,
  output logic [2:0]          row_op_slot,
  output logic [15:0]         row_op_offset,
  output logic [1:0]          row_op_size,
  output logic [63:0]         row_op_wdata,
  output logic                row_op_reject,

  // Credits and reports
  input  logic [7:0]          row_ig_credit,
  input  logic [7:0]          row_op_credit,
  input  logic [31:0]         row_ready_report,
  input  logic [31:0]         row_free_report,
  output logic [7:0]          foot_ig_credit,
  output logic [7:0]          foot_op_credit,
  output logic [31:0]         foot_ready_report,
  output logic [31:0]         foot_free_report,

  // Responses from the row banks
  input  logic [3:0]          row_rsp_valid,
  output logic [3:0]          row_rsp_ready,
  input  logic [3:0][63:0]    row_rsp_rdata,
  input  logic [3:0][4:0]     row_rsp_tag,
  input  logic [3:0][2:0]     row_rsp_status,

  // Responses to the foot
  output logic                foot_rsp_valid,
  output logic [63:0]         foot_rsp_rdata,
  output logic [4:0]          foot_rsp_tag,
  output logic [2:0]          foot_rsp_status,

  // Egress from the row banks
  input  logic [3:0]          row_eg_valid,
  output logic [3:0]          row_eg_ready,
  input  logic [3:0][255:0]   row_eg_data,
  input  logic [3:0]          row_eg_sop,
  input  logic [3:0]          row_eg_eop,
  input  logic [3:0][5:0]     row_eg_bytes,
  input  logic [3:0][2:0]     row_eg_slot,
  input  logic [3:0]          row_eg_skip,

  // Egress to the foot
  output logic                foot_eg_valid,
  input  logic                foot_eg_ready,
  output logic [255:0]        foot_eg_data,
  output logic                foot_eg_sop,
  output logic                foot_eg_eop,
  output logic [5:0]          foot_eg_bytes,
  output logic [4:0]          foot_eg_slot,
  output logic                foot_eg_skip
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
    logic [4:0]   slot;
    logic         skip;
  } token_t;

  always_ff @(posedge clk) begin
    row_reset_n <= reset_n;
  end

  // ==========================================================================
  // Ingress and ops toward the rows
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_ig_valid <= 4'd0;
      row_op_valid <= 4'd0;
    end else begin
      row_ig_valid <= foot_ig_valid ? (4'd1 << foot_ig_slot[4:3]) : 4'd0;
      row_op_valid <= foot_op_valid ? (4'd1 << foot_op_slot[4:3]) : 4'd0;
    end
  end

  // Data follows the foot every cycle and counts only with its valid
  always_ff @(posedge clk) begin
    row_ig_data   <= foot_ig_data;
    row_ig_sop    <= foot_ig_sop;
    row_ig_eop    <= foot_ig_eop;
    row_ig_bytes  <= foot_ig_bytes;
    row_ig_slot   <= foot_ig_slot[2:0];
    row_op_code   <= foot_op_code;
    row_op_tag    <= foot_op_tag;
    row_op_slot   <= foot_op_slot[2:0];
    row_op_offset <= foot_op_offset;
    row_op_size   <= foot_op_size;
    row_op_wdata  <= foot_op_wdata;
    row_op_reject <= foot_op_reject;
  end

  // ==========================================================================
  // Credits and reports toward the foot
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      foot_ig_credit    <= 8'd0;
      foot_op_credit    <= 8'd0;
      foot_ready_report <= 32'd0;
      foot_free_report  <= 32'd0;
    end else begin
      foot_ig_credit    <= row_ig_credit;
      foot_op_credit    <= row_op_credit;
      foot_ready_report <= row_ready_report;
      foot_free_report  <= row_free_report;
    end
  end

  // ==========================================================================
  // Response merge
  // ==========================================================================

  logic [3:0]      rsp_head_valid;
  logic [3:0]      rsp_skid_valid;
  logic [3:0]      rsp_head_valid_next;
  logic [3:0]      rsp_skid_valid_next;
  logic [3:0]      rsp_push;
  logic [3:0]      rsp_pop;
  response_t [3:0] rsp_head;
  response_t [3:0] rsp_skid;
  logic [1:0]      rsp_last;
  logic [1:0]      rsp_last_next;
  logic [1:0]      rsp_pick;
  logic [1:0]      rsp_pick_next;

  // Local copies of the ready registers, so that the nets up to the rows
  // do not carry this station's own logic
  logic [3:0]      rsp_ready_local;
  logic [3:0]      eg_ready_local;

  // The merge picks a cycle ahead from the next valid bits, so the output
  // mux selects from registers. The one-hot copies of the pick each serve a
  // group of lanes.
  localparam int RSP_GROUP  = 16;
  localparam int RSP_COPIES = 64 / RSP_GROUP + 1;

  logic [RSP_COPIES-1:0][3:0] rsp_select;

  // Round robin, starting after the row served last
  assign rsp_last_next = foot_rsp_valid ? rsp_pick : rsp_last;

  always_comb begin
    rsp_pick_next = rsp_last_next;
    for (int step = 4; step >= 1; step--) begin
      if (rsp_head_valid_next[2'(rsp_last_next + 2'(step))]) begin
        rsp_pick_next = 2'(rsp_last_next + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_last   <= 2'd3;
      rsp_pick   <= 2'd3;
      rsp_select <= {RSP_COPIES{4'b1000}};
    end else begin
      rsp_last   <= rsp_last_next;
      rsp_pick   <= rsp_pick_next;
      rsp_select <= {RSP_COPIES{4'd1 << rsp_pick_next}};
    end
  end

  always_comb begin
    {foot_rsp_rdata, foot_rsp_tag, foot_rsp_status} = '0;
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 64; lane++) begin
        foot_rsp_rdata[lane] |= rsp_select[lane / RSP_GROUP][row] & rsp_head[row].rdata[lane];
      end
      foot_rsp_tag    |= {5{rsp_select[RSP_COPIES-1][row]}} & rsp_head[row].tag;
      foot_rsp_status |= {3{rsp_select[RSP_COPIES-1][row]}} & rsp_head[row].status;
    end
  end

  assign foot_rsp_valid = |rsp_head_valid;
  assign rsp_pop        = foot_rsp_valid ? (4'd1 << rsp_pick) : 4'd0;
  assign rsp_push       = row_rsp_valid & rsp_ready_local;

  for (genvar row = 0; row < 4; row++) begin : g_rsp
    response_t arriving;

    assign arriving = '{rdata: row_rsp_rdata[row], tag: row_rsp_tag[row], status: row_rsp_status[row]};

    assign rsp_head_valid_next[row] = (!rsp_head_valid[row] || rsp_pop[row])
                                      ? (rsp_skid_valid[row] || rsp_push[row]) : 1'b1;
    assign rsp_skid_valid_next[row] = (!rsp_head_valid[row] || rsp_pop[row])
                                      ? (rsp_skid_valid[row] && rsp_push[row])
                                      : (rsp_skid_valid[row] || rsp_push[row]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rsp_head_valid[row]  <= 1'b0;
        rsp_skid_valid[row]  <= 1'b0;
        row_rsp_ready[row]   <= 1'b0;
        rsp_ready_local[row] <= 1'b0;
      end else begin
        rsp_head_valid[row]  <= rsp_head_valid_next[row];
        rsp_skid_valid[row]  <= rsp_skid_valid_next[row];
        row_rsp_ready[row]   <= !(rsp_head_valid_next[row] && rsp_skid_valid_next[row]);
        rsp_ready_local[row] <= !(rsp_head_valid_next[row] && rsp_skid_valid_next[row]);
      end
    end

    logic skid_clock;

    pre_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (rsp_push[row]),
      .test_mode (test_mode),
      .gclk      (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      rsp_skid[row] <= arriving;
    end

    // The head stays on the plain clock, because its load waits for the merge
    always_ff @(posedge clk) begin
      if ((!rsp_head_valid[row] || rsp_pop[row]) && (rsp_skid_valid[row] || rsp_push[row])) begin
        rsp_head[row] <= rsp_skid_valid[row] ? rsp_skid[row] : arriving;
      end
    end
  end

  // ==========================================================================
  // Egress order and merge
  // ==========================================================================

  // Row of every TRANSMIT sent up, in a ring of 32 entries. At most 32 are
  // open, four per slice, which the foot enforces. The two oldest rows are
  // also kept one-hot in order_head and order_second (zero when absent). A
  // pop then only chooses among these registers and the third row, which
  // the read pointer alone selects from the ring.
  logic [31:0][1:0] order;
  logic [4:0]       order_write;
  logic [4:0]       order_read;
  logic [4:0]       order_read_third;
  logic [5:0]       order_count;
  logic [5:0]       order_count_kept;
  logic             order_three;
  logic [3:0]       order_head;
  logic [3:0]       order_second;
  logic [3:0]       order_third;
  logic [3:0]       order_head_next;
  logic [3:0]       order_second_next;
  logic             order_push;
  logic [3:0]       order_row;
  logic             order_pop;

  // The token select is copied once per group of lanes to keep its fanout
  // low. Every copy loads the same value as the head.
  localparam int SELECT_GROUP  = 16;
  localparam int SELECT_COPIES = 256 / SELECT_GROUP + 1;

  logic [SELECT_COPIES-1:0][3:0] eg_select;

  logic   eg_accept;
  logic   eg_head_valid;
  logic   eg_skid_valid;
  logic   eg_head_valid_next;
  logic   eg_skid_valid_next;
  logic   eg_pop;
  token_t eg_arriving;
  token_t eg_head;
  token_t eg_skid;

  // Token of the head row, one AND-OR per lane
  logic [3:0] control_select;

  assign control_select = eg_select[SELECT_COPIES-1];

  always_comb begin
    eg_arriving = '0;
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 256; lane++) begin
        eg_arriving.data[lane] |= eg_select[lane / SELECT_GROUP][row] & row_eg_data[row][lane];
      end
      eg_arriving.sop       |= control_select[row] & row_eg_sop[row];
      eg_arriving.eop       |= control_select[row] & row_eg_eop[row];
      eg_arriving.bytes     |= {6{control_select[row]}} & row_eg_bytes[row];
      eg_arriving.slot[2:0] |= {3{control_select[row]}} & row_eg_slot[row];
      eg_arriving.skip      |= control_select[row] & row_eg_skip[row];
    end
    eg_arriving.slot[4:3] = {control_select[3] | control_select[2], control_select[3] | control_select[1]};
  end

  assign eg_accept = |(row_eg_valid & eg_ready_local);

  // Pushed a cycle after the TRANSMIT passes, which is still long before its
  // token can arrive. The row is registered here beside the op register, off
  // the op nets that run up to the rows.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_row <= 4'd0;
    end else begin
      order_row <= (foot_op_valid && foot_op_code == OP_TRANSMIT) ? (4'd1 << foot_op_slot[4:3]) : 4'd0;
    end
  end

  assign order_push = |order_row;
  assign order_pop  = |(row_eg_valid & eg_ready_local & row_eg_eop);

  // Next two oldest rows. order_three tells that a third one is in the ring,
  // and is set up a cycle ahead with the pop as the last choice.
  assign order_read_third = order_read + 5'd2;
  assign order_third      = 4'd1 << order[order_read_third];
  assign order_count_kept = order_count + 6'(order_push);

  always_comb begin
    if (order_pop) begin
      order_head_next   = |order_second ? order_second : (order_push ? order_row : 4'd0);
      order_second_next = order_three ? order_third
                        : ((|order_second && order_push) ? order_row : 4'd0);
    end else begin
      order_head_next   = |order_head ? order_head : (order_push ? order_row : 4'd0);
      order_second_next = |order_second ? order_second
                        : ((|order_head && order_push) ? order_row : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_write  <= 5'd0;
      order_read   <= 5'd0;
      order_count  <= 6'd0;
      order_three  <= 1'b0;
      order_head   <= 4'd0;
      order_second <= 4'd0;
      eg_select    <= '0;
    end else begin
      order_write  <= order_write + 5'(order_push);
      order_read   <= order_read + 5'(order_pop);
      order_count  <= order_pop ? order_count_kept - 6'd1 : order_count_kept;
      order_three  <= order_pop ? order_count_kept >= 6'd4 : order_count_kept >= 6'd3;
      order_head   <= order_head_next;
      order_second <= order_second_next;
      eg_select    <= {SELECT_COPIES{order_head_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_write] <= {order_row[3] | order_row[2], order_row[3] | order_row[1]};
    end
  end

  // Merged stream skid buffer
  assign eg_pop             = eg_head_valid && foot_eg_ready;
  assign eg_head_valid_next = (!eg_head_valid || eg_pop) ? (eg_skid_valid || eg_accept) : 1'b1;
  assign eg_skid_valid_next = (!eg_head_valid || eg_pop) ? (eg_skid_valid && eg_accept)
                                                         : (eg_skid_valid || eg_accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eg_head_valid  <= 1'b0;
      eg_skid_valid  <= 1'b0;
      row_eg_ready   <= 4'd0;
      eg_ready_local <= 4'd0;
    end else begin
      eg_head_valid  <= eg_head_valid_next;
      eg_skid_valid  <= eg_skid_valid_next;
      row_eg_ready   <= (eg_head_valid_next && eg_skid_valid_next) ? 4'd0 : order_head_next;
      eg_ready_local <= (eg_head_valid_next && eg_skid_valid_next) ? 4'd0 : order_head_next;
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

  assign foot_eg_valid = eg_head_valid;
  assign {foot_eg_data, foot_eg_sop, foot_eg_eop, foot_eg_bytes, foot_eg_slot, foot_eg_skip} = eg_head;

endmodule
