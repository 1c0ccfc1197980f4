// ============================================================================
// AND4x1_ASAP7_75t_R.sv : behavioural model of the kit four-input and
// ============================================================================

`timescale 1ns / 1ps

module AND4x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D
);

  assign Y = A & B & C & D;

endmodule
