// ============================================================================
// galatea_pre_xcheck.sv : unknown outputs and first slot after reset
// ============================================================================

`timescale 1ns / 1ps

module galatea_pre_xcheck;

  import pre_tb_pkg::OP_READ_POINTERS;
  import pre_tb_pkg::STATUS_OK;
  import pre_tb_pkg::STATUS_STATE;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [5:0]   in_bytes = '0;
  logic [4:0]   in_slot;
  logic         eg_valid;
  logic         eg_ready = 1'b1;
  logic [255:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [5:0]   eg_bytes;
  logic [4:0]   eg_slot;
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [3:0]   op_code = '0;
  logic [4:0]   op_tag = '0;
  logic [4:0]   op_slot = '0;
  logic [15:0]  op_offset = '0;
  logic [1:0]   op_size = '0;
  logic [63:0]  op_wdata = '0;
  logic         rsp_valid;
  logic [63:0]  rsp_rdata;
  logic [4:0]   rsp_tag;
  logic [2:0]   rsp_status;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [8:0]   scan_out;
  int           unknown = 0;
  int           failed = 0;
  logic         op_valid_idle = 1'b0;

  localparam int         RESET_CYCLES     = 16;
  localparam int         OPEN_CYCLES      = 16;
  localparam int         RESPONSE_CYCLES  = 100;
  localparam int         RUN_CYCLES       = 200;
  localparam logic [4:0] FIRST_SLOT       = 5'd0;
  localparam logic [4:0] NEXT_SLOT        = 5'd4;

  always #0.4445 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  galatea_pre dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n,
    .in_valid, .in_ready, .in_data, .in_sop, .in_eop, .in_bytes, .in_slot,
    .eg_valid, .eg_ready, .eg_data, .eg_sop, .eg_eop, .eg_bytes, .eg_slot,
    .op_valid, .op_ready, .op_code, .op_tag, .op_slot, .op_offset, .op_size, .op_wdata,
    .rsp_valid, .rsp_rdata, .rsp_tag, .rsp_status,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (9'd0), .scan_out
  );

  // Control outputs, checked from the first edge after each reset's minimum length
  always @(posedge clk) begin
    if (rst_n && $isunknown({in_ready, in_slot, eg_valid, op_ready, rsp_valid})) begin
      unknown++;
      $display("UNKNOWN at %0t: in_ready %b in_slot %b eg_valid %b op_ready %b rsp_valid %b",
               $time, in_ready, in_slot, eg_valid, op_ready, rsp_valid);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && $isunknown(ring_out_valid)) begin
      unknown++;
      $display("UNKNOWN at %0t: ring_out_valid %b", $time, ring_out_valid);
    end
  end

  // ==========================================================================
  // First frame after a reset
  // ==========================================================================

  task automatic fail(input int round, input string message);
    failed++;
    $display("FAIL at %0t: reset %0d: %s", $time, round, message);
  endtask

  // Outputs are read at the falling edge, where the registers have settled
  task automatic read_pointers(input int round, input logic [4:0] slot, input logic [4:0] tag,
                               output bit answered, output logic [2:0] status, output logic [63:0] pointers);
    int waited = 0;

    answered = 1'b0;
    status   = 'x;
    pointers = 'x;

    @(negedge clk);
    op_valid = 1'b1;
    op_code  = OP_READ_POINTERS;
    op_tag   = tag;
    op_slot  = slot;
    while (op_ready !== 1'b1 && waited < OPEN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (op_ready !== 1'b1) begin
      fail(round, $sformatf("READ_POINTERS of slot %0d not accepted, op_ready %b", slot, op_ready));
      op_valid = op_valid_idle;
      return;
    end
    @(negedge clk);
    op_valid = op_valid_idle;

    waited = 0;
    while (!(rsp_valid === 1'b1 && rsp_tag === tag) && waited < RESPONSE_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (rsp_valid === 1'b1 && rsp_tag === tag) begin
      answered = 1'b1;
      status   = rsp_status;
      pointers = rsp_rdata;
    end else begin
      fail(round, $sformatf("no response to READ_POINTERS of slot %0d within %0d cycles",
                            slot, RESPONSE_CYCLES));
    end
  endtask

  task automatic check_first_frame(input int round, input logic [5:0] bytes);
    int          waited = 0;
    int          opened;
    int          failed_before = failed;
    bit          answered;
    logic [2:0]  status;
    logic [63:0] pointers;
    logic [63:0] expected;

    // Ports open
    @(negedge clk);
    while (in_ready !== 1'b1 && waited < OPEN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      fail(round, $sformatf("in_ready is %b %0d cycles after release", in_ready, OPEN_CYCLES));
      return;
    end
    opened = waited + 1;
    if (in_slot !== FIRST_SLOT) begin
      fail(round, $sformatf("in_slot is %b when in_ready rose, expected slot %0d", in_slot, FIRST_SLOT));
    end

    // One beat frame
    in_valid = 1'b1;
    in_sop   = 1'b1;
    in_eop   = 1'b1;
    in_bytes = bytes;
    in_data  = {32{8'(round)}};
    waited   = 0;
    while (in_ready !== 1'b1 && waited < OPEN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      fail(round, "start beat not accepted");
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
    in_data  = '0;
    in_bytes = '0;

    // The frame is READY in its slot, and the next slot is still FREE
    expected = {16'd0, 16'd256, 16'(256 + bytes), 16'd256};
    read_pointers(round, FIRST_SLOT, 5'(2 * round), answered, status, pointers);
    if (answered && (status !== STATUS_OK || pointers !== expected)) begin
      fail(round, $sformatf("frame not in slot %0d: READ_POINTERS status %0d pointers %h, expected status %0d pointers %h",
                            FIRST_SLOT, status, pointers, STATUS_OK, expected));
    end

    read_pointers(round, NEXT_SLOT, 5'(2 * round + 1), answered, status, pointers);
    if (answered && status !== STATUS_STATE) begin
      fail(round, $sformatf("slot %0d holds a frame: READ_POINTERS status %0d, expected %0d",
                            NEXT_SLOT, status, STATUS_STATE));
    end

    if (in_slot !== NEXT_SLOT) begin
      fail(round, $sformatf("in_slot is %b after the frame, expected slot %0d", in_slot, NEXT_SLOT));
    end

    if (failed == failed_before) begin
      $display("reset %0d: in_ready rose %0d cycles after release, frame of %0d bytes READY in slot %0d, next slot %0d",
               round, opened, bytes, FIRST_SLOT, in_slot);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A deliberately unknown op_valid shows that the check sees an X
  initial begin
    if ($test$plusargs("op_valid_unknown")) begin
      op_valid_idle = 1'bx;
      op_valid      = 1'bx;
    end

    // Power-up reset, ingress controls unknown until the last cycle
    in_valid = 1'bx;
    in_sop   = 1'bx;
    in_eop   = 1'bx;
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    in_valid = 1'b0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    check_first_frame(1, 6'd20);
    repeat (RUN_CYCLES) @(posedge clk);

    // Core reset alone, with a frame held in the buffer. The ingress
    // controls go unknown one edge into the reset, after in_ready has
    // fallen. An X at the first edge, while in_ready is still high, gives
    // the slot gate an X edge that runs its gated reset in simulation and
    // would hide a gate that the reset does not open.
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    in_valid = 1'bx;
    in_sop   = 1'bx;
    in_eop   = 1'bx;
    repeat (RESET_CYCLES) @(negedge clk);
    in_valid = 1'b0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check_first_frame(2, 6'd28);
    repeat (RUN_CYCLES) @(posedge clk);

    if (unknown == 0 && failed == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      if (unknown != 0) begin
        $error("%0d cycles with an unknown control output", unknown);
      end
      if (failed != 0) begin
        $error("%0d failed checks of the first frame after reset", failed);
      end
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
