// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shift-mode flush of every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD     = 10.0;
  localparam int  CHECK_BITS = 128;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        core_clk;
  logic        core_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  logic        m_axis_tready;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq_frame_done;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths, clocks, inversions and end flops from the stitch record
  `include "scan_chains.svh"

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Each chain gets a sequence of its own seed, so that a swap of two chains
  // shows as well as a break
  bit pattern [NUM_CHAINS][MAX_LENGTH + CHECK_BITS];
  int errors  [NUM_CHAINS];
  int checked [NUM_CHAINS];

  initial begin
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      int unsigned state;
      state = 32'h1234_5677 + 32'h9E37_79B9 * (chain + 1);
      for (int bit_index = 0; bit_index < MAX_LENGTH + CHECK_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[7];
      end
      errors[chain]  = 0;
      checked[chain] = 0;
    end
  end

  task automatic mismatch(input int chain, input string text);
    errors[chain]++;
    if (errors[chain] <= 3) $display("SHIFT FAIL chain %0d: %s (%0.1f ns)", chain, text, $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Shift of the chains of one clock
  // ---------------------------------------------------------------------------
  // The other clock stays low, so that a flop on the wrong clock breaks its
  // chain. Data changes while the clock is low and is compared in the high
  // phase after each rising edge.
  task automatic shift(input bit on_apb);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (chain_on_apb[chain] == on_apb && chain_length[chain] + CHECK_BITS > cycles) begin
        cycles = chain_length[chain] + CHECK_BITS;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        if (chain_on_apb[chain] == on_apb) scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2.0);
      if (on_apb) apb_clk = 1'b1;
      else        core_clk = 1'b1;
      #(PERIOD / 4.0);

      // After cycle + 1 edges, scan_out carries the bit shifted in LENGTH
      // edges before, inverted once a stage
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        int  length;
        bit  expected;
        length = chain_length[chain];
        if (chain_on_apb[chain] != on_apb || cycle + 1 < length) continue;
        expected = pattern[chain][cycle + 1 - length] ^ chain_inverts[chain];
        checked[chain]++;
        if (first_qn[chain] !== ~pattern[chain][cycle]) begin
          mismatch(chain, $sformatf("first flop QN %b, shifted in %b", first_qn[chain], pattern[chain][cycle]));
        end
        if (last_qn[chain] !== expected) begin
          mismatch(chain, $sformatf("last flop QN %b, expected %b", last_qn[chain], expected));
        end
        if (scan_out[chain] !== expected) begin
          mismatch(chain, $sformatf("scan_out %b, expected %b", scan_out[chain], expected));
        end
      end

      #(PERIOD / 4.0);
      if (on_apb) apb_clk = 1'b0;
      else        core_clk = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin : main
    int failed;
    core_clk      = 1'b0;
    apb_clk       = 1'b0;
    core_rst_n    = 1'b1;
    apb_rst_n     = 1'b1;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    m_axis_tready = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    #(PERIOD);

    shift(1'b0);
    shift(1'b1);

    failed = 0;
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      $display("chain %2d  %-8s  %4d flops  inverts %0d  %4d bits checked  %0d mismatches",
               chain, chain_on_apb[chain] ? "apb_clk" : "core_clk", chain_length[chain],
               chain_inverts[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < CHECK_BITS) failed++;
    end
    if (failed == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL %0d of %0d chains", failed, NUM_CHAINS);
    $finish;
  end

endmodule
