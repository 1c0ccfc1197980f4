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
  logic normal;

  pre_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Test bypass
  // The bypass is made of kit cells. Built by synthesis, it took a
  // consensus term through which the raw reset still reached the registers
  // with test_mode low.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_normal (
    .Y (normal),
    .A (test_mode)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst_n_out),
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (normal),
    .B2 (released)
  );

endmodule
