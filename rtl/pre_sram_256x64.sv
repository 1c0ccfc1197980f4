// ============================================================================
// pre_sram_256x64.sv : 256 x 64 single-port buffer lane
// ============================================================================

module pre_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clock;

  // The macro charges its clock pin on every edge, ce or not, so its clock
  // runs only in cycles with an access.
  pre_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .test_mode (scan_en),
    .gclk      (ram_clock)
  );

  // rdata is valid in the cycle after a read and holds while the lane is idle
  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (ram_clock),
    .ce_in   (ce)
  );

endmodule
