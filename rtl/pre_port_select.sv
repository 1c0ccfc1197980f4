// ============================================================================
// pre_port_select.sv : handshake next state in three kit cells
// ============================================================================

// next is taken[{sop, eop}] with valid high and idle with valid low. Every
// other input comes from registers. Built by synthesis, the ingress
// handshake reached its registers through up to eight cells.
module pre_port_select (
  input  logic       valid,
  input  logic       sop,
  input  logic       eop,
  input  logic [3:0] taken,
  input  logic       idle,
  output logic       next
);

  logic       valid_n;
  logic       sop_n;
  logic       eop_n;
  logic [4:0] term;

  // Port inverters
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_valid_n (
    .Y (valid_n),
    .A (valid)
  );

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_sop_n (
    .Y (sop_n),
    .A (sop)
  );

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_eop_n (
    .Y (eop_n),
    .A (eop)
  );

  // One term for each beat kind and one for no beat
  (* dont_touch = "true" *)
  AND4x1_ASAP7_75t_R u_term_0 (
    .Y (term[0]),
    .A (valid),
    .B (sop_n),
    .C (eop_n),
    .D (taken[0])
  );

  (* dont_touch = "true" *)
  AND4x1_ASAP7_75t_R u_term_1 (
    .Y (term[1]),
    .A (valid),
    .B (sop_n),
    .C (eop),
    .D (taken[1])
  );

  (* dont_touch = "true" *)
  AND4x1_ASAP7_75t_R u_term_2 (
    .Y (term[2]),
    .A (valid),
    .B (sop),
    .C (eop_n),
    .D (taken[2])
  );

  (* dont_touch = "true" *)
  AND4x1_ASAP7_75t_R u_term_3 (
    .Y (term[3]),
    .A (valid),
    .B (sop),
    .C (eop),
    .D (taken[3])
  );

  (* dont_touch = "true" *)
  AND2x2_ASAP7_75t_R u_term_idle (
    .Y (term[4]),
    .A (valid_n),
    .B (idle)
  );

  (* dont_touch = "true" *)
  OR5x1_ASAP7_75t_R u_any (
    .Y (next),
    .A (term[0]),
    .B (term[1]),
    .C (term[2]),
    .D (term[3]),
    .E (term[4])
  );

endmodule
