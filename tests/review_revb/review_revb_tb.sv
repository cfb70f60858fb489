// -----------------------------------------------------------------------------
// review_revb_tb.sv : revision B review probes on the release bench tasks
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module review_revb_tb;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CMD         = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_ERROR       = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] REG_WIDTH       = 12'h020;
  localparam logic [11:0] REG_HEIGHT      = 12'h024;
  localparam logic [11:0] REG_CLIP        = 12'h030;
  localparam logic [11:0] REG_EDGE        = 12'h034;
  localparam logic [11:0] REG_HIST        = 12'h038;
  localparam logic [11:0] REG_LAMBDA      = 12'h03C;
  localparam logic [11:0] REG_SHIFTS      = 12'h040;
  localparam logic [11:0] REG_ITER        = 12'h044;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h050;
  localparam logic [11:0] REG_TABLE_DATA  = 12'h054;
  localparam logic [11:0] REG_MEAN_COL0   = 12'h060;
  localparam logic [11:0] REG_MEAN_COL1   = 12'h064;
  localparam logic [11:0] REG_MEAN_ROW0   = 12'h068;
  localparam logic [11:0] REG_MEAN_ROW1   = 12'h06C;

  localparam logic [31:0] ID_VALUE        = 32'h4E55_4302;

  localparam logic [31:0] CMD_START       = 32'h01;
  localparam logic [31:0] CMD_CLEAR       = 32'h02;
  localparam logic [31:0] CMD_HOLD        = 32'h04;
  localparam int          CMD_SENSOR_BIT  = 4;

  localparam logic [31:0] ST_READY        = 32'h01;
  localparam logic [31:0] ST_BUSY         = 32'h02;
  localparam logic [31:0] ST_CLEARING     = 32'h04;
  localparam int          ST_SENSOR_BIT   = 3;
  localparam int          ST_HOLD_BIT     = 8;

  localparam logic [31:0] ERR_SIZE        = 32'h01;
  localparam logic [31:0] ERR_COMMAND     = 32'h02;
  localparam logic [31:0] ERR_TABLE       = 32'h04;
  localparam logic [31:0] ERR_FRAMING     = 32'h08;
  localparam logic [31:0] ERR_CONFIG      = 32'h10;

  // Configuration registers: WIDTH to TABLE_INDEX, then IRQ_ENABLE
  localparam int          NUM_CONFIG      = 10;
  localparam logic [11:0] CONFIG_ADDR  [NUM_CONFIG] = '{12'h020, 12'h024, 12'h030, 12'h034, 12'h038,
                                                        12'h03C, 12'h040, 12'h044, 12'h050, 12'h014};
  localparam logic [31:0] CONFIG_MASK  [NUM_CONFIG] = '{32'h0000_07FF, 32'h0000_03FF, 32'h0000_7FFF,
                                                        32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_7FFF,
                                                        32'h000F_FFFF, 32'h01FF_01FF, 32'h0000_33FF,
                                                        32'h0000_0001};
  localparam logic [31:0] CONFIG_RESET [NUM_CONFIG] = '{32'd1024, 32'd768, 32'd400, 32'd64,
                                                        32'h0000_22E6, 32'd64, 32'h0003_4322,
                                                        32'h0100_0100, 32'h0, 32'h0};
  localparam string       CONFIG_NAME  [NUM_CONFIG] = '{"WIDTH", "HEIGHT", "CLIP", "EDGE", "HIST",
                                                        "LAMBDA", "SHIFTS", "ITER", "TABLE_INDEX",
                                                        "IRQ_ENABLE"};

  // ---------------------------------------------------------------------------
  // Bench limits
  // ---------------------------------------------------------------------------
  localparam int  MAX_BEATS       = 1 << 18;
  localparam int  MAX_TABLE       = 1 << 15;
  localparam int  MAX_FRAMES      = 16;
  localparam int  LATENCY_MAX     = 10;
  localparam int  PHASE_ALLOWANCE = 32;
  localparam int  BLOCK_LANES     = 8;
  localparam real APB_PERIOD      = 10.0;
  localparam real APB_PHASE       = 3.7;
  localparam real APB_DRIVE       = 2.0;
  localparam int  APB_TIMEOUT     = 200;
  localparam int  CLEAR_CYCLES    = 128;
  localparam int  RESET_CLEAR     = 256;
  localparam int  READY_SLACK     = 64;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        core_clk;
  logic        core_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq_frame_done;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  // ---------------------------------------------------------------------------
  // Clocks and cycle counters
  // ---------------------------------------------------------------------------
  real    core_period;
  real    core_drive;
  longint core_cycle;
  longint apb_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_drive = 0.25 * core_period;
    core_cycle = 0;
    core_clk   = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // apb_clk rises at an odd offset from core_clk
  initial begin
    apb_cycle = 0;
    apb_clk   = 1'b0;
    #(APB_PHASE);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge apb_clk)  apb_cycle  <= apb_cycle + 1;

  // ---------------------------------------------------------------------------
  // Run state and failure reporting
  // ---------------------------------------------------------------------------
  string       test_name;
  string       case_root;
  int unsigned rng_state;
  int          fail_count;
  bit          checks_on;
  bit          apb_checks_on;
  bit          img_valid;       // table image of the held-frame checks is current

  task automatic fail(input string msg);
    fail_count++;
    $display("BENCH FAIL %s: %s (%0.1f ns, core cycle %0d)", test_name, msg, $realtime, core_cycle);
    $error("%s", msg);
  endtask

  task automatic note(input string msg);
    $display("[%0.1f ns] %s", $realtime, msg);
  endtask

  // Text choice; a conditional between literals would pad the shorter one
  function automatic string pick(input bit choice, input string when_set, input string when_clear);
    if (choice) return when_set;
    return when_clear;
  endfunction

  // Own generator, so a run repeats under any simulator seed
  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  `include "nuc_tb_apb.svh"
  `include "nuc_tb_stream.svh"
  `include "nuc_tb_reset.svh"
  `include "nuc_tb_tests.svh"
  `include "review_probes.svh"

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 20000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", limit_us));
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin : main
    int seed;
    fail_count    = 0;
    checks_on     = 1'b0;
    apb_checks_on = 1'b0;
    init_ports();
    init_stream_state();
    init_reset_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "hold_status";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("review_cases=%s", review_root)) review_root = "build/review_revb/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    if (rng_state == 0) rng_state = 1;

    #(1.0);
    power_on_reset();

    case (test_name)
      "hold_status":     probe_hold_status();
      "hold_reset":      probe_hold_reset();
      "hold_refusals":   probe_hold_refusals();
      "hold_apb_reset":  probe_hold_apb_reset();
      "hold_alternate":  probe_hold_alternate();
      "hold_widest":     probe_hold_widest();
      "hold_sizes":      probe_hold_sizes();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge apb_clk);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    $finish;
  end

endmodule
