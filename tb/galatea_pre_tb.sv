// ============================================================================
// galatea_pre_tb.sv : self-checking top-level testbench of galatea_pre
// ============================================================================

`timescale 1ns / 1ps

module galatea_pre_tb;

  import pre_tb_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;

  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_bytes;
  logic [4:0]   in_slot;

  logic         eg_valid;
  logic         eg_ready;
  logic [255:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [5:0]   eg_bytes;
  logic [4:0]   eg_slot;

  logic         op_valid;
  logic         op_ready;
  logic [3:0]   op_code;
  logic [4:0]   op_tag;
  logic [4:0]   op_slot;
  logic [15:0]  op_offset;
  logic [1:0]   op_size;
  logic [63:0]  op_wdata;

  logic         rsp_valid;
  logic [63:0]  rsp_rdata;
  logic [4:0]   rsp_tag;
  logic [2:0]   rsp_status;

  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  galatea_pre dut (.*);

  pre_port_agent port (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_bytes   (in_bytes),
    .in_slot    (in_slot),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_bytes   (eg_bytes),
    .eg_slot    (eg_slot),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_code    (op_code),
    .op_tag     (op_tag),
    .op_slot    (op_slot),
    .op_offset  (op_offset),
    .op_size    (op_size),
    .op_wdata   (op_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata),
    .rsp_tag    (rsp_tag),
    .rsp_status (rsp_status)
  );

  pre_ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Hazard tracker occupancy
  // ==========================================================================

  // The valid bits of every slice's tracker are read through the design's
  // hierarchy, which only RTL builds have. Netlist builds leave the define
  // out and the check reports itself off.
  int     tracker_peak       = 0;
  int     tracker_peak_slice = -1;
  longint tracker_peak_cycle = 0;
  int     tracker_burst_peak = 0;
  bit     tracker_exceeded   = 0;

  function automatic void note_tracker(int slice, int entries);
    if (entries > tracker_burst_peak) tracker_burst_peak = entries;
    if (entries <= tracker_peak) return;
    tracker_peak = entries;
    tracker_peak_slice = slice;
    tracker_peak_cycle = port.cycle;
    if (entries > TRACKER_BOUND && !tracker_exceeded) begin
      tracker_exceeded = 1;
      report_error($sformatf("slice %0d holds %0d tracker entries, above the bound of %0d",
                             slice, entries, TRACKER_BOUND));
    end
  endfunction

`ifdef PRE_RTL_HIERARCHY
  always @(posedge clk) begin
    if (port.ports_open) begin
      note_tracker(0, $countones(dut.u_slice_0.u_hazard_tracker.valid_q));
      note_tracker(1, $countones(dut.u_slice_1.u_hazard_tracker.valid_q));
      note_tracker(2, $countones(dut.u_slice_2.u_hazard_tracker.valid_q));
      note_tracker(3, $countones(dut.u_slice_3.u_hazard_tracker.valid_q));
      note_tracker(4, $countones(dut.u_slice_4.u_hazard_tracker.valid_q));
      note_tracker(5, $countones(dut.u_slice_5.u_hazard_tracker.valid_q));
      note_tracker(6, $countones(dut.u_slice_6.u_hazard_tracker.valid_q));
      note_tracker(7, $countones(dut.u_slice_7.u_hazard_tracker.valid_q));
    end
  end

  localparam bit TRACKER_PROBE = 1;
`else
  localparam bit TRACKER_PROBE = 0;
`endif

  task automatic report_tracker();
    if (!TRACKER_PROBE) begin
      $display("NOTE tracker occupancy check off: this build does not reach the slices' hierarchy");
      return;
    end
    $display("FIGURE tracker_peak_entries %0d", tracker_peak);
    if (tracker_peak > 0)
      $display("NOTE tracker peak first reached in slice %0d at cycle %0d", tracker_peak_slice, tracker_peak_cycle);
  endtask

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  string       part_name;
  string       cases_list;
  bit          cases_given;
  int unsigned seed;
  real         period_ns;
  int          clk_period_ps;
  int          clk_high_ps;
  int          ring_phase_ps;
  longint      watchdog_cycles;
  pre_random   random;

  localparam int RING_PERIOD_PS = 5000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock starts low and rises first at clk_period_ps - clk_high_ps.
  // The ring clock starts low and rises first at ring_phase_ps.
  task automatic run_clk();
    clk = 0;
    forever begin
      #((clk_period_ps - clk_high_ps) * 1ps);
      clk = 1;
      #(clk_high_ps * 1ps);
      clk = 0;
    end
  endtask

  task automatic run_ring_clk();
    ring_clk = 0;
    #(ring_phase_ps * 1ps);
    forever begin
      ring_clk = 1;
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 0;
      #((RING_PERIOD_PS / 2) * 1ps);
    end
  endtask

  // true within 30 ps of a rising edge of either clock
  function automatic bit near_edge();
    longint now_ps;
    longint clk_phase;
    longint ring_phase;
    now_ps = longint'($realtime / 1ps);
    clk_phase = (now_ps - (clk_period_ps - clk_high_ps)) % clk_period_ps;
    if (clk_phase < 0) clk_phase += clk_period_ps;
    ring_phase = (now_ps - ring_phase_ps) % RING_PERIOD_PS;
    if (ring_phase < 0) ring_phase += RING_PERIOD_PS;
    return clk_phase < 30 || clk_phase > clk_period_ps - 30 ||
           ring_phase < 30 || ring_phase > RING_PERIOD_PS - 30;
  endfunction

  task automatic settle();
    while (near_edge()) #(25ps);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserts between two edges and releases between two edges, so that
  // exactly the given number of rising edges sample the reset low.
  task automatic clk_reset(int cycles = 16);
    @(posedge clk);
    #(clk_high_ps * 1ps / 2);
    settle();
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(clk_high_ps * 1ps / 2);
    settle();
    rst_n = 1;
  endtask

  task automatic ring_reset(int cycles = 4);
    @(posedge ring_clk);
    #(1250ps);
    settle();
    ring_rst_n = 0;
    repeat (cycles) @(posedge ring_clk);
    #(1250ps);
    settle();
    ring_rst_n = 1;
  endtask

  // both resets asserted at one instant, each held for its own minimum
  task automatic both_reset();
    settle();
    rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        repeat (16) @(posedge clk);
        #(clk_high_ps * 1ps / 2);
        settle();
        rst_n = 1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(1250ps);
        settle();
        ring_rst_n = 1;
      end
    join
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while (!port.ports_open && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    while (ring.release_edges < 4 || ring_rst_n !== 1'b1) @(posedge ring_clk);
    @(posedge clk);
  endtask

  // the first reset of a run: both at their minimum length
  task automatic power_on();
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    #(100ps);
    both_reset();
    wait_open();
  endtask

  // a clean core clock domain, with the ring left as it is
  task automatic fresh();
    @(posedge clk);
    #(clk_high_ps * 1ps / 2);
    settle();
    rst_n = 0;
    port.flush_stimulus();
    port.eg_ready_percent = 100;
    port.eg_hold_low = 0;
    port.eg_hold_after_start = 0;
    port.ingress_gap_percent = 0;
    port.op_gap_percent = 0;
    port.strict_latency = 0;
    port.release_level = 0;
    repeat (16) @(posedge clk);
    #(clk_high_ps * 1ps / 2);
    settle();
    rst_n = 1;
    wait_open();
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_idle(string what, int limit = 30000);
    int waited;
    waited = 0;
    while (!(port.idle() && ring.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      report_error($sformatf("%s: not idle after %0d cycles (ingress %0d, ops %0d, in flight %0d, egress due %0d)",
                             what, limit, port.ingress_queue.size(), port.op_queue.size(), port.outstanding,
                             port.model.egress_queue.size()));
    wait_cycles(2);
  endtask

  task automatic wait_ops(int limit = 5000);
    int waited;
    waited = 0;
    while ((port.op_queue.size() > 0 || port.op_valid || port.outstanding > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) report_error($sformatf("ops not answered after %0d cycles", limit));
  endtask

  task automatic wait_closed(int frame, int limit = 5000);
    int waited;
    waited = 0;
    while (port.frames_closed <= frame && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) report_error($sformatf("frame %0d not received after %0d cycles", frame, limit));
  endtask

  // snapshots of the read-only registers are up to 16 ring cycles old
  task automatic wait_snapshot();
    wait_ring_cycles(18);
  endtask

  // a CONTROL write reaches the core clock domain within 8 ring cycles and 4 clk cycles
  task automatic wait_control();
    wait_ring_cycles(9);
    wait_cycles(5);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [63:0] pattern_word(int seed, int first, int count);
    logic [63:0] word;
    word = 64'h0;
    for (int index = 0; index < count; index++) word[8 * index +: 8] = pattern_byte(seed, first + index);
    return word;
  endfunction

  task automatic ingest(input int length, input int seed, output int slot);
    int frame;
    frame = port.queue_frame(length, seed);
    wait_closed(frame);
    slot = port.started_slot.size() > frame ? port.started_slot[frame] : -1;
  endtask

  task automatic op(logic [3:0] code, int slot, int offset = 0, int size = 0, logic [63:0] wdata = 64'h0);
    port.queue_op(code, slot, offset, size, wdata);
    wait_ops();
  endtask

  task automatic expect_slots(int first_frame, int count, int slots[$], string what);
    for (int index = 0; index < count; index++) begin
      if (port.started_slot[first_frame + index] != slots[index])
        report_error($sformatf("%s: frame %0d went to slot %0d, expected %0d",
                               what, index, port.started_slot[first_frame + index], slots[index]));
    end
  endtask

  function automatic int_queue_t ready_slots_of(int slice);
    int_queue_t slots;
    for (int local_slot = 0; local_slot < 4; local_slot++)
      if (port.model.state[4 * slice + local_slot] == SLOT_READY) slots.push_back(4 * slice + local_slot);
    return slots;
  endfunction

  // slot order from a reset: slices in turn, lowest free local slot
  function automatic int reset_order(int index);
    return 4 * (index % 8) + (index / 8) % 4;
  endfunction

  // Loads and stores of every size around one place of a frame, sent to
  // eight slices in turn so that no slice's buffer port is contended.
  task automatic sweep_accesses(int slots[$], int offsets[$]);
    for (int size = 0; size < 4; size++) begin
      foreach (offsets[index]) begin
        foreach (slots[slice]) begin
          port.queue_op(OP_STORE, slots[slice], offsets[index], size, random.word());
        end
        foreach (slots[slice]) begin
          port.queue_op(OP_LOAD, slots[slice], offsets[index], size);
        end
        foreach (slots[slice]) begin
          port.queue_op(OP_LOAD, slots[slice], offsets[index] & ~7, 3);
        end
      end
    end
    wait_ops();
  endtask

  // ==========================================================================
  // Ring helpers
  // ==========================================================================

  task automatic ring_expect(int node, int register, logic [15:0] want, string what);
    ring.expect_read(node, register, want, what);
  endtask

  task automatic ring_write_all(int register, logic [15:0] value);
    logic [31:0] requests[$];
    logic [31:0] replies[$];
    for (int node = 0; node < RING_NODES; node++) requests.push_back(ring.frame(1, node, register, value));
    ring.transfer(requests, replies);
  endtask

  task automatic ring_read_all(int register, output logic [15:0] values[RING_NODES]);
    logic [31:0] requests[$];
    logic [31:0] replies[$];
    for (int node = 0; node < RING_NODES; node++) requests.push_back(ring.frame(0, node, register));
    ring.transfer(requests, replies);
    for (int node = 0; node < RING_NODES; node++)
      values[node] = replies.size() > node ? replies[node][15:0] : 16'hxxxx;
  endtask

  // the spine counts free slots without the one shown on in_slot
  task automatic expect_spine_status(int free_slots, int ready_slots, string what);
    logic [15:0] value;
    logic [15:0] want;
    want = {2'b00, 6'(ready_slots), 2'b00, 6'(free_slots > 0 ? free_slots - 1 : 0)};
    ring.read(0, REG_STATUS, value);
    if (value !== want)
      report_error($sformatf("%s: spine STATUS %h, expected %h", what, value, want));
  endtask

  // ==========================================================================
  // Case files from the reference model
  // ==========================================================================

  task automatic run_case_file(string path);
    int    handle;
    string line;
    string kind;
    int    fields;
    int    records;
    int    waited;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot open case file %s", path));
      return;
    end
    $display("NOTE cases from %s", path);
    port.cases_mode = 1;
    records = 0;

    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if (fields < 1 || kind.len() == 0 || kind[0] == "#") continue;
      records++;

      if (kind == "F") begin
        int          slot;
        int          length;
        logic [7:0]  pattern;
        int          frame;
        fields = $sscanf(line, "F %d %d %h", slot, length, pattern);
        if (fields != 3) report_error($sformatf("%s: bad record '%s'", path, line));
        frame = port.queue_frame(length, int'(pattern));
        wait_closed(frame);
        if (port.started_slot[frame] != slot)
          report_error($sformatf("%s record %0d: frame went to slot %0d, expected %0d",
                                 path, records, port.started_slot[frame], slot));

      end else if (kind == "O") begin
        int          code;
        int          slot;
        logic [15:0] offset;
        int          size;
        logic [63:0] wdata;
        int          status;
        logic [63:0] rdata;
        op_t         item;
        fields = $sscanf(line, "O %d %d %h %d %h %d %h", code, slot, offset, size, wdata, status, rdata);
        if (fields != 7) report_error($sformatf("%s: bad record '%s'", path, line));
        item = port.make_op(4'(code), slot, int'($signed(offset)), size, wdata);
        item.given = 1;
        item.given_status = 3'(status);
        item.given_rdata = rdata;
        port.op_queue.push_back(item);
        wait_ops();

      end else if (kind == "E") begin
        int          slot;
        int          length;
        logic [63:0] group;
        egress_frame frame;
        fields = $sscanf(line, "E %d %d", slot, length);
        if (fields != 2) report_error($sformatf("%s: bad record '%s'", path, line));
        frame = new();
        frame.slot = slot;
        for (int word = 0; word < (length + 7) / 8; word++) begin
          line = "";
          void'($fgets(line, handle));
          if ($sscanf(line, "B %h", group) != 1) report_error($sformatf("%s: bad B record '%s'", path, line));
          for (int lane = 0; lane < 8 && 8 * word + lane < length; lane++) begin
            frame.bytes.push_back(group[8 * lane +: 8]);
            frame.known.push_back(1);
          end
        end
        port.model.egress_queue.push_back(frame);
        port.compare_egress();

      end else if (kind == "W") begin
        int count;
        fields = $sscanf(line, "W %d", count);
        wait_cycles(count);

      end else begin
        report_error($sformatf("%s: unknown record '%s'", path, line));
      end
    end
    $fclose(handle);

    waited = 0;
    while (port.model.egress_queue.size() > 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (port.model.egress_queue.size() > 0)
      report_error($sformatf("%s: %0d expected frames never left", path, port.model.egress_queue.size()));
    wait_cycles(50);
    if (port.received.size() > 0)
      report_error($sformatf("%s: %0d frames left that the file does not list", path, port.received.size()));
    port.received.delete();
    port.cases_mode = 0;
    $display("NOTE %0d records of %s done", records, path);
  endtask

  task automatic run_case_list(string list);
    string path;
    path = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (path.len() > 0) begin
          fresh();
          run_case_file(path);
        end
        path = "";
      end else begin
        path = {path, string'(list[index])};
      end
    end
  endtask

  // ==========================================================================
  // test=basic
  // ==========================================================================

  task automatic test_basic();
    int slots[$];
    int slot;
    int offsets[$];
    int lengths[$];
    int order[$];
    int first;

    // serial cases from the reference model
    run_case_list(cases_list);

    fresh();
    lengths = '{64, 100, 200, 1518, 60, 333, 96, 1000, 77, 128};
    first = port.frames_started;
    foreach (lengths[index]) begin
      ingest(lengths[index], 16 * index + 3, slot);
      slots.push_back(slot);
    end
    for (int index = 0; index < lengths.size(); index++) order.push_back(reset_order(index));
    expect_slots(first, lengths.size(), order, "basic ingress");
    wait_cycles(40);

    // no contention: every response at the fixed latency, in op order
    port.strict_latency = 1;
    for (int index = 0; index < 8; index++) port.queue_op(OP_READ_POINTERS, slots[index]);
    wait_ops();
    offsets = '{0, 1, 3, 5, 6, 7, 8, 13, 24, 27, 29, 30, 31, 32, 37, 51};
    sweep_accesses(slots[0:7], offsets);
    for (int index = 0; index < 8; index++) port.queue_op(OP_LOAD, slots[index], lengths[index] - 8, 3);
    for (int index = 0; index < 8; index++) port.queue_op(OP_LOAD, slots[index], lengths[index] - 1, 0);
    wait_ops();

    // frames leave in TRANSMIT order, not slot order
    order = '{3, 7, 0, 5, 1, 9, 2, 8, 6};
    foreach (order[index]) port.queue_op(OP_TRANSMIT, slots[order[index]]);
    wait_ops();
    port.strict_latency = 0;
    port.queue_op(OP_DROP, slots[4]);
    wait_idle("basic");
  endtask

  // ==========================================================================
  // test=ops
  // ==========================================================================

  task automatic test_ops();
    int slot_a;
    int slot_b;
    int slot_c;
    int slot_d;
    int slot_e;
    int slot_f;
    int filling;
    int frame;
    int free_slot;

    ingest(100, 11, slot_a);
    ingest(64, 12, slot_b);
    ingest(200, 13, slot_c);
    ingest(1792, 14, slot_d);
    ingest(90, 15, slot_e);
    ingest(14, 16, slot_f);
    free_slot = 31;
    wait_cycles(40);
    port.strict_latency = 1;

    // undefined opcodes fault first, whatever the slot
    for (int code = 8; code < 16; code++) begin
      port.queue_op(4'(code), slot_a, random.range(-99, 99), code % 4, random.word());
      port.queue_op(4'(code), free_slot, 0, 3, random.word());
    end
    wait_ops();

    // every defined opcode to a FREE slot
    for (int code = 0; code < 8; code++) port.queue_op(4'(code), free_slot, 0, 0, random.word());
    wait_ops();

    // every defined opcode to a FILLING slot
    port.queue_beat({4{pattern_word(21, 0, 8)}}, 1, 0, 32);
    port.queue_beat({4{pattern_word(21, 32, 8)}}, 0, 1, 20, 0, 1);
    frame = port.frames_queued - 1;
    while (port.frames_started <= frame) @(posedge clk);
    wait_cycles(4);
    filling = port.started_slot[frame];
    for (int code = 0; code < 8; code++) port.queue_op(4'(code), filling, 0, 0, random.word());
    wait_ops();
    port.release_level = 1;
    wait_closed(frame);
    wait_cycles(40);
    op(OP_READ_POINTERS, filling);

    // bounds of LOAD and STORE on both sides: meta = data = 256, end = 356
    op(OP_READ_POINTERS, slot_a, random.range(-999, 999), 2, random.word());
    op(OP_LOAD, slot_a, -1, 0);
    op(OP_LOAD, slot_a, 0, 0);
    op(OP_STORE, slot_a, -1, 0, random.word());
    op(OP_STORE, slot_a, -8, 3, random.word());
    for (int size = 0; size < 4; size++) begin
      op(OP_LOAD, slot_a, 100 - size_bytes(2'(size)), size);
      op(OP_LOAD, slot_a, 101 - size_bytes(2'(size)), size);
      op(OP_STORE, slot_a, 100 - size_bytes(2'(size)), size, random.word());
      op(OP_STORE, slot_a, 101 - size_bytes(2'(size)), size, random.word());
    end
    op(OP_LOAD, slot_a, -32768, 3);
    op(OP_LOAD, slot_a, 32767, 0);
    op(OP_STORE, slot_a, 32767, 0, random.word());
    op(OP_ADJUST_META, slot_a, -16, 3);
    op(OP_LOAD, slot_a, -16, 3);
    op(OP_LOAD, slot_a, -17, 3);
    op(OP_STORE, slot_a, -16, 1, random.word());
    op(OP_STORE, slot_a, -17, 1, random.word());
    op(OP_LOAD, slot_a, -16, 2);

    // ADJUST_META: 0 <= meta <= data
    op(OP_ADJUST_META, slot_b, -256, 1);
    op(OP_ADJUST_META, slot_b, -1, 0);
    op(OP_ADJUST_META, slot_b, 256, 2);
    op(OP_ADJUST_META, slot_b, 1, 3);
    op(OP_ADJUST_META, slot_b, -32768, 0);
    op(OP_ADJUST_META, slot_b, 32767, 0);
    op(OP_READ_POINTERS, slot_b);

    // ADJUST_HEAD: 0 <= data and data + 14 <= end, meta dragged by a push
    op(OP_ADJUST_HEAD, slot_c, 186, 3);
    op(OP_ADJUST_HEAD, slot_c, 1, 3);
    op(OP_ADJUST_HEAD, slot_c, -186, 0);
    op(OP_ADJUST_HEAD, slot_c, -257, 0);
    op(OP_ADJUST_HEAD, slot_c, -256, 0);
    op(OP_ADJUST_HEAD, slot_c, -1, 0);
    op(OP_LOAD, slot_c, 0, 3);
    op(OP_ADJUST_HEAD, slot_c, 256, 1);
    op(OP_LOAD, slot_c, -256, 3);
    op(OP_ADJUST_HEAD, slot_c, 32767, 0);
    op(OP_ADJUST_HEAD, slot_c, -32768, 0);
    op(OP_READ_POINTERS, slot_c);

    // ADJUST_TAIL: data + 14 <= end <= 2048
    op(OP_ADJUST_TAIL, slot_d, 1, 0);
    op(OP_ADJUST_TAIL, slot_d, 0, 0);
    op(OP_ADJUST_TAIL, slot_d, -1778, 0);
    op(OP_ADJUST_TAIL, slot_d, -1, 0);
    op(OP_ADJUST_TAIL, slot_d, 1778, 0);
    op(OP_ADJUST_TAIL, slot_d, -32768, 0);
    op(OP_ADJUST_TAIL, slot_e, 2048 - 346, 0);
    op(OP_ADJUST_TAIL, slot_e, 1, 0);
    op(OP_ADJUST_TAIL, slot_e, -(2048 - 346), 0);
    op(OP_ADJUST_TAIL, slot_f, -1, 0);
    op(OP_ADJUST_TAIL, slot_f, 1, 0);
    op(OP_LOAD, slot_f, 14, 0);

    // ADJUST_META then ADJUST_HEAD past meta
    op(OP_ADJUST_META, slot_e, -32, 0);
    op(OP_ADJUST_HEAD, slot_e, -50, 0);
    op(OP_READ_POINTERS, slot_e);
    op(OP_ADJUST_META, slot_e, -206, 0);
    op(OP_ADJUST_META, slot_e, 207, 0);
    op(OP_ADJUST_META, slot_e, 206, 0);
    op(OP_STORE, slot_e, 0, 3, random.word());
    op(OP_ADJUST_HEAD, slot_e, 20, 0);
    op(OP_LOAD, slot_e, -20, 3);

    // TRANSMIT and DROP, then every op faults on those slots
    op(OP_TRANSMIT, slot_c, random.range(-999, 999), 3, random.word());
    op(OP_TRANSMIT, slot_e);
    op(OP_DROP, slot_b, random.range(-999, 999), 2, random.word());
    for (int code = 0; code < 8; code++) port.queue_op(4'(code), slot_b, 0, 0, random.word());
    wait_ops();
    wait_idle("ops egress");
    for (int code = 0; code < 8; code++) port.queue_op(4'(code), slot_c, 0, 0, random.word());
    wait_ops();
    op(OP_TRANSMIT, slot_d);
    op(OP_TRANSMIT, slot_f);
    op(OP_TRANSMIT, slot_a);

    // slot_f holds 15 bytes, so its TRANSMIT faults with LENGTH
    op(OP_DROP, slot_f);
    port.strict_latency = 0;
    wait_idle("ops");
    ops_beside_end_beats();
    late_loads_in_order();
  endtask

  // A LOAD one edge after its slot's end beat waits at the foot for the end
  // row. It is answered late with its own data, and the ops to other slices
  // behind it are answered after it, in op order.
  task automatic late_loads_in_order();
    int  slot;
    int  frame;
    int  length;
    op_t item;

    fresh();
    for (int index = 0; index < 8; index++) ingest(120, 860 + index, slot);
    wait_cycles(40);
    port.response_order = 1;
    port.last_answered = -1;
    // Each frame has at least three beats, so that the three ops ahead of
    // the marked LOAD are taken before its end beat
    for (int round = 0; round < 8; round++) begin
      length = 90 + 50 * round;
      frame = port.queue_frame(length, 870 + round);
      for (int index = 0; index < 3; index++) port.queue_op(OP_LOAD, 4 * ((round + 1 + index) % 8), 8 * index, 3);
      item = port.make_op(OP_LOAD, 0, length - 8, 3);
      item.frame = frame;
      item.after_ends = frame + 1;
      item.mark = 300 + round;
      port.op_queue.push_back(item);
      for (int index = 0; index < 6; index++)
        port.queue_op(index % 2 ? OP_READ_POINTERS : OP_LOAD, 4 * ((round + index) % 8), 16 + 8 * index, 3);
      wait_ops();
      expect_mark(300 + round, port.frame_end_cycle[frame] + 1, "LOAD one edge after its end beat");
      if (!port.mark_latency.exists(300 + round))
        report_error($sformatf("late loads: LOAD of round %0d never answered", round));
      else if (port.mark_latency[300 + round] <= OP_LATENCY)
        report_error($sformatf("late loads: LOAD one edge after its end beat answered after %0d cycles, not late",
                               port.mark_latency[300 + round]));
      else
        $display("NOTE LOAD one edge after the end beat of a %0d-byte frame answered after %0d cycles",
                 length, port.mark_latency[300 + round]);
    end
    port.response_order = 0;
    send_remaining();
  endtask

  // Checks that a marked op was taken at the given edge, so that a case
  // which missed its timing fails instead of passing on other timing.
  function automatic void expect_mark(int mark, longint expected_edge, string what);
    if (!port.mark_cycle.exists(mark))
      report_error($sformatf("%s: op never taken", what));
    else if (port.mark_cycle[mark] != expected_edge)
      report_error($sformatf("%s: op taken at edge %0d, the case needs edge %0d", what,
                             port.mark_cycle[mark], expected_edge));
  endfunction

  // An op presented with its slot's end beat is taken at the same edge and
  // rejected with STATE at the fixed latency. An op one edge later waits at
  // the foot for the end row and is carried out.
  task automatic ops_beside_end_beats();
    logic [3:0] codes[$];
    int         frame;
    int         slot;
    op_t        item;

    codes = '{OP_LOAD, OP_READ_POINTERS, OP_STORE, OP_ADJUST_HEAD, OP_ADJUST_TAIL, OP_ADJUST_META,
              OP_TRANSMIT, OP_DROP};
    fresh();
    foreach (codes[index]) begin
      frame = port.queue_frame(40 + 32 * (index % 3), 600 + index);
      item = port.make_op(codes[index], 0, 4, 2, random.word());
      item.frame = frame;
      item.beside_frame = frame;
      item.exact = 1;
      item.mark = 2 * index;
      port.op_queue.push_back(item);
      item = port.make_op(codes[(index + 1) % codes.size()], 0, 8, 3, random.word());
      item.frame = frame;
      item.after_ends = frame + 1;
      item.mark = 2 * index + 1;
      port.op_queue.push_back(item);
      wait_ops();
      wait_closed(frame);
      expect_mark(2 * index, port.frame_end_cycle[frame], $sformatf("op %0d with its end beat", codes[index]));
      expect_mark(2 * index + 1, port.frame_end_cycle[frame] + 1, $sformatf("op %0d one edge after its end beat",
                                                                          codes[(index + 1) % codes.size()]));
      slot = port.started_slot[frame];
      if (!(codes[(index + 1) % codes.size()] inside {OP_TRANSMIT, OP_DROP})) begin
        op(OP_READ_POINTERS, slot);
        op(OP_LOAD, slot, 0, 3);
      end
    end
    send_remaining();
  endtask

  // ==========================================================================
  // test=hazards
  // ==========================================================================

  task automatic test_hazards();
    int slots[$];
    int slot;
    int slot_a;
    int slot_b;
    int filler;
    int bases[$];
    int count;
    int slice_slots[$];
    int target;
    int other;
    logic [15:0] counts[RING_NODES];

    // TRANSMITs can pass each other: slots 0 and 1 of slice 0
    for (int index = 0; index < 9; index++) begin
      ingest(index == 0 ? 300 : 64, 30 + index, slot);
      slots.push_back(slot);
    end
    if (slots[0] != 0 || slots[8] != 1) report_error($sformatf("hazards: frames went to slots %0d and %0d", slots[0], slots[8]));
    port.queue_op(OP_STORE, 0, 0, 3, random.word());
    port.queue_op(OP_ADJUST_HEAD, 0, 4, 0);
    port.queue_op(OP_TRANSMIT, 0);
    port.queue_op(OP_TRANSMIT, 1);
    wait_idle("transmits passing");

    // the same with the other slot crossed, and egress stalling
    fresh();
    for (int index = 0; index < 9; index++) ingest(64 + 40 * index, 50 + index, slot);
    port.eg_ready_percent = 40;
    port.queue_op(OP_STORE, 1, 370, 3, random.word());
    port.queue_op(OP_ADJUST_TAIL, 1, -50, 0);
    port.queue_op(OP_TRANSMIT, 1);
    port.queue_op(OP_TRANSMIT, 0);
    port.queue_op(OP_TRANSMIT, 4);
    wait_idle("transmits passing with egress stalls");
    port.eg_ready_percent = 100;

    // R1: TRANSMIT and DROP right behind a STORE to the first row
    fresh();
    slots.delete();
    for (int index = 0; index < 16; index++) begin
      ingest(96, 70 + index, slot);
      slots.push_back(slot);
    end
    port.queue_op(OP_STORE, slots[0], 0, 3, random.word());
    port.queue_op(OP_TRANSMIT, slots[0]);
    port.queue_op(OP_STORE, slots[1], 3, 2, random.word());
    port.queue_op(OP_STORE, slots[1], 5, 3, random.word());
    port.queue_op(OP_TRANSMIT, slots[1]);
    port.queue_op(OP_STORE, slots[2], 0, 3, random.word());
    port.queue_op(OP_DROP, slots[2]);
    port.queue_op(OP_LOAD, slots[2], 0, 3);
    wait_idle("R1");

    // R3: a LOAD and a STORE two ops behind a STORE to the same lane
    port.queue_op(OP_STORE, slots[3], 0, 3, random.word());
    port.queue_op(OP_LOAD, slots[11], 0, 3);
    port.queue_op(OP_LOAD, slots[3], 0, 3);
    port.queue_op(OP_STORE, slots[3], 8, 3, random.word());
    port.queue_op(OP_LOAD, slots[11], 0, 3);
    port.queue_op(OP_STORE, slots[3], 12, 2, random.word());
    port.queue_op(OP_LOAD, slots[3], 8, 3);
    port.queue_op(OP_LOAD, slots[3], 0, 3);
    port.queue_op(OP_TRANSMIT, slots[3]);
    wait_idle("R3");

    // store to load forwarding of every overlap, one to four ops apart
    slot_a = slots[4];
    slot_b = slots[5];
    filler = slots[12];
    bases = '{0, 5, 6, 27, 29, 30, 31, 56};
    count = 0;
    for (int distance = 1; distance <= 4; distance++) begin
      for (int store_size = 0; store_size < 4; store_size++) begin
        for (int load_size = 0; load_size < 4; load_size++) begin
          for (int shift = -(size_bytes(2'(load_size)) - 1); shift < size_bytes(2'(store_size)); shift++) begin
            int base;
            base = bases[count % bases.size()] + 8;
            count++;
            port.queue_op(OP_STORE, slot_a, base, store_size, random.word());
            for (int step = 1; step < distance; step++)
              port.queue_op(step % 2 ? OP_LOAD : OP_STORE, step == 2 ? slot_b : filler, 8 * step, 3, random.word());
            port.queue_op(OP_LOAD, slot_a, base + shift, load_size);
          end
        end
      end
      wait_ops();
    end

    // stores merging into a store in flight, then a load over both
    for (int distance = 1; distance <= 3; distance++) begin
      for (int first = 0; first < 8; first++) begin
        int base;
        base = bases[first] + 8;
        port.queue_op(OP_STORE, slot_a, base, 3, random.word());
        for (int step = 1; step < distance; step++) port.queue_op(OP_LOAD, filler, 0, 3);
        port.queue_op(OP_STORE, slot_a, base + first % 5, first % 4, random.word());
        port.queue_op(OP_STORE, slot_a, base + 6, 1, random.word());
        port.queue_op(OP_LOAD, slot_a, base, 3);
        port.queue_op(OP_LOAD, slot_a, base + 4, 3);
      end
    end
    wait_ops();

    // forwarding one and two ops apart in every slice
    for (int slice = 0; slice < 8; slice++) begin
      slice_slots = ready_slots_of(slice);
      target = slice_slots[0];
      other = slice_slots[slice_slots.size() - 1];
      for (int distance = 1; distance <= 2; distance++) begin
        for (int store_size = 0; store_size < 4; store_size++) begin
          for (int load_size = 0; load_size < 4; load_size++) begin
            for (int shift = -(size_bytes(2'(load_size)) - 1); shift < size_bytes(2'(store_size)); shift++) begin
              int base;
              base = bases[count % bases.size()] + 8;
              count++;
              port.queue_op(OP_STORE, target, base, store_size, random.word());
              if (distance == 2) port.queue_op(OP_LOAD, other, 88, 3);
              port.queue_op(OP_LOAD, target, base + shift, load_size);
            end
          end
        end
        wait_ops();
      end

      // forwarding from the third store in flight
      for (int store_size = 0; store_size < 4; store_size++) begin
        for (int shift = 1; shift < 8; shift++) begin
          port.queue_op(OP_STORE, target, 72, 3, random.word());
          port.queue_op(OP_LOAD, other, 88, 3);
          port.queue_op(OP_STORE, target, 80, 3, random.word());
          port.queue_op(OP_STORE, target, 16, store_size, random.word());
          port.queue_op(OP_LOAD, target, 16 - shift, 3);
          wait_ops();
        end
      end
    end

    // deep op queue behind store bursts
    for (int slice = 0; slice < 8; slice++) begin
      slice_slots = ready_slots_of(slice);
      target = slice_slots[0];
      other = slice_slots[slice_slots.size() - 1];
      for (int group = 0; group < 8; group++) begin
        port.queue_op(OP_STORE, target, 8 * group, 3, random.word());
        port.queue_op(OP_STORE, other, 8 * group + 3, 2, random.word());
        port.queue_op(OP_STORE, target, 8 * group + 2, 1, random.word());
        port.queue_op(OP_LOAD, target, 8 * group, 3);
        port.queue_op(OP_STORE, other, 8 * group, 3, random.word());
        port.queue_op(OP_LOAD, other, 8 * group + 1, 3);
      end
      wait_ops();

      // ops held behind a parked resize
      for (int lead = 0; lead < 6; lead++) begin
        for (int group = 0; group < lead; group++) port.queue_op(OP_STORE, other, 8 * group, 3, random.word());
        port.queue_op(OP_STORE, target, 70, 2, random.word());
        port.queue_op(OP_ADJUST_TAIL, target, -30, 0);
        for (int group = 0; group < 8; group++) port.queue_op(OP_LOAD, target, 8 * group + lead, 3);
        port.queue_op(OP_ADJUST_TAIL, target, 30, 0);
        wait_ops();
      end
    end
    port.queue_op(OP_TRANSMIT, slot_a);
    wait_idle("forwarding");

    // R4: a crossed resize waits, a LOAD to another slot of the slice does not
    fresh();
    slots.delete();
    for (int index = 0; index < 10; index++) begin
      ingest(64, 90 + index, slot);
      slots.push_back(slot);
    end
    slot_a = slots[1];
    slot_b = slots[9];
    if (slot_a / 4 != slot_b / 4) report_error("R4: slots not in one slice");
    wait_cycles(40);
    begin
      op_t load;
      port.queue_op(OP_STORE, slot_a, 40, 3, random.word());
      port.queue_op(OP_ADJUST_TAIL, slot_a, -30, 0);
      load = port.make_op(OP_LOAD, slot_b, 8, 3);
      load.exact = 1;
      port.op_queue.push_back(load);
      port.queue_op(OP_LOAD, slot_a, 20, 3);
      port.queue_op(OP_READ_POINTERS, slot_a);
      load = port.make_op(OP_LOAD, slot_b, 16, 3);
      port.op_queue.push_back(load);
    end
    wait_ops();

    // the tail moves back first, so that the frame is long enough to send
    port.queue_op(OP_ADJUST_TAIL, slot_a, 30, 0);
    port.queue_op(OP_STORE, slot_a, 0, 3, random.word());
    port.queue_op(OP_ADJUST_HEAD, slot_a, 2, 0);
    port.queue_op(OP_STORE, slot_a, 8, 3, random.word());
    port.queue_op(OP_ADJUST_META, slot_a, -6, 0);
    port.queue_op(OP_LOAD, slot_a, 0, 3);
    port.queue_op(OP_TRANSMIT, slot_a);
    port.queue_op(OP_TRANSMIT, slot_b);
    wait_idle("R4");

    // every adjust one to five ops behind a store that it crosses
    slot_a = slots[2];
    slot_b = slots[3];
    for (int distance = 1; distance <= 5; distance++) begin
      port.queue_op(OP_STORE, slot_a, 2, 1, random.word());
      for (int step = 1; step < distance; step++) port.queue_op(OP_LOAD, slot_b, 8 * step, 3);
      port.queue_op(OP_ADJUST_HEAD, slot_a, 10, 0);
      port.queue_op(OP_LOAD, slot_a, 0, 3);
      port.queue_op(OP_ADJUST_HEAD, slot_a, -10, 0);
      port.queue_op(OP_STORE, slot_a, 40, 2, random.word());
      for (int step = 1; step < distance; step++) port.queue_op(OP_LOAD, slot_b, 8 * step, 3);
      port.queue_op(OP_ADJUST_TAIL, slot_a, -30, 0);
      port.queue_op(OP_ADJUST_TAIL, slot_a, 30, 0);
      port.queue_op(OP_ADJUST_META, slot_a, -16, 0);
      port.queue_op(OP_STORE, slot_a, -12, 1, random.word());
      for (int step = 1; step < distance; step++) port.queue_op(OP_LOAD, slot_b, 8 * step, 3);
      port.queue_op(OP_ADJUST_META, slot_a, 16, 0);
      port.queue_op(OP_LOAD, slot_a, 0, 3);
      wait_ops();
    end
    port.queue_op(OP_TRANSMIT, slot_a);
    wait_idle("crossed adjusts");

    // crossed adjusts in every slice, with the other slot of the slice between
    fresh();
    for (int index = 0; index < 16; index++) ingest(64, 230 + index, slot);
    wait_cycles(40);
    for (int slice = 0; slice < 8; slice++) begin
      slot_a = 4 * slice;
      slot_b = 4 * slice + 1;
      for (int distance = 1; distance <= 3; distance++) begin
        port.queue_op(OP_STORE, slot_a, 2, 1, random.word());
        for (int step = 1; step < distance; step++) port.queue_op(OP_LOAD, slot_b, 8 * step, 3);
        port.queue_op(OP_ADJUST_HEAD, slot_a, 10, 0);
        port.queue_op(OP_LOAD, slot_a, 0, 3);
        port.queue_op(OP_ADJUST_HEAD, slot_a, -10, 0);
        port.queue_op(OP_STORE, slot_a, 40, 2, random.word());
        for (int step = 1; step < distance; step++) port.queue_op(OP_LOAD, slot_b, 8 * step, 3);
        port.queue_op(OP_ADJUST_TAIL, slot_a, -30, 0);
        port.queue_op(OP_LOAD, slot_b, 0, 3);
        port.queue_op(OP_ADJUST_TAIL, slot_a, 30, 0);
        port.queue_op(OP_ADJUST_META, slot_a, -16, 0);
        port.queue_op(OP_STORE, slot_a, -12, 1, random.word());
        for (int step = 1; step < distance; step++) port.queue_op(OP_LOAD, slot_b, 8 * step, 3);
        port.queue_op(OP_ADJUST_META, slot_a, 16, 0);
        port.queue_op(OP_LOAD, slot_a, 0, 3);
        wait_ops();
      end
    end

    // crossed resizes counted in COUNT2 of every slice
    for (int stores = 1; stores <= 3; stores += 2) begin
      ring_write_all(REG_CONTROL, 16'h0003);
      wait_control();
      ring_write_all(REG_CONTROL, 16'h0001);
      wait_control();
      for (int slice = 0; slice < 8; slice++) begin
        for (int index = 1; index < stores; index++) port.queue_op(OP_STORE, 4 * slice + 1, 16 * index, 3, random.word());
        port.queue_op(OP_STORE, 4 * slice, 40, 2, random.word());
        port.queue_op(stores == 1 ? OP_LOAD : OP_READ_POINTERS, 4 * slice + 1, 0, 3);
        port.queue_op(OP_ADJUST_TAIL, 4 * slice, -30, 0);
        port.queue_op(OP_ADJUST_TAIL, 4 * slice, 30, 0);
        wait_ops();
      end
      wait_snapshot();
      ring_read_all(REG_COUNT2, counts);
      for (int slice = 0; slice < 8; slice++)
        if (counts[slice + 1] == 16'd0)
          report_error($sformatf("hazards: slice %0d COUNT2 is 0 after a resize that crossed the last of %0d stores",
                                 slice, stores));
    end
    send_remaining();

    fresh();
    adjusts_beside_stores();
    store_bursts();
  endtask

  // The densest store stream that the buffer port allows: stores only, one
  // slice at a time, sent back to back so that its op queue stays full.
  // Then every stored word is read back.
  task automatic store_bursts();
    int slot;
    int offsets[$];

    fresh();
    for (int index = 0; index < 16; index++) ingest(256, 720 + index, slot);
    wait_cycles(40);
    tracker_burst_peak = 0;
    offsets = '{0, 8, 29, 16, 60, 24, 94, 40};
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 32; index++)
        port.queue_op(OP_STORE, 4 * slice + index % 2, offsets[index % 8] + 64 * (index / 8 % 3), index % 4,
                      random.word());
      wait_ops();
      for (int index = 0; index < 24; index++)
        port.queue_op(OP_LOAD, 4 * slice + index % 2, offsets[index % 8] + 64 * (index / 8), 3);
      wait_ops();
    end
    if (TRACKER_PROBE) begin
      $display("NOTE store bursts held at most %0d tracker entries in one slice", tracker_burst_peak);
      if (tracker_burst_peak == 0) report_error("store bursts: the tracker probe saw no entry in use");
    end
    send_remaining();
  endtask

  // ==========================================================================
  // test=hazards: adjusts beside stores in flight
  // ==========================================================================

  // Clears the counters of every node, so that COUNT2 starts from zero
  task automatic clear_counters();
    ring_write_all(REG_CONTROL, 16'h0003);
    wait_control();
    ring_write_all(REG_CONTROL, 16'h0001);
    wait_control();
  endtask

  // One adjust of slot_a right behind a store to slot_a, with 0 to 2 stores
  // to slot_b ahead of that store so that it holds its tracker entry
  // beside others. A READ_POINTERS of slot_a follows the adjust, and a
  // second adjust undoes the first once the stores have retired.
  task automatic adjust_beside_store(int slot_a, int slot_b, int lead, logic [3:0] code, int amount,
                                     int store_offset, int store_size);
    for (int index = 0; index < lead; index++) port.queue_op(OP_STORE, slot_b, 64 + 8 * index, 3, random.word());
    port.queue_op(OP_STORE, slot_a, store_offset, store_size, random.word());
    port.queue_op(code, slot_a, amount, 0);
    port.queue_op(OP_READ_POINTERS, slot_a);
    wait_ops();
    port.queue_op(code, slot_a, -amount, 0);
    wait_ops();
  endtask

  task automatic adjusts_beside_stores();
    int slot;
    int slot_a;
    int slot_b;
    int crossings;
    logic [15:0] counts[RING_NODES];
    logic [3:0]  codes[$];
    int          amounts[$];
    int          offsets[$];
    int          sizes[$];

    for (int index = 0; index < 16; index++) ingest(200, 20 + index, slot);
    wait_cycles(40);

    // meta = 224, data = 256, end = 456 in the first two slots of each slice
    for (int slice = 0; slice < 8; slice++) begin
      port.queue_op(OP_ADJUST_META, 4 * slice, -32, 0);
      port.queue_op(OP_ADJUST_META, 4 * slice + 1, -32, 0);
    end
    wait_ops();
    clear_counters();

    // Adjusts that end exactly at a byte of a store in flight but take none
    // of its bytes. No adjust may wait, so every response keeps the fixed
    // latency and COUNT2 stays at zero.
    codes   = '{OP_ADJUST_HEAD, OP_ADJUST_HEAD, OP_ADJUST_HEAD, OP_ADJUST_HEAD, OP_ADJUST_HEAD,
                OP_ADJUST_HEAD, OP_ADJUST_HEAD, OP_ADJUST_TAIL, OP_ADJUST_TAIL, OP_ADJUST_TAIL,
                OP_ADJUST_META, OP_ADJUST_META, OP_ADJUST_META};
    amounts = '{8, 12, 4, 1, 24, 40, -8, -8, -10, 8, 8, 16, -8};
    offsets = '{8, 12, 4, 1, 24, 40, 0, 184, 182, 192, -24, -16, 0};
    sizes   = '{3, 2, 0, 1, 3, 3, 3, 3, 3, 3, 3, 2, 3};
    port.strict_latency = 1;
    for (int slice = 0; slice < 8; slice++) begin
      slot_a = 4 * slice;
      slot_b = 4 * slice + 1;
      for (int lead = 0; lead < 3; lead++)
        foreach (codes[index])
          adjust_beside_store(slot_a, slot_b, lead, codes[index], amounts[index], offsets[index], sizes[index]);
    end
    port.strict_latency = 0;
    wait_snapshot();
    ring_read_all(REG_COUNT2, counts);
    for (int slice = 0; slice < 8; slice++)
      if (counts[slice + 1] != 16'd0)
        report_error($sformatf("hazards: slice %0d COUNT2 is %0d after adjusts that cross no store",
                               slice, counts[slice + 1]));

    // The same adjusts one byte further, so that each takes exactly one byte
    // of the store. Every one of them waits at least one cycle.
    clear_counters();
    codes   = '{OP_ADJUST_HEAD, OP_ADJUST_HEAD, OP_ADJUST_HEAD, OP_ADJUST_HEAD, OP_ADJUST_TAIL,
                OP_ADJUST_TAIL, OP_ADJUST_META, OP_ADJUST_META};
    amounts = '{9, 13, 41, -8, -9, -10, 9, 8};
    offsets = '{8, 12, 40, -8, 184, 183, -24, -32};
    sizes   = '{3, 2, 3, 3, 3, 3, 3, 1};
    for (int slice = 0; slice < 8; slice++) begin
      slot_a = 4 * slice;
      slot_b = 4 * slice + 1;
      for (int lead = 0; lead < 3; lead++)
        foreach (codes[index])
          adjust_beside_store(slot_a, slot_b, lead, codes[index], amounts[index], offsets[index], sizes[index]);
    end
    crossings = 3 * codes.size();
    wait_snapshot();
    ring_read_all(REG_COUNT2, counts);
    for (int slice = 0; slice < 8; slice++)
      if (counts[slice + 1] < 16'(crossings))
        report_error($sformatf("hazards: slice %0d COUNT2 is %0d after %0d adjusts that each crossed a store",
                               slice, counts[slice + 1], crossings));

    // An adjust of slot_b while the side register holds a crossed adjust of
    // slot_a and a store to slot_b is in flight goes back to the op queue.
    // It must still be carried out once, in order with the ops behind it.
    // Up to three ops to a third slot shift the queue entries that they use.
    for (int slice = 0; slice < 8; slice++) begin
      slot_a = 4 * slice;
      slot_b = 4 * slice + 1;
      for (int lead = 0; lead < 4; lead++) begin
        for (int crossed = 0; crossed < 2; crossed++) begin
          for (int index = 0; index < lead; index++) port.queue_op(OP_READ_POINTERS, 4 * slice + 2);
          port.queue_op(OP_STORE, slot_a, 0, 3, random.word());
          port.queue_op(OP_STORE, slot_b, 40, 2, random.word());
          port.queue_op(OP_ADJUST_HEAD, slot_a, 4, 0);
          if (crossed) port.queue_op(OP_ADJUST_HEAD, slot_b, 44, 0);
          else port.queue_op(OP_ADJUST_TAIL, slot_b, -10, 0);
          port.queue_op(OP_READ_POINTERS, slot_b);
          port.queue_op(OP_LOAD, slot_b, 0, 3);
          port.queue_op(OP_STORE, slot_b, 8, 3, random.word());
          port.queue_op(OP_LOAD, slot_b, 4, 3);
          port.queue_op(OP_READ_POINTERS, slot_a);
          wait_ops();
          port.queue_op(OP_ADJUST_HEAD, slot_a, -4, 0);
          if (crossed) port.queue_op(OP_ADJUST_HEAD, slot_b, -44, 0);
          else port.queue_op(OP_ADJUST_TAIL, slot_b, 10, 0);
          port.queue_op(OP_READ_POINTERS, slot_b);
          wait_ops();
        end
      end
    end
    send_remaining();
  endtask

  // ==========================================================================
  // test=order
  // ==========================================================================

  task automatic test_order();
    int slots[$];
    int slot;
    int frame;
    int filling;
    int accepted;
    int reused;
    int tries;
    int rows[$];
    int answered;
    int sent;
    logic [15:0] count;

    for (int index = 0; index < 12; index++) begin
      ingest(100 + 50 * index, 110 + index, slot);
      slots.push_back(slot);
    end

    // R5 with egress stopped, so that every TRANSMIT is still queued
    port.eg_hold_low = 100000;
    port.queue_beat({4{pattern_word(140, 0, 8)}}, 1, 0, 32);
    port.queue_beat({4{pattern_word(140, 32, 8)}}, 0, 1, 32, 0, 1);
    frame = port.frames_queued - 1;
    while (port.frames_started <= frame) @(posedge clk);
    filling = port.started_slot[frame];
    port.queue_op(OP_TRANSMIT, slots[1]);
    port.queue_op(OP_TRANSMIT, slots[1]);
    port.queue_op(OP_TRANSMIT, 30);
    port.queue_op(OP_TRANSMIT, filling);
    port.queue_op(OP_DROP, slots[1]);
    port.queue_op(OP_STORE, slots[1], 0, 3, random.word());
    port.queue_op(OP_ADJUST_TAIL, slots[1], -20, 0);
    port.queue_op(OP_ADJUST_HEAD, slots[1], 4, 0);
    port.queue_op(OP_LOAD, slots[1], 0, 3);
    port.queue_op(OP_TRANSMIT, slots[2]);
    port.queue_op(OP_DROP, slots[2]);
    wait_ops();
    wait_cycles(50);
    if (port.egress_frames != 0) report_error("order: a frame left while eg_ready was low");
    port.eg_hold_low = 0;
    port.release_level = 1;
    wait_idle("R5");
    wait_closed(frame);
    op(OP_TRANSMIT, filling);
    op(OP_TRANSMIT, slots[3]);
    op(OP_TRANSMIT, slots[4]);
    wait_idle("egress after R5");

    // Four TRANSMITs of one slice wait for egress, and three more fill the
    // skid buffer and the port register, so the eighth is held. Two of them
    // send frames and six are skip markers, and every one is answered and
    // yields its token once egress runs again.
    clear_counters();
    port.eg_hold_low = 100000;
    accepted = port.ops_accepted;
    answered = port.responses;
    sent = port.egress_frames;
    for (int index = 0; index < 8; index++) port.queue_op(OP_TRANSMIT, slots[8 * (index % 2)]);
    port.queue_op(OP_READ_POINTERS, slots[5]);
    wait_cycles(60);
    if (port.ops_accepted - accepted != TRANSMIT_TAKEN_STOPPED)
      report_error($sformatf("order: %0d TRANSMITs to one slice taken while egress was stopped, expected %0d",
                             port.ops_accepted - accepted, TRANSMIT_TAKEN_STOPPED));
    port.eg_hold_low = 0;
    wait_idle("TRANSMIT limit");
    if (port.ops_accepted - accepted != 9 || port.responses - answered != 9)
      report_error($sformatf("order: 9 ops queued behind stopped egress, %0d taken, %0d answered",
                             port.ops_accepted - accepted, port.responses - answered));
    if (port.egress_frames - sent != 2)
      report_error($sformatf("order: %0d frames left for 2 TRANSMITs of READY slots", port.egress_frames - sent));
    wait_snapshot();
    ring.read(0, REG_COUNT3, count);
    if (count != 16'd2) report_error($sformatf("order: spine COUNT3 %0d after the held TRANSMITs, expected 2", count));
    ring.read(0, REG_COUNT4, count);
    if (count != 16'd6) report_error($sformatf("order: spine COUNT4 %0d after the held TRANSMITs, expected 6 skip markers", count));

    // DROP, then the slot is allocated again
    op(OP_DROP, slots[9]);
    op(OP_LOAD, slots[9], 0, 3);
    op(OP_READ_POINTERS, slots[9]);
    reused = 0;
    tries = 0;
    while (!reused && tries < 40) begin
      ingest(80, 150 + tries, slot);
      tries++;
      if (slot == slots[9]) begin
        reused = 1;
      end else if (slot / 4 != slots[9] / 4) begin
        op(OP_DROP, slot);
      end
    end
    if (!reused) report_error("order: dropped slot never allocated again");
    op(OP_READ_POINTERS, slots[9]);
    op(OP_LOAD, slots[9], 72, 3);
    op(OP_TRANSMIT, slots[9]);
    send_remaining();

    // eight TRANSMITs waiting in every row bank with egress stopped
    fresh();
    for (int index = 0; index < 32; index++) ingest(60 + 24 * (index % 4), 170 + index, slot);
    wait_cycles(40);
    port.eg_hold_low = 100000;
    accepted = port.ops_accepted;
    rows = '{3, 0, 2, 1};
    foreach (rows[index]) begin
      for (int local_slot = 0; local_slot < 4; local_slot++) begin
        port.queue_op(OP_TRANSMIT, 8 * rows[index] + local_slot);
        port.queue_op(OP_TRANSMIT, 8 * rows[index] + 4 + (local_slot + index) % 4);
      end
    end
    wait_cycles(80);
    if (port.ops_accepted - accepted != 32)
      report_error($sformatf("order: %0d of 32 TRANSMITs taken while egress was stopped, four per slice expected",
                             port.ops_accepted - accepted));
    port.eg_hold_low = 0;
    wait_idle("eight TRANSMITs per row");
    held_end_beat_limit();
    toggling_egress();
    random_egress_limit();
  endtask

  // The shortest frame that can be sent has two beats. eg_ready falls once
  // its start beat is taken, so its end beat stays on the pins. Its TRANSMIT
  // keeps its place in the limit until that beat leaves, so exactly 7
  // TRANSMITs to the slice are taken until then.
  task automatic held_end_beat_limit();
    int slot;
    int slots[$];
    int accepted;
    int answered;
    int sent;

    fresh();
    for (int index = 0; index < 9; index++) begin
      ingest(MIN_FRAME, 930 + index, slot);
      slots.push_back(slot);
    end
    if (slots[0] / 4 != slots[8] / 4)
      report_error($sformatf("held end beat: slots %0d and %0d are not in one slice", slots[0], slots[8]));
    wait_cycles(40);
    port.eg_hold_after_start = 100000;
    accepted = port.ops_accepted;
    answered = port.responses;
    sent = port.egress_frames;
    for (int index = 0; index < 8; index++) port.queue_op(OP_TRANSMIT, slots[8 * (index % 2)]);
    wait_cycles(60);
    if (eg_valid !== 1'b1 || eg_eop !== 1'b1)
      report_error("held end beat: no end beat waits at the pins while eg_ready is low");
    if (port.ops_accepted - accepted != TRANSMIT_TAKEN_STOPPED)
      report_error($sformatf("held end beat: %0d TRANSMITs to one slice taken while its end beat waited, expected %0d",
                             port.ops_accepted - accepted, TRANSMIT_TAKEN_STOPPED));
    port.eg_hold_low = 0;
    wait_idle("held end beat");
    if (port.ops_accepted - accepted != 8 || port.responses - answered != 8)
      report_error($sformatf("held end beat: 8 TRANSMITs queued, %0d taken, %0d answered",
                             port.ops_accepted - accepted, port.responses - answered));
    if (port.egress_frames - sent != 2)
      report_error($sformatf("held end beat: %0d frames left for 2 TRANSMITs of READY slots", port.egress_frames - sent));
    send_remaining();
  endtask

  // eg_ready at random while slice 0 sends two long frames, with ten
  // TRANSMITs to a free slot of slice 0 behind them as skip markers and
  // frames of the other slices behind those. The first TRANSMIT beyond the
  // limit is taken only once the first frame has left, and the next one
  // once the second frame has left. Spine COUNT3 counts the frames seen.
  task automatic random_egress_limit();
    int     slot;
    int     sent;
    int     skips;
    longint ends[2];
    op_t    item;
    logic [15:0] count;

    fresh();
    for (int index = 0; index < 16; index++) ingest(index % 8 == 0 ? 1500 : 64 + 37 * index, 880 + index, slot);
    wait_cycles(40);
    clear_counters();
    sent = port.egress_frames;
    port.eg_ready_percent = 50;
    skips = 10;
    for (int index = 0; index < skips + 2; index++) begin
      item = port.make_op(OP_TRANSMIT, index < 2 ? index : 2);
      item.mark = 400 + index;
      port.op_queue.push_back(item);
    end
    for (int index = 1; index < 16; index++)
      if (index != 8) port.queue_op(OP_TRANSMIT, reset_order(index));
    wait_idle("TRANSMIT limit under random eg_ready", 60000);
    port.eg_ready_percent = 100;

    ends[0] = -1;
    ends[1] = -1;
    for (int index = sent; index < port.egress_frames; index++)
      if (port.egress_slot[index] < 2) ends[port.egress_slot[index]] = port.egress_last_cycle[index];
    if (ends[0] < 0 || ends[1] < 0) begin
      report_error("random egress: a frame of slice 0 did not leave");
    end else begin
      if (!port.mark_cycle.exists(400 + TRANSMIT_TAKEN_STOPPED - 1) ||
          port.mark_cycle[400 + TRANSMIT_TAKEN_STOPPED - 1] >= ends[0])
        report_error($sformatf("random egress: fewer than %0d TRANSMITs to slice 0 taken before its first frame left",
                               TRANSMIT_TAKEN_STOPPED));
      for (int step = 0; step < 2; step++) begin
        longint taken;
        taken = port.mark_cycle.exists(400 + TRANSMIT_TAKEN_STOPPED + step) ?
                port.mark_cycle[400 + TRANSMIT_TAKEN_STOPPED + step] : -1;
        $display("NOTE TRANSMIT %0d to slice 0 taken %0d edges after frame %0d of slice 0 left",
                 TRANSMIT_TAKEN_STOPPED + step + 1, taken - ends[step], step);
        if (taken <= ends[step] || taken > ends[step] + 16)
          report_error($sformatf("random egress: TRANSMIT %0d to slice 0 taken at edge %0d, frame %0d left at edge %0d",
                                 TRANSMIT_TAKEN_STOPPED + step + 1, taken, step, ends[step]));
      end
    end

    wait_snapshot();
    ring.read(0, REG_COUNT3, count);
    if (count != 16'(port.egress_frames - sent))
      report_error($sformatf("random egress: spine COUNT3 %0d, %0d frames seen at eg_*", count, port.egress_frames - sent));
    ring.read(0, REG_COUNT4, count);
    if (count != 16'(skips))
      report_error($sformatf("random egress: spine COUNT4 %0d, expected %0d skip markers", count, skips));
    send_remaining();
  endtask

  // eg_ready toggles at every edge. Frames keep TRANSMIT order and every
  // byte, a beat shown with eg_ready low stays on the pins, and inside a
  // frame from an idle slice every edge with eg_ready high takes a beat.
  task automatic toggling_egress();
    int slot;
    int gaps;
    int sent;
    int pairs;
    int order[$];

    fresh();
    for (int index = 0; index < 24; index++) ingest(60 + 97 * index % 1400, 700 + index, slot);
    wait_cycles(40);
    order = '{9, 2, 17, 4, 12, 0, 23, 6, 1, 14, 20, 7};
    for (int round = 0; round < 2; round++) begin
      gaps = port.egress_gaps;
      sent = port.egress_frames;
      pairs = port.eg_back_to_back;
      port.eg_toggle = 1;
      wait_cycles(round);
      for (int index = 0; index < order.size() / 2; index++)
        port.queue_op(OP_TRANSMIT, reset_order(order[round * order.size() / 2 + index]));
      wait_idle("eg_ready toggling");
      port.eg_toggle = 0;
      if (port.egress_frames - sent != order.size() / 2)
        report_error($sformatf("toggling egress: %0d frames left, expected %0d", port.egress_frames - sent,
                               order.size() / 2));
      if (port.egress_gaps != gaps)
        report_error($sformatf("toggling egress: %0d edges with eg_ready high and no beat inside a frame",
                               port.egress_gaps - gaps));
      if (port.eg_back_to_back != pairs)
        report_error("toggling egress: beats taken at two edges in a row while eg_ready toggled");
    end
    send_remaining();
  endtask

  // ==========================================================================
  // test=ingress
  // ==========================================================================

  task automatic test_ingress();
    int lengths[$];
    int slots[$];
    int slot;
    int first;
    int frame;
    int order[$];
    int target;
    int started;

    // sizes, truncation and the round robin from reset
    lengths = '{1, 14, 31, 32, 33, 1792, 1800, 64, 63, 65, 95, 96, 97, 500, 1000, 1500};
    first = port.frames_started;
    foreach (lengths[index]) begin
      ingest(lengths[index], 160 + index, slot);
      slots.push_back(slot);
    end
    for (int index = 0; index < lengths.size(); index++) order.push_back(reset_order(index));
    expect_slots(first, lengths.size(), order, "round robin");
    foreach (slots[index]) port.queue_op(OP_READ_POINTERS, slots[index]);
    foreach (slots[index]) port.queue_op(OP_TRANSMIT, slots[index]);
    wait_idle("frame sizes");

    // frames below 60 bytes were refused, and leave once lengthened
    send_remaining();

    // in_bytes of 0 and 40 count as 32
    fresh();
    void'(port.queue_frame(96, 180, 0, 0, 0));
    void'(port.queue_frame(96, 181, 0, 0, 40));
    void'(port.queue_frame(40, 182, 0, 0, 63));

    // a beat with no start beat before it is discarded
    port.queue_beat({4{pattern_word(183, 0, 8)}}, 0, 0, 32);
    port.queue_beat({4{pattern_word(184, 0, 8)}}, 0, 1, 9);
    void'(port.queue_frame(50, 185));

    // a start beat inside a frame ends the frame before it
    port.queue_beat({4{pattern_word(186, 0, 8)}}, 1, 0, 32);
    port.queue_beat({4{pattern_word(186, 32, 8)}}, 0, 0, 32);
    port.queue_beat({4{pattern_word(186, 64, 8)}}, 0, 0, 32);
    void'(port.queue_frame(70, 187));
    frame = port.queue_frame(33, 188);
    wait_closed(frame);
    order.delete();
    for (int index = 0; index < 7; index++) order.push_back(reset_order(index));
    expect_slots(frame - 6, 7, order, "framing");
    for (int index = 0; index < 7; index++) begin
      port.queue_op(OP_READ_POINTERS, port.started_slot[frame - 6 + index]);
      port.queue_op(OP_LOAD, port.started_slot[frame - 6 + index], 24, 3);
      port.queue_op(OP_TRANSMIT, port.started_slot[frame - 6 + index]);
    end
    wait_idle("framing");
    send_remaining();

    // R2: an op one cycle after the end beat, while the slice sends another frame
    fresh();
    ingest(1500, 190, slot);
    for (int index = 1; index < 8; index++) ingest(64, 190 + index, slot);
    port.eg_ready_percent = 60;
    port.queue_op(OP_TRANSMIT, 0);
    frame = port.queue_frame(1500, 199);
    begin
      op_t item;
      item = port.make_op(OP_LOAD, 0, 8, 3);
      item.frame = frame;
      port.op_queue.push_back(item);
      item = port.make_op(OP_READ_POINTERS, 0);
      item.frame = frame;
      port.op_queue.push_back(item);
      item = port.make_op(OP_LOAD, 0, 1480, 3);
      item.frame = frame;
      item.after_ends = frame + 1;
      port.op_queue.push_back(item);
      item = port.make_op(OP_STORE, 0, 1400, 3, random.word());
      item.frame = frame;
      port.op_queue.push_back(item);
      item = port.make_op(OP_STORE, 0, 1492, 3, random.word());
      item.frame = frame;
      port.op_queue.push_back(item);
      item = port.make_op(OP_LOAD, 0, 1396, 3);
      item.frame = frame;
      port.op_queue.push_back(item);
    end
    wait_ops();
    port.queue_op(OP_TRANSMIT, 1);
    wait_idle("R2");
    port.eg_ready_percent = 100;

    // a full buffer: no start beat is taken
    fresh();
    for (int index = 0; index < 32; index++) begin
      frame = port.queue_frame(index % 8 == 3 ? 1200 : 100, 200 + index);
    end
    wait_closed(frame, 20000);
    frame = port.queue_frame(1000, 240);
    started = port.frames_started;
    wait_cycles(60);
    if (port.frames_started != started) report_error("ingress: a start beat was taken with every slot in use");

    // stale ready: slots of slice 3 freed and used again while its port is busy
    port.queue_op(OP_TRANSMIT, 12);
    port.queue_op(OP_DROP, 13);
    begin
      op_t item;
      item = port.make_op(OP_LOAD, 0, 992, 3);
      item.frame = frame;
      item.after_ends = frame + 1;
      port.op_queue.push_back(item);
      item = port.make_op(OP_TRANSMIT, 14);
      port.op_queue.push_back(item);
    end
    wait_ops();
    if (port.started_slot[frame] != 13) report_error($sformatf("ingress: frame after DROP went to slot %0d", port.started_slot[frame]));
    target = frame;
    frame = port.queue_frame(900, 241);
    begin
      op_t item;
      item = port.make_op(OP_LOAD, 0, 0, 3);
      item.frame = frame;
      item.after_ends = frame + 1;
      port.op_queue.push_back(item);
      item = port.make_op(OP_READ_POINTERS, 0);
      item.frame = frame;
      port.op_queue.push_back(item);
      item = port.make_op(OP_TRANSMIT, 0);
      item.frame = target;
      port.op_queue.push_back(item);
      item = port.make_op(OP_TRANSMIT, 0);
      item.frame = frame;
      port.op_queue.push_back(item);
    end
    wait_idle("stale ready");
    if (port.started_slot[frame] != 12) report_error($sformatf("ingress: frame after egress went to slot %0d", port.started_slot[frame]));

    one_beat_frames();
    closing_start_beats();
    last_free_slot();
    ingress_at_full_rate();

    // every in_bytes value on a one-beat and a two-beat frame
    for (int beats = 1; beats <= 2; beats++) begin
      fresh();
      for (int bytes = 1; bytes <= 32; bytes++) frame = port.queue_frame(32 * (beats - 1) + bytes, 250 + bytes);
      wait_closed(frame);
      for (int bytes = 1; bytes <= 32; bytes++) begin
        slot = port.started_slot[frame - 32 + bytes];
        port.queue_op(OP_READ_POINTERS, slot);
        port.queue_op(OP_LOAD, slot, 32 * (beats - 1) + bytes - 1, 0);
        port.queue_op(OP_LOAD, slot, 32 * (beats - 1) + bytes, 0);
        port.queue_op(OP_TRANSMIT, slot);
      end
      wait_idle("end beat sizes");
      send_remaining();
    end
  endtask

  // Back-to-back one-beat frames from reset: one start beat at every edge,
  // each frame in the slot that in_slot showed, in the reset order, and
  // in_slot moving in exactly the cycle after each start beat.
  task automatic one_beat_frames();
    int first;
    int count;
    int order[$];
    int slot;

    fresh();
    count = 32;
    first = port.frames_queued;
    port.watch_in_slot = 1;
    for (int index = 0; index < count; index++) void'(port.queue_frame(1 + (index * 11) % 32, 620 + index));
    wait_closed(first + count - 1);
    wait_cycles(4);
    port.watch_in_slot = 0;
    for (int index = 0; index < count; index++) order.push_back(reset_order(index));
    expect_slots(first, count, order, "one-beat frames");
    for (int index = 1; index < count; index++)
      if (port.frame_start_cycle[first + index] != port.frame_start_cycle[first + index - 1] + 1)
        report_error($sformatf("one-beat frames: frame %0d taken %0d edges after the one before", index,
                               port.frame_start_cycle[first + index] - port.frame_start_cycle[first + index - 1]));
    for (int index = 0; index < count; index++) begin
      slot = port.started_slot[first + index];
      port.queue_op(OP_READ_POINTERS, slot);
      port.queue_op(OP_LOAD, slot, 0, 0);
      port.queue_op(OP_TRANSMIT, slot);
    end
    wait_idle("one-beat frames");
    send_remaining();
  endtask

  // 31 slots hold frames, and the last free slot takes the first of the
  // frames queued back to back. No later start beat is taken until a DROP
  // frees a slot, and the first frame becomes READY.
  task automatic last_free_slot();
    int slot;
    int first;
    int started;
    int stalls;
    int dropped[$];
    int lengths[$];

    for (int variant = 0; variant < 2; variant++) begin
      fresh();
      for (int index = 0; index < 31; index++) ingest(40, 800 + index, slot);
      wait_cycles(20);
      lengths = variant == 0 ? '{20, 9, 32, 1} : '{64, 50, 20, 1};
      first = port.frames_queued;
      foreach (lengths[index]) void'(port.queue_frame(lengths[index], 840 + 4 * variant + index));
      wait_closed(first);
      started = port.frames_started;
      stalls = port.in_stall_edges;
      wait_cycles(60);
      if (port.frames_started != started)
        report_error($sformatf("last slot: %0d start beats taken with no slot allocated", port.frames_started - started));
      if (port.in_stall_edges - stalls < 58)
        report_error($sformatf("last slot: in_ready high at %0d of 60 edges with no slot allocated",
                               60 - (port.in_stall_edges - stalls)));
      slot = port.started_slot[first];
      if (slot != reset_order(31)) report_error($sformatf("last slot: frame went to slot %0d, expected 31", slot));
      op(OP_READ_POINTERS, slot);
      op(OP_LOAD, slot, lengths[0] - 1, 0);

      // each DROP lets exactly one waiting frame in, into the dropped slot
      dropped = '{0, 4, 8};
      foreach (dropped[index]) begin
        op(OP_DROP, dropped[index]);
        wait_closed(first + 1 + index);
        wait_cycles(20);
        if (port.frames_started != first + 2 + index)
          report_error($sformatf("last slot: %0d frames started after DROP %0d", port.frames_started - first, index));
        if (port.started_slot[first + 1 + index] != dropped[index])
          report_error($sformatf("last slot: frame after DROP of slot %0d went to slot %0d", dropped[index],
                                 port.started_slot[first + 1 + index]));
        op(OP_READ_POINTERS, dropped[index]);
      end
      send_remaining();
    end
  endtask

  // Long frames with in_valid high at every edge and eg_ready high. The
  // foot must take a beat at 99% of these edges or more.
  task automatic ingress_at_full_rate();
    int  frame;
    int  count;
    int  offered;
    int  taken;
    real share;
    op_t item;

    fresh();
    port.eg_ready_percent = 100;
    count = 22;
    offered = port.in_offer_edges;
    taken = port.in_taken_edges;
    for (int index = 0; index < count; index++) begin
      frame = port.queue_frame(1500, 760 + index);
      item = port.make_op(OP_TRANSMIT, 0);
      item.frame = frame;
      item.after_ends = frame + 1;
      port.op_queue.push_back(item);
    end
    wait_closed(frame, 10000);
    offered = port.in_offer_edges - offered;
    taken = port.in_taken_edges - taken;
    share = offered > 0 ? real'(taken) / real'(offered) : 0.0;
    $display("FIGURE in_ready_share %0.4f", share);
    $display("NOTE in_ready high at %0d of %0d edges with in_valid high", taken, offered);
    if (taken != 47 * count) report_error($sformatf("full rate: %0d beats taken, expected %0d", taken, 47 * count));
    if (share < 0.99) report_error($sformatf("full rate: in_ready high at %0.2f%% of edges, below 99%%", 100.0 * share));
    wait_idle("ingress at full rate");
    port.eg_ready_percent = 100;
  endtask

  // A start beat that ends the frame before it, with an op to the ended slot
  // at the same edge (rejected) and at the next edge (held, then carried
  // out). The ended frame keeps every beat as 32 bytes.
  task automatic closing_start_beats();
    int  closed;
    int  opened;
    int  closed_beats;
    op_t item;

    fresh();
    for (int round = 0; round < 6; round++) begin
      closed_beats = 1 + round % 3;
      for (int index = 0; index < closed_beats; index++)
        port.queue_beat({4{pattern_word(640 + round, 32 * index, 8)}}, index == 0, 0, 32);
      closed = port.frames_queued - 1;
      opened = port.queue_frame(round < 3 ? 20 : 90, 650 + round);

      item = port.make_op(round % 2 ? OP_LOAD : OP_READ_POINTERS, 0, 0, 3);
      item.frame = closed;
      item.beside_frame = opened;
      item.beside_start = 1;
      item.exact = 1;
      item.mark = 100 + 2 * round;
      port.op_queue.push_back(item);
      item = port.make_op(round % 2 ? OP_READ_POINTERS : OP_LOAD, 0, 32 * closed_beats - 8, 3);
      item.frame = closed;
      item.after_ends = closed + 1;
      item.mark = 101 + 2 * round;
      port.op_queue.push_back(item);
      wait_ops();
      wait_closed(opened);

      if (port.frame_end_cycle[closed] != port.frame_start_cycle[opened])
        report_error($sformatf("closing start beat: frame ended at edge %0d, the next start beat was taken at %0d",
                               port.frame_end_cycle[closed], port.frame_start_cycle[opened]));
      expect_mark(100 + 2 * round, port.frame_start_cycle[opened], "op with the closing start beat");
      expect_mark(101 + 2 * round, port.frame_start_cycle[opened] + 1, "op one edge after the closing start beat");
      op(OP_READ_POINTERS, port.started_slot[closed]);
      op(OP_STORE, port.started_slot[closed], 32 * closed_beats - 4, 2, random.word());
      port.queue_op(OP_TRANSMIT, port.started_slot[closed]);
      port.queue_op(OP_TRANSMIT, port.started_slot[opened]);
      wait_idle("closing start beat");
      send_remaining();
    end
  endtask

  // ==========================================================================
  // test=backpressure and test=random
  // ==========================================================================

  task automatic random_traffic(int frames, int ops, int gap_percent, int ready_percent, string what);
    port.ingress_gap_percent = gap_percent;
    port.op_gap_percent = gap_percent;
    port.eg_ready_percent = ready_percent;
    port.random_frames_left = frames;
    port.random_ops_left = ops;
    wait_idle(what, 200000);
    port.ingress_gap_percent = 0;
    port.op_gap_percent = 0;
    port.eg_ready_percent = 100;
  endtask

  // Frames still held at the end are sent, so that every byte is checked.
  // A frame below 60 bytes is lengthened first, at its head where the slot
  // has no room past its end. Its new bytes are compared only where the
  // model knows them.
  task automatic send_remaining();
    int missing;
    wait_ops();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (port.model.state[slot] != SLOT_READY) continue;
      missing = MIN_FRAME - (port.model.tail[slot] - port.model.data[slot]);
      if (missing > 0 && port.model.tail[slot] + missing <= SLOT_BYTES)
        port.queue_op(OP_ADJUST_TAIL, slot, missing);
      else if (missing > 0)
        port.queue_op(OP_ADJUST_HEAD, slot, -missing);
      port.queue_op(OP_TRANSMIT, slot);
    end
    wait_idle("remaining frames");
  endtask

  task automatic test_backpressure();
    int slot;

    for (int index = 0; index < 16; index++) ingest(random.range(14, 1200), index, slot);
    port.random_fault_percent = 5;
    random_traffic(30, 400, 40, 50, "gaps");

    // long stretches of eg_ready low
    port.random_frames_left = 20;
    port.random_ops_left = 300;
    port.eg_ready_percent = 70;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(150);
      port.eg_hold_low = 250;
    end
    wait_idle("eg_ready low", 100000);
    port.eg_ready_percent = 100;

    // one hot slice: ingress, egress and ops contend for its port
    port.random_hot_slice = 2;
    port.random_transmit_weight = 20;
    random_traffic(40, 500, 0, 80, "one slice");
    port.random_hot_slice = -1;
    send_remaining();
    $display("NOTE %0d of %0d responses delayed by contention, %0d cycles with an op held",
             port.delayed, port.ops_accepted, port.held_cycles);
    contend_slices();
    merge_responses();
    contention_corners();
    ready_falls();
    ops_behind_held_op();
  endtask

  // An op to a slot one edge after its end beat is held at the foot for the
  // slot's ready bit, and ops to every slice follow it at every edge. Each
  // op taken is answered exactly once.
  task automatic ops_behind_held_op();
    int  slot;
    int  frame;
    int  accepted;
    int  answered;
    int  queued;
    int  target;
    op_t item;

    fresh();
    for (int index = 0; index < 8; index++) ingest(200, 720 + index, slot);
    wait_cycles(40);
    for (int round = 0; round < 8; round++) begin
      accepted = port.ops_accepted;
      answered = port.responses;
      frame = port.queue_frame(64 + 160 * round, 730 + round);
      for (int index = 0; index < round; index++) port.queue_op(OP_LOAD, 4 * ((round + index) % 8), 8 * index, 3);
      item = port.make_op(round % 2 ? OP_READ_POINTERS : OP_LOAD, 0, 8, 3);
      item.frame = frame;
      item.after_ends = frame + 1;
      item.mark = 200 + round;
      port.op_queue.push_back(item);
      for (int index = 0; index < 40; index++) begin
        target = 4 * ((round + 1 + index) % 8);
        case (index % 4)
          0:       port.queue_op(OP_STORE, target, 8 * (index % 20), 3, random.word());
          1:       port.queue_op(OP_LOAD, target, 8 * ((index - 1) % 20), 3);
          2:       port.queue_op(OP_READ_POINTERS, target);
          default: port.queue_op(OP_LOAD, target, 100 + index % 7, index % 4);
        endcase
      end
      queued = round + 41;
      wait_ops();
      expect_mark(200 + round, port.frame_end_cycle[frame] + 1, "op one edge after its end beat");
      if (port.mark_latency.exists(200 + round) && port.mark_latency[200 + round] <= OP_LATENCY)
        report_error($sformatf("held op: answered after %0d cycles, so it was not held at the foot",
                               port.mark_latency[200 + round]));
      if (port.ops_accepted - accepted != queued || port.responses - answered != queued)
        report_error($sformatf("held op: %0d ops queued, %0d taken, %0d responses", queued,
                               port.ops_accepted - accepted, port.responses - answered));
    end
    send_remaining();
  endtask

  // in_ready and op_ready fall while the source holds valid high, with the
  // beats and ops that were taken still in the foot. Every byte of the
  // frames and every response is checked, so a beat or op lost or taken
  // twice there fails.
  task automatic ready_falls();
    int slot;
    int frame;
    int falls;
    int stalls;
    int target;
    int slices[$];

    // ingress: loads keep the receiving slice's port busy, so its ingress
    // credits run out in the middle of the frame
    fresh();
    for (int index = 0; index < 16; index++) ingest(64, 660 + index, slot);
    wait_cycles(40);
    slices = '{0, 1, 2};
    foreach (slices[index]) begin
      falls = port.in_ready_falls;
      stalls = port.in_stall_edges;
      frame = port.queue_frame(1500 - 37 * index, 680 + index);
      for (int load = 0; load < 400; load++) port.queue_op(OP_LOAD, 4 * slices[index], random.range(0, 56), 3);
      wait_closed(frame);
      wait_ops();
      target = port.started_slot[frame];
      if (target / 4 != slices[index])
        report_error($sformatf("ready falls: frame went to slot %0d, not to slice %0d", target, slices[index]));
      $display("NOTE in_ready fell %0d times under in_valid, %0d edges held, into slice %0d",
               port.in_ready_falls - falls, port.in_stall_edges - stalls, slices[index]);
      if (port.in_ready_falls == falls)
        report_error($sformatf("ready falls: in_ready never fell under a held beat into slice %0d", slices[index]));
      port.queue_op(OP_READ_POINTERS, target);
      for (int offset = 0; offset < 1500 - 37 * index - 7; offset += 200) port.queue_op(OP_LOAD, target, offset, 3);
      port.queue_op(OP_TRANSMIT, target);
      wait_idle("in_ready falls");
    end

    // ops: egress is stopped and a fifth TRANSMIT to slice 0 is held at the
    // foot, so the ops behind it fill the foot and op_ready falls
    port.eg_hold_low = 100000;
    falls = port.op_ready_falls;
    stalls = port.op_stall_edges;
    for (int index = 0; index < 5; index++) port.queue_op(OP_TRANSMIT, index % 2);
    for (int index = 0; index < 6; index++) begin
      port.queue_op(OP_ADJUST_HEAD, 4 * (index + 1), 1, 0);
      port.queue_op(OP_STORE, 4 * (index + 1) + 1, 8 * index, 3, random.word());
      port.queue_op(OP_LOAD, 4 * (index + 1) + 1, 8 * index, 3);
    end
    wait_cycles(80);
    $display("NOTE op_ready fell %0d times under op_valid, %0d edges held, %0d ops still queued",
             port.op_ready_falls - falls, port.op_stall_edges - stalls, port.op_queue.size());
    if (port.op_ready_falls == falls || port.op_stall_edges - stalls < 60)
      report_error("ready falls: op_ready did not stay low under a held op while egress was stopped");
    port.eg_hold_low = 0;
    wait_ops();
    for (int index = 0; index < 6; index++) begin
      port.queue_op(OP_READ_POINTERS, 4 * (index + 1));
      port.queue_op(OP_LOAD, 4 * (index + 1) + 1, 8 * index, 3);
    end
    send_remaining();
  endtask

  // Loads to one slice nearly every cycle while the same slice sends a frame
  // and receives another. A row waits at most 8 cycles and then takes a
  // cycle ahead of ops, with ingress and egress in turn, so 47 beats need
  // about 500 cycles and both frames must be through before the loads end.
  task automatic contend_slices();
    int slot;
    int frame;
    int gaps;
    int sent;
    longint start;
    longint loads_done;

    fresh();
    for (int index = 0; index < 24; index++) ingest(index < 8 ? 64 : (index < 16 ? 640 : 320), 380 + index, slot);
    wait_cycles(40);

    // an idle slice sends every beat of a frame back to back
    gaps = port.egress_gaps;
    for (int slice = 0; slice < 8; slice++) begin
      if (slice % 2) port.queue_op(OP_ADJUST_HEAD, 4 * slice + 2, 4 * slice + 1, 0);
      port.queue_op(OP_TRANSMIT, 4 * slice + 2);
    end
    wait_idle("idle egress");
    if (port.egress_gaps != gaps)
      report_error($sformatf("backpressure: %0d cycles without a beat inside frames from idle slices",
                             port.egress_gaps - gaps));

    for (int slice = 0; slice < 8; slice++) begin
      sent = port.egress_frames;
      start = port.cycle;
      port.queue_op(OP_TRANSMIT, 4 * slice + 1);
      frame = port.queue_frame(1500, 410 + slice);
      for (int index = 0; index < 640; index++) port.queue_op(OP_LOAD, 4 * slice, random.range(0, 56), 3);
      while (port.op_queue.size() > 0) @(posedge clk);
      loads_done = port.cycle;
      $display("NOTE slice %0d under loads for %0d cycles: end beat after %0d, frame sent after %0d", slice,
               loads_done - start, port.end_beat_cycle - start, port.egress_end_cycle - start);
      if (port.started_slot[frame] / 4 != slice)
        report_error($sformatf("backpressure: frame went to slot %0d, not to slice %0d", port.started_slot[frame], slice));
      if (port.frames_closed <= frame || port.end_beat_cycle > loads_done)
        report_error($sformatf("backpressure: ingress to slice %0d did not finish while loads kept its port busy", slice));
      if (port.egress_frames == sent || port.egress_end_cycle > loads_done)
        report_error($sformatf("backpressure: egress from slice %0d did not finish while loads kept its port busy", slice));
      wait_idle("ops against ingress and egress");
    end
    send_remaining();
  endtask

  // A burst of stores backs up the op queue of one slice, and the loads
  // behind them then leave at one a cycle, while a second slice answers
  // loads every cycle. The two streams meet at the row bank or at J, so the
  // second slice holds responses, and a crossed resize retires among them.
  task automatic merge_responses();
    int slot;
    int first;
    int second;

    fresh();
    for (int index = 0; index < 16; index++) ingest(128, 440 + index, slot);
    wait_cycles(40);
    for (int pair = 0; pair < 16; pair++) begin
      second = pair % 8;
      first = pair < 8 ? second ^ 1 : (second + 2) % 8;
      for (int lead = 0; lead <= 7; lead++) begin
        for (int group = 0; group < 8; group++) port.queue_op(OP_STORE, 4 * first + 1, 8 * group, 3, random.word());
        for (int group = 0; group < 6; group++) port.queue_op(OP_LOAD, 4 * first + 1, 8 * group + 4, 3);
        for (int group = 0; group < lead; group++) port.queue_op(OP_LOAD, 4 * second + 1, 8 * group, 3);
        port.queue_op(OP_STORE, 4 * second, 100, 2, random.word());
        port.queue_op(OP_ADJUST_TAIL, 4 * second, -30, 0);
        for (int group = lead; group < 16; group++) port.queue_op(OP_LOAD, 4 * second + 1, 8 * group, 3);
        port.queue_op(OP_ADJUST_TAIL, 4 * second, 30, 0);
        wait_ops();
      end
    end
    send_remaining();
  endtask

  task automatic test_random();
    int slot;
    if (cases_given) begin
      run_case_list(cases_list);
      fresh();
    end
    for (int index = 0; index < 12; index++) ingest(random.range(1, 1800), random.range(0, 255), slot);
    port.random_fault_percent = 12;
    random_traffic(90, 1500, 15, 80, "random");
    send_remaining();
  endtask

  // ==========================================================================
  // test=reset_clk
  // ==========================================================================

  task automatic test_reset_clk();
    int slot;
    int frame;
    int opened;
    int accepted;
    logic [15:0] count;

    // ring registers that a core clock reset must leave alone
    for (int node = 0; node < RING_NODES; node++) ring.write(node, REG_SCRATCH, 16'h3C00 + 16'(node));

    for (int index = 0; index < 8; index++) ingest(1500, 250 + index, slot);
    port.queue_op(OP_TRANSMIT, 0);
    port.queue_op(OP_TRANSMIT, 4);
    port.random_frames_left = 20;
    port.random_ops_left = 400;
    wait_cycles(180);

    // the ring runs during the core clock reset
    fork
      begin
        logic [31:0] requests[$];
        logic [31:0] replies[$];
        for (int round = 0; round < 3; round++) begin
          requests.delete();
          for (int node = 0; node < RING_NODES; node++) begin
            requests.push_back(ring.frame(0, node, REG_SCRATCH));
            requests.push_back(ring.frame(1, node, REG_SCRATCH, 16'h3C00 + 16'(node) + 16'(round << 8)));
          end
          ring.transfer(requests, replies, 0, round);
        end
      end
      begin
        @(posedge clk);
        #(clk_high_ps * 1ps / 2);
        settle();
        rst_n = 0;
        port.flush_stimulus();

        // presented through the reset, taken in the first cycle that ready is high
        port.queue_beat({4{pattern_word(260, 0, 8)}}, 1, 0, 32);
        port.queue_beat({4{pattern_word(260, 32, 8)}}, 0, 1, 24, 0, 1);
        begin
          op_t item;
          item = port.make_op(OP_READ_POINTERS, 0);
          item.exact = 1;
          port.op_queue.push_back(item);
        end
        frame = port.frames_queued - 1;
        repeat (15) @(posedge clk);
        #(clk_high_ps * 1ps / 2);
        settle();
        rst_n = 1;
      end
    join

    opened = 0;
    while (port.ops_accepted == 0 || port.frames_started <= frame) begin
      @(posedge clk);
      opened++;
      if (opened > 40) begin
        report_error("reset_clk: beat and op not taken after the release");
        break;
      end
    end
    port.release_level = 1;
    wait_closed(frame);
    wait_ops();
    if (port.started_slot[frame] != 0) report_error("reset_clk: first frame after reset not in slot 0");
    op(OP_LOAD, 0, 30, 3);
    op(OP_TRANSMIT, 0);
    wait_idle("after clk reset");

    // ring values survive and the counters restarted
    for (int node = 0; node < RING_NODES; node++) ring_expect(node, REG_SCRATCH, 16'h3E00 + 16'(node), "SCRATCH after clk reset");
    wait_snapshot();
    accepted = port.ops_accepted;
    ring.read(0, REG_COUNT0, count);
    if (count != 16'(accepted)) report_error($sformatf("reset_clk: spine COUNT0 %0d, expected %0d ops since reset", count, accepted));
    ring.read(0, REG_COUNT2, count);
    if (count != 16'(port.end_beats)) report_error($sformatf("reset_clk: spine COUNT2 %0d, expected %0d", count, port.end_beats));

    // a second reset while the ring is idle, then random traffic
    port.random_frames_left = 10;
    port.random_ops_left = 200;
    wait_cycles(120);
    fresh();
    random_traffic(10, 150, 10, 90, "after second clk reset");
    send_remaining();

    // reset in the middle of a frame, in every slice
    for (int slice = 0; slice < 8; slice++) begin
      fresh();
      for (int index = 0; index < slice; index++) ingest(40, 340 + index, slot);
      frame = port.queue_frame(1500, 350 + slice);
      while (port.frames_started <= frame) @(posedge clk);
      wait_cycles(12 + 2 * slice);
      fresh();
      for (int index = 0; index < slice; index++) ingest(40, 360 + index, slot);
      ingest(300, 370 + slice, slot);
      if (slot != 4 * slice) report_error($sformatf("reset_clk: frame after a reset in mid-frame went to slot %0d", slot));
      port.queue_op(OP_LOAD, slot, 290, 3);
      port.queue_op(OP_READ_POINTERS, slot);
      port.queue_op(OP_TRANSMIT, slot);
      wait_idle("reset in mid-frame");
    end

    // the same, with the rest of the frame sent after the release
    tail_after_reset();

    reset_held_egress();

    // resets in test mode, which bypass the synchronizers
    for (int index = 0; index < 3; index++) ingest(100, 380 + index, slot);
    ring.write(2, REG_SCRATCH, 16'h5A5A);
    settle();
    test_mode = 1;
    clk_reset(16);
    wait_open();
    ring_reset(4);
    wait_open();
    ring_expect(2, REG_SCRATCH, 16'h0000, "SCRATCH after a ring reset in test mode");
    settle();
    test_mode = 0;
    check_ports("reset in test mode");
    check_reset_bypass();
  endtask

  // A reset while a frame is open in each slice in turn. The sender goes on
  // with the frame's remaining beats once in_ready rises, and the frames
  // after them must find every slot free.
  task automatic tail_after_reset();
    string       what;
    int          slot;
    int          frame;
    int          first;
    int          taken;
    int          waited;
    int          sent;
    int          lengths[8];
    int          order[$];
    beat_t       tail[$];
    logic [15:0] values[RING_NODES];

    for (int index = 0; index < 8; index++) order.push_back(reset_order(index));

    for (int slice = 0; slice < 8; slice++) begin
      what = $sformatf("reset_clk tail after reset in slice %0d", slice);
      fresh();
      port.case_name = what;

      // a long frame open in the slice, its start beat already passed on
      for (int index = 0; index < slice; index++) ingest(40, 900 + index, slot);
      frame = port.queue_frame(1500, 910 + slice);
      while (!(port.frames_started > frame && port.frame_beats >= 3 + 2 * slice)) @(posedge clk);
      if (port.started_slot[frame] != 4 * slice)
        report_error($sformatf("%s: interrupted frame went to slot %0d, expected %0d", what,
                               port.started_slot[frame], 4 * slice));

      // reset, keeping the beats not yet taken
      @(posedge clk);
      #(clk_high_ps * 1ps / 2);
      settle();
      rst_n = 0;
      tail = port.ingress_queue;
      taken = port.frame_beats;
      port.flush_stimulus();
      if (tail.size() < 2)
        report_error($sformatf("%s: %0d beats left after %0d taken, too few for a tail", what, tail.size(), taken));

      // Even slices hold the next beat on the pins through the reset. Odd
      // slices resume a few cycles after the ports open.
      if (slice % 2 && tail.size() > 0) tail[0].gap = 28 + 2 * slice;
      foreach (tail[index]) port.ingress_queue.push_back(tail[index]);
      repeat (16) @(posedge clk);
      #(clk_high_ps * 1ps / 2);
      settle();
      rst_n = 1;

      // every tail beat taken
      waited = 0;
      while ((port.ingress_queue.size() > 0 || port.in_valid) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (port.ingress_queue.size() > 0)
        report_error($sformatf("%s: %0d of %0d tail beats not taken %0d cycles after the release", what,
                               port.ingress_queue.size(), tail.size(), waited));
      $display("NOTE reset in slice %0d after %0d beats, %0d tail beats taken within %0d cycles of the release",
               slice, taken, tail.size() - port.ingress_queue.size(), waited);

      // no slot READY from the tail
      wait_cycles(40);
      if (in_slot !== 5'd0) report_error($sformatf("%s: in_slot shows %0d after the tail, expected 0", what, in_slot));
      for (int probe = 0; probe < NUM_SLOTS; probe++) port.queue_op(OP_READ_POINTERS, probe);
      waited = 0;
      while ((port.op_queue.size() > 0 || port.outstanding > 0) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 300)
        report_error($sformatf("%s: %0d of %0d READ_POINTERS to free slots unanswered after %0d cycles", what,
                               port.op_queue.size() + port.outstanding, NUM_SLOTS, waited));
      wait_snapshot();
      expect_spine_status(NUM_SLOTS, 0, what);
      ring_read_all(REG_STATUS, values);
      for (int node = 1; node < RING_NODES; node++)
        if (values[node] !== 16'h0000)
          report_error($sformatf("%s: slice %0d STATUS %h after the tail, expected 0000", what, node - 1, values[node]));
      ring_read_all(REG_COUNT3, values);
      for (int node = 0; node < RING_NODES; node++)
        if (values[node] !== 16'h0000)
          report_error($sformatf("%s: node %0d COUNT3 %0d after the tail, expected 0", what, node, values[node]));

      // The frame for the interrupted slot covers every row of the tail,
      // so a row written from the tail shows in its bytes.
      first = port.frames_queued;
      for (int index = 0; index < 8; index++) begin
        lengths[index] = index == slice ? 1500 : 64 + 8 * index;
        frame = port.queue_frame(lengths[index], 920 + 8 * slice + index);
      end
      wait_closed(frame);
      expect_slots(first, 8, order, what);
      sent = port.egress_frames;
      for (int index = 0; index < 8; index++) begin
        slot = port.started_slot[first + index];
        port.queue_op(OP_LOAD, slot, lengths[index] - 8, 3);
        if (index == slice) port.queue_op(OP_LOAD, slot, 32 * taken, 3);
        port.queue_op(OP_READ_POINTERS, slot);
        port.queue_op(OP_TRANSMIT, slot);
      end
      wait_idle(what);
      if (port.egress_frames - sent != 8)
        report_error($sformatf("%s: %0d frames left at egress, expected 8", what, port.egress_frames - sent));

      // one frame written in each slice, eight sent
      wait_snapshot();
      ring_read_all(REG_COUNT3, values);
      if (values[0] !== 16'd8) report_error($sformatf("%s: spine COUNT3 %0d, expected 8 frames sent", what, values[0]));
      for (int node = 1; node < RING_NODES; node++)
        if (values[node] !== 16'd1)
          report_error($sformatf("%s: slice %0d COUNT3 %0d, expected 1 frame written", what, node - 1, values[node]));
      port.case_name = "";
    end
  endtask

  // A reset while a beat waits at egress with eg_ready low, once per slice.
  // eg_ready stays low through the reset, so only the reset can clear
  // eg_valid.
  task automatic reset_held_egress();
    int slots[8];
    int waited;
    int high_edges;

    for (int slice = 0; slice < 8; slice++) begin
      fresh();
      for (int index = 0; index < 8; index++) ingest(200, 600 + 8 * slice + index, slots[index]);
      port.eg_hold_low = 1000000;
      port.queue_op(OP_TRANSMIT, slots[slice]);

      waited = 0;
      while (eg_valid !== 1'b1 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (eg_valid !== 1'b1) report_error($sformatf("held egress: no beat of slot %0d at the pins", slots[slice]));
      wait_cycles(4);

      @(posedge clk);
      #(clk_high_ps * 1ps / 2);
      settle();
      rst_n = 0;
      port.flush_stimulus();
      high_edges = 0;
      repeat (16) begin
        @(posedge clk);
        #(clk_high_ps * 1ps / 2);
        if (eg_valid !== 1'b0) high_edges++;
      end
      settle();
      rst_n = 1;
      if (high_edges > 0)
        report_error($sformatf("held egress: eg_valid high at %0d of 16 reset edges, slot %0d held with eg_ready low",
                               high_edges, slots[slice]));
      port.eg_hold_low = 0;
      wait_open();
    end
  endtask

  // ==========================================================================
  // test=reset_ring
  // ==========================================================================

  task automatic test_reset_ring();
    int slot;
    int entered;
    int base;
    logic [15:0] frozen;
    logic [15:0] count;

    for (int node = 0; node < RING_NODES; node++) ring.write(node, REG_SCRATCH, 16'hA500 + 16'(node));
    ring.write(3, REG_CONTROL, 16'h0002);

    // slice 7 counts ten ops, then its counters stop
    for (int index = 0; index < 8; index++) ingest(600, 270 + index, slot);
    for (int index = 0; index < 10; index++) port.queue_op(OP_LOAD, 28, 8 * index, 3);
    wait_ops();
    ring.write(8, REG_CONTROL, 16'h0000);
    wait_control();
    for (int index = 0; index < 10; index++) port.queue_op(OP_READ_POINTERS, 28);
    wait_ops();
    wait_snapshot();
    ring.read(8, REG_COUNT0, frozen);
    if (frozen != 16'd10) report_error($sformatf("reset_ring: slice 7 COUNT0 %0d after stop, expected 10", frozen));

    // core clock traffic through the ring reset, away from slice 7
    port.eg_ready_percent = 50;
    port.random_avoid_slice = 7;
    port.random_frames_left = 12;
    for (int index = 0; index < 7; index++) port.queue_op(OP_TRANSMIT, 4 * index);
    port.random_ops_left = 300;
    wait_cycles(100);

    // two bytes of a frame enter, then the reset cuts the frame
    entered = ring.bytes_in;
    ring.queue_bytes(ring.frame(1, 2, REG_SCRATCH, 16'h1111));
    while (ring.bytes_in < entered + 2) @(posedge ring_clk);
    ring_reset(4);
    ring.send_queue.delete();

    // a byte at the 3rd edge after release is ignored, a frame from the 4th is taken
    ring.queue_byte(8'hFF, 0, 3);
    base = ring.received.size();
    ring.queue_bytes(ring.frame(0, 0, REG_SCRATCH, 16'hFFFF, 8'h40), 0, 4);
    while (ring.received.size() < base + 4) @(posedge ring_clk);
    if (ring.ignored_bytes == 0) report_error("reset_ring: early byte not presented");
    if ({ring.received[base], ring.received[base + 1], ring.received[base + 2], ring.received[base + 3]} !==
        ring.frame(0, 0, REG_SCRATCH, 16'h0000, 8'h41))
      report_error($sformatf("reset_ring: first frame after release came back as %h%h%h%h",
                             ring.received[base], ring.received[base + 1], ring.received[base + 2],
                             ring.received[base + 3]));

    // registers back to reset values while the core clock traffic goes on
    for (int node = 0; node < RING_NODES; node++) begin
      ring_expect(node, REG_SCRATCH, 16'h0000, "SCRATCH after ring reset");
      ring_expect(node, REG_CONTROL, CONTROL_RESET, "CONTROL after ring reset");
    end

    // slice 7 counts again, from where it stopped
    wait_ring_cycles(9);
    wait_cycles(17);
    for (int index = 0; index < 7; index++) port.queue_op(OP_LOAD, 28, 8 * index, 2);
    wait_ops();
    wait_snapshot();
    ring.read(8, REG_COUNT0, count);
    if (count != 16'd17) report_error($sformatf("reset_ring: slice 7 COUNT0 %0d, expected 17", count));
    wait_idle("reset_ring");
    port.random_avoid_slice = -1;
    port.eg_ready_percent = 100;
    send_remaining();
  endtask

  // ==========================================================================
  // test=reset_both
  // ==========================================================================

  // frame, op and ring after a reset: the ports work
  task automatic check_ports(string what);
    int slot;
    logic [15:0] value;
    ingest(70, 31, slot);
    if (slot != 0) report_error($sformatf("%s: first frame in slot %0d", what, slot));
    port.queue_op(OP_LOAD, 0, 60, 3);
    port.queue_op(OP_STORE, 0, 2, 2, random.word());
    port.queue_op(OP_TRANSMIT, 0);
    wait_idle(what);
    ring.write(4, REG_SCRATCH, 16'h0F0F);
    ring.read(4, REG_SCRATCH, value);
  endtask

  task automatic test_reset_both();
    int slot;
    int offset;
    logic [15:0] value;
    logic [15:0] count;
    int span;

    check_ports("power-on reset");

    // both resets in mid-traffic
    for (int index = 0; index < 8; index++) ingest(900, 290 + index, slot);
    port.queue_op(OP_TRANSMIT, 0);
    port.random_ops_left = 200;
    port.random_frames_left = 10;
    ring.queue_bytes(ring.frame(1, 5, REG_SCRATCH, 16'h1234));
    wait_cycles(100);
    fork
      both_reset();
      begin
        wait_cycles(2);
        port.flush_stimulus();
        ring.send_queue.delete();
      end
    join
    wait_open();
    check_ports("both resets in mid-traffic");
    ring_expect(5, REG_SCRATCH, 16'h0000, "SCRATCH after both resets");

    // a core clock reset at each clk cycle of one CONTROL crossing
    span = 64;
    for (offset = 0; offset < span; offset++) begin
      logic [15:0] control;
      int          base;
      int          entered;
      logic [31:0] reply;
      control = offset % 2 ? 16'h0000 : 16'h0001;
      entered = ring.bytes_in;
      base = ring.received.size();
      ring.queue_bytes(ring.frame(1, 0, REG_CONTROL, control));
      while (ring.bytes_in < entered + 4) @(posedge clk);
      wait_cycles(offset);
      clk_reset(16);
      wait_open();
      while (!ring.idle()) @(posedge ring_clk);
      reply = {ring.received[base], ring.received[base + 1], ring.received[base + 2], ring.received[base + 3]};
      ring.check_reply(ring.frame(1, 0, REG_CONTROL, control), reply);

      // after the release the core clock domain loads CONTROL again
      wait_ring_cycles(9);
      wait_cycles(17);
      ingest(40, offset, slot);
      port.queue_op(OP_LOAD, slot, 8, 3);
      port.queue_op(OP_READ_POINTERS, slot);
      wait_ops();
      wait_snapshot();
      ring.read(0, REG_COUNT0, count);
      if (count != (control[0] ? 16'd2 : 16'd0))
        report_error($sformatf("reset_both: CONTROL %h written %0d clk cycles before the reset, COUNT0 reads %0d",
                               control, offset, count));
    end
    ring.write(0, REG_CONTROL, CONTROL_RESET);

    // a core clock reset at each clk cycle of one snapshot period
    span = 90;
    for (offset = 0; offset < span; offset++) begin
      ring.read(0, REG_STATUS, value);
      wait_cycles(offset);
      clk_reset(16);
      wait_open();
      wait_snapshot();
      expect_spine_status(32, 0, $sformatf("STATUS after a reset %0d cycles into a read", offset));
      ingest(20, offset, slot);
      op(OP_READ_POINTERS, slot);
      wait_snapshot();
      expect_spine_status(31, 1, "STATUS with one frame");
      ring.read(1, REG_STATUS, value);
      if (value !== 16'h0002) report_error($sformatf("reset_both: slice 0 STATUS %h, expected 0002", value));
    end
    clk_reset(16);
    wait_open();
    check_ports("after the snapshot resets");
  endtask

  // ==========================================================================
  // test=ring
  // ==========================================================================

  task automatic test_ring();
    logic [31:0] requests[$];
    logic [31:0] replies[$];
    logic [15:0] values[RING_NODES];
    logic [15:0] idle_status[RING_NODES];
    int slot;
    int slots[$];
    int ops_before;
    int spine_ops;
    int frame;

    // SCRATCH, CONTROL and read-only registers of every node
    for (int node = 0; node < RING_NODES; node++) begin
      requests.push_back(ring.frame(0, node, REG_SCRATCH, 16'h0, 8'(random.range(0, 127) << 1)));
      requests.push_back(ring.frame(0, node, REG_CONTROL));
      for (int register = REG_COUNT0; register <= REG_STATUS; register++)
        requests.push_back(ring.frame(0, node, register));
    end
    ring.transfer(requests, replies);
    for (int node = 0; node < RING_NODES; node++) begin
      for (int register = REG_COUNT0; register < REG_STATUS; register++) begin
        if (replies[8 * node + register][15:0] !== 16'h0000)
          report_error($sformatf("ring: node %0d reg %0d is %h after reset", node, register, replies[8 * node + register][15:0]));
      end
      idle_status[node] = replies[8 * node + REG_STATUS][15:0];
    end
    if (idle_status[0] !== 16'h001F) report_error($sformatf("ring: spine STATUS %h after reset, expected 001F", idle_status[0]));
    for (int node = 1; node < RING_NODES; node++)
      if (idle_status[node] !== 16'h0000) report_error($sformatf("ring: slice %0d STATUS %h after reset", node - 1, idle_status[node]));

    requests.delete();
    for (int node = 0; node < RING_NODES; node++) begin
      requests.push_back(ring.frame(1, node, REG_SCRATCH, 16'h1000 * 16'(node) + 16'h05A5, 8'(random.range(0, 127) << 1)));
      requests.push_back(ring.frame(1, node, REG_CONTROL, 16'hFFFF));
      requests.push_back(ring.frame(0, node, REG_CONTROL));
      requests.push_back(ring.frame(1, node, REG_CONTROL, 16'hFFFD));
      requests.push_back(ring.frame(0, node, REG_SCRATCH));
      requests.push_back(ring.frame(1, node, REG_STATUS, 16'hFFFF));
      requests.push_back(ring.frame(1, node, REG_COUNT3, 16'h7777));
      requests.push_back(ring.frame(0, node, REG_STATUS));
      requests.push_back(ring.frame(0, node, REG_COUNT3));
    end
    ring.transfer(requests, replies, 1, 2);
    for (int node = 0; node < RING_NODES; node++) begin
      if (replies[9 * node + 2][15:0] !== 16'h0003) report_error($sformatf("ring: node %0d CONTROL %h after writing FFFF", node, replies[9 * node + 2][15:0]));
      if (replies[9 * node + 7][15:0] !== idle_status[node]) report_error($sformatf("ring: node %0d STATUS changed by a write", node));
      if (replies[9 * node + 8][15:0] !== 16'h0000) report_error($sformatf("ring: node %0d COUNT3 changed by a write", node));
    end
    ring_write_all(REG_CONTROL, CONTROL_RESET);

    // nodes 9 to 15 do not exist, and a frame with its flag set is left alone
    requests.delete();
    for (int node = 9; node < 16; node++) begin
      requests.push_back(ring.frame(0, node, REG_SCRATCH, 16'hBEEF, 8'h5A));
      requests.push_back(ring.frame(1, node, REG_SCRATCH, 16'hCAFE));
    end
    requests.push_back(ring.frame(1, 3, REG_SCRATCH, 16'hDEAD, 8'h81));
    requests.push_back(ring.frame(0, 3, REG_SCRATCH, 16'hDEAD, 8'h01));
    ring.transfer(requests, replies, 0, 0);
    ring_expect(3, REG_SCRATCH, 16'h35A5, "SCRATCH after a frame with its flag set");

    // the counters of every node
    wait_cycles(20);
    for (int index = 0; index < 8; index++) begin
      ingest(120, 300 + index, slot);
      slots.push_back(slot);
    end
    wait_cycles(40);
    for (int round = 0; round < 9; round++) begin
      for (int slice = 0; slice < 8; slice++) begin
        if (round < slice + 1) port.queue_op(OP_LOAD, slots[slice], 8 * round, 3);
        else if (round == 8) port.queue_op(OP_STORE, slots[slice], 4, 2, random.word());
      end
      wait_ops();
    end
    for (int slice = 0; slice < 8; slice++) port.queue_op(OP_LOAD, slots[slice], 200, 0);
    wait_ops();
    op(OP_TRANSMIT, slots[0]);
    op(OP_TRANSMIT, slots[1]);
    op(OP_TRANSMIT, 31);
    wait_idle("ring counters");
    wait_snapshot();

    spine_ops = port.ops_accepted;
    ring_read_all(REG_COUNT0, values);
    if (values[0] != 16'(spine_ops)) report_error($sformatf("ring: spine COUNT0 %0d, expected %0d", values[0], spine_ops));
    for (int slice = 0; slice < 7; slice++)
      if (values[slice + 1] != 16'(slice + 3 + (slice < 2)))
        report_error($sformatf("ring: slice %0d COUNT0 %0d, expected %0d", slice, values[slice + 1], slice + 3 + (slice < 2)));
    ring_read_all(REG_COUNT1, values);
    if (values[0] != 16'd0) report_error($sformatf("ring: spine COUNT1 %0d with no op held at the foot", values[0]));
    for (int slice = 0; slice < 7; slice++)
      if (values[slice + 1] != 16'd1) report_error($sformatf("ring: slice %0d COUNT1 %0d, expected 1", slice, values[slice + 1]));
    ring_read_all(REG_COUNT2, values);
    if (values[0] != 16'd8) report_error($sformatf("ring: spine COUNT2 %0d, expected 8 end beats", values[0]));
    for (int slice = 0; slice < 8; slice++)
      if (values[slice + 1] != 16'd0) report_error($sformatf("ring: slice %0d COUNT2 %0d, expected 0", slice, values[slice + 1]));
    ring_read_all(REG_COUNT3, values);
    if (values[0] != 16'd2) report_error($sformatf("ring: spine COUNT3 %0d, expected 2 frames sent", values[0]));
    for (int slice = 0; slice < 8; slice++)
      if (values[slice + 1] != 16'd1) report_error($sformatf("ring: slice %0d COUNT3 %0d, expected 1", slice, values[slice + 1]));
    ring_read_all(REG_COUNT4, values);
    if (values[0] != 16'd1) report_error($sformatf("ring: spine COUNT4 %0d, expected 1 skip marker", values[0]));
    for (int slice = 0; slice < 8; slice++)
      if (values[slice + 1] != 16'(slice < 2)) report_error($sformatf("ring: slice %0d COUNT4 %0d, expected %0d", slice, values[slice + 1], slice < 2));
    ring_read_all(REG_STATUS, values);
    expect_spine_status(26, 6, "ring: spine STATUS");
    for (int slice = 0; slice < 8; slice++)
      if (values[slice + 1] !== port.model.slice_status(slice))
        report_error($sformatf("ring: slice %0d STATUS %h, expected %h", slice, values[slice + 1], port.model.slice_status(slice)));

    // CONTROL bit 1 holds the counters at zero
    ring_write_all(REG_CONTROL, 16'h0003);
    wait_control();
    for (int index = 0; index < 5; index++) port.queue_op(OP_LOAD, slots[2], 0, 3);
    wait_ops();
    wait_snapshot();
    for (int register = REG_COUNT0; register <= REG_COUNT4; register++) begin
      ring_read_all(register, values);
      for (int node = 0; node < RING_NODES; node++)
        if (values[node] != 16'h0) report_error($sformatf("ring: node %0d reg %0d is %0d while held at zero", node, register, values[node]));
    end

    // counting again from zero
    ring_write_all(REG_CONTROL, 16'h0001);
    wait_control();
    ops_before = port.ops_accepted;
    for (int index = 0; index < 6; index++) port.queue_op(OP_LOAD, slots[2], 0, 3);
    wait_ops();
    wait_snapshot();
    ring_read_all(REG_COUNT0, values);
    if (values[0] != 16'(port.ops_accepted - ops_before) || values[3] != 16'd6 || values[1] != 16'd0)
      report_error($sformatf("ring: COUNT0 after release from zero: spine %0d slice 2 %0d slice 0 %0d",
                             values[0], values[3], values[1]));

    // CONTROL bit 0 stops them
    ring_write_all(REG_CONTROL, 16'h0000);
    wait_control();
    for (int index = 0; index < 4; index++) port.queue_op(OP_LOAD, slots[2], 0, 3);
    wait_ops();
    wait_snapshot();
    ring_read_all(REG_COUNT0, values);
    if (values[0] != 16'd6 || values[3] != 16'd6)
      report_error($sformatf("ring: COUNT0 moved while stopped: spine %0d slice 2 %0d", values[0], values[3]));
    ring_write_all(REG_CONTROL, 16'h0001);
    wait_control();

    // slot states in STATUS: a long frame held at egress stays SENDING
    ingest(1500, 309, slot);
    wait_cycles(40);
    port.eg_hold_low = 100000;
    op(OP_TRANSMIT, slot);
    wait_cycles(60);
    wait_snapshot();
    ring.read(1 + slot / 4, REG_STATUS, values[0]);
    if (values[0][2 * (slot % 4) +: 2] !== 2'd3)
      report_error($sformatf("ring: STATUS %h does not show slot %0d SENDING", values[0], slot));

    // a start beat reaches its slice once the next beat is taken, and the
    // slot stays FILLING while the end beat is held
    port.queue_beat({4{pattern_word(310, 0, 8)}}, 1, 0, 32);
    port.queue_beat({4{pattern_word(310, 32, 8)}}, 0, 0, 32, 0, 1);
    port.queue_beat({4{pattern_word(310, 64, 8)}}, 0, 1, 32, 0, 2);
    frame = port.frames_queued - 1;
    while (port.frames_started <= frame) @(posedge clk);
    slot = port.started_slot[frame];
    wait_cycles(10);
    wait_snapshot();
    ring.read(1 + slot / 4, REG_STATUS, values[0]);
    if (values[0][2 * (slot % 4) +: 2] !== 2'd0)
      report_error($sformatf("ring: STATUS %h shows slot %0d taken with only its start beat in", values[0], slot));
    port.release_level = 1;
    wait_cycles(10);
    wait_snapshot();
    ring.read(1 + slot / 4, REG_STATUS, values[0]);
    if (values[0][2 * (slot % 4) +: 2] !== 2'd1)
      report_error($sformatf("ring: STATUS %h does not show slot %0d FILLING", values[0], slot));
    port.release_level = 2;
    port.eg_hold_low = 0;
    wait_idle("ring slot states");

    // a resize waits for a store it crosses, and an op held at the foot
    ring_write_all(REG_CONTROL, 16'h0003);
    wait_control();
    ring_write_all(REG_CONTROL, 16'h0001);
    wait_control();
    port.queue_op(OP_STORE, slots[5], 100, 3, random.word());
    port.queue_op(OP_ADJUST_TAIL, slots[5], -30, 0);
    port.queue_op(OP_LOAD, slots[5], 0, 3);
    wait_ops();
    wait_idle("ring resize wait");
    wait_snapshot();
    ring.read(6, REG_COUNT2, values[6]);
    if (values[6] == 16'd0) report_error("ring: slice 5 COUNT2 did not count the waiting resize");
    ring.read(0, REG_COUNT1, values[0]);
    if (values[0] != 16'd0) report_error($sformatf("ring: spine COUNT1 %0d after a resize wait in the slice", values[0]));

    // a single LOAD to a READY slot is never held at the foot
    clear_counters();
    op(OP_LOAD, slots[3], 8, 3);
    wait_snapshot();
    ring.read(0, REG_COUNT1, values[0]);
    ring.read(0, REG_COUNT0, values[1]);
    if (values[0] != 16'd0 || values[1] != 16'd1)
      report_error($sformatf("ring: spine COUNT1 %0d and COUNT0 %0d after one LOAD to a READY slot", values[0], values[1]));

    // An op one edge after its slot's end beat waits for the ready bit, and
    // nothing delays it after that, so its wait is its latency above the
    // fixed one. The count may differ by one edge.
    for (int round = 0; round < 3; round++) begin
      op_t item;
      int  wait_edges;
      clear_counters();
      frame = port.queue_frame(100 + 700 * round, 320 + round);
      item = port.make_op(round == 1 ? OP_READ_POINTERS : OP_LOAD, 0, 90, 3);
      item.frame = frame;
      item.after_ends = frame + 1;
      item.mark = 500 + round;
      port.op_queue.push_back(item);
      wait_idle("ring held op");
      wait_snapshot();
      ring.read(0, REG_COUNT1, values[0]);
      wait_edges = port.mark_latency.exists(500 + round) ? int'(port.mark_latency[500 + round]) - OP_LATENCY : -1;
      $display("NOTE held op waited %0d edges, spine COUNT1 %0d", wait_edges, values[0]);
      if (wait_edges < 1)
        report_error($sformatf("ring: op one edge after its end beat waited %0d edges", wait_edges));
      if (int'(values[0]) < wait_edges - 1 || int'(values[0]) > wait_edges + 1)
        report_error($sformatf("ring: spine COUNT1 %0d for an op held %0d edges at the foot", values[0], wait_edges));
    end
    send_remaining();
  endtask

  // ==========================================================================
  // test=workload
  // ==========================================================================

  // Steady-state window for the throughput figure: from the first egress
  // beat of frame 24 to the last beat of frame 24 + 12 * 13 + 11, which skips
  // two patterns of filling and ends well before the buffer drains.
  task automatic test_workload();
    int pattern[$];
    int frames;
    int length;
    int frame;
    int first_window;
    int last_window;
    longint start_cycle;
    longint bytes;
    real elapsed;
    real throughput;
    logic [63:0] tag_word;

    pattern = '{64, 594, 64, 64, 594, 64, 1518, 64, 594, 64, 64, 594};
    frames = 200;
    start_cycle = port.cycle;
    for (int index = 0; index < frames; index++) begin
      length = pattern[index % pattern.size()];
      frame = port.queue_frame(length, index % 256);
      tag_word = {32'h0, 8'(index), 8'(index >> 8) & 8'h0F, 8'h00, 8'h81};
      workload_op(OP_LOAD, frame, 0, 3, 64'h0);
      workload_op(OP_ADJUST_HEAD, frame, -4, 0, 64'h0);
      workload_op(OP_STORE, frame, 0, 3, pattern_word(index % 256, 0, 8));
      workload_op(OP_STORE, frame, 8, 2, pattern_word(index % 256, 8, 4));
      workload_op(OP_STORE, frame, 12, 2, tag_word);
      workload_op(OP_TRANSMIT, frame, 0, 0, 64'h0);
    end
    wait_idle("workload", 100000);

    first_window = 24;
    last_window = 24 + 12 * 13 + 11;
    bytes = 0;
    for (int index = first_window; index <= last_window; index++) bytes += port.egress_length[index];
    elapsed = port.egress_last_time[last_window] - port.egress_first_time[first_window] + clk_period_ps / 1000.0;
    throughput = bytes * 8.0 / elapsed;
    $display("FIGURE throughput_gbps %0.1f", throughput);
    $display("FIGURE cycles %0d", port.cycle - start_cycle);
    if (port.egress_frames != frames) report_error($sformatf("workload: %0d frames left, expected %0d", port.egress_frames, frames));
    if (throughput < 200.0) report_error($sformatf("workload: throughput %0.1f Gbit/s, below 200 Gbit/s", throughput));
  endtask

  task automatic workload_op(logic [3:0] code, int frame, int offset, int size, logic [63:0] wdata);
    op_t item;
    item = port.make_op(code, 0, offset, size, wdata);
    item.frame = frame;
    item.after_ends = frame + 1;
    port.op_queue.push_back(item);
  endtask

  // ==========================================================================
  // test=length
  // ==========================================================================

  task automatic test_length();
    length_bound();
    length_behind_stores();
    length_padded_frames();
    length_state_first();
    length_egress_order();
    length_slots_held();
  endtask

  // Local slots 0 to 3 of every slice hold frames of 59, 60, 60 and 60 bytes
  task automatic length_bound();
    int          lengths[4];
    int          order[$];
    int          first;
    int          slot;
    int          sent;
    int          faults;
    logic [15:0] values[RING_NODES];

    fresh();
    lengths = '{59, 60, 60, 60};
    first = port.frames_started;
    for (int index = 0; index < 32; index++) begin
      ingest(lengths[index / 8], 900 + index, slot);
      order.push_back(reset_order(index));
    end
    expect_slots(first, 32, order, "length bound");
    wait_cycles(40);
    clear_counters();

    // 59 bytes refused and 60 bytes sent, at the fixed latency
    sent = port.egress_frames;
    faults = port.length_faults;
    port.strict_latency = 1;
    for (int slice = 0; slice < 8; slice++) begin
      port.queue_op(OP_TRANSMIT, 4 * slice);
      port.queue_op(OP_TRANSMIT, 4 * slice + 1);
    end
    wait_idle("TRANSMIT at 59 and 60 bytes");
    port.strict_latency = 0;
    if (port.egress_frames - sent != 8 || port.length_faults - faults != 8)
      report_error($sformatf("length bound: %0d frames sent and %0d LENGTH faults, expected 8 of each",
                             port.egress_frames - sent, port.length_faults - faults));

    // refused slots stay READY, and nothing of them was read for egress
    wait_snapshot();
    ring_read_all(REG_STATUS, values);
    for (int slice = 0; slice < 8; slice++)
      if (values[slice + 1][1:0] !== 2'd2 || values[slice + 1] !== port.model.slice_status(slice))
        report_error($sformatf("length bound: slice %0d STATUS %h after LENGTH, expected %h", slice,
                               values[slice + 1], port.model.slice_status(slice)));
    expect_spine_status(8, 24, "length bound: spine STATUS");
    ring_read_all(REG_COUNT1, values);
    for (int slice = 0; slice < 8; slice++)
      if (values[slice + 1] != 16'd1)
        report_error($sformatf("length bound: slice %0d COUNT1 %0d, expected 1 fault", slice, values[slice + 1]));
    ring_read_all(REG_COUNT4, values);
    if (values[0] != 16'd8)
      report_error($sformatf("length bound: spine COUNT4 %0d, expected 8 skip markers", values[0]));
    for (int slice = 0; slice < 8; slice++)
      if (values[slice + 1] != 16'd1)
        report_error($sformatf("length bound: slice %0d COUNT4 %0d, expected 1 frame read", slice, values[slice + 1]));
    ring.read(0, REG_COUNT3, values[0]);
    if (values[0] != 16'd8)
      report_error($sformatf("length bound: spine COUNT3 %0d, expected 8 frames sent", values[0]));

    // ops to a refused slot act as before it
    for (int slice = 0; slice < 8; slice++) begin
      port.queue_op(OP_READ_POINTERS, 4 * slice);
      port.queue_op(OP_LOAD, 4 * slice, 51, 3);
      port.queue_op(OP_LOAD, 4 * slice, 58, 0);
      port.queue_op(OP_TRANSMIT, 4 * slice);
      port.queue_op(OP_STORE, 4 * slice, 52, 2, random.word());
      port.queue_op(OP_LOAD, 4 * slice, 52, 2);
    end
    wait_idle("ops after LENGTH");

    // across the bound and back, at the tail and at the head
    faults = port.length_faults;
    sent = port.egress_frames;
    for (int slice = 0; slice < 8; slice++) begin
      port.queue_op(OP_ADJUST_TAIL, 4 * slice, 1);
      port.queue_op(OP_TRANSMIT, 4 * slice);
      port.queue_op(OP_ADJUST_HEAD, 4 * slice + 2, 1);
      port.queue_op(OP_TRANSMIT, 4 * slice + 2);
      port.queue_op(OP_ADJUST_HEAD, 4 * slice + 2, -1);
      port.queue_op(OP_TRANSMIT, 4 * slice + 2);
      port.queue_op(OP_ADJUST_TAIL, 4 * slice + 3, -1);
      port.queue_op(OP_TRANSMIT, 4 * slice + 3);
      port.queue_op(OP_ADJUST_HEAD, 4 * slice + 3, -1);
      port.queue_op(OP_TRANSMIT, 4 * slice + 3);
    end
    wait_idle("LENGTH across the bound");
    if (port.egress_frames - sent != 24 || port.length_faults - faults != 16)
      report_error($sformatf("length adjusts: %0d frames sent and %0d LENGTH faults, expected 24 and 16",
                             port.egress_frames - sent, port.length_faults - faults));
  endtask

  // A STORE to the slot right before its TRANSMIT, and resizes that cross
  // a store in flight, with the TRANSMIT right behind them
  task automatic length_behind_stores();
    int          lengths[4];
    int          slot;
    logic [15:0] counts[RING_NODES];

    fresh();
    lengths = '{59, 60, 60, 60};
    for (int index = 0; index < 32; index++) ingest(lengths[index / 8], 1000 + index, slot);
    wait_cycles(40);
    for (int slice = 0; slice < 8; slice++) port.queue_op(OP_ADJUST_META, 4 * slice + 3, -8);
    wait_ops();
    clear_counters();

    for (int slice = 0; slice < 8; slice++) begin
      port.queue_op(OP_STORE, 4 * slice, 51, 3, random.word());
      port.queue_op(OP_TRANSMIT, 4 * slice);
      port.queue_op(OP_LOAD, 4 * slice, 51, 3);
      port.queue_op(OP_STORE, 4 * slice + 1, 52, 3, random.word());
      port.queue_op(OP_TRANSMIT, 4 * slice + 1);
      port.queue_op(OP_STORE, 4 * slice + 2, 56, 2, random.word());
      port.queue_op(OP_ADJUST_TAIL, 4 * slice + 2, -1);
      port.queue_op(OP_TRANSMIT, 4 * slice + 2);
      port.queue_op(OP_READ_POINTERS, 4 * slice + 2);
      port.queue_op(OP_STORE, 4 * slice + 3, 0, 3, random.word());
      port.queue_op(OP_ADJUST_HEAD, 4 * slice + 3, 1);
      port.queue_op(OP_TRANSMIT, 4 * slice + 3);
      wait_ops();
      port.queue_op(OP_STORE, 4 * slice + 3, -1, 0, random.word());
      port.queue_op(OP_ADJUST_HEAD, 4 * slice + 3, -1);
      port.queue_op(OP_TRANSMIT, 4 * slice + 3);
      port.queue_op(OP_STORE, 4 * slice + 2, 55, 0, random.word());
      port.queue_op(OP_ADJUST_TAIL, 4 * slice + 2, 1);
      port.queue_op(OP_TRANSMIT, 4 * slice + 2);
      wait_ops();
    end
    wait_idle("LENGTH behind stores");

    // each of the three crossed resizes waited
    wait_snapshot();
    ring_read_all(REG_COUNT2, counts);
    for (int slice = 0; slice < 8; slice++)
      if (counts[slice + 1] < 16'd3)
        report_error($sformatf("length stores: slice %0d COUNT2 %0d after three crossed resizes", slice,
                               counts[slice + 1]));
    send_remaining();
  endtask

  // A frame of 40 bytes is refused, lengthened to 80 and padded up to byte
  // 63. Bytes 64 to 79 are not stored, so they leave as the slot's earlier
  // frame of 200 bytes left them.
  task automatic length_padded_frames();
    int          slot;
    int          slots[8];
    int          earlier[NUM_SLOTS];
    int          sent;
    logic [63:0] pads[3];
    logic [7:0]  want;

    fresh();
    for (int index = 0; index < NUM_SLOTS; index++) begin
      ingest(200, 1040 + index, slot);
      earlier[slot] = 1040 + index;
    end
    send_remaining();
    for (int index = 0; index < 8; index++) ingest(40, 1080 + index, slots[index]);
    wait_cycles(40);

    foreach (slots[index]) begin
      slot = slots[index];
      sent = port.egress_frames;
      foreach (pads[word]) pads[word] = random.word();
      port.queue_op(OP_TRANSMIT, slot);
      port.queue_op(OP_ADJUST_TAIL, slot, 40);
      port.queue_op(OP_LOAD, slot, 64, 3);
      port.queue_op(OP_LOAD, slot, 72, 3);
      foreach (pads[word]) port.queue_op(OP_STORE, slot, 40 + 8 * word, 3, pads[word]);
      port.queue_op(OP_TRANSMIT, slot);
      wait_idle("padded frame");

      if (port.egress_frames - sent != 1 || port.last_egress == null || port.last_egress.slot != slot ||
          port.last_egress.bytes.size() != 80) begin
        report_error($sformatf("length padding: no 80-byte frame from slot %0d", slot));
        continue;
      end
      for (int byte_index = 0; byte_index < 80; byte_index++) begin
        if (byte_index < 40) want = pattern_byte(1080 + index, byte_index);
        else if (byte_index < 64) want = pads[(byte_index - 40) / 8][8 * (byte_index % 8) +: 8];
        else want = pattern_byte(earlier[slot], byte_index);
        if (port.last_egress.bytes[byte_index] != want) begin
          report_error($sformatf("length padding: slot %0d byte %0d is %h, expected %h", slot, byte_index,
                                 port.last_egress.bytes[byte_index], want));
          break;
        end
      end
    end
  endtask

  // Slots that are not READY fault with STATE, even with a short frame
  task automatic length_state_first();
    int  slot;
    int  frame;
    int  filling;
    op_t item;

    fresh();
    op(OP_TRANSMIT, 31);

    // dropped
    ingest(30, 1070, slot);
    op(OP_DROP, slot);
    op(OP_TRANSMIT, slot);

    // FILLING, then READY
    port.queue_beat({4{pattern_word(1071, 0, 8)}}, 1, 0, 32);
    port.queue_beat({4{pattern_word(1071, 32, 8)}}, 0, 1, 8, 0, 1);
    frame = port.frames_queued - 1;
    while (port.frames_started <= frame) @(posedge clk);
    wait_cycles(4);
    filling = port.started_slot[frame];
    op(OP_TRANSMIT, filling);
    port.release_level = 1;
    wait_closed(frame);
    wait_cycles(40);
    op(OP_TRANSMIT, filling);

    // with its end beat, and one edge after it
    for (int round = 0; round < 2; round++) begin
      frame = port.queue_frame(50, 1072 + round);
      item = port.make_op(OP_TRANSMIT, 0);
      item.frame = frame;
      if (round == 0) begin
        item.beside_frame = frame;
        item.exact = 1;
      end else begin
        item.after_ends = frame + 1;
      end
      item.mark = 600 + round;
      port.op_queue.push_back(item);
      wait_ops();
      wait_closed(frame);
      expect_mark(600 + round, port.frame_end_cycle[frame] + round,
                  round ? "TRANSMIT one edge after a short end beat" : "TRANSMIT with a short end beat");
    end

    // queued for egress, then sent
    ingest(60, 1074, slot);
    wait_cycles(40);
    port.eg_hold_low = 100000;
    op(OP_TRANSMIT, slot);
    op(OP_TRANSMIT, slot);
    op(OP_DROP, slot);
    port.eg_hold_low = 0;
    wait_idle("sent slot");
    op(OP_TRANSMIT, slot);
    send_remaining();
  endtask

  // Refused TRANSMITs among frames that wait for egress keep their order,
  // and count toward the limit of their slice
  task automatic length_egress_order();
    int slot;
    int slices[$];
    int sent;
    int accepted;
    int answered;
    logic [15:0] count;

    fresh();
    for (int index = 0; index < 16; index++) ingest(index < 8 ? 300 + 20 * index : 59, 1080 + index, slot);
    wait_cycles(40);
    port.eg_hold_low = 100000;
    accepted = port.ops_accepted;
    sent = port.egress_frames;
    slices = '{3, 0, 6, 1, 7, 2, 5, 4};
    foreach (slices[index]) begin
      if (index % 2) port.queue_op(OP_TRANSMIT, 4 * slices[index] + 1);
      port.queue_op(OP_TRANSMIT, 4 * slices[index]);
      if (index % 2 == 0) port.queue_op(OP_TRANSMIT, 4 * slices[index] + 1);
    end
    wait_cycles(80);
    if (port.ops_accepted - accepted != 16)
      report_error($sformatf("length order: %0d of 16 TRANSMITs taken while egress was stopped",
                             port.ops_accepted - accepted));
    port.eg_hold_low = 0;
    wait_idle("order with LENGTH");
    if (port.egress_frames - sent != 8)
      report_error($sformatf("length order: %0d frames left, expected 8", port.egress_frames - sent));
    for (int index = 0; index < 8 && sent + index < port.egress_frames; index++)
      if (port.egress_slot[sent + index] != 4 * slices[index])
        report_error($sformatf("length order: frame %0d from slot %0d, expected slot %0d", index,
                               port.egress_slot[sent + index], 4 * slices[index]));

    // a frame at the head of slice 0, then seven refused TRANSMITs
    fresh();
    for (int index = 0; index < 9; index++) ingest(index == 8 ? 59 : 100, 1100 + index, slot);
    if (slot != 1) report_error($sformatf("length order: short frame in slot %0d, expected 1", slot));
    wait_cycles(40);
    clear_counters();
    port.eg_hold_low = 100000;
    accepted = port.ops_accepted;
    answered = port.responses;
    sent = port.egress_frames;
    port.queue_op(OP_TRANSMIT, 0);
    for (int index = 0; index < 7; index++) port.queue_op(OP_TRANSMIT, 1);
    port.queue_op(OP_READ_POINTERS, 4);
    wait_cycles(60);
    if (port.ops_accepted - accepted != TRANSMIT_TAKEN_STOPPED)
      report_error($sformatf("length order: %0d TRANSMITs to slice 0 taken behind a stopped frame, expected %0d",
                             port.ops_accepted - accepted, TRANSMIT_TAKEN_STOPPED));
    port.eg_hold_low = 0;
    wait_idle("LENGTH at the TRANSMIT limit");
    if (port.ops_accepted - accepted != 9 || port.responses - answered != 9 || port.egress_frames - sent != 1)
      report_error($sformatf("length order: 9 ops queued, %0d taken, %0d answered, %0d frames left",
                             port.ops_accepted - accepted, port.responses - answered, port.egress_frames - sent));
    wait_snapshot();
    ring.read(0, REG_COUNT4, count);
    if (count != 16'd7) report_error($sformatf("length order: spine COUNT4 %0d, expected 7 skip markers", count));
    send_remaining();
  endtask

  // Refused frames that are neither sent nor dropped hold their slots. Once
  // all 32 are held no start beat is taken, until a DROP frees a slot.
  task automatic length_slots_held();
    int slot;
    int frame;
    int started;
    int stalls;
    int faults;

    fresh();
    for (int index = 0; index < 32; index++) frame = port.queue_frame(14 + 45 * index % 46, 1110 + index);
    wait_closed(frame, 20000);
    wait_cycles(40);
    faults = port.length_faults;
    for (slot = 0; slot < NUM_SLOTS; slot++) port.queue_op(OP_TRANSMIT, slot);
    wait_ops();
    if (port.length_faults - faults != NUM_SLOTS)
      report_error($sformatf("slots held: %0d of 32 TRANSMITs refused with LENGTH", port.length_faults - faults));

    frame = port.queue_frame(200, 1150);
    started = port.frames_started;
    stalls = port.in_stall_edges;
    wait_cycles(60);
    if (port.frames_started != started)
      report_error("slots held: a start beat was taken with every slot held by a refused frame");
    if (port.in_stall_edges - stalls < 58)
      report_error($sformatf("slots held: in_ready high at %0d of 60 edges", 60 - (port.in_stall_edges - stalls)));
    wait_snapshot();
    expect_spine_status(0, 32, "slots held: spine STATUS");

    op(OP_DROP, 13);
    wait_closed(frame);
    if (port.started_slot[frame] != 13)
      report_error($sformatf("slots held: frame after the DROP went to slot %0d, expected 13", port.started_slot[frame]));
    op(OP_TRANSMIT, 13);
    send_remaining();
  endtask

  // ==========================================================================
  // Reset bypass in test mode
  // ==========================================================================

  // rising edges of clk from a release until in_ready and op_ready are high
  task automatic clk_open_edges(output int edges);
    edges = 0;
    while (edges < 40) begin
      @(posedge clk);
      edges++;
      #(clk_high_ps * 1ps / 2);
      if (in_ready === 1'b1 && op_ready === 1'b1) break;
    end
  endtask

  // In test mode each synchronized reset follows its input, without the two
  // synchronizer stages, so both domains open two edges earlier than in
  // functional mode. The clock gates but the slot allocator's stay open in
  // test mode, and only resets and ring traffic run there.
  task automatic check_reset_bypass();
    int functional_edges;
    int bypass_edges;
    int base;
    int waited;

    wait_idle("before the reset bypass");
    clk_reset(16);
    clk_open_edges(functional_edges);
    wait_open();
    settle();
    test_mode = 1;
    clk_reset(16);
    clk_open_edges(bypass_edges);
    wait_open();
    $display("NOTE ports open %0d edges after a release, %0d in test mode", functional_edges, bypass_edges);
    if (functional_edges > 16 || bypass_edges != functional_edges - 2)
      report_error($sformatf("test mode: ports open %0d edges after a release, %0d in functional mode",
                             bypass_edges, functional_edges));

    // a frame from the 2nd ring edge after release is taken
    ring.open_edge = 2;
    ring_reset(4);
    base = ring.received.size();
    ring.queue_bytes(ring.frame(0, 0, REG_SCRATCH, 16'hFFFF, 8'h40), 0, 2);
    waited = 0;
    while (ring.received.size() < base + 4 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring.received.size() < base + 4)
      report_error("test mode: frame from the 2nd ring edge after release did not come back");
    else if ({ring.received[base], ring.received[base + 1], ring.received[base + 2], ring.received[base + 3]} !==
             ring.frame(0, 0, REG_SCRATCH, 16'h0000, 8'h41))
      report_error($sformatf("test mode: first ring frame after release came back as %h%h%h%h",
                             ring.received[base], ring.received[base + 1], ring.received[base + 2],
                             ring.received[base + 3]));
    ring_expect(5, REG_CONTROL, CONTROL_RESET, "CONTROL after a ring reset in test mode");
    settle();
    test_mode = 0;
    ring.open_edge = 4;

    // back in functional mode after a reset of each domain
    both_reset();
    wait_open();
    check_ports("after the reset bypass");
  endtask

  // ==========================================================================
  // Contention corners
  // ==========================================================================

  // An adjust that finds the side register taken by a crossed adjust of
  // another slot, while a store to its own slot is in flight, goes back to
  // the op queue, and the ops to its slot behind it keep their order.
  task automatic replayed_adjusts();
    int slot;
    int slot_a;
    int slot_b;
    int other;
    logic [3:0] code;

    fresh();
    for (int index = 0; index < 24; index++) ingest(96, 470 + index, slot);
    wait_cycles(40);
    for (int slice = 0; slice < 8; slice++) begin
      slot_a = 4 * slice;
      slot_b = 4 * slice + 1;
      other = 4 * slice + 2;
      for (int lead = 0; lead < 4; lead++) begin
        code = lead % 2 ? OP_ADJUST_META : OP_ADJUST_TAIL;
        port.queue_op(OP_STORE, slot_a, 2, 1, random.word());
        port.queue_op(OP_ADJUST_HEAD, slot_a, 10, 0);
        for (int step = 0; step < lead; step++) port.queue_op(OP_LOAD, other, 8 * step, 3);
        port.queue_op(OP_STORE, slot_b, 40, 2, random.word());
        port.queue_op(code, slot_b, lead % 2 ? -8 : -30, 0);
        port.queue_op(OP_LOAD, slot_b, 36, 3);
        port.queue_op(OP_READ_POINTERS, slot_b);
        port.queue_op(OP_LOAD, slot_a, 0, 3);
        wait_ops();
        port.queue_op(code, slot_b, lead % 2 ? 8 : 30, 0);
        port.queue_op(OP_ADJUST_HEAD, slot_a, -10, 0);
        wait_ops();
      end
    end
    send_remaining();
  endtask

  // Loads to one slice every cycle while the slice sends one frame and
  // receives another. The start of the frame is swept against the TRANSMIT,
  // so that at some offset ingress and egress wait from the same cycle, come
  // due together and then take the port in turn.
  task automatic urgent_rows();
    int slot;
    int frame;
    int sent;
    int offset;
    int sending;
    longint start;
    longint loads_done;

    fresh();
    for (int index = 0; index < 24; index++) ingest(index < 8 ? 1200 : 96, 500 + index, slot);
    wait_cycles(40);
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < 8; slice++) begin
        offset = 8 * round + slice - 8;
        sending = round == 0 ? 4 * slice : 4 * slice + 3;
        sent = port.egress_frames;
        start = port.cycle;
        port.queue_op(OP_TRANSMIT, sending, 0, 0, 64'h0, offset > 0 ? offset : 0);
        frame = port.queue_frame(1200, 530 + 8 * round + slice, offset < 0 ? -offset : 0);
        for (int index = 0; index < 640; index++) port.queue_op(OP_LOAD, 4 * slice + 1, random.range(0, 56), 3);
        while (port.op_queue.size() > 0) @(posedge clk);
        loads_done = port.cycle;
        $display("NOTE slice %0d, frame %0d cycles after the TRANSMIT: end beat after %0d, frame sent after %0d",
                 slice, -offset, port.end_beat_cycle - start, port.egress_end_cycle - start);
        if (port.started_slot[frame] / 4 != slice)
          report_error($sformatf("urgent rows: frame went to slot %0d, not to slice %0d", port.started_slot[frame], slice));
        if (port.frames_closed <= frame || port.end_beat_cycle > loads_done)
          report_error($sformatf("urgent rows: ingress to slice %0d did not finish while loads kept its port busy", slice));
        if (port.egress_frames == sent || port.egress_end_cycle > loads_done)
          report_error($sformatf("urgent rows: egress from slice %0d did not finish while loads kept its port busy", slice));
        wait_idle("loads against ingress and egress");
      end
    end
    send_remaining();
  endtask

  // A TRANSMIT that reaches the spine as the only frame in egress leaves,
  // swept over the gap between the two TRANSMITs
  task automatic transmit_behind_last();
    int first;
    int second;

    fresh();
    for (int gap = 0; gap < 40; gap++) begin
      ingest(MIN_FRAME, 540 + gap, first);
      ingest(MIN_FRAME + 1 + gap, 580 + gap, second);
      wait_cycles(20);
      port.queue_op(OP_TRANSMIT, first);
      port.queue_op(OP_TRANSMIT, second, 0, 0, 64'h0, gap);
      wait_idle("TRANSMIT behind the last frame");
    end
  endtask

  task automatic contention_corners();
    replayed_adjusts();
    urgent_rows();
    transmit_behind_last();
  endtask

  // ==========================================================================
  // Parts of tests
  // ==========================================================================

  // A part starts from its own reset, so it runs alone as it runs inside
  // its test, without the cases ahead of it.
  task automatic run_part(string name);
    case (name)
      "ops_beside_end_beats":  ops_beside_end_beats();
      "late_loads_in_order":   late_loads_in_order();
      "random_egress_limit":   random_egress_limit();
      "held_end_beat_limit":   held_end_beat_limit();
      "toggling_egress":       toggling_egress();
      "one_beat_frames":       one_beat_frames();
      "last_free_slot":        last_free_slot();
      "ingress_at_full_rate":  ingress_at_full_rate();
      "closing_start_beats":   closing_start_beats();
      "ops_behind_held_op":    ops_behind_held_op();
      "ready_falls":           ready_falls();
      "contend_slices":        contend_slices();
      "reset_held_egress":     reset_held_egress();
      "tail_after_reset":      tail_after_reset();
      default:                 report_error($sformatf("unknown part %s", name));
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "basic":        test_basic();
      "ops":          test_ops();
      "hazards":      test_hazards();
      "order":        test_order();
      "ingress":      test_ingress();
      "backpressure": test_backpressure();
      "reset_clk":    test_reset_clk();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "ring":         test_ring();
      "random":       test_random();
      "workload":     test_workload();
      "length":       test_length();
      "cases":        run_case_list(cases_list);
      default:        report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Sign-off takes at most 12 runs, so one run can name several tests
  // (test=ops,length). Each test after the first starts from a reset of the
  // core clock domain.
  task automatic run_tests(string list);
    string name;
    string previous;
    name = "";
    previous = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (name.len() > 0) begin
          if (previous.len() > 0) begin
            wait_idle($sformatf("end of test=%s", previous));
            fresh();
          end
          run_test(name);
          previous = name;
        end
        name = "";
      end else begin
        name = {name, string'(list[index])};
      end
    end
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    cases_given = $value$plusargs("cases=%s", cases_list);
    if (!cases_given) cases_list = "tests/cases/basic.vec";
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 10;

    random = new(seed);
    port.random = new(seed + 101);
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    ring_phase_ps = 100 + int'(random.next() % RING_PERIOD_PS);
    $display("NOTE test=%s seed=%0d period_ns=%0.3f ring phase %0d ps", test_name, seed, period_ns, ring_phase_ps);

    case (test_name)
      "reset_both": watchdog_cycles = 200000;
      "workload":   watchdog_cycles = 60000;
      default:      watchdog_cycles = 120000;
    endcase

    fork
      run_clk();
      run_ring_clk();
      begin
        #(watchdog_cycles * clk_period_ps * 1ps);
        report_error($sformatf("watchdog: test=%s still running after %0d cycles", test_name, watchdog_cycles));
        finish_bench();
      end
    join_none

    power_on();

    if ($value$plusargs("part=%s", part_name)) begin
      $display("NOTE part=%s", part_name);
      run_part(part_name);
    end else begin
      run_tests(test_name);
    end

    wait_idle("end of test");
    $display("NOTE %0d TRANSMITs refused with LENGTH", port.length_faults);
    report_tracker();
    finish_bench();
  end

  final begin
    if (bench_passed) $display("BENCH PASS");
  end

endmodule
