// ============================================================================
// pre_ring_agent.sv : control ring driver, monitor and register checks
// ============================================================================

`timescale 1ns / 1ps

module pre_ring_agent
  import pre_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  typedef struct {
    logic [7:0] data;
    int         gap;
    int         at_edge;
  } ring_byte_t;

  ring_byte_t  send_queue[$];
  logic [7:0]  received[$];
  longint      flight_edge[$];
  logic [15:0] scratch [RING_NODES];
  logic [15:0] control [RING_NODES];

  longint ring_cycle      = 0;
  bit     reset_active    = 0;
  int     reset_low_edges = 0;
  int     release_edges   = 0;
  int     send_idle       = 0;
  bit     gap_loaded      = 0;
  int     ignored_bytes   = 0;
  int     bytes_in        = 0;

  // first edge after release at which the ring takes a byte; the reset
  // bypass of test mode brings it two edges forward
  int     open_edge       = 4;

  initial begin
    ring_in_valid <= 0;
    ring_in_data <= 8'h00;
    reset_registers();
  end

  function automatic void reset_registers();
    for (int node = 0; node < RING_NODES; node++) begin
      scratch[node] = 16'h0000;
      control[node] = CONTROL_RESET;
    end
  endfunction

  function automatic void error(string message);
    report_error($sformatf("ring cycle %0d: %s", ring_cycle, message));
  endfunction

  // ==========================================================================
  // Monitor and driver
  // ==========================================================================

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      if (!reset_active) begin
        reset_active = 1;
        reset_low_edges = 0;
        flight_edge.delete();
        reset_registers();
      end
      reset_low_edges++;
      if (reset_low_edges >= 2 && ring_out_valid !== 1'b0) error("ring_out_valid not low during ring reset");
      release_edges = 0;
    end else begin
      if (reset_active) begin
        reset_active = 0;
        release_edges = 0;
      end
      release_edges++;

      // bytes sampled before the 4th edge after release are ignored
      if (ring_in_valid) begin
        if (release_edges >= open_edge) begin
          flight_edge.push_back(ring_cycle);
          bytes_in++;
        end else begin
          ignored_bytes++;
        end
      end

      // a byte sampled at edge e is driven on ring_out_* from edge e + 12
      if (ring_out_valid === 1'b1) begin
        if (flight_edge.size() == 0) begin
          error($sformatf("ring byte %h out with no byte in flight", ring_out_data));
        end else begin
          if (ring_cycle - flight_edge[0] != RING_LATENCY + 1)
            error($sformatf("ring byte sampled %0d cycles after it entered, expected %0d",
                            ring_cycle - flight_edge[0], RING_LATENCY + 1));
          void'(flight_edge.pop_front());
          received.push_back(ring_out_data);
        end
      end else if (ring_out_valid !== 1'b0 && release_edges > open_edge) begin
        error("ring_out_valid unknown");
      end

      if (flight_edge.size() > 0 && ring_cycle - flight_edge[0] > RING_LATENCY + 1) begin
        error("ring byte lost in the ring");
        void'(flight_edge.pop_front());
      end
    end
    drive();
  end

  task automatic drive();
    ring_byte_t item;
    if (send_queue.size() == 0) begin
      ring_in_valid <= 0;
      return;
    end
    item = send_queue[0];

    // a byte with at_edge is sampled exactly at that edge after release
    if (item.at_edge > 0) begin
      if (reset_active || release_edges != item.at_edge - 1) begin
        ring_in_valid <= 0;
        return;
      end
    end else begin
      if (!gap_loaded) begin
        send_idle = item.gap;
        gap_loaded = 1;
      end
      if (send_idle > 0) begin
        send_idle--;
        ring_in_valid <= 0;
        return;
      end
    end

    void'(send_queue.pop_front());
    gap_loaded = 0;
    ring_in_valid <= 1;
    ring_in_data <= item.data;
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic logic [31:0] frame(bit write, int node, int register, logic [15:0] value = 16'h0,
                                        logic [7:0] flags = 8'h00);
    return {write, 4'(node), 3'(register), flags, value};
  endfunction

  function automatic void queue_byte(logic [7:0] data, int gap = 0, int at_edge = 0);
    ring_byte_t item;
    item.data = data;
    item.gap = gap;
    item.at_edge = at_edge;
    send_queue.push_back(item);
  endfunction

  function automatic void queue_bytes(logic [31:0] request, int gap = 0, int at_edge = 0);
    for (int index = 0; index < 4; index++)
      queue_byte(request[31 - 8 * index -: 8], index == 0 ? gap : 0, at_edge > 0 ? at_edge + index : 0);
  endfunction

  // Sends the frames back to back and checks what the ring does to each one
  // whose reply is not a register read.
  task automatic transfer(input logic [31:0] requests[$], output logic [31:0] replies[$],
                          input int gap = 0, input int byte_gap = 0);
    int base;
    int limit;
    base = received.size();
    foreach (requests[index]) begin
      ring_byte_t item;
      for (int part = 0; part < 4; part++) begin
        item.data = requests[index][31 - 8 * part -: 8];
        item.gap = part == 0 ? gap : byte_gap;
        item.at_edge = 0;
        send_queue.push_back(item);
      end
    end

    limit = 40 + requests.size() * 4 * (2 + gap + byte_gap);
    while (received.size() < base + 4 * requests.size() && limit > 0) begin
      @(posedge ring_clk);
      limit--;
    end
    replies.delete();
    if (limit == 0) begin
      error($sformatf("ring returned %0d of %0d bytes", received.size() - base, 4 * requests.size()));
      return;
    end
    foreach (requests[index]) begin
      logic [31:0] reply;
      for (int part = 0; part < 4; part++) reply[31 - 8 * part -: 8] = received[base + 4 * index + part];
      replies.push_back(reply);
      check_reply(requests[index], reply);
    end
  endtask

  function automatic void check_reply(logic [31:0] request, logic [31:0] reply);
    bit   write;
    int   node;
    int   register;
    bit   done;
    logic [7:0] flags;
    write = request[31];
    node = int'(request[30:27]);
    register = int'(request[26:24]);
    done = node < RING_NODES && !request[16];
    flags = request[23:16] | (done ? 8'h01 : 8'h00);

    if (reply[31:24] !== request[31:24])
      error($sformatf("ring byte 0 came back as %h, sent %h", reply[31:24], request[31:24]));
    if (reply[23:16] !== flags)
      error($sformatf("ring flags of node %0d reg %0d came back as %h, expected %h",
                      node, register, reply[23:16], flags));
    if ((!done || write) && reply[15:0] !== request[15:0])
      error($sformatf("ring data of node %0d reg %0d changed to %h by a %s", node, register, reply[15:0],
                      done ? "write" : "frame no node took"));
    if (!done) return;

    if (write) begin
      if (register == REG_SCRATCH) scratch[node] = request[15:0];
      if (register == REG_CONTROL) control[node] = {14'h0, request[1:0]};
    end else begin
      if (register == REG_SCRATCH && reply[15:0] !== scratch[node])
        error($sformatf("SCRATCH of node %0d reads %h, expected %h", node, reply[15:0], scratch[node]));
      if (register == REG_CONTROL && reply[15:0] !== control[node])
        error($sformatf("CONTROL of node %0d reads %h, expected %h", node, reply[15:0], control[node]));
    end
  endfunction

  task automatic read(input int node, input int register, output logic [15:0] value);
    logic [31:0] requests[$];
    logic [31:0] replies[$];
    requests.push_back(frame(0, node, register));
    transfer(requests, replies);
    value = replies.size() > 0 ? replies[0][15:0] : 16'hxxxx;
  endtask

  task automatic write(input int node, input int register, input logic [15:0] value);
    logic [31:0] requests[$];
    logic [31:0] replies[$];
    requests.push_back(frame(1, node, register, value));
    transfer(requests, replies);
  endtask

  task automatic expect_read(input int node, input int register, input logic [15:0] want,
                             input string what);
    logic [15:0] value;
    read(node, register, value);
    if (value !== want) error($sformatf("%s: node %0d reg %0d reads %h, expected %h", what, node, register, value, want));
  endtask

  function automatic bit idle();
    return send_queue.size() == 0 && !ring_in_valid && flight_edge.size() == 0;
  endfunction

endmodule
