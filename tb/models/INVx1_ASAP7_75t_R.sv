// ============================================================================
// INVx1_ASAP7_75t_R.sv : behavioural model of the kit inverter
// ============================================================================

`timescale 1ns / 1ps

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
