// ============================================================================
// pre_slice_counters.sv : slice statistics counters
// ============================================================================

module pre_slice_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_run,
  input  logic        count_hold,
  input  logic [4:0]  event_pulse,
  output logic [15:0] count0,
  output logic [15:0] count1,
  output logic [15:0] count2,
  output logic [15:0] count3,
  output logic [15:0] count4
);

  logic              reset_n_q;
  logic [4:0][15:0]  count_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q || count_hold) begin
      count_q <= '0;
    end else if (count_run) begin
      for (int index = 0; index < 5; index++) begin
        count_q[index] <= count_q[index] + 16'(event_pulse[index]);
      end
    end
  end

  assign count0 = count_q[0];
  assign count1 = count_q[1];
  assign count2 = count_q[2];
  assign count3 = count_q[3];
  assign count4 = count_q[4];

endmodule
