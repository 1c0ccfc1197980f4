// ============================================================================
// pre_slice_extra_tb.sv : slice forwarding, response and op queue checks
// ============================================================================

`timescale 1ns / 1ps

module pre_slice_extra_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [3:0] OP_LOAD          = 4'd0;
  localparam logic [3:0] OP_STORE         = 4'd1;
  localparam logic [3:0] OP_ADJUST_HEAD   = 4'd2;
  localparam logic [3:0] OP_ADJUST_TAIL   = 4'd3;
  localparam logic [3:0] OP_ADJUST_META   = 4'd4;
  localparam logic [3:0] OP_READ_POINTERS = 4'd5;

  localparam logic [2:0] STATUS_OK     = 3'd0;
  localparam logic [2:0] STATUS_BOUNDS = 3'd2;
  localparam logic [2:0] STATUS_ADJUST = 3'd3;
  localparam logic [2:0] STATUS_OPCODE = 3'd4;

  localparam int OP_CREDITS      = 8;
  localparam int INGRESS_CREDITS = 8;
  localparam int FRAME_BEATS     = 8;
  localparam int FRAME_START     = 256;
  localparam int MAX_ERRORS      = 10;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  realtime period_ns = 0.889;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns", period_ns);
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #2.5 ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         ig_valid      = 1'b0;
  logic [255:0] ig_data       = '0;
  logic         ig_sop        = 1'b0;
  logic         ig_eop        = 1'b0;
  logic [5:0]   ig_bytes      = '0;
  logic [1:0]   ig_slot       = '0;
  logic         ig_credit;
  logic         op_valid      = 1'b0;
  logic [3:0]   op_code       = '0;
  logic [4:0]   op_tag        = '0;
  logic [1:0]   op_slot       = '0;
  logic [15:0]  op_offset     = '0;
  logic [1:0]   op_size       = '0;
  logic [63:0]  op_wdata      = '0;
  logic         op_reject     = 1'b0;
  logic         op_credit;
  logic         rsp_valid;
  logic         rsp_ready     = 1'b1;
  logic [63:0]  rsp_rdata;
  logic [4:0]   rsp_tag;
  logic [2:0]   rsp_status;
  logic         eg_valid;
  logic         eg_ready      = 1'b1;
  logic [255:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [5:0]   eg_bytes;
  logic [1:0]   eg_slot;
  logic         eg_skip;
  logic         rdy_valid;
  logic [1:0]   rdy_slot;
  logic         free_valid;
  logic [1:0]   free_slot;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [4:0]   scan_out;

  pre_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .slice_id       (3'd2),
    .ig_valid       (ig_valid),
    .ig_data        (ig_data),
    .ig_sop         (ig_sop),
    .ig_eop         (ig_eop),
    .ig_bytes       (ig_bytes),
    .ig_slot        (ig_slot),
    .ig_credit      (ig_credit),
    .op_valid       (op_valid),
    .op_code        (op_code),
    .op_tag         (op_tag),
    .op_slot        (op_slot),
    .op_offset      (op_offset),
    .op_size        (op_size),
    .op_wdata       (op_wdata),
    .op_reject      (op_reject),
    .op_credit      (op_credit),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_rdata      (rsp_rdata),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_data        (eg_data),
    .eg_sop         (eg_sop),
    .eg_eop         (eg_eop),
    .eg_bytes       (eg_bytes),
    .eg_slot        (eg_slot),
    .eg_skip        (eg_skip),
    .rdy_valid      (rdy_valid),
    .rdy_slot       (rdy_slot),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  logic [7:0] image [4][2048];
  int         meta_pointer [4];
  int         data_pointer [4];
  int         end_pointer  [4];

  function automatic logic [63:0] pointers(input int slot);
    return {16'd0, 16'(meta_pointer[slot]), 16'(end_pointer[slot]), 16'(data_pointer[slot])};
  endfunction

  function automatic void model_op(input logic [3:0] code, input int slot, input logic [15:0] offset,
                                   input logic [1:0] size, input logic [63:0] wdata,
                                   output logic [2:0] status, output logic [63:0] rdata);
    int amount;
    int bytes;
    int address;

    amount = int'($signed(offset));
    bytes  = 1 << size;
    status = STATUS_OK;
    rdata  = '0;

    case (code)
      OP_LOAD, OP_STORE: begin
        address = data_pointer[slot] + amount;
        if ((address < meta_pointer[slot]) || (address + bytes > end_pointer[slot])) begin
          status = STATUS_BOUNDS;
        end else if (code == OP_LOAD) begin
          for (int index = 0; index < bytes; index++) begin
            rdata[8*index +: 8] = image[slot][address + index];
          end
        end else begin
          for (int index = 0; index < bytes; index++) begin
            image[slot][address + index] = wdata[8*index +: 8];
          end
        end
      end

      OP_ADJUST_HEAD: begin
        address = data_pointer[slot] + amount;
        if ((address < 0) || (address + 14 > end_pointer[slot])) begin
          status = STATUS_ADJUST;
        end else begin
          data_pointer[slot] = address;
          if (address < meta_pointer[slot]) meta_pointer[slot] = address;
          rdata = pointers(slot);
        end
      end

      OP_ADJUST_TAIL: begin
        address = end_pointer[slot] + amount;
        if ((data_pointer[slot] + 14 > address) || (address > 2048)) begin
          status = STATUS_ADJUST;
        end else begin
          end_pointer[slot] = address;
          rdata = pointers(slot);
        end
      end

      OP_ADJUST_META: begin
        address = meta_pointer[slot] + amount;
        if ((address < 0) || (address > data_pointer[slot])) begin
          status = STATUS_ADJUST;
        end else begin
          meta_pointer[slot] = address;
          rdata = pointers(slot);
        end
      end

      OP_READ_POINTERS: rdata = pointers(slot);

      default: status = STATUS_OPCODE;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  int          errors        = 0;
  bit          checking      = 1'b0;
  bit          strict_order  = 1'b0;
  int          op_credits    = 0;
  int          ingress_credits = 0;
  int          responses     = 0;
  int          forwarded     = 0;
  bit          pending       [32];
  logic [2:0]  expect_status [32];
  logic [63:0] expect_data   [32];
  int          op_number     [32];
  int          ops_sent      = 0;
  int          order_queue   [$];
  bit          slot_ready    [4];

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // Inputs change at the falling edge and outputs are sampled a quarter
  // cycle before the rising edge, clear of the gated clocks inside.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (checking) begin
      if (op_credit === 1'b1) op_credits++;
      if (ig_credit === 1'b1) ingress_credits++;
      if (rdy_valid === 1'b1) slot_ready[rdy_slot] = 1'b1;

      if ($isunknown({rsp_valid, eg_valid, free_valid, rdy_valid, op_credit, ig_credit})) begin
        fail("unknown value on a valid or credit output");
      end
      if (eg_valid === 1'b1) fail("egress token without a TRANSMIT");
      if (free_valid === 1'b1) fail($sformatf("slot %0d freed without a DROP", free_slot));

      if ((rsp_valid === 1'b1) && rsp_ready) begin
        responses++;
        if (!pending[rsp_tag]) begin
          fail($sformatf("response with tag %0d, which has no op outstanding", rsp_tag));
        end else begin
          if (strict_order) begin
            if ((order_queue.size() == 0) || (order_queue[0] != int'(rsp_tag))) begin
              fail($sformatf("tag %0d out of op order, expected tag %0d", rsp_tag,
                             (order_queue.size() != 0) ? order_queue[0] : -1));
            end
          end
          foreach (order_queue[index]) begin
            if (order_queue[index] == int'(rsp_tag)) begin
              order_queue.delete(index);
              break;
            end
          end
          if ((rsp_status !== expect_status[rsp_tag]) || (rsp_rdata !== expect_data[rsp_tag])) begin
            fail($sformatf("op %0d tag %0d: status %0d data %016h, expected status %0d data %016h",
                           op_number[rsp_tag], rsp_tag, rsp_status, rsp_rdata,
                           expect_status[rsp_tag], expect_data[rsp_tag]));
          end
          pending[rsp_tag] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  int next_tag = 0;

  task automatic idle(input int cycles = 1);
    op_valid <= 1'b0;
    ig_valid <= 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Drives one op for one cycle. Back-to-back calls give back-to-back ops.
  task automatic send_op(input logic [3:0] code, input int slot, input int offset,
                         input logic [1:0] size = 2'd3, input logic [63:0] wdata = '0);
    logic [2:0]  status;
    logic [63:0] rdata;
    int          tag;

    while ((ops_sent - op_credits >= OP_CREDITS) || pending[next_tag]) begin
      op_valid <= 1'b0;
      @(negedge clk);
    end
    tag      = next_tag;
    next_tag = (next_tag + 1) % 32;

    model_op(code, slot, 16'(offset), size, wdata, status, rdata);
    pending[tag]       = 1'b1;
    expect_status[tag] = status;
    expect_data[tag]   = rdata;
    op_number[tag]     = ops_sent;
    order_queue.push_back(tag);
    ops_sent++;

    op_valid  <= 1'b1;
    op_code   <= code;
    op_tag    <= 5'(tag);
    op_slot   <= 2'(slot);
    op_offset <= 16'(offset);
    op_size   <= size;
    op_wdata  <= wdata;
    @(negedge clk);
  endtask

  task automatic drain();
    int waited = 0;
    idle();
    while (order_queue.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d responses missing, first tag %0d", order_queue.size(), order_queue[0]));
        order_queue.delete();
        pending = '{default: 1'b0};
      end
    end
  endtask

  task automatic load_frame(input int slot);
    int sent = 0;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      logic [255:0] beat_data;
      for (int index = 0; index < 32; index++) begin
        beat_data[8*index +: 8] = 8'($urandom);
        image[slot][FRAME_START + 32*beat + index] = beat_data[8*index +: 8];
      end
      while (sent - ingress_credits >= INGRESS_CREDITS) begin
        ig_valid <= 1'b0;
        @(negedge clk);
      end
      ig_valid <= 1'b1;
      ig_data  <= beat_data;
      ig_sop   <= (beat == 0);
      ig_eop   <= (beat == FRAME_BEATS - 1);
      ig_bytes <= 6'd32;
      ig_slot  <= 2'(slot);
      sent++;
      @(negedge clk);
    end
    ig_valid <= 1'b0;
    meta_pointer[slot] = FRAME_START;
    data_pointer[slot] = FRAME_START;
    end_pointer[slot]  = FRAME_START + 32*FRAME_BEATS;
  endtask

  task automatic reset_and_fill();
    rst_n      <= 1'b0;
    ring_rst_n <= 1'b0;
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;

    for (int slot = 0; slot < 4; slot++) load_frame(slot);
    for (int cycle = 0; !(slot_ready[0] && slot_ready[1] && slot_ready[2] && slot_ready[3]); cycle++) begin
      if (cycle == 500) begin
        fail("frames never became READY");
        break;
      end
      @(negedge clk);
    end
    idle(2);
  endtask

  // ---------------------------------------------------------------------------
  // Store forwarding across the second lane
  // ---------------------------------------------------------------------------

  // A store that spans lanes L and L+1, then at once an op whose first lane
  // is L+1. The follower reads before the store writes, so its bytes of
  // lane L+1 come only from the tracker.
  task automatic test_forward();
    for (int round = 0; round < 400; round++) begin
      int          slot;
      int          lane;
      int          start;
      int          store_size;
      int          store_bytes;
      int          follow;
      int          follow_size;
      int          follow_bytes;
      int          gap;

      slot        = $urandom_range(3);
      lane        = $urandom_range(FRAME_START/8, FRAME_START/8 + 4*FRAME_BEATS - 2);
      store_size  = $urandom_range(1, 3);
      store_bytes = 1 << store_size;
      start       = $urandom_range(9 - store_bytes, 7);
      follow      = $urandom_range(0, start + store_bytes - 9);
      follow_size = $urandom_range(0, 3);
      follow_bytes = 1 << follow_size;
      if (8*(lane + 1) + follow + follow_bytes > FRAME_START + 32*FRAME_BEATS) begin
        follow_size  = 0;
        follow_bytes = 1;
      end
      gap = $urandom_range(0, 2);

      idle($urandom_range(1, 4));
      send_op(OP_STORE, slot, 8*lane + start - FRAME_START, 2'(store_size), {$urandom, $urandom});
      if (gap == 1) begin
        send_op(OP_READ_POINTERS, (slot + 1) % 4, 0);
      end
      case (round % 3)
        0: send_op(OP_LOAD, slot, 8*(lane + 1) + follow - FRAME_START, 2'(follow_size));
        1: begin
          send_op(OP_STORE, slot, 8*(lane + 1) + follow - FRAME_START, 2'(follow_size), {$urandom, $urandom});
          idle(6);
          send_op(OP_LOAD, slot, 8*lane - FRAME_START, 2'd3);
          send_op(OP_LOAD, slot, 8*(lane + 1) - FRAME_START, 2'd3);
        end
        default: begin
          send_op(OP_LOAD, slot, 8*(lane + 1) - FRAME_START, 2'd3);
          send_op(OP_LOAD, slot, 8*lane + start - FRAME_START, 2'(store_size));
        end
      endcase
      forwarded++;
    end

    // store bursts that hold every entry the pipeline can fill
    for (int round = 0; round < 100; round++) begin
      int slot;
      int lane;

      slot = $urandom_range(3);
      lane = $urandom_range(FRAME_START/8, FRAME_START/8 + 4*FRAME_BEATS - 3);
      idle($urandom_range(1, 4));
      repeat ($urandom_range(4, 7)) begin
        send_op(OP_STORE, slot, 8*lane + $urandom_range(0, 15) - FRAME_START, 2'($urandom_range(0, 3)),
                {$urandom, $urandom});
      end
      for (int index = 0; index < 3; index++) begin
        send_op(OP_LOAD, slot, 8*(lane + index) - FRAME_START, 2'd3);
      end
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Full response queue
  // ---------------------------------------------------------------------------

  // Loads complete while rsp_ready is low, so the queue fills to its six
  // entries before the first response leaves.
  task automatic test_response();
    strict_order = 1'b1;
    for (int round = 0; round < 60; round++) begin
      int count;
      int slot;

      count = 4 + (round % 3);
      slot  = round % 4;
      rsp_ready <= 1'b0;
      for (int index = 0; index < count; index++) begin
        int offset;
        offset = $urandom_range(0, 32*FRAME_BEATS - 8);
        case ($urandom_range(0, 5))
          0:       send_op(OP_READ_POINTERS, slot, 0);
          1:       send_op(OP_LOAD, slot, 32*FRAME_BEATS + index, 2'd0);
          2:       send_op(4'(8 + index), slot, 0);
          default: send_op(OP_LOAD, (slot + index) % 4, offset, 2'($urandom_range(0, 3)));
        endcase
      end
      idle(12 + (round % 5));

      if (round % 2 == 0) begin
        rsp_ready <= 1'b1;
      end else begin
        while (order_queue.size() != 0) begin
          rsp_ready <= 1'($urandom_range(0, 1));
          @(negedge clk);
        end
      end
      drain();
      rsp_ready <= 1'b1;
      idle(2);
    end
    strict_order = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Full op queue
  // ---------------------------------------------------------------------------

  // Six loads fill the response queue while rsp_ready is low, and the ops
  // that follow wait in the op queue. Each op to the slot depends on the
  // one before, so any issue out of age order shows in the data.
  task automatic test_queue();
    for (int round = 0; round < 60; round++) begin
      int slot;
      int base;
      int count;

      slot  = round % 4;
      base  = 8 * $urandom_range(0, 4*FRAME_BEATS - 2);
      count = 7 + (round % 2);

      rsp_ready <= 1'b0;
      for (int index = 0; index < 6; index++) begin
        send_op(OP_LOAD, (slot + 1) % 4, 8*index, 2'd3);
      end
      idle(1);
      while (ops_sent - op_credits != 0) @(negedge clk);

      for (int index = 0; index < count; index++) begin
        case ((index + round) % 4)
          0: send_op(OP_STORE, slot, base + $urandom_range(0, 8), 2'($urandom_range(0, 3)), {$urandom, $urandom});
          1: send_op(OP_LOAD, slot, base + $urandom_range(0, 8), 2'($urandom_range(0, 3)));
          2: begin
            case (index % 3)
              0:       send_op(OP_ADJUST_TAIL, slot, 8 * $urandom_range(1, 4));
              1:       send_op(OP_ADJUST_META, slot, -8 * $urandom_range(0, 2));
              default: send_op(OP_ADJUST_HEAD, slot, 4 * $urandom_range(0, 4) - 8);
            endcase
          end
          default: send_op(OP_READ_POINTERS, slot, 0);
        endcase
      end
      idle(6);

      if (round % 3 == 0) begin
        rsp_ready <= 1'b1;
      end else begin
        while (order_queue.size() != 0) begin
          rsp_ready <= 1'($urandom_range(0, 1));
          @(negedge clk);
        end
      end
      drain();
      rsp_ready <= 1'b1;

      // pointers back to the frame
      send_op(OP_ADJUST_TAIL, slot, FRAME_START + 32*FRAME_BEATS - end_pointer[slot]);
      send_op(OP_ADJUST_HEAD, slot, FRAME_START - data_pointer[slot]);
      send_op(OP_ADJUST_META, slot, FRAME_START - meta_pointer[slot]);
      drain();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #(40000 * period_ns);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

  initial begin
    string tests;

    if (!$value$plusargs("test=%s", tests)) tests = "all";
    void'($urandom(17));
    reset_and_fill();

    if (tests == "forward" || tests == "all") begin
      test_forward();
      $display("forward: %0d store pairs", forwarded);
    end
    if (tests == "response" || tests == "all") begin
      test_response();
      $display("response: %0d responses", responses);
    end
    if (tests == "queue" || tests == "all") begin
      test_queue();
      $display("queue: %0d responses", responses);
    end

    drain();
    $display("%0d ops, %0d responses", ops_sent, responses);
    if (errors == 0 && responses == ops_sent && ops_sent > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d ops, %0d responses", errors, ops_sent, responses);
    end
    $finish;
  end

endmodule
