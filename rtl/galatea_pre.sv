// ============================================================================
// galatea_pre.sv : top level with spine and eight slices
// ============================================================================

module galatea_pre (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_bytes,
  output logic [4:0]   in_slot,

  // Egress
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [5:0]   eg_bytes,
  output logic [4:0]   eg_slot,

  // Ops
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [3:0]   op_code,
  input  logic [4:0]   op_tag,
  input  logic [4:0]   op_slot,
  input  logic [15:0]  op_offset,
  input  logic [1:0]   op_size,
  input  logic [63:0]  op_wdata,

  // Responses
  output logic         rsp_valid,
  output logic [63:0]  rsp_rdata,
  output logic [4:0]   rsp_tag,
  output logic [2:0]   rsp_status,

  // Control ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ==========================================================================
  // Spine to slice wiring
  // ==========================================================================

  logic [3:0] row_rst_n;
  logic       slice_ring_rst_n;

  logic [7:0]        slice_ig_valid;
  logic [3:0][255:0] row_ig_data;
  logic [3:0]        row_ig_sop;
  logic [3:0]        row_ig_eop;
  logic [3:0][5:0]   row_ig_bytes;
  logic [3:0][1:0]   row_ig_slot;
  logic [7:0]        slice_ig_credit;

  logic [7:0]       slice_op_valid;
  logic [3:0][3:0]  row_op_code;
  logic [3:0][4:0]  row_op_tag;
  logic [3:0][1:0]  row_op_slot;
  logic [3:0][15:0] row_op_offset;
  logic [3:0][1:0]  row_op_size;
  logic [3:0][63:0] row_op_wdata;
  logic [3:0]       row_op_reject;
  logic [7:0]       slice_op_credit;

  logic [7:0]       slice_rsp_valid;
  logic [7:0]       slice_rsp_ready;
  logic [7:0][63:0] slice_rsp_rdata;
  logic [7:0][4:0]  slice_rsp_tag;
  logic [7:0][2:0]  slice_rsp_status;

  logic [7:0]        slice_eg_valid;
  logic [7:0]        slice_eg_ready;
  logic [7:0][255:0] slice_eg_data;
  logic [7:0]        slice_eg_sop;
  logic [7:0]        slice_eg_eop;
  logic [7:0][5:0]   slice_eg_bytes;
  logic [7:0][1:0]   slice_eg_slot;
  logic [7:0]        slice_eg_skip;

  logic [7:0]      slice_rdy_valid;
  logic [7:0][1:0] slice_rdy_slot;
  logic [7:0]      slice_free_valid;
  logic [7:0][1:0] slice_free_slot;

  // Ring hops, hop k enters slice k and hop 8 returns to the spine
  logic [8:0]      ring_hop_valid;
  logic [8:0][7:0] ring_hop_data;

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  // Chain k runs through the spine and the four clk chains of slice k.
  // Chain 8 runs through the spine and every slice's ring_clk chain.
  logic [8:0]      spine_scan_out;
  logic [7:0][4:0] slice_scan_in;
  logic [7:0][4:0] slice_scan_out;

  for (genvar slice = 0; slice < 8; slice++) begin : g_scan
    assign slice_scan_in[slice][0]   = spine_scan_out[slice];
    assign slice_scan_in[slice][3:1] = slice_scan_out[slice][2:0];
    assign scan_out[slice]           = slice_scan_out[slice][3];
  end

  assign slice_scan_in[0][4] = spine_scan_out[8];

  for (genvar slice = 1; slice < 8; slice++) begin : g_ring_scan
    assign slice_scan_in[slice][4] = slice_scan_out[slice - 1][4];
  end

  assign scan_out[8] = slice_scan_out[7][4];

  // ==========================================================================
  // Spine
  // ==========================================================================

  pre_spine u_spine (
    .clk                  (clk),
    .ring_clk             (ring_clk),
    .rst_n                (rst_n),
    .ring_rst_n           (ring_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (spine_scan_out),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .in_sop               (in_sop),
    .in_eop               (in_eop),
    .in_bytes             (in_bytes),
    .in_slot              (in_slot),
    .eg_valid             (eg_valid),
    .eg_ready             (eg_ready),
    .eg_data              (eg_data),
    .eg_sop               (eg_sop),
    .eg_eop               (eg_eop),
    .eg_bytes             (eg_bytes),
    .eg_slot              (eg_slot),
    .op_valid             (op_valid),
    .op_ready             (op_ready),
    .op_code              (op_code),
    .op_tag               (op_tag),
    .op_slot              (op_slot),
    .op_offset            (op_offset),
    .op_size              (op_size),
    .op_wdata             (op_wdata),
    .rsp_valid            (rsp_valid),
    .rsp_rdata            (rsp_rdata),
    .rsp_tag              (rsp_tag),
    .rsp_status           (rsp_status),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .row_rst_n            (row_rst_n),
    .slice_ring_rst_n     (slice_ring_rst_n),
    .slice_ig_valid       (slice_ig_valid),
    .row_ig_data          (row_ig_data),
    .row_ig_sop           (row_ig_sop),
    .row_ig_eop           (row_ig_eop),
    .row_ig_bytes         (row_ig_bytes),
    .row_ig_slot          (row_ig_slot),
    .slice_ig_credit      (slice_ig_credit),
    .slice_op_valid       (slice_op_valid),
    .row_op_code          (row_op_code),
    .row_op_tag           (row_op_tag),
    .row_op_slot          (row_op_slot),
    .row_op_offset        (row_op_offset),
    .row_op_size          (row_op_size),
    .row_op_wdata         (row_op_wdata),
    .row_op_reject        (row_op_reject),
    .slice_op_credit      (slice_op_credit),
    .slice_rsp_valid      (slice_rsp_valid),
    .slice_rsp_ready      (slice_rsp_ready),
    .slice_rsp_rdata      (slice_rsp_rdata),
    .slice_rsp_tag        (slice_rsp_tag),
    .slice_rsp_status     (slice_rsp_status),
    .slice_eg_valid       (slice_eg_valid),
    .slice_eg_ready       (slice_eg_ready),
    .slice_eg_data        (slice_eg_data),
    .slice_eg_sop         (slice_eg_sop),
    .slice_eg_eop         (slice_eg_eop),
    .slice_eg_bytes       (slice_eg_bytes),
    .slice_eg_slot        (slice_eg_slot),
    .slice_eg_skip        (slice_eg_skip),
    .slice_rdy_valid      (slice_rdy_valid),
    .slice_rdy_slot       (slice_rdy_slot),
    .slice_free_valid     (slice_free_valid),
    .slice_free_slot      (slice_free_slot),
    .slice_ring_in_valid  (ring_hop_valid[0]),
    .slice_ring_in_data   (ring_hop_data[0]),
    .slice_ring_out_valid (ring_hop_valid[8]),
    .slice_ring_out_data  (ring_hop_data[8])
  );

  // ==========================================================================
  // Slices, 2k on the left and 2k+1 on the right of row k
  // ==========================================================================

  pre_slice u_slice_0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (row_rst_n[0]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd0),
    .ig_valid       (slice_ig_valid[0]),
    .ig_data        (row_ig_data[0]),
    .ig_sop         (row_ig_sop[0]),
    .ig_eop         (row_ig_eop[0]),
    .ig_bytes       (row_ig_bytes[0]),
    .ig_slot        (row_ig_slot[0]),
    .ig_credit      (slice_ig_credit[0]),
    .op_valid       (slice_op_valid[0]),
    .op_code        (row_op_code[0]),
    .op_tag         (row_op_tag[0]),
    .op_slot        (row_op_slot[0]),
    .op_offset      (row_op_offset[0]),
    .op_size        (row_op_size[0]),
    .op_wdata       (row_op_wdata[0]),
    .op_reject      (row_op_reject[0]),
    .op_credit      (slice_op_credit[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_ready      (slice_rsp_ready[0]),
    .rsp_rdata      (slice_rsp_rdata[0]),
    .rsp_tag        (slice_rsp_tag[0]),
    .rsp_status     (slice_rsp_status[0]),
    .eg_valid       (slice_eg_valid[0]),
    .eg_ready       (slice_eg_ready[0]),
    .eg_data        (slice_eg_data[0]),
    .eg_sop         (slice_eg_sop[0]),
    .eg_eop         (slice_eg_eop[0]),
    .eg_bytes       (slice_eg_bytes[0]),
    .eg_slot        (slice_eg_slot[0]),
    .eg_skip        (slice_eg_skip[0]),
    .rdy_valid      (slice_rdy_valid[0]),
    .rdy_slot       (slice_rdy_slot[0]),
    .free_valid     (slice_free_valid[0]),
    .free_slot      (slice_free_slot[0]),
    .ring_in_valid  (ring_hop_valid[0]),
    .ring_in_data   (ring_hop_data[0]),
    .ring_out_valid (ring_hop_valid[1]),
    .ring_out_data  (ring_hop_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[0]),
    .scan_out       (slice_scan_out[0])
  );

  pre_slice u_slice_1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (row_rst_n[0]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd1),
    .ig_valid       (slice_ig_valid[1]),
    .ig_data        (row_ig_data[0]),
    .ig_sop         (row_ig_sop[0]),
    .ig_eop         (row_ig_eop[0]),
    .ig_bytes       (row_ig_bytes[0]),
    .ig_slot        (row_ig_slot[0]),
    .ig_credit      (slice_ig_credit[1]),
    .op_valid       (slice_op_valid[1]),
    .op_code        (row_op_code[0]),
    .op_tag         (row_op_tag[0]),
    .op_slot        (row_op_slot[0]),
    .op_offset      (row_op_offset[0]),
    .op_size        (row_op_size[0]),
    .op_wdata       (row_op_wdata[0]),
    .op_reject      (row_op_reject[0]),
    .op_credit      (slice_op_credit[1]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_ready      (slice_rsp_ready[1]),
    .rsp_rdata      (slice_rsp_rdata[1]),
    .rsp_tag        (slice_rsp_tag[1]),
    .rsp_status     (slice_rsp_status[1]),
    .eg_valid       (slice_eg_valid[1]),
    .eg_ready       (slice_eg_ready[1]),
    .eg_data        (slice_eg_data[1]),
    .eg_sop         (slice_eg_sop[1]),
    .eg_eop         (slice_eg_eop[1]),
    .eg_bytes       (slice_eg_bytes[1]),
    .eg_slot        (slice_eg_slot[1]),
    .eg_skip        (slice_eg_skip[1]),
    .rdy_valid      (slice_rdy_valid[1]),
    .rdy_slot       (slice_rdy_slot[1]),
    .free_valid     (slice_free_valid[1]),
    .free_slot      (slice_free_slot[1]),
    .ring_in_valid  (ring_hop_valid[1]),
    .ring_in_data   (ring_hop_data[1]),
    .ring_out_valid (ring_hop_valid[2]),
    .ring_out_data  (ring_hop_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[1]),
    .scan_out       (slice_scan_out[1])
  );

  pre_slice u_slice_2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (row_rst_n[1]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd2),
    .ig_valid       (slice_ig_valid[2]),
    .ig_data        (row_ig_data[1]),
    .ig_sop         (row_ig_sop[1]),
    .ig_eop         (row_ig_eop[1]),
    .ig_bytes       (row_ig_bytes[1]),
    .ig_slot        (row_ig_slot[1]),
    .ig_credit      (slice_ig_credit[2]),
    .op_valid       (slice_op_valid[2]),
    .op_code        (row_op_code[1]),
    .op_tag         (row_op_tag[1]),
    .op_slot        (row_op_slot[1]),
    .op_offset      (row_op_offset[1]),
    .op_size        (row_op_size[1]),
    .op_wdata       (row_op_wdata[1]),
    .op_reject      (row_op_reject[1]),
    .op_credit      (slice_op_credit[2]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_ready      (slice_rsp_ready[2]),
    .rsp_rdata      (slice_rsp_rdata[2]),
    .rsp_tag        (slice_rsp_tag[2]),
    .rsp_status     (slice_rsp_status[2]),
    .eg_valid       (slice_eg_valid[2]),
    .eg_ready       (slice_eg_ready[2]),
    .eg_data        (slice_eg_data[2]),
    .eg_sop         (slice_eg_sop[2]),
    .eg_eop         (slice_eg_eop[2]),
    .eg_bytes       (slice_eg_bytes[2]),
    .eg_slot        (slice_eg_slot[2]),
    .eg_skip        (slice_eg_skip[2]),
    .rdy_valid      (slice_rdy_valid[2]),
    .rdy_slot       (slice_rdy_slot[2]),
    .free_valid     (slice_free_valid[2]),
    .free_slot      (slice_free_slot[2]),
    .ring_in_valid  (ring_hop_valid[2]),
    .ring_in_data   (ring_hop_data[2]),
    .ring_out_valid (ring_hop_valid[3]),
    .ring_out_data  (ring_hop_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[2]),
    .scan_out       (slice_scan_out[2])
  );

  pre_slice u_slice_3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (row_rst_n[1]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd3),
    .ig_valid       (slice_ig_valid[3]),
    .ig_data        (row_ig_data[1]),
    .ig_sop         (row_ig_sop[1]),
    .ig_eop         (row_ig_eop[1]),
    .ig_bytes       (row_ig_bytes[1]),
    .ig_slot        (row_ig_slot[1]),
    .ig_credit      (slice_ig_credit[3]),
    .op_valid       (slice_op_valid[3]),
    .op_code        (row_op_code[1]),
    .op_tag         (row_op_tag[1]),
    .op_slot        (row_op_slot[1]),
    .op_offset      (row_op_offset[1]),
    .op_size        (row_op_size[1]),
    .op_wdata       (row_op_wdata[1]),
    .op_reject      (row_op_reject[1]),
    .op_credit      (slice_op_credit[3]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_ready      (slice_rsp_ready[3]),
    .rsp_rdata      (slice_rsp_rdata[3]),
    .rsp_tag        (slice_rsp_tag[3]),
    .rsp_status     (slice_rsp_status[3]),
    .eg_valid       (slice_eg_valid[3]),
    .eg_ready       (slice_eg_ready[3]),
    .eg_data        (slice_eg_data[3]),
    .eg_sop         (slice_eg_sop[3]),
    .eg_eop         (slice_eg_eop[3]),
    .eg_bytes       (slice_eg_bytes[3]),
    .eg_slot        (slice_eg_slot[3]),
    .eg_skip        (slice_eg_skip[3]),
    .rdy_valid      (slice_rdy_valid[3]),
    .rdy_slot       (slice_rdy_slot[3]),
    .free_valid     (slice_free_valid[3]),
    .free_slot      (slice_free_slot[3]),
    .ring_in_valid  (ring_hop_valid[3]),
    .ring_in_data   (ring_hop_data[3]),
    .ring_out_valid (ring_hop_valid[4]),
    .ring_out_data  (ring_hop_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[3]),
    .scan_out       (slice_scan_out[3])
  );

  pre_slice u_slice_4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (row_rst_n[2]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd4),
    .ig_valid       (slice_ig_valid[4]),
    .ig_data        (row_ig_data[2]),
    .ig_sop         (row_ig_sop[2]),
    .ig_eop         (row_ig_eop[2]),
    .ig_bytes       (row_ig_bytes[2]),
    .ig_slot        (row_ig_slot[2]),
    .ig_credit      (slice_ig_credit[4]),
    .op_valid       (slice_op_valid[4]),
    .op_code        (row_op_code[2]),
    .op_tag         (row_op_tag[2]),
    .op_slot        (row_op_slot[2]),
    .op_offset      (row_op_offset[2]),
    .op_size        (row_op_size[2]),
    .op_wdata       (row_op_wdata[2]),
    .op_reject      (row_op_reject[2]),
    .op_credit      (slice_op_credit[4]),
    .rsp_valid      (slice_rsp_valid[4]),
    .rsp_ready      (slice_rsp_ready[4]),
    .rsp_rdata      (slice_rsp_rdata[4]),
    .rsp_tag        (slice_rsp_tag[4]),
    .rsp_status     (slice_rsp_status[4]),
    .eg_valid       (slice_eg_valid[4]),
    .eg_ready       (slice_eg_ready[4]),
    .eg_data        (slice_eg_data[4]),
    .eg_sop         (slice_eg_sop[4]),
    .eg_eop         (slice_eg_eop[4]),
    .eg_bytes       (slice_eg_bytes[4]),
    .eg_slot        (slice_eg_slot[4]),
    .eg_skip        (slice_eg_skip[4]),
    .rdy_valid      (slice_rdy_valid[4]),
    .rdy_slot       (slice_rdy_slot[4]),
    .free_valid     (slice_free_valid[4]),
    .free_slot      (slice_free_slot[4]),
    .ring_in_valid  (ring_hop_valid[4]),
    .ring_in_data   (ring_hop_data[4]),
    .ring_out_valid (ring_hop_valid[5]),
    .ring_out_data  (ring_hop_data[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[4]),
    .scan_out       (slice_scan_out[4])
  );

  pre_slice u_slice_5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (row_rst_n[2]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd5),
    .ig_valid       (slice_ig_valid[5]),
    .ig_data        (row_ig_data[2]),
    .ig_sop         (row_ig_sop[2]),
    .ig_eop         (row_ig_eop[2]),
    .ig_bytes       (row_ig_bytes[2]),
    .ig_slot        (row_ig_slot[2]),
    .ig_credit      (slice_ig_credit[5]),
    .op_valid       (slice_op_valid[5]),
    .op_code        (row_op_code[2]),
    .op_tag         (row_op_tag[2]),
    .op_slot        (row_op_slot[2]),
    .op_offset      (row_op_offset[2]),
    .op_size        (row_op_size[2]),
    .op_wdata       (row_op_wdata[2]),
    .op_reject      (row_op_reject[2]),
    .op_credit      (slice_op_credit[5]),
    .rsp_valid      (slice_rsp_valid[5]),
    .rsp_ready      (slice_rsp_ready[5]),
    .rsp_rdata      (slice_rsp_rdata[5]),
    .rsp_tag        (slice_rsp_tag[5]),
    .rsp_status     (slice_rsp_status[5]),
    .eg_valid       (slice_eg_valid[5]),
    .eg_ready       (slice_eg_ready[5]),
    .eg_data        (slice_eg_data[5]),
    .eg_sop         (slice_eg_sop[5]),
    .eg_eop         (slice_eg_eop[5]),
    .eg_bytes       (slice_eg_bytes[5]),
    .eg_slot        (slice_eg_slot[5]),
    .eg_skip        (slice_eg_skip[5]),
    .rdy_valid      (slice_rdy_valid[5]),
    .rdy_slot       (slice_rdy_slot[5]),
    .free_valid     (slice_free_valid[5]),
    .free_slot      (slice_free_slot[5]),
    .ring_in_valid  (ring_hop_valid[5]),
    .ring_in_data   (ring_hop_data[5]),
    .ring_out_valid (ring_hop_valid[6]),
    .ring_out_data  (ring_hop_data[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[5]),
    .scan_out       (slice_scan_out[5])
  );

  pre_slice u_slice_6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (row_rst_n[3]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd6),
    .ig_valid       (slice_ig_valid[6]),
    .ig_data        (row_ig_data[3]),
    .ig_sop         (row_ig_sop[3]),
    .ig_eop         (row_ig_eop[3]),
    .ig_bytes       (row_ig_bytes[3]),
    .ig_slot        (row_ig_slot[3]),
    .ig_credit      (slice_ig_credit[6]),
    .op_valid       (slice_op_valid[6]),
    .op_code        (row_op_code[3]),
    .op_tag         (row_op_tag[3]),
    .op_slot        (row_op_slot[3]),
    .op_offset      (row_op_offset[3]),
    .op_size        (row_op_size[3]),
    .op_wdata       (row_op_wdata[3]),
    .op_reject      (row_op_reject[3]),
    .op_credit      (slice_op_credit[6]),
    .rsp_valid      (slice_rsp_valid[6]),
    .rsp_ready      (slice_rsp_ready[6]),
    .rsp_rdata      (slice_rsp_rdata[6]),
    .rsp_tag        (slice_rsp_tag[6]),
    .rsp_status     (slice_rsp_status[6]),
    .eg_valid       (slice_eg_valid[6]),
    .eg_ready       (slice_eg_ready[6]),
    .eg_data        (slice_eg_data[6]),
    .eg_sop         (slice_eg_sop[6]),
    .eg_eop         (slice_eg_eop[6]),
    .eg_bytes       (slice_eg_bytes[6]),
    .eg_slot        (slice_eg_slot[6]),
    .eg_skip        (slice_eg_skip[6]),
    .rdy_valid      (slice_rdy_valid[6]),
    .rdy_slot       (slice_rdy_slot[6]),
    .free_valid     (slice_free_valid[6]),
    .free_slot      (slice_free_slot[6]),
    .ring_in_valid  (ring_hop_valid[6]),
    .ring_in_data   (ring_hop_data[6]),
    .ring_out_valid (ring_hop_valid[7]),
    .ring_out_data  (ring_hop_data[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[6]),
    .scan_out       (slice_scan_out[6])
  );

  pre_slice u_slice_7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (row_rst_n[3]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd7),
    .ig_valid       (slice_ig_valid[7]),
    .ig_data        (row_ig_data[3]),
    .ig_sop         (row_ig_sop[3]),
    .ig_eop         (row_ig_eop[3]),
    .ig_bytes       (row_ig_bytes[3]),
    .ig_slot        (row_ig_slot[3]),
    .ig_credit      (slice_ig_credit[7]),
    .op_valid       (slice_op_valid[7]),
    .op_code        (row_op_code[3]),
    .op_tag         (row_op_tag[3]),
    .op_slot        (row_op_slot[3]),
    .op_offset      (row_op_offset[3]),
    .op_size        (row_op_size[3]),
    .op_wdata       (row_op_wdata[3]),
    .op_reject      (row_op_reject[3]),
    .op_credit      (slice_op_credit[7]),
    .rsp_valid      (slice_rsp_valid[7]),
    .rsp_ready      (slice_rsp_ready[7]),
    .rsp_rdata      (slice_rsp_rdata[7]),
    .rsp_tag        (slice_rsp_tag[7]),
    .rsp_status     (slice_rsp_status[7]),
    .eg_valid       (slice_eg_valid[7]),
    .eg_ready       (slice_eg_ready[7]),
    .eg_data        (slice_eg_data[7]),
    .eg_sop         (slice_eg_sop[7]),
    .eg_eop         (slice_eg_eop[7]),
    .eg_bytes       (slice_eg_bytes[7]),
    .eg_slot        (slice_eg_slot[7]),
    .eg_skip        (slice_eg_skip[7]),
    .rdy_valid      (slice_rdy_valid[7]),
    .rdy_slot       (slice_rdy_slot[7]),
    .free_valid     (slice_free_valid[7]),
    .free_slot      (slice_free_slot[7]),
    .ring_in_valid  (ring_hop_valid[7]),
    .ring_in_data   (ring_hop_data[7]),
    .ring_out_valid (ring_hop_valid[8]),
    .ring_out_data  (ring_hop_data[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[7]),
    .scan_out       (slice_scan_out[7])
  );

endmodule
