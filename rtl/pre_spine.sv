// ============================================================================
// pre_spine.sv : spine stations, ring return and reset pipelines
// ============================================================================

module pre_spine (
  input  logic                clk,
  input  logic                ring_clk,
  input  logic                rst_n,
  input  logic                ring_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [8:0]          scan_in,
  output logic [8:0]          scan_out,

  // Ingress port
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [255:0]        in_data,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic [5:0]          in_bytes,
  output logic [4:0]          in_slot,

  // Egress port
  output logic                eg_valid,
  input  logic                eg_ready,
  output logic [255:0]        eg_data,
  output logic                eg_sop,
  output logic                eg_eop,
  output logic [5:0]          eg_bytes,
  output logic [4:0]          eg_slot,

  // Op port
  input  logic                op_valid,
  output logic                op_ready,
  input  logic [3:0]          op_code,
  input  logic [4:0]          op_tag,
  input  logic [4:0]          op_slot,
  input  logic [15:0]         op_offset,
  input  logic [1:0]          op_size,
  input  logic [63:0]         op_wdata,

  // Response port
  output logic                rsp_valid,
  output logic [63:0]         rsp_rdata,
  output logic [4:0]          rsp_tag,
  output logic [2:0]          rsp_status,

  // Control ring port
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,

  // Slice resets
  output logic [3:0]          row_rst_n,
  output logic                slice_ring_rst_n,

  // Slice ingress
  output logic [7:0]          slice_ig_valid,
  output logic [3:0][255:0]   row_ig_data,
  output logic [3:0]          row_ig_sop,
  output logic [3:0]          row_ig_eop,
  output logic [3:0][5:0]     row_ig_bytes,
  output logic [3:0][1:0]     row_ig_slot,
  input  logic [7:0]          slice_ig_credit,

  // Slice ops
  output logic [7:0]          slice_op_valid,
  output logic [3:0][3:0]     row_op_code,
  output logic [3:0][4:0]     row_op_tag,
  output logic [3:0][1:0]     row_op_slot,
  output logic [3:0][15:0]    row_op_offset,
  output logic [3:0][1:0]     row_op_size,
  output logic [3:0][63:0]    row_op_wdata,
  output logic [3:0]          row_op_reject,
  input  logic [7:0]          slice_op_credit,

  // Slice responses
  input  logic [7:0]          slice_rsp_valid,
  output logic [7:0]          slice_rsp_ready,
  input  logic [7:0][63:0]    slice_rsp_rdata,
  input  logic [7:0][4:0]     slice_rsp_tag,
  input  logic [7:0][2:0]     slice_rsp_status,

  // Slice egress
  input  logic [7:0]          slice_eg_valid,
  output logic [7:0]          slice_eg_ready,
  input  logic [7:0][255:0]   slice_eg_data,
  input  logic [7:0]          slice_eg_sop,
  input  logic [7:0]          slice_eg_eop,
  input  logic [7:0][5:0]     slice_eg_bytes,
  input  logic [7:0][1:0]     slice_eg_slot,
  input  logic [7:0]          slice_eg_skip,

  // Slice slot reports
  input  logic [7:0]          slice_rdy_valid,
  input  logic [7:0][1:0]     slice_rdy_slot,
  input  logic [7:0]          slice_free_valid,
  input  logic [7:0][1:0]     slice_free_slot,

  // Ring through the slices, out to slice 0 and back from slice 7
  output logic                slice_ring_in_valid,
  output logic [7:0]          slice_ring_in_data,
  input  logic                slice_ring_out_valid,
  input  logic [7:0]          slice_ring_out_data
);

  // Chains are stitched by the scan flow
  assign scan_out = 9'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic foot_reset_n;
  logic mid_reset_n;
  logic row_reset_n;
  logic ring_reset_n;

  pre_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (foot_reset_n)
  );

  pre_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // One register to every ring node, so that the ring opens at the fourth
  // ring_clk edge after release
  always_ff @(posedge ring_clk) begin
    slice_ring_rst_n <= ring_reset_n;
  end

  // ==========================================================================
  // Foot station
  // ==========================================================================

  logic         foot_ig_valid;
  logic [255:0] foot_ig_data;
  logic         foot_ig_sop;
  logic         foot_ig_eop;
  logic [5:0]   foot_ig_bytes;
  logic [4:0]   foot_ig_slot;
  logic         foot_op_valid;
  logic [3:0]   foot_op_code;
  logic [4:0]   foot_op_tag;
  logic [4:0]   foot_op_slot;
  logic [15:0]  foot_op_offset;
  logic [1:0]   foot_op_size;
  logic [63:0]  foot_op_wdata;
  logic         foot_op_reject;
  logic [7:0]   foot_ig_credit;
  logic [7:0]   foot_op_credit;
  logic [31:0]  foot_ready_report;
  logic [31:0]  foot_free_report;
  logic         foot_rsp_valid;
  logic [63:0]  foot_rsp_rdata;
  logic [4:0]   foot_rsp_tag;
  logic [2:0]   foot_rsp_status;
  logic         foot_eg_valid;
  logic         foot_eg_ready;
  logic [255:0] foot_eg_data;
  logic         foot_eg_sop;
  logic         foot_eg_eop;
  logic [5:0]   foot_eg_bytes;
  logic [4:0]   foot_eg_slot;
  logic         foot_eg_skip;

  logic        count_run;
  logic        count_hold;
  logic [15:0] count0;
  logic [15:0] count1;
  logic [15:0] count2;
  logic [15:0] count3;
  logic [15:0] count4;
  logic [15:0] status;

  pre_foot_station u_foot (
    .clk              (clk),
    .reset_n          (foot_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mid_reset_n      (mid_reset_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_bytes         (in_bytes),
    .in_slot          (in_slot),
    .eg_valid         (eg_valid),
    .eg_ready         (eg_ready),
    .eg_data          (eg_data),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop),
    .eg_bytes         (eg_bytes),
    .eg_slot          (eg_slot),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_code          (op_code),
    .op_tag           (op_tag),
    .op_slot          (op_slot),
    .op_offset        (op_offset),
    .op_size          (op_size),
    .op_wdata         (op_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .rsp_tag          (rsp_tag),
    .rsp_status       (rsp_status),
    .mid_ig_valid     (foot_ig_valid),
    .mid_ig_data      (foot_ig_data),
    .mid_ig_sop       (foot_ig_sop),
    .mid_ig_eop       (foot_ig_eop),
    .mid_ig_bytes     (foot_ig_bytes),
    .mid_ig_slot      (foot_ig_slot),
    .mid_op_valid     (foot_op_valid),
    .mid_op_code      (foot_op_code),
    .mid_op_tag       (foot_op_tag),
    .mid_op_slot      (foot_op_slot),
    .mid_op_offset    (foot_op_offset),
    .mid_op_size      (foot_op_size),
    .mid_op_wdata     (foot_op_wdata),
    .mid_op_reject    (foot_op_reject),
    .mid_ig_credit    (foot_ig_credit),
    .mid_op_credit    (foot_op_credit),
    .mid_ready_report (foot_ready_report),
    .mid_free_report  (foot_free_report),
    .mid_rsp_valid    (foot_rsp_valid),
    .mid_rsp_rdata    (foot_rsp_rdata),
    .mid_rsp_tag      (foot_rsp_tag),
    .mid_rsp_status   (foot_rsp_status),
    .mid_eg_valid     (foot_eg_valid),
    .mid_eg_ready     (foot_eg_ready),
    .mid_eg_data      (foot_eg_data),
    .mid_eg_sop       (foot_eg_sop),
    .mid_eg_eop       (foot_eg_eop),
    .mid_eg_bytes     (foot_eg_bytes),
    .mid_eg_slot      (foot_eg_slot),
    .mid_eg_skip      (foot_eg_skip),
    .count_run        (count_run),
    .count_hold       (count_hold),
    .count0           (count0),
    .count1           (count1),
    .count2           (count2),
    .count3           (count3),
    .count4           (count4),
    .status           (status)
  );

  // ==========================================================================
  // Mid station
  // ==========================================================================

  logic [3:0]   mid_row_ig_valid;
  logic [255:0] mid_row_ig_data;
  logic         mid_row_ig_sop;
  logic         mid_row_ig_eop;
  logic [5:0]   mid_row_ig_bytes;
  logic [2:0]   mid_row_ig_slot;
  logic [3:0]   mid_row_op_valid;
  logic [3:0]   mid_row_op_code;
  logic [4:0]   mid_row_op_tag;
  logic [2:0]   mid_row_op_slot;
  logic [15:0]  mid_row_op_offset;
  logic [1:0]   mid_row_op_size;
  logic [63:0]  mid_row_op_wdata;
  logic         mid_row_op_reject;

  logic [7:0]        bank_ig_credit;
  logic [7:0]        bank_op_credit;
  logic [31:0]       bank_ready_report;
  logic [31:0]       bank_free_report;
  logic [3:0]        bank_rsp_valid;
  logic [3:0]        bank_rsp_ready;
  logic [3:0][63:0]  bank_rsp_rdata;
  logic [3:0][4:0]   bank_rsp_tag;
  logic [3:0][2:0]   bank_rsp_status;
  logic [3:0]        bank_eg_valid;
  logic [3:0]        bank_eg_ready;
  logic [3:0][255:0] bank_eg_data;
  logic [3:0]        bank_eg_sop;
  logic [3:0]        bank_eg_eop;
  logic [3:0][5:0]   bank_eg_bytes;
  logic [3:0][2:0]   bank_eg_slot;
  logic [3:0]        bank_eg_skip;

  pre_mid_station u_mid (
    .clk               (clk),
    .reset_n           (mid_reset_n),
    .test_mode         (test_mode),
    .row_reset_n       (row_reset_n),
    .foot_ig_valid     (foot_ig_valid),
    .foot_ig_data      (foot_ig_data),
    .foot_ig_sop       (foot_ig_sop),
    .foot_ig_eop       (foot_ig_eop),
    .foot_ig_bytes     (foot_ig_bytes),
    .foot_ig_slot      (foot_ig_slot),
    .row_ig_valid      (mid_row_ig_valid),
    .row_ig_data       (mid_row_ig_data),
    .row_ig_sop        (mid_row_ig_sop),
    .row_ig_eop        (mid_row_ig_eop),
    .row_ig_bytes      (mid_row_ig_bytes),
    .row_ig_slot       (mid_row_ig_slot),
    .foot_op_valid     (foot_op_valid),
    .foot_op_code      (foot_op_code),
    .foot_op_tag       (foot_op_tag),
    .foot_op_slot      (foot_op_slot),
    .foot_op_offset    (foot_op_offset),
    .foot_op_size      (foot_op_size),
    .foot_op_wdata     (foot_op_wdata),
    .foot_op_reject    (foot_op_reject),
    .row_op_valid      (mid_row_op_valid),
    .row_op_code       (mid_row_op_code),
    .row_op_tag        (mid_row_op_tag),
    .row_op_slot       (mid_row_op_slot),
    .row_op_offset     (mid_row_op_offset),
    .row_op_size       (mid_row_op_size),
    .row_op_wdata      (mid_row_op_wdata),
    .row_op_reject     (mid_row_op_reject),
    .row_ig_credit     (bank_ig_credit),
    .row_op_credit     (bank_op_credit),
    .row_ready_report  (bank_ready_report),
    .row_free_report   (bank_free_report),
    .foot_ig_credit    (foot_ig_credit),
    .foot_op_credit    (foot_op_credit),
    .foot_ready_report (foot_ready_report),
    .foot_free_report  (foot_free_report),
    .row_rsp_valid     (bank_rsp_valid),
    .row_rsp_ready     (bank_rsp_ready),
    .row_rsp_rdata     (bank_rsp_rdata),
    .row_rsp_tag       (bank_rsp_tag),
    .row_rsp_status    (bank_rsp_status),
    .foot_rsp_valid    (foot_rsp_valid),
    .foot_rsp_rdata    (foot_rsp_rdata),
    .foot_rsp_tag      (foot_rsp_tag),
    .foot_rsp_status   (foot_rsp_status),
    .row_eg_valid      (bank_eg_valid),
    .row_eg_ready      (bank_eg_ready),
    .row_eg_data       (bank_eg_data),
    .row_eg_sop        (bank_eg_sop),
    .row_eg_eop        (bank_eg_eop),
    .row_eg_bytes      (bank_eg_bytes),
    .row_eg_slot       (bank_eg_slot),
    .row_eg_skip       (bank_eg_skip),
    .foot_eg_valid     (foot_eg_valid),
    .foot_eg_ready     (foot_eg_ready),
    .foot_eg_data      (foot_eg_data),
    .foot_eg_sop       (foot_eg_sop),
    .foot_eg_eop       (foot_eg_eop),
    .foot_eg_bytes     (foot_eg_bytes),
    .foot_eg_slot      (foot_eg_slot),
    .foot_eg_skip      (foot_eg_skip)
  );

  // ==========================================================================
  // Row banks
  // ==========================================================================

  pre_row_bank u_row_0 (
    .clk              (clk),
    .reset_n          (row_reset_n),
    .test_mode        (test_mode),
    .slice_rst_n      (row_rst_n[0]),
    .mid_ig_valid     (mid_row_ig_valid[0]),
    .mid_ig_data      (mid_row_ig_data),
    .mid_ig_sop       (mid_row_ig_sop),
    .mid_ig_eop       (mid_row_ig_eop),
    .mid_ig_bytes     (mid_row_ig_bytes),
    .mid_ig_slot      (mid_row_ig_slot),
    .mid_op_valid     (mid_row_op_valid[0]),
    .mid_op_code      (mid_row_op_code),
    .mid_op_tag       (mid_row_op_tag),
    .mid_op_slot      (mid_row_op_slot),
    .mid_op_offset    (mid_row_op_offset),
    .mid_op_size      (mid_row_op_size),
    .mid_op_wdata     (mid_row_op_wdata),
    .mid_op_reject    (mid_row_op_reject),
    .mid_ig_credit    (bank_ig_credit[1:0]),
    .mid_op_credit    (bank_op_credit[1:0]),
    .mid_ready_report (bank_ready_report[7:0]),
    .mid_free_report  (bank_free_report[7:0]),
    .mid_rsp_valid    (bank_rsp_valid[0]),
    .mid_rsp_ready    (bank_rsp_ready[0]),
    .mid_rsp_rdata    (bank_rsp_rdata[0]),
    .mid_rsp_tag      (bank_rsp_tag[0]),
    .mid_rsp_status   (bank_rsp_status[0]),
    .mid_eg_valid     (bank_eg_valid[0]),
    .mid_eg_ready     (bank_eg_ready[0]),
    .mid_eg_data      (bank_eg_data[0]),
    .mid_eg_sop       (bank_eg_sop[0]),
    .mid_eg_eop       (bank_eg_eop[0]),
    .mid_eg_bytes     (bank_eg_bytes[0]),
    .mid_eg_slot      (bank_eg_slot[0]),
    .mid_eg_skip      (bank_eg_skip[0]),
    .slice_ig_valid   (slice_ig_valid[1:0]),
    .slice_ig_data    (row_ig_data[0]),
    .slice_ig_sop     (row_ig_sop[0]),
    .slice_ig_eop     (row_ig_eop[0]),
    .slice_ig_bytes   (row_ig_bytes[0]),
    .slice_ig_slot    (row_ig_slot[0]),
    .slice_ig_credit  (slice_ig_credit[1:0]),
    .slice_op_valid   (slice_op_valid[1:0]),
    .slice_op_code    (row_op_code[0]),
    .slice_op_tag     (row_op_tag[0]),
    .slice_op_slot    (row_op_slot[0]),
    .slice_op_offset  (row_op_offset[0]),
    .slice_op_size    (row_op_size[0]),
    .slice_op_wdata   (row_op_wdata[0]),
    .slice_op_reject  (row_op_reject[0]),
    .slice_op_credit  (slice_op_credit[1:0]),
    .slice_rsp_valid  (slice_rsp_valid[1:0]),
    .slice_rsp_ready  (slice_rsp_ready[1:0]),
    .slice_rsp_rdata  (slice_rsp_rdata[1:0]),
    .slice_rsp_tag    (slice_rsp_tag[1:0]),
    .slice_rsp_status (slice_rsp_status[1:0]),
    .slice_eg_valid   (slice_eg_valid[1:0]),
    .slice_eg_ready   (slice_eg_ready[1:0]),
    .slice_eg_data    (slice_eg_data[1:0]),
    .slice_eg_sop     (slice_eg_sop[1:0]),
    .slice_eg_eop     (slice_eg_eop[1:0]),
    .slice_eg_bytes   (slice_eg_bytes[1:0]),
    .slice_eg_slot    (slice_eg_slot[1:0]),
    .slice_eg_skip    (slice_eg_skip[1:0]),
    .slice_rdy_valid  (slice_rdy_valid[1:0]),
    .slice_rdy_slot   (slice_rdy_slot[1:0]),
    .slice_free_valid (slice_free_valid[1:0]),
    .slice_free_slot  (slice_free_slot[1:0])
  );

  pre_row_bank u_row_1 (
    .clk              (clk),
    .reset_n          (row_reset_n),
    .test_mode        (test_mode),
    .slice_rst_n      (row_rst_n[1]),
    .mid_ig_valid     (mid_row_ig_valid[1]),
    .mid_ig_data      (mid_row_ig_data),
    .mid_ig_sop       (mid_row_ig_sop),
    .mid_ig_eop       (mid_row_ig_eop),
    .mid_ig_bytes     (mid_row_ig_bytes),
    .mid_ig_slot      (mid_row_ig_slot),
    .mid_op_valid     (mid_row_op_valid[1]),
    .mid_op_code      (mid_row_op_code),
    .mid_op_tag       (mid_row_op_tag),
    .mid_op_slot      (mid_row_op_slot),
    .mid_op_offset    (mid_row_op_offset),
    .mid_op_size      (mid_row_op_size),
    .mid_op_wdata     (mid_row_op_wdata),
    .mid_op_reject    (mid_row_op_reject),
    .mid_ig_credit    (bank_ig_credit[3:2]),
    .mid_op_credit    (bank_op_credit[3:2]),
    .mid_ready_report (bank_ready_report[15:8]),
    .mid_free_report  (bank_free_report[15:8]),
    .mid_rsp_valid    (bank_rsp_valid[1]),
    .mid_rsp_ready    (bank_rsp_ready[1]),
    .mid_rsp_rdata    (bank_rsp_rdata[1]),
    .mid_rsp_tag      (bank_rsp_tag[1]),
    .mid_rsp_status   (bank_rsp_status[1]),
    .mid_eg_valid     (bank_eg_valid[1]),
    .mid_eg_ready     (bank_eg_ready[1]),
    .mid_eg_data      (bank_eg_data[1]),
    .mid_eg_sop       (bank_eg_sop[1]),
    .mid_eg_eop       (bank_eg_eop[1]),
    .mid_eg_bytes     (bank_eg_bytes[1]),
    .mid_eg_slot      (bank_eg_slot[1]),
    .mid_eg_skip      (bank_eg_skip[1]),
    .slice_ig_valid   (slice_ig_valid[3:2]),
    .slice_ig_data    (row_ig_data[1]),
    .slice_ig_sop     (row_ig_sop[1]),
    .slice_ig_eop     (row_ig_eop[1]),
    .slice_ig_bytes   (row_ig_bytes[1]),
    .slice_ig_slot    (row_ig_slot[1]),
    .slice_ig_credit  (slice_ig_credit[3:2]),
    .slice_op_valid   (slice_op_valid[3:2]),
    .slice_op_code    (row_op_code[1]),
    .slice_op_tag     (row_op_tag[1]),
    .slice_op_slot    (row_op_slot[1]),
    .slice_op_offset  (row_op_offset[1]),
    .slice_op_size    (row_op_size[1]),
    .slice_op_wdata   (row_op_wdata[1]),
    .slice_op_reject  (row_op_reject[1]),
    .slice_op_credit  (slice_op_credit[3:2]),
    .slice_rsp_valid  (slice_rsp_valid[3:2]),
    .slice_rsp_ready  (slice_rsp_ready[3:2]),
    .slice_rsp_rdata  (slice_rsp_rdata[3:2]),
    .slice_rsp_tag    (slice_rsp_tag[3:2]),
    .slice_rsp_status (slice_rsp_status[3:2]),
    .slice_eg_valid   (slice_eg_valid[3:2]),
    .slice_eg_ready   (slice_eg_ready[3:2]),
    .slice_eg_data    (slice_eg_data[3:2]),
    .slice_eg_sop     (slice_eg_sop[3:2]),
    .slice_eg_eop     (slice_eg_eop[3:2]),
    .slice_eg_bytes   (slice_eg_bytes[3:2]),
    .slice_eg_slot    (slice_eg_slot[3:2]),
    .slice_eg_skip    (slice_eg_skip[3:2]),
    .slice_rdy_valid  (slice_rdy_valid[3:2]),
    .slice_rdy_slot   (slice_rdy_slot[3:2]),
    .slice_free_valid (slice_free_valid[3:2]),
    .slice_free_slot  (slice_free_slot[3:2])
  );

  pre_row_bank u_row_2 (
    .clk              (clk),
    .reset_n          (row_reset_n),
    .test_mode        (test_mode),
    .slice_rst_n      (row_rst_n[2]),
    .mid_ig_valid     (mid_row_ig_valid[2]),
    .mid_ig_data      (mid_row_ig_data),
    .mid_ig_sop       (mid_row_ig_sop),
    .mid_ig_eop       (mid_row_ig_eop),
    .mid_ig_bytes     (mid_row_ig_bytes),
    .mid_ig_slot      (mid_row_ig_slot),
    .mid_op_valid     (mid_row_op_valid[2]),
    .mid_op_code      (mid_row_op_code),
    .mid_op_tag       (mid_row_op_tag),
    .mid_op_slot      (mid_row_op_slot),
    .mid_op_offset    (mid_row_op_offset),
    .mid_op_size      (mid_row_op_size),
    .mid_op_wdata     (mid_row_op_wdata),
    .mid_op_reject    (mid_row_op_reject),
    .mid_ig_credit    (bank_ig_credit[5:4]),
    .mid_op_credit    (bank_op_credit[5:4]),
    .mid_ready_report (bank_ready_report[23:16]),
    .mid_free_report  (bank_free_report[23:16]),
    .mid_rsp_valid    (bank_rsp_valid[2]),
    .mid_rsp_ready    (bank_rsp_ready[2]),
    .mid_rsp_rdata    (bank_rsp_rdata[2]),
    .mid_rsp_tag      (bank_rsp_tag[2]),
    .mid_rsp_status   (bank_rsp_status[2]),
    .mid_eg_valid     (bank_eg_valid[2]),
    .mid_eg_ready     (bank_eg_ready[2]),
    .mid_eg_data      (bank_eg_data[2]),
    .mid_eg_sop       (bank_eg_sop[2]),
    .mid_eg_eop       (bank_eg_eop[2]),
    .mid_eg_bytes     (bank_eg_bytes[2]),
    .mid_eg_slot      (bank_eg_slot[2]),
    .mid_eg_skip      (bank_eg_skip[2]),
    .slice_ig_valid   (slice_ig_valid[5:4]),
    .slice_ig_data    (row_ig_data[2]),
    .slice_ig_sop     (row_ig_sop[2]),
    .slice_ig_eop     (row_ig_eop[2]),
    .slice_ig_bytes   (row_ig_bytes[2]),
    .slice_ig_slot    (row_ig_slot[2]),
    .slice_ig_credit  (slice_ig_credit[5:4]),
    .slice_op_valid   (slice_op_valid[5:4]),
    .slice_op_code    (row_op_code[2]),
    .slice_op_tag     (row_op_tag[2]),
    .slice_op_slot    (row_op_slot[2]),
    .slice_op_offset  (row_op_offset[2]),
    .slice_op_size    (row_op_size[2]),
    .slice_op_wdata   (row_op_wdata[2]),
    .slice_op_reject  (row_op_reject[2]),
    .slice_op_credit  (slice_op_credit[5:4]),
    .slice_rsp_valid  (slice_rsp_valid[5:4]),
    .slice_rsp_ready  (slice_rsp_ready[5:4]),
    .slice_rsp_rdata  (slice_rsp_rdata[5:4]),
    .slice_rsp_tag    (slice_rsp_tag[5:4]),
    .slice_rsp_status (slice_rsp_status[5:4]),
    .slice_eg_valid   (slice_eg_valid[5:4]),
    .slice_eg_ready   (slice_eg_ready[5:4]),
    .slice_eg_data    (slice_eg_data[5:4]),
    .slice_eg_sop     (slice_eg_sop[5:4]),
    .slice_eg_eop     (slice_eg_eop[5:4]),
    .slice_eg_bytes   (slice_eg_bytes[5:4]),
    .slice_eg_slot    (slice_eg_slot[5:4]),
    .slice_eg_skip    (slice_eg_skip[5:4]),
    .slice_rdy_valid  (slice_rdy_valid[5:4]),
    .slice_rdy_slot   (slice_rdy_slot[5:4]),
    .slice_free_valid (slice_free_valid[5:4]),
    .slice_free_slot  (slice_free_slot[5:4])
  );

  pre_row_bank u_row_3 (
    .clk              (clk),
    .reset_n          (row_reset_n),
    .test_mode        (test_mode),
    .slice_rst_n      (row_rst_n[3]),
    .mid_ig_valid     (mid_row_ig_valid[3]),
    .mid_ig_data      (mid_row_ig_data),
    .mid_ig_sop       (mid_row_ig_sop),
    .mid_ig_eop       (mid_row_ig_eop),
    .mid_ig_bytes     (mid_row_ig_bytes),
    .mid_ig_slot      (mid_row_ig_slot),
    .mid_op_valid     (mid_row_op_valid[3]),
    .mid_op_code      (mid_row_op_code),
    .mid_op_tag       (mid_row_op_tag),
    .mid_op_slot      (mid_row_op_slot),
    .mid_op_offset    (mid_row_op_offset),
    .mid_op_size      (mid_row_op_size),
    .mid_op_wdata     (mid_row_op_wdata),
    .mid_op_reject    (mid_row_op_reject),
    .mid_ig_credit    (bank_ig_credit[7:6]),
    .mid_op_credit    (bank_op_credit[7:6]),
    .mid_ready_report (bank_ready_report[31:24]),
    .mid_free_report  (bank_free_report[31:24]),
    .mid_rsp_valid    (bank_rsp_valid[3]),
    .mid_rsp_ready    (bank_rsp_ready[3]),
    .mid_rsp_rdata    (bank_rsp_rdata[3]),
    .mid_rsp_tag      (bank_rsp_tag[3]),
    .mid_rsp_status   (bank_rsp_status[3]),
    .mid_eg_valid     (bank_eg_valid[3]),
    .mid_eg_ready     (bank_eg_ready[3]),
    .mid_eg_data      (bank_eg_data[3]),
    .mid_eg_sop       (bank_eg_sop[3]),
    .mid_eg_eop       (bank_eg_eop[3]),
    .mid_eg_bytes     (bank_eg_bytes[3]),
    .mid_eg_slot      (bank_eg_slot[3]),
    .mid_eg_skip      (bank_eg_skip[3]),
    .slice_ig_valid   (slice_ig_valid[7:6]),
    .slice_ig_data    (row_ig_data[3]),
    .slice_ig_sop     (row_ig_sop[3]),
    .slice_ig_eop     (row_ig_eop[3]),
    .slice_ig_bytes   (row_ig_bytes[3]),
    .slice_ig_slot    (row_ig_slot[3]),
    .slice_ig_credit  (slice_ig_credit[7:6]),
    .slice_op_valid   (slice_op_valid[7:6]),
    .slice_op_code    (row_op_code[3]),
    .slice_op_tag     (row_op_tag[3]),
    .slice_op_slot    (row_op_slot[3]),
    .slice_op_offset  (row_op_offset[3]),
    .slice_op_size    (row_op_size[3]),
    .slice_op_wdata   (row_op_wdata[3]),
    .slice_op_reject  (row_op_reject[3]),
    .slice_op_credit  (slice_op_credit[7:6]),
    .slice_rsp_valid  (slice_rsp_valid[7:6]),
    .slice_rsp_ready  (slice_rsp_ready[7:6]),
    .slice_rsp_rdata  (slice_rsp_rdata[7:6]),
    .slice_rsp_tag    (slice_rsp_tag[7:6]),
    .slice_rsp_status (slice_rsp_status[7:6]),
    .slice_eg_valid   (slice_eg_valid[7:6]),
    .slice_eg_ready   (slice_eg_ready[7:6]),
    .slice_eg_data    (slice_eg_data[7:6]),
    .slice_eg_sop     (slice_eg_sop[7:6]),
    .slice_eg_eop     (slice_eg_eop[7:6]),
    .slice_eg_bytes   (slice_eg_bytes[7:6]),
    .slice_eg_slot    (slice_eg_slot[7:6]),
    .slice_eg_skip    (slice_eg_skip[7:6]),
    .slice_rdy_valid  (slice_rdy_valid[7:6]),
    .slice_rdy_slot   (slice_rdy_slot[7:6]),
    .slice_free_valid (slice_free_valid[7:6]),
    .slice_free_slot  (slice_free_slot[7:6])
  );

  // ==========================================================================
  // Control ring
  // ==========================================================================

  // Ring input register. The node decodes the byte from here, so the port
  // reaches a register directly.
  // The register has no reset of its own, and a byte it took in the last
  // cycle of the ring reset is masked by ring_port_open.
  logic       ring_port_valid;
  logic [7:0] ring_port_data;
  logic       ring_port_open;

  always_ff @(posedge ring_clk) begin
    ring_port_valid <= ring_in_valid;
    ring_port_data  <= ring_in_data;
    ring_port_open  <= slice_ring_rst_n;
  end

  pre_ring_node u_ring_node (
    .clk        (clk),
    .rst_n      (foot_reset_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (slice_ring_rst_n),
    .node_id    (4'd0),
    .in_valid   (ring_port_valid && ring_port_open),
    .in_data    (ring_port_data),
    .out_valid  (slice_ring_in_valid),
    .out_data   (slice_ring_in_data),
    .count0     (count0),
    .count1     (count1),
    .count2     (count2),
    .count3     (count3),
    .count4     (count4),
    .status     (status),
    .count_run  (count_run),
    .count_hold (count_hold)
  );

  // Return from slice 7 to the foot. With the input register, three stages
  // make twelve ring_clk cycles from ring_in to ring_out.
  logic [2:0]      return_valid;
  logic [2:0][7:0] return_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      return_valid <= 3'd0;
      return_data  <= '0;
    end else begin
      return_valid <= {return_valid[1:0], slice_ring_out_valid};
      return_data  <= {return_data[1:0], slice_ring_out_data};
    end
  end

  assign ring_out_valid = return_valid[2];
  assign ring_out_data  = return_data[2];

endmodule
