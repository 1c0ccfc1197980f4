// ============================================================================
// pre_response_queue.sv : response register and overflow queue
// ============================================================================

module pre_response_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // op accounting
  input  logic        issue_new,
  input  logic        issue_squash,
  input  logic        check_replay,
  output logic        response_room,

  // pipeline response (+3) and waiting adjust response
  input  logic        pipe_valid,
  input  logic [4:0]  pipe_tag,
  input  logic [2:0]  pipe_status,
  input  logic [63:0] pipe_data,
  input  logic        side_valid,
  input  logic [4:0]  side_tag,
  input  logic [63:0] side_data,

  // responses to the row bank
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_rdata,
  output logic [4:0]  rsp_tag,
  output logic [2:0]  rsp_status,
  output logic        fault_event
);

  // Ops in the four stages ahead of the response register plus the one it
  // holds fill five places, so a sixth lets issue run every cycle without
  // looking at rsp_ready.
  localparam int ENTRIES = 6;

  typedef struct packed {
    logic [4:0]  tag;
    logic [2:0]  status;
    logic [63:0] data;
  } response_t;

  logic                reset_n_q;
  response_t           stored [ENTRIES];
  logic [2:0]          count_q;
  logic [2:0]          outstanding_q;
  response_t           pipe_response;
  response_t           side_response;
  logic                pop;
  logic [2:0]          base;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Issue allowance
  // ---------------------------------------------------------------------------

  assign response_room = (outstanding_q < 3'(ENTRIES));

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 3'(issue_new) - 3'(issue_squash) - 3'(check_replay) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Queue, head drives the port
  // ---------------------------------------------------------------------------

  assign pipe_response.tag    = pipe_tag;
  assign pipe_response.status = pipe_status;
  assign pipe_response.data   = pipe_data;
  assign side_response.tag    = side_tag;
  assign side_response.status = 3'd0;
  assign side_response.data   = side_data;

  assign pop  = (count_q != 3'd0) && rsp_ready;
  assign base = count_q - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      count_q <= '0;
    end else begin
      count_q <= base + 3'(pipe_valid) + 3'(side_valid);
    end
  end

  // One clock gate per entry. The gates leave out rsp_ready, which arrives
  // late from the port, so every gate is open while the queue holds a
  // response and the exact load stays inside.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic      entry_enable;
    logic      entry_clock;
    response_t entry_q;

    assign entry_enable = (count_q != 3'd0)
                       || (pipe_valid && (count_q == 3'(entry)))
                       || (side_valid && (count_q + 3'(pipe_valid) == 3'(entry)));

    pre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (scan_en),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (pipe_valid && (3'(entry) == base)) begin
        entry_q <= pipe_response;
      end else if (side_valid && (3'(entry) == base + 3'(pipe_valid))) begin
        entry_q <= side_response;
      end else if (pop) begin
        entry_q <= stored[(entry + 1) % ENTRIES];
      end
    end

    assign stored[entry] = entry_q;
  end

  assign rsp_valid   = (count_q != 3'd0);
  assign rsp_rdata   = stored[0].data;
  assign rsp_tag     = stored[0].tag;
  assign rsp_status  = stored[0].status;
  assign fault_event = pop && (stored[0].status != 3'd0);

endmodule
