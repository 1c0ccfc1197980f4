// ============================================================================
// pre_ingress_writer.sv : ingress FIFO and frame row writer
// ============================================================================

module pre_ingress_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // beats from the row bank
  input  logic              ig_valid,
  input  logic [255:0]      ig_data,
  input  logic              ig_sop,
  input  logic              ig_eop,
  input  logic [5:0]        ig_bytes,
  input  logic [1:0]        ig_slot,
  output logic              ig_credit,

  // buffer port
  output logic              port_request,
  output logic [7:0]        port_address,
  output logic [3:0][63:0]  port_data,
  input  logic              port_grant,

  // slot state
  output logic              fill_valid,
  output logic [1:0]        fill_slot,
  output logic              ready_valid,
  output logic [1:0]        ready_slot,
  output logic [11:0]       ready_end,

  // reports
  output logic              rdy_valid,
  output logic [1:0]        rdy_slot
);

  localparam int ENTRIES   = 8;
  localparam int MAX_BEATS = 56;

  logic        reset_n_q;
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic        open_q;
  logic [1:0]  frame_slot_q;
  logic [5:0]  beat_q;
  logic        credit_q;
  logic        report_q;
  logic [1:0]  report_slot_q;

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
    logic [1:0]   slot;
  } beat_t;

  beat_t       arriving;
  beat_t       stored [ENTRIES];
  beat_t       head;

  logic        head_valid;
  logic [5:0]  last_bytes;
  logic        write_start;
  logic        write_middle;
  logic        discard;
  logic        pop;
  logic        finish;
  logic [1:0]  finish_slot;
  logic [10:0] finish_length;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // FIFO storage, one clock gate per entry
  // ---------------------------------------------------------------------------

  assign arriving.data  = ig_data;
  assign arriving.sop   = ig_sop;
  assign arriving.eop   = ig_eop;
  assign arriving.bytes = ig_bytes;
  assign arriving.slot  = ig_slot;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic  entry_clock;
    beat_t entry_q;

    pre_clock_gate u_gate (
      .clk       (clk),
      .enable    (ig_valid && (write_pointer_q == 3'(entry))),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= arriving;
    end

    assign stored[entry] = entry_q;
  end

  assign head       = stored[read_pointer_q];
  assign head_valid = (count_q != 4'd0);

  // ---------------------------------------------------------------------------
  // Head beat action
  // ---------------------------------------------------------------------------

  // The foot marks the last beat before a start beat as an end beat, so a
  // start beat always finds the previous frame closed.
  assign write_start  = head_valid && head.sop;
  assign write_middle = head_valid && !head.sop && open_q && (beat_q != 6'(MAX_BEATS));
  assign discard      = head_valid && !head.sop && !write_middle;

  assign port_request = write_start || write_middle;
  assign port_address = write_start ? {head.slot, 6'd8} : {frame_slot_q, 6'd8 + beat_q};
  assign port_data    = head.data;

  assign pop = ((write_start || write_middle) && port_grant) || discard;

  assign last_bytes = ((head.bytes == 6'd0) || (head.bytes > 6'd32)) ? 6'd32 : head.bytes;

  always_comb begin
    finish        = 1'b0;
    finish_slot   = frame_slot_q;
    finish_length = {beat_q, 5'd0};
    if (write_start && port_grant && head.eop) begin
      finish        = 1'b1;
      finish_slot   = head.slot;
      finish_length = 11'(last_bytes);
    end else if (write_middle && port_grant && head.eop) begin
      finish        = 1'b1;
      finish_length = {beat_q, 5'd0} + 11'(last_bytes);
    end else if (discard && open_q && head.eop) begin
      finish = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and FIFO state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      open_q          <= 1'b0;
      frame_slot_q    <= '0;
      beat_q          <= '0;
      credit_q        <= 1'b0;
      report_q        <= 1'b0;
      report_slot_q   <= '0;
    end else begin
      if (ig_valid) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + 4'(ig_valid) - 4'(pop);

      if (finish) begin
        open_q <= 1'b0;
      end else if (write_start && port_grant) begin
        open_q       <= 1'b1;
        frame_slot_q <= head.slot;
      end

      if (write_start && port_grant) begin
        beat_q <= 6'd1;
      end else if (write_middle && port_grant) begin
        beat_q <= beat_q + 6'd1;
      end

      credit_q      <= pop;
      report_q      <= finish;
      report_slot_q <= finish_slot;
    end
  end

  assign ig_credit   = credit_q;
  assign rdy_valid   = report_q;
  assign rdy_slot    = report_slot_q;

  assign fill_valid  = ig_valid && ig_sop && reset_n_q;
  assign fill_slot   = ig_slot;
  assign ready_valid = finish;
  assign ready_slot  = finish_slot;
  assign ready_end   = 12'd256 + 12'(finish_length);

endmodule
