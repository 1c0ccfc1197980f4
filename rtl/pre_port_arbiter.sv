// ============================================================================
// pre_port_arbiter.sv : one buffer access per cycle for four requesters
// ============================================================================

module pre_port_arbiter (
  input  logic              clk,
  input  logic              rst_n,

  // store write, scheduled three cycles after the read
  input  logic              store_write,
  input  logic              store_write_next,
  input  logic [3:0]        store_lane_enable,
  input  logic [3:0][7:0]   store_address,
  input  logic [3:0][63:0]  store_data,

  // op read from the issue register
  input  logic              op_read,
  input  logic [3:0][7:0]   op_address,
  input  logic [3:0]        op_lanes,
  output logic              op_port_free,

  // ingress row write
  input  logic              ingress_request,
  input  logic [7:0]        ingress_address,
  input  logic [3:0][63:0]  ingress_data,
  output logic              ingress_grant,

  // egress row read
  input  logic              egress_request,
  input  logic [7:0]        egress_address,
  output logic              egress_grant,

  // buffer lanes
  output logic [3:0]        lane_ce,
  output logic [3:0]        lane_we,
  output logic [3:0][7:0]   lane_address,
  output logic [3:0][63:0]  lane_wdata
);

  localparam int WAIT_BITS  = 3;
  localparam int WAIT_LIMIT = 6;

  logic                 reset_n_q;
  logic [WAIT_BITS-1:0] ingress_wait_q;
  logic [WAIT_BITS-1:0] egress_wait_q;
  logic                 ingress_reserved_q;
  logic                 egress_reserved_q;
  logic                 ingress_last_q;
  logic                 ingress_urgent;
  logic                 egress_urgent;
  logic                 reserve_ingress;
  logic                 reserve_egress;
  logic                 io_free;
  logic                 both_requesting;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Aging and reservation
  // ---------------------------------------------------------------------------

  // A request that has waited long enough reserves the port two edges ahead,
  // so the op queue sees the reservation before it issues into that cycle.
  assign ingress_urgent = ingress_request && !ingress_reserved_q && (ingress_wait_q >= WAIT_BITS'(WAIT_LIMIT));
  assign egress_urgent  = egress_request && !egress_reserved_q && (egress_wait_q >= WAIT_BITS'(WAIT_LIMIT));

  always_comb begin
    reserve_ingress = 1'b0;
    reserve_egress  = 1'b0;
    if (!store_write_next) begin
      if (ingress_urgent && egress_urgent) begin
        reserve_ingress = !ingress_last_q;
        reserve_egress  = ingress_last_q;
      end else begin
        reserve_ingress = ingress_urgent;
        reserve_egress  = egress_urgent;
      end
    end
  end

  assign op_port_free = !store_write_next && !reserve_ingress && !reserve_egress;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  assign io_free         = !store_write && !op_read && !ingress_reserved_q && !egress_reserved_q;
  assign both_requesting = ingress_request && egress_request;

  always_comb begin
    ingress_grant = 1'b0;
    egress_grant  = 1'b0;
    if (!store_write) begin
      if (ingress_reserved_q) begin
        ingress_grant = ingress_request;
      end else if (egress_reserved_q) begin
        egress_grant = egress_request;
      end else if (io_free) begin
        if (both_requesting) begin
          ingress_grant = !ingress_last_q;
          egress_grant  = ingress_last_q;
        end else begin
          ingress_grant = ingress_request;
          egress_grant  = egress_request;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      ingress_wait_q     <= '0;
      egress_wait_q      <= '0;
      ingress_reserved_q <= 1'b0;
      egress_reserved_q  <= 1'b0;
      ingress_last_q     <= 1'b0;
    end else begin
      ingress_reserved_q <= reserve_ingress;
      egress_reserved_q  <= reserve_egress;

      if (ingress_grant || !ingress_request) begin
        ingress_wait_q <= '0;
      end else if (ingress_wait_q != WAIT_BITS'(WAIT_LIMIT)) begin
        ingress_wait_q <= ingress_wait_q + WAIT_BITS'(1);
      end

      if (egress_grant || !egress_request) begin
        egress_wait_q <= '0;
      end else if (egress_wait_q != WAIT_BITS'(WAIT_LIMIT)) begin
        egress_wait_q <= egress_wait_q + WAIT_BITS'(1);
      end

      if (ingress_grant) begin
        ingress_last_q <= 1'b1;
      end else if (egress_grant) begin
        ingress_last_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane drive
  // ---------------------------------------------------------------------------

  // The issue rule keeps an op read apart from every other user, so the
  // address is an AND-OR of one-hot selects with the op address shallowest.
  // An op reads only the lanes that it touches, and the other lanes' read
  // data is left stale.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_ce[lane]      = (store_write && store_lane_enable[lane]) || ingress_grant || egress_grant
                         || (op_read && op_lanes[lane]);
      lane_we[lane]      = store_write || ingress_grant;
      lane_address[lane] = ({8{op_read}} & op_address[lane])
                         | ({8{store_write}} & store_address[lane])
                         | ({8{ingress_grant}} & ingress_address)
                         | ({8{egress_grant}} & egress_address);
      lane_wdata[lane]   = store_write ? store_data[lane] : ingress_data[lane];
    end
  end

endmodule
