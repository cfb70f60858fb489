// -----------------------------------------------------------------------------
// nuc_reset_sync.sv : reset synchronizer, port block and reset pipeline
// -----------------------------------------------------------------------------
module nuc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_block,
  output logic rst
);

  logic rst_n_sync;
  logic block_q;
  logic rst_q;

  // Both edges are synchronized, so the ports close on a clock edge and the
  // logic behind them enters reset one cycle later.
  nuc_sync_bit u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    block_q <= ~rst_n_sync;
    rst_q   <= block_q;
  end

  // Test mode takes the reset straight from the pin
  assign port_block = test_mode ? ~rst_n : block_q;
  assign rst        = test_mode ? ~rst_n : rst_q;

endmodule
