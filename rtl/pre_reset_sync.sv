// ============================================================================
// pre_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module pre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  pre_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
