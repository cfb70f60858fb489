// -----------------------------------------------------------------------------
// nuc_apb_bridge.sv : APB3 slave and request crossing to core_clk
// -----------------------------------------------------------------------------
module nuc_apb_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,

  input  logic        irq_level,
  output logic        irq_frame_done
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic core_rst_n_sync;
  logic ack_sync;

  nuc_sync_bit u_sync_core_reset (
    .clk      (clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_sync)
  );

  nuc_sync_bit u_sync_ack (
    .clk      (clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  nuc_sync_bit u_sync_irq (
    .clk      (clk),
    .async_in (irq_level),
    .sync_out (irq_frame_done)
  );

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  logic req_q;
  logic pready_q;
  logic pslverr_q;
  logic access;
  logic request_start;
  logic answer_reset;
  logic answer_ack;

  assign access        = psel & penable & ~pready_q;
  assign answer_reset  = access & ~core_rst_n_sync;
  assign answer_ack    = req_q & ack_sync & core_rst_n_sync;
  assign request_start = access & ~req_q & ~ack_sync & core_rst_n_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end
    else begin
      if (!core_rst_n_sync || answer_ack) begin
        req_q <= 1'b0;
      end
      else if (request_start) begin
        req_q <= 1'b1;
      end

      pready_q  <= answer_reset | answer_ack;
      pslverr_q <= answer_reset | (answer_ack & ack_error);
    end
  end

  // ---------------------------------------------------------------------------
  // Request fields and response
  // ---------------------------------------------------------------------------
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic        write_q;
  logic [31:0] prdata_q;

  always_ff @(posedge clk) begin
    if (request_start) begin
      addr_q  <= paddr[11:2];
      wdata_q <= pwdata;
      write_q <= pwrite;
    end
  end

  // The core holds ack_rdata and ack_error while ack is high, so they are
  // sampled here without a synchronizer.
  always_ff @(posedge clk) begin
    if (answer_reset) begin
      prdata_q <= 32'd0;
    end
    else if (answer_ack) begin
      prdata_q <= ack_rdata;
    end
  end

  assign req       = req_q;
  assign req_addr  = addr_q;
  assign req_wdata = wdata_q;
  assign req_write = write_q;
  assign prdata    = prdata_q;
  assign pready    = pready_q;
  assign pslverr   = pslverr_q;

endmodule
