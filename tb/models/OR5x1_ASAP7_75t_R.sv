// ============================================================================
// OR5x1_ASAP7_75t_R.sv : behavioural model of the kit five-input or
// ============================================================================

`timescale 1ns / 1ps

module OR5x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  input  logic E
);

  assign Y = A | B | C | D | E;

endmodule
