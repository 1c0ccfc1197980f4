// ============================================================================
// pre_lsu.sv : load/store unit, lane select, extract and merge
// ============================================================================

module pre_lsu (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // checked op (+1)
  input  logic              check_valid,
  input  logic [4:0]        check_tag,
  input  logic [2:0]        check_status,
  input  logic              check_load,
  input  logic              check_store,
  input  logic [1:0]        check_slot,
  input  logic [10:0]       check_address,
  input  logic [1:0]        check_size,
  input  logic [63:0]       check_payload,

  // buffer read data, forwarded lanes and the merged lanes of a store
  input  logic [3:0][63:0]  lane_rdata,
  input  logic [1:0]        forward_valid,
  input  logic [1:0][63:0]  forward_data,
  output logic              merge_valid,
  output logic [1:0][63:0]  merge_data,

  // store write (+4)
  output logic              store_write,
  output logic              store_write_next,
  output logic [3:0]        store_lane_enable,
  output logic [3:0][7:0]   store_address,
  output logic [3:0][63:0]  store_data,

  // response (+3)
  output logic              pipe_valid,
  output logic [4:0]        pipe_tag,
  output logic [2:0]        pipe_status,
  output logic [63:0]       pipe_data
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Read data register (+2), the two lanes of the access
  // ---------------------------------------------------------------------------

  logic              read_valid_q;
  logic              read_load_q;
  logic              read_store_q;
  logic [4:0]        read_tag_q;
  logic [2:0]        read_status_q;
  logic [1:0]        read_slot_q;
  logic [10:0]       read_address_q;
  logic [1:0]        read_size_q;
  logic [63:0]       read_payload_q;
  logic [1:0][63:0]  read_lane_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_valid_q <= 1'b0;
      read_load_q  <= 1'b0;
      read_store_q <= 1'b0;
    end else begin
      read_valid_q <= check_valid;
      read_load_q  <= check_valid && check_load;
      read_store_q <= check_valid && check_store;
    end
  end

  // Every reader of these registers takes them with read_valid_q or later
  // valid bits, so they hold their last op while no op is checked.
  logic read_clock;

  pre_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (check_valid),
    .test_mode (scan_en),
    .gclk      (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_tag_q     <= check_tag;
    read_status_q  <= check_status;
    read_slot_q    <= check_slot;
    read_address_q <= check_address;
    read_size_q    <= check_size;
    read_payload_q <= check_payload;
    read_lane_q[0] <= lane_rdata[check_address[4:3]];
    read_lane_q[1] <= lane_rdata[check_address[4:3] + 2'd1];
  end

  // ---------------------------------------------------------------------------
  // Extract and merge (+3)
  // ---------------------------------------------------------------------------

  logic [15:0][7:0]  window;
  logic [15:0][7:0]  shifted;
  logic [63:0]       load_data;
  logic [2:0]        byte_offset;
  logic [3:0]        size_bytes;

  assign byte_offset = read_address_q[2:0];
  assign size_bytes  = 4'd1 << read_size_q;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      window[8*lane +: 8] = forward_valid[lane] ? forward_data[lane] : read_lane_q[lane];
    end
  end

  // byte at the address lands in bits 7:0, zeros above the size
  assign shifted = window >> (8 * byte_offset);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      load_data[8*index +: 8] = (4'(index) < size_bytes) ? shifted[index] : 8'd0;
    end
  end

  // store bytes replace the window from the address on
  logic [15:0][7:0]  store_bytes;
  logic [15:0]       store_mask;

  assign store_bytes = 128'(read_payload_q) << (8 * byte_offset);
  assign store_mask  = 16'((17'd1 << size_bytes) - 17'd1) << byte_offset;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      merge_data[index / 8][8*(index % 8) +: 8] = store_mask[index] ? store_bytes[index] : window[index];
    end
  end

  assign merge_valid = read_store_q;

  // ---------------------------------------------------------------------------
  // Result register (+3)
  // ---------------------------------------------------------------------------

  logic              result_store_q;
  logic [1:0]        result_lane_q;
  logic              result_span_q;
  logic [7:0]        result_row_q;
  logic [7:0]        result_next_row_q;
  logic [1:0][63:0]  result_merge_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      pipe_valid     <= 1'b0;
      result_store_q <= 1'b0;
    end else begin
      pipe_valid     <= read_valid_q;
      result_store_q <= read_store_q;
    end
  end

  // pipe_valid and result_store_q qualify every result register, so the
  // bank loads only behind a valid op.
  logic result_clock;

  pre_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (read_valid_q),
    .test_mode (scan_en),
    .gclk      (result_clock)
  );

  always_ff @(posedge result_clock) begin
    pipe_tag          <= read_tag_q;
    pipe_status       <= read_status_q;
    pipe_data         <= read_load_q ? load_data : ((read_store_q || (read_status_q != 3'd0)) ? 64'd0 : read_payload_q);
    result_lane_q     <= read_address_q[4:3];
    result_span_q     <= (4'(byte_offset) + size_bytes) > 4'd8;
    result_row_q      <= {read_slot_q, read_address_q[10:5]};
    result_next_row_q <= {read_slot_q, read_address_q[10:5] + ((read_address_q[4:3] == 2'd3) ? 6'd1 : 6'd0)};
    result_merge_q    <= merge_data;
  end

  // ---------------------------------------------------------------------------
  // Store write: the first lane and, if the access spans, the next
  // ---------------------------------------------------------------------------

  assign store_write      = result_store_q;
  assign store_write_next = read_store_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) == result_lane_q) begin
        store_lane_enable[lane] = 1'b1;
        store_address[lane]     = result_row_q;
        store_data[lane]        = result_merge_q[0];
      end else begin
        store_lane_enable[lane] = result_span_q && (2'(lane) == result_lane_q + 2'd1);
        store_address[lane]     = result_next_row_q;
        store_data[lane]        = result_merge_q[1];
      end
    end
  end

endmodule
