// ============================================================================
// pre_slice_extra_tb.sv : slice forwarding, queue and snapshot checks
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
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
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

`ifdef PRE_RTL_HIERARCHY
  // ---------------------------------------------------------------------------
  // Snapshot handshake monitor
  // ---------------------------------------------------------------------------

  // The snapshot test reads the ring node inside the design, which the benches
  // of the sign-off command must not, so it is built only with
  // PRE_RTL_HIERARCHY, as the top-level testbench's RTL checks are.
  //
  // The clk side answers a request by loading holding, and holding must then
  // stay put until the ring side has copied it into snapshot. A read over the
  // ring must return part of a value that the clk side answered with.

  localparam logic [3:0] RING_NODE       = 4'd3;
  localparam realtime    SNAPSHOT_AGE_NS = 16 * 5.0;
  localparam int         REPORTED        = 2;

  typedef struct {
    realtime     time_ns;
    logic [95:0] value;
  } answer_entry;

  answer_entry answers [$];
  logic [95:0] answer_value;
  logic [95:0] earlier_value;
  realtime     answer_time    = -1.0;
  bit          loading        = 1'b0;
  bit          uncopied       = 1'b0;
  bit          copying        = 1'b0;
  logic [95:0] copy_value;
  int          copies         = 0;
  int          reads          = 0;
  int          holding_faults = 0;
  int          copy_faults    = 0;
  int          read_faults    = 0;

  function automatic logic [95:0] clk_side_value();
    return {dut.u_ring_node.status, dut.u_ring_node.count4, dut.u_ring_node.count3,
            dut.u_ring_node.count2, dut.u_ring_node.count1, dut.u_ring_node.count0};
  endfunction

  task automatic snapshot_fault(inout int count, input string message);
    count++;
    if (count <= REPORTED) fail({"snapshot: ", message});
  endtask

  // Answers
  always @(posedge clk) begin
    if (rst_n && (dut.u_ring_node.request_clk != dut.u_ring_node.acknowledge)) begin
      earlier_value = answer_value;
      answer_value  = clk_side_value();
      answer_time   = $realtime;
      answers.push_back('{answer_time, answer_value});
      if (answers.size() > 64) void'(answers.pop_front());
      loading  = 1'b1;
      uncopied = 1'b1;
    end
  end

  // Holding from the answer to the copy
  always @(negedge clk) begin
    if (loading) begin
      loading = 1'b0;
      if (dut.u_ring_node.holding !== answer_value) begin
        snapshot_fault(holding_faults, $sformatf("holding %h after an answer of %h",
                                                 dut.u_ring_node.holding, answer_value));
      end
    end else if (uncopied && (dut.u_ring_node.holding !== answer_value)) begin
      uncopied = 1'b0;
      snapshot_fault(holding_faults, $sformatf("holding changed from %h to %h before the ring side copied it",
                                               answer_value, dut.u_ring_node.holding));
    end
  end

  // Copies into snapshot
  // An answer at the same instant as the copying edge is not part of that copy.
  always @(posedge ring_clk) begin
    if (ring_rst_n && dut.u_ring_node.request_armed &&
        (dut.u_ring_node.acknowledge_ring == dut.u_ring_node.request)) begin
      copying    = 1'b1;
      copy_value = (answer_time < $realtime) ? answer_value : earlier_value;
      if (answer_time < $realtime) uncopied = 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    if (copying) begin
      copying = 1'b0;
      copies++;
      if (dut.u_ring_node.snapshot !== copy_value) begin
        snapshot_fault(copy_faults, $sformatf("snapshot copied as %h, the last answer was %h",
                                              dut.u_ring_node.snapshot, copy_value));
      end
    end
  end

  // Field of an answer at most 16 ring_clk cycles old
  function automatic bit answered(input int field, input logic [15:0] value, input realtime sampled);
    for (int index = answers.size() - 1; index >= 0; index--) begin
      if (answers[index].time_ns >= sampled) continue;
      if (answers[index].value[16*field +: 16] === value) return 1'b1;
      if (answers[index].time_ns <= sampled - SNAPSHOT_AGE_NS) return 1'b0;
    end
    return 1'b0;
  endfunction

`endif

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
    fill_slots();
  endtask

  task automatic fill_slots();
    slot_ready = '{default: 1'b0};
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

`ifdef PRE_RTL_HIERARCHY
  // ---------------------------------------------------------------------------
  // Snapshot through a clk reset
  // ---------------------------------------------------------------------------

  // The clk reset starts in each clk cycle after a rising request in turn.
  // Two handshakes (30 ns) take 34 clk cycles, so the sweep meets the answers
  // to both directions of the toggle. Undefined opcodes stream in meanwhile
  // and move COUNT0 and COUNT1, so a reload of holding inside a reset would
  // change its value.

  localparam int SWEEP_CYCLES = 36;
  localparam int RESET_CYCLES = 16;

  bit sweep_done = 1'b0;

  // Undefined opcodes against the op credits
  task automatic stream_ops();
    int credits = OP_CREDITS;
    int settled = 0;
    int tag     = 0;

    while (!sweep_done) begin
      @(negedge clk);
      op_valid <= 1'b0;
      if (!rst_n) begin
        credits = OP_CREDITS;
        settled = 0;
      end else begin
        settled++;
        if (settled > 4 && credits > 0) begin
          op_valid  <= 1'b1;
          op_code   <= 4'($urandom_range(8, 15));
          op_tag    <= 5'(tag);
          op_slot   <= 2'($urandom_range(3));
          op_offset <= '0;
          op_size   <= '0;
          op_wdata  <= '0;
          tag++;
          credits--;
        end
      end
      #(period_ns / 4.0);
      if (rst_n && (op_credit === 1'b1) && (credits < OP_CREDITS)) credits++;
    end
    @(negedge clk);
    op_valid <= 1'b0;
  endtask

  // ring frame: header, flags, then the two data bytes
  task automatic read_ring(input logic [2:0] register, output logic [15:0] value, output bit carried,
                           output realtime sampled);
    logic [7:0] frame    [4];
    logic [7:0] returned [4];
    bit         valid = 1'b1;

    frame = '{{1'b0, RING_NODE, register}, 8'h00, 8'h00, 8'h00};
    for (int index = 0; index <= 4; index++) begin
      @(negedge ring_clk);
      if (index > 0) begin
        returned[index - 1] = ring_out_data;
        valid &= (ring_out_valid === 1'b1);
      end
      ring_in_valid <= (index < 4);
      ring_in_data  <= frame[index % 4];

      // the node reads the register at the edge that takes byte 2
      if (index == 2) sampled = $realtime + 2.5;
    end
    value   = {returned[2], returned[3]};
    carried = valid && (returned[0] === frame[0]) && (returned[1][0] === 1'b1);
  endtask

  // COUNT0 and COUNT1 read in turn
  task automatic watch_ring();
    while (!sweep_done) begin
      logic [2:0]  register;
      logic [15:0] value;
      bit          carried;
      realtime     sampled;

      register = 3'(2 + reads % 2);
      read_ring(register, value, carried, sampled);
      reads++;
      if (!carried) begin
        snapshot_fault(read_faults, $sformatf("ring read of register %0d came back unserved", register));
      end else if (!answered(int'(register) - 2, value, sampled)) begin
        snapshot_fault(read_faults, $sformatf("ring read of register %0d returned %h, part of no answer",
                                              register, value));
      end
    end
  endtask

  // Copies since the call
  task automatic wait_copies(input int count);
    int start = copies;
    for (int cycle = 0; copies < start + count; cycle++) begin
      if (cycle == 200) begin
        fail("snapshot: the handshake did not resume after a clk reset");
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic test_snapshot();
    int resets      = 0;
    int moved       = 0;
    int first_copy;
    int first_read;

    drain();
    idle(4);
    checking   = 1'b0;
    sweep_done = 1'b0;
    first_copy = copies;
    first_read = reads;

    fork
      stream_ops();
      watch_ring();
      begin
        for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
          bit          previous;
          logic [95:0] current;

          wait_copies(2);

          // a rising request
          previous = dut.u_ring_node.request;
          for (int cycle = 0; ; cycle++) begin
            @(negedge clk);
            if (dut.u_ring_node.request && !previous) break;
            previous = dut.u_ring_node.request;
            if (cycle == 100) begin
              fail("snapshot: request stopped toggling");
              break;
            end
          end
          repeat (offset) @(negedge clk);

          current = clk_side_value();
          if (current[79:0] == '0) fail($sformatf("snapshot: counters at zero before reset %0d", offset));
          if (current != answer_value) moved++;
          rst_n <= 1'b0;
          repeat (RESET_CYCLES + offset % 4) @(negedge clk);
          rst_n <= 1'b1;
          resets++;
        end
        wait_copies(2);
        sweep_done = 1'b1;
      end
    join
    idle(50);

    $display("snapshot: %0d clk resets swept, %0d with the counters moved since the last answer", resets, moved);
    $display("snapshot: %0d copies checked, %0d ring reads checked", copies - first_copy, reads - first_read);
    $display("snapshot: %0d changes of holding before a copy, %0d copies unlike the answer, %0d reads unlike any answer",
             holding_faults, copy_faults, read_faults);
    if (holding_faults + copy_faults + read_faults != 0) begin
      fail("snapshot: the snapshot did not hold through a clk reset");
    end
    if ((resets < SWEEP_CYCLES) || (copies - first_copy < 2*SWEEP_CYCLES) || (reads - first_read < SWEEP_CYCLES)) begin
      fail("snapshot: fewer resets, copies or ring reads than the sweep gives");
    end

    // frames again for a last look at the ops
    ingress_credits = 0;
    checking        = 1'b1;
    fill_slots();
    for (int slot = 0; slot < 4; slot++) begin
      send_op(OP_READ_POINTERS, slot, 0);
      send_op(OP_LOAD, slot, 8 * $urandom_range(0, 4*FRAME_BEATS - 1), 2'd3);
    end
    drain();
  endtask

`endif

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
`ifdef PRE_RTL_HIERARCHY
    if (tests == "snapshot" || tests == "all") begin
      test_snapshot();
    end
`else
    if (tests == "snapshot") fail("snapshot: the test reads the ring node and is built with PRE_RTL_HIERARCHY only");
`endif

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
