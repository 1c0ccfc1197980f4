// ============================================================================
// pre_tb_pkg.sv : testbench types, random source and reference model
// ============================================================================

`timescale 1ns / 1ps

package pre_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int NUM_SLOTS    = 32;
  localparam int NUM_SLICES   = 8;
  localparam int SLOT_BYTES   = 2048;
  localparam int HEADROOM     = 256;
  localparam int MAX_FRAME    = 1792;
  localparam int MIN_HEADER   = 14;
  localparam int MIN_FRAME    = 60;
  localparam int BEAT_BYTES   = 32;
  localparam int OP_LATENCY   = 12;
  localparam int RING_LATENCY = 12;
  localparam int RING_NODES   = 9;

  // A store's entry is held for four cycles and its write takes the port
  // three cycles after its read, so no four cycles hold more than three.
  localparam int TRACKER_BOUND = 3;

  // TRANSMITs to one slice that the spine takes while its egress is stopped:
  // four waiting for egress, then the two skid entries and the port register
  localparam int TRANSMIT_TAKEN_STOPPED = 7;

  // --------------------------------------------------------------------------
  // Opcodes and statuses
  // --------------------------------------------------------------------------

  localparam logic [3:0] OP_LOAD          = 4'd0;
  localparam logic [3:0] OP_STORE         = 4'd1;
  localparam logic [3:0] OP_ADJUST_HEAD   = 4'd2;
  localparam logic [3:0] OP_ADJUST_TAIL   = 4'd3;
  localparam logic [3:0] OP_ADJUST_META   = 4'd4;
  localparam logic [3:0] OP_READ_POINTERS = 4'd5;
  localparam logic [3:0] OP_TRANSMIT      = 4'd6;
  localparam logic [3:0] OP_DROP          = 4'd7;

  localparam logic [2:0] STATUS_OK     = 3'd0;
  localparam logic [2:0] STATUS_STATE  = 3'd1;
  localparam logic [2:0] STATUS_BOUNDS = 3'd2;
  localparam logic [2:0] STATUS_ADJUST = 3'd3;
  localparam logic [2:0] STATUS_OPCODE = 3'd4;
  localparam logic [2:0] STATUS_LENGTH = 3'd5;

  // --------------------------------------------------------------------------
  // Ring registers
  // --------------------------------------------------------------------------

  localparam int REG_SCRATCH = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_COUNT0  = 2;
  localparam int REG_COUNT1  = 3;
  localparam int REG_COUNT2  = 4;
  localparam int REG_COUNT3  = 5;
  localparam int REG_COUNT4  = 6;
  localparam int REG_STATUS  = 7;

  localparam logic [15:0] CONTROL_RESET = 16'h0001;

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  typedef int int_queue_t[$];

  typedef enum int {
    SLOT_FREE    = 0,
    SLOT_FILLING = 1,
    SLOT_READY   = 2,
    SLOT_SENDING = 3
  } slot_state_e;

  // A beat or op waits for gap idle cycles, and until the release level set
  // by the test reaches its gate. A beat knows the frame it belongs to.
  typedef struct {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
    int           gap;
    int           gate;
    int           frame;
  } beat_t;

  // An op also waits until after_ends frames have their end beat accepted.
  // With frame set it goes to the slot of that frame once the frame starts.
  // An exact op must be answered at the fixed latency. A given op takes its
  // expected result from a case file instead of the reference model.
  // With beside_frame set the op is presented in the same cycle as the start
  // beat (beside_start) or the end beat of that frame. The acceptance edge
  // of an op with a mark is recorded under that mark.
  typedef struct {
    logic [3:0]  code;
    logic [4:0]  slot;
    logic [15:0] offset;
    logic [1:0]  size;
    logic [63:0] wdata;
    int          gap;
    int          gate;
    int          after_ends;
    int          frame;
    int          beside_frame;
    bit          beside_start;
    int          mark;
    bit          exact;
    bit          given;
    logic [2:0]  given_status;
    logic [63:0] given_rdata;
  } op_t;

  typedef struct {
    bit          pending;
    logic [3:0]  code;
    logic [4:0]  slot;
    logic [2:0]  status;
    logic [63:0] rdata;
    logic [63:0] mask;
    bit          exact;
    int          mark;
    longint      accepted;
  } expect_t;

  class egress_frame;
    int       slot;
    byte      bytes[$];
    bit       known[$];
    realtime  first_time;
    realtime  last_time;
    longint   last_cycle;
  endclass

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // xorshift32 so that both simulators draw the same stimulus from one seed
  class pre_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1234_5678;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % int'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [63:0] word();
      return {next(), next()};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int    error_count  = 0;
  int    error_limit  = 10;
  string first_error  = "";
  bit    bench_passed = 0;

  // The top prints BENCH PASS from its final block, after the simulator's
  // own $finish message, so that it stays the last line.
  function automatic void finish_bench();
    if (error_count == 0) begin
      bench_passed = 1;
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("%0d checks failed", error_count);
    end
    $finish(0);
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) finish_bench();
  endfunction

  function automatic int size_bytes(logic [1:0] code);
    return 1 << code;
  endfunction

  function automatic logic [7:0] pattern_byte(int seed, int index);
    return 8'((seed + 7 * index + (index >> 8)) & 8'hFF);
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  class pre_reference;
    byte          memory [NUM_SLOTS][SLOT_BYTES];
    bit           known  [NUM_SLOTS][SLOT_BYTES];
    int           meta   [NUM_SLOTS];
    int           data   [NUM_SLOTS];
    int           tail   [NUM_SLOTS];
    slot_state_e  state  [NUM_SLOTS];
    longint       ready_cycle [NUM_SLOTS];
    egress_frame  egress_queue[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        state[slot] = SLOT_FREE;
        meta[slot] = 0;
        data[slot] = 0;
        tail[slot] = 0;
        ready_cycle[slot] = -1;
        for (int index = 0; index < SLOT_BYTES; index++) known[slot][index] = 0;
      end
      egress_queue.delete();
    endfunction

    function logic [63:0] pointers(int slot);
      return {16'h0, 16'(meta[slot]), 16'(tail[slot]), 16'(data[slot])};
    endfunction

    // Ingress

    function void start_frame(int slot);
      state[slot] = SLOT_FILLING;
    endfunction

    function void write_beat(int slot, int index, logic [255:0] beat);
      int base;
      base = HEADROOM + BEAT_BYTES * index;
      for (int lane = 0; lane < BEAT_BYTES; lane++) begin
        memory[slot][base + lane] = beat[8 * lane +: 8];
        known[slot][base + lane] = 1;
      end
    endfunction

    // bytes of the end beat past its length are undefined
    function void end_frame(int slot, int length, longint cycle);
      if (length > MAX_FRAME) length = MAX_FRAME;
      for (int index = length; index % BEAT_BYTES != 0; index++) known[slot][HEADROOM + index] = 0;
      meta[slot] = HEADROOM;
      data[slot] = HEADROOM;
      tail[slot] = HEADROOM + length;
      state[slot] = SLOT_READY;
      ready_cycle[slot] = cycle;
    endfunction

    function void egress_done(int slot);
      if (state[slot] == SLOT_SENDING) state[slot] = SLOT_FREE;
    endfunction

    // Ops, in the order of section 4.2

    function void execute(op_t op, longint cycle, ref expect_t result);
      int slot;
      int offset;
      int size;
      int address;
      int moved;
      slot = op.slot;
      offset = int'($signed(op.offset));
      size = size_bytes(op.size);
      result.pending = 1;
      result.code = op.code;
      result.slot = op.slot;
      result.status = STATUS_OK;
      result.rdata = 64'h0;
      result.mask = '1;
      result.accepted = cycle;

      if (op.code > OP_DROP) begin
        result.status = STATUS_OPCODE;
        return;
      end

      if (state[slot] != SLOT_READY) begin
        result.status = STATUS_STATE;
        return;
      end

      case (op.code)
        OP_LOAD: begin
          address = data[slot] + offset;
          if (address < meta[slot] || address + size > tail[slot]) begin
            result.status = STATUS_BOUNDS;
            return;
          end
          for (int index = 0; index < size; index++) begin
            result.rdata[8 * index +: 8] = memory[slot][address + index];
            if (!known[slot][address + index]) result.mask[8 * index +: 8] = 8'h00;
          end
        end

        OP_STORE: begin
          address = data[slot] + offset;
          if (address < meta[slot] || address + size > tail[slot]) begin
            result.status = STATUS_BOUNDS;
            return;
          end
          for (int index = 0; index < size; index++) begin
            memory[slot][address + index] = op.wdata[8 * index +: 8];
            known[slot][address + index] = 1;
          end
        end

        OP_ADJUST_HEAD: begin
          moved = data[slot] + offset;
          if (moved < 0 || moved + MIN_HEADER > tail[slot]) begin
            result.status = STATUS_ADJUST;
            return;
          end
          data[slot] = moved;
          if (moved < meta[slot]) meta[slot] = moved;
          result.rdata = pointers(slot);
        end

        OP_ADJUST_TAIL: begin
          moved = tail[slot] + offset;
          if (moved < data[slot] + MIN_HEADER || moved > SLOT_BYTES) begin
            result.status = STATUS_ADJUST;
            return;
          end
          tail[slot] = moved;
          result.rdata = pointers(slot);
        end

        OP_ADJUST_META: begin
          moved = meta[slot] + offset;
          if (moved < 0 || moved > data[slot]) begin
            result.status = STATUS_ADJUST;
            return;
          end
          meta[slot] = moved;
          result.rdata = pointers(slot);
        end

        OP_READ_POINTERS: begin
          result.rdata = pointers(slot);
        end

        OP_TRANSMIT: begin
          egress_frame frame;
          if (tail[slot] - data[slot] < MIN_FRAME) begin
            result.status = STATUS_LENGTH;
            return;
          end
          frame = new();
          frame.slot = slot;
          for (int index = data[slot]; index < tail[slot]; index++) begin
            frame.bytes.push_back(memory[slot][index]);
            frame.known.push_back(known[slot][index]);
          end
          egress_queue.push_back(frame);
          state[slot] = SLOT_SENDING;
        end

        OP_DROP: begin
          state[slot] = SLOT_FREE;
        end

        default: ;
      endcase
    endfunction

    // Ring STATUS of a slice when no op, ingress or egress is in flight
    function logic [15:0] slice_status(int slice);
      logic [15:0] value;
      value = 16'h0;
      for (int local_slot = 0; local_slot < 4; local_slot++)
        value[2 * local_slot +: 2] = 2'(state[4 * slice + local_slot]);
      return value;
    endfunction
  endclass

endpackage
