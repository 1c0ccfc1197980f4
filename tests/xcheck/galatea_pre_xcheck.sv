// ============================================================================
// galatea_pre_xcheck.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module galatea_pre_xcheck;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [5:0]   in_bytes = '0;
  logic [4:0]   in_slot;
  logic         eg_valid;
  logic         eg_ready = 1'b1;
  logic [255:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [5:0]   eg_bytes;
  logic [4:0]   eg_slot;
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [3:0]   op_code = '0;
  logic [4:0]   op_tag = '0;
  logic [4:0]   op_slot = '0;
  logic [15:0]  op_offset = '0;
  logic [1:0]   op_size = '0;
  logic [63:0]  op_wdata = '0;
  logic         rsp_valid;
  logic [63:0]  rsp_rdata;
  logic [4:0]   rsp_tag;
  logic [2:0]   rsp_status;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [8:0]   scan_out;
  int           unknown = 0;

  always #0.4445 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  galatea_pre dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n,
    .in_valid, .in_ready, .in_data, .in_sop, .in_eop, .in_bytes, .in_slot,
    .eg_valid, .eg_ready, .eg_data, .eg_sop, .eg_eop, .eg_bytes, .eg_slot,
    .op_valid, .op_ready, .op_code, .op_tag, .op_slot, .op_offset, .op_size, .op_wdata,
    .rsp_valid, .rsp_rdata, .rsp_tag, .rsp_status,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (9'd0), .scan_out
  );

  // Control outputs, checked from the first edge after each reset's minimum length
  always @(posedge clk) begin
    if (rst_n && $isunknown({in_ready, in_slot, eg_valid, op_ready, rsp_valid})) begin
      unknown++;
      $display("UNKNOWN at %0t: in_ready %b in_slot %b eg_valid %b op_ready %b rsp_valid %b",
               $time, in_ready, in_slot, eg_valid, op_ready, rsp_valid);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && $isunknown(ring_out_valid)) begin
      unknown++;
      $display("UNKNOWN at %0t: ring_out_valid %b", $time, ring_out_valid);
    end
  end

  // A deliberately unknown op_valid shows that the check sees an X
  initial begin
    if ($test$plusargs("op_valid_unknown")) begin
      op_valid = 1'bx;
    end
    repeat (16) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (400) @(posedge clk);
    if (unknown == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $error("%0d cycles with an unknown control output", unknown);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
