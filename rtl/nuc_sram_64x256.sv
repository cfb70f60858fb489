// -----------------------------------------------------------------------------
// nuc_sram_64x256.sv : single-port 64x256 SRAM macro wrapper
// -----------------------------------------------------------------------------
module nuc_sram_64x256 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  // Read data is valid only in the cycle after a read access. The macro
  // output is undefined after any other cycle, so every user registers it.
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
