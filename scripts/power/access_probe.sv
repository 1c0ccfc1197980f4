// ============================================================================
// access_probe.sv : buffer access and register load counts per slice
// ============================================================================

module pre_access_probe #(
  parameter int FWD_ENTRIES = 7
) (
  input  logic                   clk,
  input  logic [2:0]             slice_id,

  // traffic window at the top
  input  logic                   in_fire,
  input  logic                   eg_fire,

  // buffer port
  input  logic [3:0]             lane_ce,
  input  logic                   ingress_grant,
  input  logic                   egress_grant,
  input  logic                   op_read,
  input  logic                   store_write,
  input  logic [3:0]             store_lane_enable,
  input  logic signed [17:0]     op_address,
  input  logic [1:0]             op_size,

  // ops
  input  logic                   op_valid,
  input  logic [3:0]             op_code,
  input  logic                   op_reject,
  input  logic                   issue_valid,
  input  logic [3:0]             issue_code,
  input  logic                   issue_squash,
  input  logic                   issue_new,

  // egress realigner
  input  logic                   realign_landing_q,
  input  logic                   realign_land_flush_q,
  input  logic                   realign_push,
  input  logic                   realign_pop,
  input  logic [2:0]             realign_out_count_q,

  // hazard tracker
  input  logic                   tracker_reset_n_q,
  input  logic                   issue_store,
  input  logic                   store_take,
  input  logic [FWD_ENTRIES-1:0] free_onehot,
  input  logic [FWD_ENTRIES-1:0] entry_freeing,
  input  logic                   merge_pending_q,
  input  logic                   merge_valid,
  input  logic [2:0]             merge_index_q,

  // load/store unit
  input  logic                   check_valid,
  input  logic                   read_valid_q,
  input  logic                   read_store_q,

  // op queue
  input  logic [7:0]             arrive_onehot,

  // response queue
  input  logic                   pipe_valid,
  input  logic                   side_valid,
  input  logic                   response_pop,
  input  logic [2:0]             response_base,

  // pointer unit
  input  logic                   pointer_reset_n_q,
  input  logic                   fill_valid,
  input  logic [1:0]             fill_slot,
  input  logic                   ready_valid,
  input  logic [1:0]             ready_slot,
  input  logic                   done_valid,
  input  logic [1:0]             done_slot,
  input  logic                   apply,
  input  logic [1:0]             issue_slot,
  input  logic                   is_adjust,
  input  logic                   is_transmit,
  input  logic                   is_drop,
  input  logic                   report,
  input  logic [1:0]             report_slot,

  // ingress writer
  input  logic                   ig_valid,
  input  logic [2:0]             write_pointer_q,
  input  logic                   test_mode
);

  localparam int LIMIT = 192;

  string  label [LIMIT];
  longint run_count [LIMIT];
  longint open_count [LIMIT];
  longint window_count [LIMIT];
  int     total = 0;
  int     slot;
  bit     named = 0;
  bit     opened = 0;
  longint edge_count = 0;
  longint first_edge = 0;
  longint last_edge = 0;

  initial begin
    for (int index = 0; index < LIMIT; index++) begin
      run_count[index]    = 0;
      open_count[index]   = 0;
      window_count[index] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counting
  // ---------------------------------------------------------------------------

  // An index below zero leaves the label without a suffix.
  function automatic void tally(string name, int index, bit hit);
    if (!named) label[slot] = (index < 0) ? name : $sformatf("%s.%0d", name, index);
    if (hit) begin
      run_count[slot]++;
      if (opened) open_count[slot]++;
    end
    slot++;
  endfunction

  string class_names [4] = '{"load", "store", "adjust", "other"};

  function automatic int op_class(logic [3:0] code);
    case (code)
      4'd0:             return 0;
      4'd1:             return 1;
      4'd2, 4'd3, 4'd4: return 2;
      default:          return 3;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Lanes touched by the op in the issue register
  // ---------------------------------------------------------------------------

  logic [17:0] last_address;
  logic [1:0]  first_lane;
  logic [1:0]  last_lane;
  logic [3:0]  touched;

  assign last_address = op_address + (18'd1 << op_size) - 18'd1;
  assign first_lane   = op_address[4:3];
  assign last_lane    = last_address[4:3];
  assign touched      = (4'd1 << first_lane) | (4'd1 << last_lane);

  // ---------------------------------------------------------------------------
  // Every edge
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    int users;

    edge_count++;
    if (in_fire && !opened) begin
      opened     = 1;
      first_edge = edge_count;
    end
    slot = 0;

    tally("cycles", -1, 1'b1);

    // lanes by requester
    for (int lane = 0; lane < 4; lane++) begin
      users = int'(ingress_grant) + int'(egress_grant) + int'(op_read)
            + int'(store_write && store_lane_enable[lane]);
      tally("lane_ce", lane, lane_ce[lane]);
      tally("lane_ingress", lane, ingress_grant);
      tally("lane_egress", lane, egress_grant);
      tally("lane_op", lane, op_read);
      tally("lane_op_touched", lane, op_read && touched[lane]);
      tally("lane_store", lane, store_write && store_lane_enable[lane]);
      tally("lane_ce_touched", lane, ingress_grant || egress_grant || (op_read && touched[lane])
                                     || (store_write && store_lane_enable[lane]));
      tally("lane_shared", lane, users > 1);
    end

    // ops by class
    foreach (class_names[index]) begin
      tally({"op_arrive_", class_names[index]}, -1, op_valid && (op_class(op_code) == index));
      tally({"op_issue_", class_names[index]}, -1, issue_valid && (op_class(issue_code) == index));
    end
    tally("op_arrive_rejected", -1, op_valid && op_reject);
    tally("op_issue_squashed", -1, issue_valid && issue_squash);
    for (int lanes = 1; lanes <= 2; lanes++) begin
      tally("op_read_load_lanes", lanes, op_read && (issue_code == 4'd0) && ((first_lane == last_lane) == (lanes == 1)));
      tally("op_read_store_lanes", lanes, op_read && (issue_code == 4'd1) && ((first_lane == last_lane) == (lanes == 1)));
    end

    // egress realigner
    tally("realign_held", -1, realign_landing_q && !realign_land_flush_q);
    for (int index = 0; index < 3; index++) begin
      tally("realign_out", index,
            (realign_push && (3'(index) == realign_out_count_q - 3'(realign_pop))) || realign_pop);
    end

    // hazard tracker entries
    for (int entry = 0; entry < FWD_ENTRIES; entry++) begin
      tally("tracker_fields", entry, issue_store && free_onehot[entry]);
      tally("tracker_data", entry, merge_pending_q && merge_valid && (merge_index_q == 3'(entry)));
      tally("tracker_valid", entry, !tracker_reset_n_q || (store_take && free_onehot[entry]) || entry_freeing[entry]);
      tally("tracker_age", entry, 1'b1);
    end

    // load/store unit, loaded every edge
    tally("lsu_read", -1, 1'b1);
    tally("lsu_read_used", -1, check_valid);
    tally("lsu_result", -1, 1'b1);
    tally("lsu_result_used", -1, read_valid_q);
    tally("lsu_merge", -1, 1'b1);
    tally("lsu_merge_used", -1, read_store_q);

    // op queue
    for (int entry = 0; entry < 8; entry++) begin
      tally("queue_entry", entry, arrive_onehot[entry]);
    end
    tally("queue_issue", -1, 1'b1);
    tally("queue_issue_used", -1, issue_new);

    // response queue
    for (int entry = 0; entry < 6; entry++) begin
      tally("response_entry", entry,
            (pipe_valid && (3'(entry) == response_base))
            || (side_valid && (3'(entry) == response_base + 3'(pipe_valid)))
            || response_pop);
    end

    // pointer unit slots
    for (int index = 0; index < 4; index++) begin
      logic fill;
      logic ready;
      logic done;
      logic own;
      fill  = fill_valid && (fill_slot == 2'(index));
      ready = ready_valid && (ready_slot == 2'(index));
      done  = done_valid && (done_slot == 2'(index));
      own   = apply && (issue_slot == 2'(index));
      tally("pointer_state", index, !pointer_reset_n_q || fill || ready || done || (own && (is_transmit || is_drop)));
      tally("pointer_values", index, !pointer_reset_n_q || (!fill && ready) || (!fill && !ready && !done && own && is_adjust));
      tally("pointer_free", index, !pointer_reset_n_q || (own && is_drop) || done
                                   || (report && (report_slot == 2'(index))));
    end

    // ingress FIFO entries, one clock gate each
    for (int entry = 0; entry < 8; entry++) begin
      tally("ingress_entry", entry, (ig_valid && (write_pointer_q == 3'(entry))) || test_mode);
    end

    total = slot;
    named = 1;
    if (opened && eg_fire) begin
      last_edge = edge_count;
      for (int index = 0; index < total; index++) window_count[index] = open_count[index];
    end
  end

  // ---------------------------------------------------------------------------
  // Print
  // ---------------------------------------------------------------------------

  final begin
    $display("ACCESS slice %0d window %0d %0d %0d", slice_id, first_edge, last_edge, edge_count);
    for (int index = 0; index < total; index++) begin
      $display("ACCESS slice %0d %s %0d %0d", slice_id, label[index], run_count[index], window_count[index]);
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Attach to every slice
// ---------------------------------------------------------------------------

bind pre_slice pre_access_probe #(
  .FWD_ENTRIES (FWD_ENTRIES)
) u_access_probe (
  .clk                  (clk),
  .slice_id             (slice_id),
  .in_fire              (galatea_pre_tb.dut.in_valid && galatea_pre_tb.dut.in_ready),
  .eg_fire              (galatea_pre_tb.dut.eg_valid && galatea_pre_tb.dut.eg_ready),
  .lane_ce              (lane_ce),
  .ingress_grant        (ingress_grant),
  .egress_grant         (egress_grant),
  .op_read              (issue_read),
  .store_write          (store_write),
  .store_lane_enable    (store_lane_enable),
  .op_address           (u_pointer_unit.address),
  .op_size              (issue_size),
  .op_valid             (op_valid),
  .op_code              (op_code),
  .op_reject            (op_reject),
  .issue_valid          (issue_valid),
  .issue_code           (issue_code),
  .issue_squash         (issue_squash),
  .issue_new            (issue_new),
  .realign_landing_q    (u_egress_realigner.landing_q),
  .realign_land_flush_q (u_egress_realigner.land_flush_q),
  .realign_push         (u_egress_realigner.push),
  .realign_pop          (u_egress_realigner.pop),
  .realign_out_count_q  (u_egress_realigner.out_count_q),
  .tracker_reset_n_q    (u_hazard_tracker.reset_n_q),
  .issue_store          (issue_store),
  .store_take           (store_take),
  .free_onehot          (u_hazard_tracker.free_onehot),
  .entry_freeing        (entry_freeing),
  .merge_pending_q      (u_hazard_tracker.merge_pending_q),
  .merge_valid          (merge_valid),
  .merge_index_q        (u_hazard_tracker.merge_index_q),
  .check_valid          (check_valid),
  .read_valid_q         (u_lsu.read_valid_q),
  .read_store_q         (u_lsu.read_store_q),
  .arrive_onehot        (u_op_queue.arrive_onehot),
  .pipe_valid           (pipe_valid),
  .side_valid           (side_response_valid),
  .response_pop         (u_response_queue.pop),
  .response_base        (u_response_queue.base),
  .pointer_reset_n_q    (u_pointer_unit.reset_n_q),
  .fill_valid           (fill_valid),
  .fill_slot            (fill_slot),
  .ready_valid          (ready_valid),
  .ready_slot           (ready_slot),
  .done_valid           (done_valid),
  .done_slot            (done_slot),
  .apply                (u_pointer_unit.apply),
  .issue_slot           (issue_slot),
  .is_adjust            (u_pointer_unit.is_adjust),
  .is_transmit          (u_pointer_unit.is_transmit),
  .is_drop              (u_pointer_unit.is_drop),
  .report               (u_pointer_unit.report),
  .report_slot          (u_pointer_unit.report_slot),
  .ig_valid             (ig_valid),
  .write_pointer_q      (u_ingress_writer.write_pointer_q),
  .test_mode            (test_mode)
);
