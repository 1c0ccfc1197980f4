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
  logic [1:0]      rsp_pick;

  // Round robin, starting after the row served last
  always_comb begin
    rsp_pick = rsp_last;
    for (int step = 4; step >= 1; step--) begin
      if (rsp_head_valid[2'(rsp_last + 2'(step))]) begin
        rsp_pick = 2'(rsp_last + 2'(step));
      end
    end
  end

  assign foot_rsp_valid = |rsp_head_valid;
  assign {foot_rsp_rdata, foot_rsp_tag, foot_rsp_status} = rsp_head[rsp_pick];
  assign rsp_pop  = foot_rsp_valid ? (4'd1 << rsp_pick) : 4'd0;
  assign rsp_push = row_rsp_valid & row_rsp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_last <= 2'd3;
    end else if (foot_rsp_valid) begin
      rsp_last <= rsp_pick;
    end
  end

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
        rsp_head_valid[row] <= 1'b0;
        rsp_skid_valid[row] <= 1'b0;
        row_rsp_ready[row]  <= 1'b0;
      end else begin
        rsp_head_valid[row] <= rsp_head_valid_next[row];
        rsp_skid_valid[row] <= rsp_skid_valid_next[row];
        row_rsp_ready[row]  <= !(rsp_head_valid_next[row] && rsp_skid_valid_next[row]);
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

  // Row of every TRANSMIT sent up, oldest at entry 0. At most 32 are open,
  // four per slice, which the foot enforces. order_fill is one-hot in the
  // number of entries, so the write position and the empty test take no
  // arithmetic.
  logic [31:0][1:0] order;
  logic [31:0][1:0] order_shifted;
  logic [32:0]      order_fill;
  logic [32:0]      order_place;
  logic             order_push;
  logic [1:0]       order_row;
  logic             order_pop;
  logic             order_valid_next;
  logic [1:0]       order_head_next;

  logic   eg_accept;
  logic   eg_head_valid;
  logic   eg_skid_valid;
  logic   eg_head_valid_next;
  logic   eg_skid_valid_next;
  logic   eg_pop;
  token_t eg_arriving;
  token_t eg_head;
  token_t eg_skid;

  assign eg_accept   = |(row_eg_valid & row_eg_ready);
  assign eg_arriving = '{data:  row_eg_data[order[0]],
                         sop:   row_eg_sop[order[0]],
                         eop:   row_eg_eop[order[0]],
                         bytes: row_eg_bytes[order[0]],
                         slot:  {order[0], row_eg_slot[order[0]]},
                         skip:  row_eg_skip[order[0]]};

  // Pushed from this station's own op register, a cycle after the TRANSMIT
  // passes, which is still long before its token can arrive
  assign order_push       = |row_op_valid && row_op_code == OP_TRANSMIT;
  assign order_row        = {row_op_valid[3] | row_op_valid[2], row_op_valid[3] | row_op_valid[1]};
  assign order_pop        = |(row_eg_valid & row_eg_ready & row_eg_eop);
  assign order_place      = order_pop ? {1'b0, order_fill[32:1]} : order_fill;
  assign order_valid_next = order_push || !order_place[0];
  assign order_head_next  = (order_push && order_place[0]) ? order_row
                          : (order_pop ? order[1] : order[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_fill <= 33'd1;
    end else if (order_push && !order_pop) begin
      order_fill <= {order_fill[31:0], 1'b0};
    end else if (order_pop && !order_push) begin
      order_fill <= {1'b0, order_fill[32:1]};
    end
  end

  assign order_shifted = {order[31], order[31:1]};

  for (genvar entry = 0; entry < 32; entry++) begin : g_order
    always_ff @(posedge clk) begin
      if (order_push && order_place[entry]) begin
        order[entry] <= order_row;
      end else if (order_pop) begin
        order[entry] <= order_shifted[entry];
      end
    end
  end

  // Merged stream skid buffer
  assign eg_pop             = eg_head_valid && foot_eg_ready;
  assign eg_head_valid_next = (!eg_head_valid || eg_pop) ? (eg_skid_valid || eg_accept) : 1'b1;
  assign eg_skid_valid_next = (!eg_head_valid || eg_pop) ? (eg_skid_valid && eg_accept)
                                                         : (eg_skid_valid || eg_accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eg_head_valid <= 1'b0;
      eg_skid_valid <= 1'b0;
      row_eg_ready  <= 4'd0;
    end else begin
      eg_head_valid <= eg_head_valid_next;
      eg_skid_valid <= eg_skid_valid_next;
      row_eg_ready  <= (order_valid_next && !(eg_head_valid_next && eg_skid_valid_next))
                       ? (4'd1 << order_head_next) : 4'd0;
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
