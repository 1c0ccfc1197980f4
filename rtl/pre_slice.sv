// ============================================================================
// pre_slice.sv : hardened slice, frame buffer and op pipeline
// ============================================================================

module pre_slice #(
  parameter int FWD_ENTRIES = 7
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [2:0]   slice_id,
  input  logic         ig_valid,
  input  logic [255:0] ig_data,
  input  logic         ig_sop,
  input  logic         ig_eop,
  input  logic [5:0]   ig_bytes,
  input  logic [1:0]   ig_slot,
  output logic         ig_credit,
  input  logic         op_valid,
  input  logic [3:0]   op_code,
  input  logic [4:0]   op_tag,
  input  logic [1:0]   op_slot,
  input  logic [15:0]  op_offset,
  input  logic [1:0]   op_size,
  input  logic [63:0]  op_wdata,
  input  logic         op_reject,
  output logic         op_credit,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_rdata,
  output logic [4:0]   rsp_tag,
  output logic [2:0]   rsp_status,
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [5:0]   eg_bytes,
  output logic [1:0]   eg_slot,
  output logic         eg_skip,
  output logic         rdy_valid,
  output logic [1:0]   rdy_slot,
  output logic         free_valid,
  output logic [1:0]   free_slot,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // The chains are stitched in the layout flow.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Frame buffer
  // ---------------------------------------------------------------------------

  logic [3:0]       lane_ce;
  logic [3:0]       lane_we;
  logic [3:0][7:0]  lane_address;
  logic [3:0][63:0] lane_wdata;
  logic [3:0][63:0] lane_rdata;

  pre_sram_256x64 u_lane_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lane_ce[0]),
    .we      (lane_we[0]),
    .addr    (lane_address[0]),
    .wdata   (lane_wdata[0]),
    .rdata   (lane_rdata[0])
  );

  pre_sram_256x64 u_lane_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lane_ce[1]),
    .we      (lane_we[1]),
    .addr    (lane_address[1]),
    .wdata   (lane_wdata[1]),
    .rdata   (lane_rdata[1])
  );

  pre_sram_256x64 u_lane_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lane_ce[2]),
    .we      (lane_we[2]),
    .addr    (lane_address[2]),
    .wdata   (lane_wdata[2]),
    .rdata   (lane_rdata[2])
  );

  pre_sram_256x64 u_lane_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lane_ce[3]),
    .we      (lane_we[3]),
    .addr    (lane_address[3]),
    .wdata   (lane_wdata[3]),
    .rdata   (lane_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  // op queue and issue register
  logic              issue_valid;
  logic              issue_read;
  logic              issue_store;
  logic [3:0]        issue_code;
  logic [4:0]        issue_tag;
  logic [1:0]        issue_slot;
  logic [15:0]       issue_offset;
  logic [1:0]        issue_size;
  logic [63:0]       issue_wdata;
  logic              issue_reject;
  logic [1:0]        issue_egress_index;
  logic              issue_new;
  logic              issue_squash;
  logic              egress_allocate;
  logic [1:0]        egress_allocate_slot;
  logic [1:0]        egress_index;

  // pointer unit
  logic [3:0]        parked_slots;
  logic              side_busy;
  logic              check_replay;
  logic [3:0][7:0]   read_address;
  logic [3:0]        read_lanes;
  logic              check_valid;
  logic [4:0]        check_tag;
  logic [2:0]        check_status;
  logic              check_load;
  logic              check_store;
  logic [1:0]        check_slot;
  logic [10:0]       check_address;
  logic [1:0]        check_size;
  logic [63:0]       check_payload;
  logic              side_response_valid;
  logic [4:0]        side_response_tag;
  logic [63:0]       side_response_data;
  logic              outcome_valid;
  logic [1:0]        outcome_index;
  logic              outcome_ok;
  logic [3:0][11:0]  slot_data;
  logic [3:0][11:0]  slot_end;
  logic [3:0][1:0]   slot_state;
  logic              issued_event;
  logic              side_wait_event;

  // hazard tracker
  logic                   access_valid;
  logic [1:0]             access_slot;
  logic [10:0]            access_address;
  logic                   store_take;
  logic [11:0]            store_end;
  logic                   adjust_valid;
  logic [11:0]            adjust_old;
  logic [11:0]            adjust_new;
  logic [FWD_ENTRIES-1:0] entry_cross;
  logic [FWD_ENTRIES-1:0] entry_freeing;
  logic [3:0]             slot_held;
  logic [3:0]             entries_in_use;
  logic                   store_room;
  logic [1:0]             forward_valid;
  logic [1:0][63:0]       forward_data;
  logic                   merge_valid;
  logic [1:0][63:0]       merge_data;

  // load/store unit and port
  logic              store_write;
  logic              store_write_next;
  logic [3:0]        store_lane_enable;
  logic [3:0][7:0]   store_address;
  logic [3:0][63:0]  store_data;
  logic              op_port_free;
  logic              pipe_valid;
  logic [4:0]        pipe_tag;
  logic [2:0]        pipe_status;
  logic [63:0]       pipe_data;
  logic              response_room;
  logic              fault_event;

  // ingress and egress
  logic              ingress_request;
  logic [7:0]        ingress_address;
  logic [3:0][63:0]  ingress_data;
  logic              ingress_grant;
  logic              egress_request;
  logic [7:0]        egress_address;
  logic              egress_grant;
  logic              fill_valid;
  logic [1:0]        fill_slot;
  logic              ready_valid;
  logic [1:0]        ready_slot;
  logic [11:0]       ready_end;
  logic              done_valid;
  logic [1:0]        done_slot;

  // ---------------------------------------------------------------------------
  // Op path
  // ---------------------------------------------------------------------------

  pre_op_queue u_op_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .op_valid             (op_valid),
    .op_code              (op_code),
    .op_tag               (op_tag),
    .op_slot              (op_slot),
    .op_offset            (op_offset),
    .op_size              (op_size),
    .op_wdata             (op_wdata),
    .op_reject            (op_reject),
    .op_credit            (op_credit),
    .egress_allocate      (egress_allocate),
    .egress_allocate_slot (egress_allocate_slot),
    .egress_index         (egress_index),
    .port_free            (op_port_free),
    .response_room        (response_room),
    .store_room           (store_room),
    .parked_slots         (parked_slots),
    .side_busy            (side_busy),
    .issue_squash         (issue_squash),
    .check_replay         (check_replay),
    .issue_valid          (issue_valid),
    .issue_read           (issue_read),
    .issue_store          (issue_store),
    .issue_code           (issue_code),
    .issue_tag            (issue_tag),
    .issue_slot           (issue_slot),
    .issue_offset         (issue_offset),
    .issue_size           (issue_size),
    .issue_wdata          (issue_wdata),
    .issue_reject         (issue_reject),
    .issue_egress_index   (issue_egress_index),
    .issue_new            (issue_new)
  );

  pre_pointer_unit #(
    .FWD_ENTRIES (FWD_ENTRIES)
  ) u_pointer_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_code          (issue_code),
    .issue_tag           (issue_tag),
    .issue_slot          (issue_slot),
    .issue_offset        (issue_offset),
    .issue_size          (issue_size),
    .issue_wdata         (issue_wdata),
    .issue_reject        (issue_reject),
    .issue_egress_index  (issue_egress_index),
    .issue_squash        (issue_squash),
    .parked_slots        (parked_slots),
    .side_busy           (side_busy),
    .check_replay        (check_replay),
    .read_address        (read_address),
    .read_lanes          (read_lanes),
    .access_valid        (access_valid),
    .access_slot         (access_slot),
    .access_address      (access_address),
    .store_take          (store_take),
    .store_end           (store_end),
    .adjust_valid        (adjust_valid),
    .adjust_old          (adjust_old),
    .adjust_new          (adjust_new),
    .entry_cross         (entry_cross),
    .entry_freeing       (entry_freeing),
    .slot_held           (slot_held),
    .check_valid         (check_valid),
    .check_tag           (check_tag),
    .check_status        (check_status),
    .check_load          (check_load),
    .check_store         (check_store),
    .check_slot          (check_slot),
    .check_address       (check_address),
    .check_size          (check_size),
    .check_payload       (check_payload),
    .side_response_valid (side_response_valid),
    .side_response_tag   (side_response_tag),
    .side_response_data  (side_response_data),
    .outcome_valid       (outcome_valid),
    .outcome_index       (outcome_index),
    .outcome_ok          (outcome_ok),
    .fill_valid          (fill_valid),
    .fill_slot           (fill_slot),
    .ready_valid         (ready_valid),
    .ready_slot          (ready_slot),
    .ready_end           (ready_end),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .slot_data           (slot_data),
    .slot_end            (slot_end),
    .slot_state          (slot_state),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .issued_event        (issued_event),
    .side_wait_event     (side_wait_event)
  );

  pre_hazard_tracker #(
    .FWD_ENTRIES (FWD_ENTRIES)
  ) u_hazard_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_slot    (access_slot),
    .access_address (access_address),
    .access_size    (issue_size),
    .store_take     (store_take),
    .store_end      (store_end),
    .issue_store    (issue_store),
    .adjust_valid   (adjust_valid),
    .adjust_old     (adjust_old),
    .adjust_new     (adjust_new),
    .entry_cross    (entry_cross),
    .entry_freeing  (entry_freeing),
    .slot_held      (slot_held),
    .entries_in_use (entries_in_use),
    .store_room     (store_room),
    .forward_valid  (forward_valid),
    .forward_data   (forward_data),
    .merge_valid    (merge_valid),
    .merge_data     (merge_data)
  );

  pre_lsu u_lsu (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .check_valid       (check_valid),
    .check_tag         (check_tag),
    .check_status      (check_status),
    .check_load        (check_load),
    .check_store       (check_store),
    .check_slot        (check_slot),
    .check_address     (check_address),
    .check_size        (check_size),
    .check_payload     (check_payload),
    .lane_rdata        (lane_rdata),
    .forward_valid     (forward_valid),
    .forward_data      (forward_data),
    .merge_valid       (merge_valid),
    .merge_data        (merge_data),
    .store_write       (store_write),
    .store_write_next  (store_write_next),
    .store_lane_enable (store_lane_enable),
    .store_address     (store_address),
    .store_data        (store_data),
    .pipe_valid        (pipe_valid),
    .pipe_tag          (pipe_tag),
    .pipe_status       (pipe_status),
    .pipe_data         (pipe_data)
  );

  pre_response_queue u_response_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue_new     (issue_new),
    .issue_squash  (issue_squash),
    .check_replay  (check_replay),
    .response_room (response_room),
    .pipe_valid    (pipe_valid),
    .pipe_tag      (pipe_tag),
    .pipe_status   (pipe_status),
    .pipe_data     (pipe_data),
    .side_valid    (side_response_valid),
    .side_tag      (side_response_tag),
    .side_data     (side_response_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_rdata     (rsp_rdata),
    .rsp_tag       (rsp_tag),
    .rsp_status    (rsp_status),
    .fault_event   (fault_event)
  );

  // ---------------------------------------------------------------------------
  // Buffer port users
  // ---------------------------------------------------------------------------

  pre_port_arbiter u_port_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .store_write       (store_write),
    .store_write_next  (store_write_next),
    .store_lane_enable (store_lane_enable),
    .store_address     (store_address),
    .store_data        (store_data),
    .op_read           (issue_read),
    .op_address        (read_address),
    .op_lanes          (read_lanes),
    .op_port_free      (op_port_free),
    .ingress_request   (ingress_request),
    .ingress_address   (ingress_address),
    .ingress_data      (ingress_data),
    .ingress_grant     (ingress_grant),
    .egress_request    (egress_request),
    .egress_address    (egress_address),
    .egress_grant      (egress_grant),
    .lane_ce           (lane_ce),
    .lane_we           (lane_we),
    .lane_address      (lane_address),
    .lane_wdata        (lane_wdata)
  );

  pre_ingress_writer u_ingress_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ig_valid     (ig_valid),
    .ig_data      (ig_data),
    .ig_sop       (ig_sop),
    .ig_eop       (ig_eop),
    .ig_bytes     (ig_bytes),
    .ig_slot      (ig_slot),
    .ig_credit    (ig_credit),
    .port_request (ingress_request),
    .port_address (ingress_address),
    .port_data    (ingress_data),
    .port_grant   (ingress_grant),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .ready_valid  (ready_valid),
    .ready_slot   (ready_slot),
    .ready_end    (ready_end),
    .rdy_valid    (rdy_valid),
    .rdy_slot     (rdy_slot)
  );

  pre_egress_realigner u_egress_realigner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allocate_valid (egress_allocate),
    .allocate_slot  (egress_allocate_slot),
    .allocate_index (egress_index),
    .outcome_valid  (outcome_valid),
    .outcome_index  (outcome_index),
    .outcome_ok     (outcome_ok),
    .slot_data      (slot_data),
    .slot_end       (slot_end),
    .slot_held      (slot_held),
    .port_request   (egress_request),
    .port_address   (egress_address),
    .port_grant     (egress_grant),
    .lane_rdata     (lane_rdata),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_data        (eg_data),
    .eg_sop         (eg_sop),
    .eg_eop         (eg_eop),
    .eg_bytes       (eg_bytes),
    .eg_slot        (eg_slot),
    .eg_skip        (eg_skip)
  );

  // ---------------------------------------------------------------------------
  // Statistics and control ring
  // ---------------------------------------------------------------------------

  logic        count_run;
  logic        count_hold;
  logic [15:0] count0;
  logic [15:0] count1;
  logic [15:0] count2;
  logic [15:0] count3;
  logic [15:0] count4;
  logic [15:0] status;

  pre_slice_counters u_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_run   (count_run),
    .count_hold  (count_hold),
    .event_pulse ({done_valid, ready_valid, side_wait_event, fault_event, issued_event}),
    .count0      (count0),
    .count1      (count1),
    .count2      (count2),
    .count3      (count3),
    .count4      (count4)
  );

  assign status = {4'd0, entries_in_use, slot_state[3], slot_state[2], slot_state[1], slot_state[0]};

  pre_ring_node u_ring_node (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    ({1'b0, slice_id} + 4'd1),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .count0     (count0),
    .count1     (count1),
    .count2     (count2),
    .count3     (count3),
    .count4     (count4),
    .status     (status),
    .count_run  (count_run),
    .count_hold (count_hold)
  );

endmodule
