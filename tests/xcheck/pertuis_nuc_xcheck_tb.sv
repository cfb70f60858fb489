// -----------------------------------------------------------------------------
// pertuis_nuc_xcheck_tb.sv : four-state reset and first-frame X check
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module pertuis_nuc_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  reg         core_clk = 1'b0;
  reg         apb_clk  = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         apb_rst_n  = 1'b0;

  reg  [63:0] s_axis_tdata  = 64'd0;
  reg         s_axis_tvalid = 1'b0;
  reg         s_axis_tlast  = 1'b0;
  reg         s_axis_tuser  = 1'b0;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  reg         m_axis_tready = 1'b1;

  reg         apb_psel    = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite  = 1'b0;
  reg  [11:0] apb_paddr   = 12'd0;
  reg  [31:0] apb_pwdata  = 32'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq_frame_done;
  wire [15:0] scan_out;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5 apb_clk = ~apb_clk;
  end

  pertuis_nuc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq_frame_done (irq_frame_done),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  integer errors = 0;
  reg     core_checking = 1'b0;
  reg     apb_checking  = 1'b0;
  reg     ports_closed  = 1'b0;

  task fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("XCHECK FAIL at %0t ns: %0s", $time, what);
    end
  endtask

  always @(posedge core_clk) begin
    if (ports_closed && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail("stream handshake not low during core reset");
    if (core_checking) begin
      if (^{s_axis_tready, m_axis_tvalid} === 1'bx)
        fail("stream handshake unknown");
      if (m_axis_tvalid === 1'b1 && ^{m_axis_tdata, m_axis_tlast, m_axis_tuser} === 1'bx)
        fail("unknown output beat");
    end
  end

  always @(posedge apb_clk) begin
    if (apb_checking && ^{apb_pready, apb_pslverr, irq_frame_done, scan_out} === 1'bx)
      fail("APB control output unknown");
  end

  // ---------------------------------------------------------------------------
  // APB access
  // ---------------------------------------------------------------------------
  reg [31:0] read_data;

  task apb_access(input write, input [11:0] addr, input [31:0] data);
    integer wait_cycles;
    begin
      @(posedge apb_clk);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= write;
      apb_paddr   <= addr;
      apb_pwdata  <= data;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      wait_cycles = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && wait_cycles < 200) begin
        wait_cycles = wait_cycles + 1;
        @(posedge apb_clk);
      end
      if (apb_pready !== 1'b1) fail("APB access never completed");
      if (!write && ^apb_prdata === 1'bx) fail("unknown read data");
      read_data   = apb_prdata;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // One pass of a 64x48 frame
  // ---------------------------------------------------------------------------
  integer beat;
  integer waited;

  task send_pass;
    begin
      waited = 0;
      @(posedge core_clk);
      while (s_axis_tready !== 1'b1 && waited < 200000) begin
        waited = waited + 1;
        @(posedge core_clk);
      end
      if (s_axis_tready !== 1'b1) fail("pass never opened");
      beat = 0;
      while (beat < 64 * 48 / 2) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tuser  <= (beat == 0);
        s_axis_tlast  <= ((beat % 32) == 31);
        s_axis_tdata  <= {2'b00, 14'd4000 + beat[13:0], 16'sd3, 2'b00, 14'd4100 - beat[13:0], -16'sd5};
        @(posedge core_clk);
        if (s_axis_tready === 1'b1) beat = beat + 1;
      end
      s_axis_tvalid <= 1'b0;
      s_axis_tuser  <= 1'b0;
      s_axis_tlast  <= 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  integer polls;

  initial begin
    // Both resets held at their minimum length from power-up
    repeat (4) @(posedge core_clk);
    ports_closed = 1'b1;
    #40;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    ports_closed = 1'b0;
    repeat (4) @(posedge core_clk);
    core_checking = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_checking = 1'b1;

    // Wait for the reset clear of the tables
    polls = 0;
    read_data = 32'd0;
    while (read_data[0] !== 1'b1 && polls < 100) begin
      apb_access(1'b0, 12'h008, 32'd0);
      polls = polls + 1;
    end
    if (read_data[0] !== 1'b1) fail("READY never set");

    // A short frame with two iterations a direction
    apb_access(1'b1, 12'h020, 32'd64);
    apb_access(1'b1, 12'h024, 32'd48);
    apb_access(1'b1, 12'h044, 32'h0002_0002);
    apb_access(1'b1, 12'h014, 32'd1);
    apb_access(1'b1, 12'h004, 32'd1);
    send_pass;
    send_pass;
    waited = 0;
    while (irq_frame_done !== 1'b1 && waited < 20000) begin
      waited = waited + 1;
      @(posedge apb_clk);
    end
    if (irq_frame_done !== 1'b1) fail("frame never completed");
    apb_access(1'b0, 12'h008, 32'd0);
    if (read_data[1] !== 1'b0) fail("BUSY after frame done");

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
