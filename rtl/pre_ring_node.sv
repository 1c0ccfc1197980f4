// ============================================================================
// pre_ring_node.sv : control ring node with counter snapshot
// ============================================================================

module pre_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  node_id,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  input  logic [15:0] count0,
  input  logic [15:0] count1,
  input  logic [15:0] count2,
  input  logic [15:0] count3,
  input  logic [15:0] count4,
  input  logic [15:0] status,
  output logic        count_run,
  output logic        count_hold
);

  localparam logic [2:0] REGISTER_SCRATCH = 3'd0;
  localparam logic [2:0] REGISTER_CONTROL = 3'd1;
  localparam logic [1:0] CONTROL_RESET    = 2'b01;

  // ==========================================================================
  // Frame handling (ring_clk)
  // ==========================================================================

  logic [1:0]       byte_index;
  logic             frame_write;
  logic [2:0]       frame_register;
  logic             frame_selected;
  logic [7:0]       held_byte;
  logic [15:0]      scratch;
  logic [1:0]       control;
  logic [5:0][15:0] snapshot;
  logic [15:0]      read_value;
  logic [7:0]       next_data;
  logic             register_write;

  // Register read
  always_comb begin
    case (frame_register)
      REGISTER_SCRATCH: read_value = scratch;
      REGISTER_CONTROL: read_value = {14'd0, control};
      3'd2:             read_value = snapshot[0];
      3'd3:             read_value = snapshot[1];
      3'd4:             read_value = snapshot[2];
      3'd5:             read_value = snapshot[3];
      3'd6:             read_value = snapshot[4];
      default:          read_value = snapshot[5];
    endcase
  end

  // Outgoing byte
  always_comb begin
    next_data = in_data;
    case (byte_index)
      2'd1: next_data[0] = in_data[0] | frame_selected;
      2'd2: if (frame_selected && !frame_write) next_data = read_value[15:8];
      2'd3: if (frame_selected && !frame_write) next_data = held_byte;
      default: ;
    endcase
  end

  assign register_write = in_valid && byte_index == 2'd3 && frame_selected && frame_write;

  // Byte position and output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index <= 2'd0;
      out_valid  <= 1'b0;
      out_data   <= 8'd0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        byte_index <= byte_index + 2'd1;
        out_data   <= next_data;
      end
    end
  end

  // Frame header
  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      case (byte_index)
        2'd0: begin
          frame_write    <= in_data[7];
          frame_register <= in_data[2:0];
          frame_selected <= in_data[6:3] == node_id;
        end
        2'd1: frame_selected <= frame_selected && !in_data[0];
        2'd2: held_byte <= frame_write ? in_data : read_value[7:0];
        default: ;
      endcase
    end
  end

  // Writable registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= 16'd0;
      control <= CONTROL_RESET;
    end else if (register_write) begin
      case (frame_register)
        REGISTER_SCRATCH: scratch <= {held_byte, in_data};
        REGISTER_CONTROL: control <= in_data[1:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Snapshot and CONTROL handshake
  // ==========================================================================

  // One toggle loop carries both crossings. Each time the ring side toggles
  // request it publishes CONTROL in control_sent, and the clk side answers
  // by loading control_sent, capturing the counters into holding and echoing
  // the toggle. Both data registers stay unchanged from their toggle until
  // the other side has echoed it, so they cross without synchronizers.
  //
  // A reset of one side alone clears only that side's toggle. The other side
  // follows within three cycles of its own clock, well inside the minimum
  // reset length, so the loop restarts cleanly. request_armed keeps the ring
  // side from copying holding before the clk side has answered once.
  //
  // Neither data register loads while its own side is in reset. The reset
  // clears the synchronized toggle at once but the echo only at the next
  // edge, so without that term holding would load again in a clk reset while
  // the ring side may be copying it.

  logic        request;
  logic        request_armed;
  logic        request_clk;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic [1:0]  control_sent;
  logic [1:0]  control_clk;
  logic [95:0] holding;

  pre_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request       <= 1'b0;
      request_armed <= 1'b0;
      snapshot      <= '0;
    end else if (acknowledge_ring == request) begin
      request       <= !request;
      request_armed <= 1'b1;
      if (request_armed) begin
        snapshot <= holding;
      end
    end
  end

  // Not reset, so that a clk side loading during a ring reset sees a steady value
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && acknowledge_ring == request) begin
      control_sent <= control;
    end
  end

  pre_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      control_clk <= CONTROL_RESET;
    end else if (request_clk != acknowledge) begin
      acknowledge <= request_clk;
      control_clk <= control_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && request_clk != acknowledge) begin
      holding <= {status, count4, count3, count2, count1, count0};
    end
  end

  assign count_run  = control_clk[0];
  assign count_hold = control_clk[1];

endmodule
