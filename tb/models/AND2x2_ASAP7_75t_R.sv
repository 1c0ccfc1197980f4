// ============================================================================
// AND2x2_ASAP7_75t_R.sv : behavioural model of the kit two-input and
// ============================================================================

`timescale 1ns / 1ps

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
