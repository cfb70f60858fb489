// -----------------------------------------------------------------------------
// pertuis_nuc.sv : scene-based non-uniformity correction block, top level
// -----------------------------------------------------------------------------
module pertuis_nuc #(
  parameter int NUM_LANES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_frame_done,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_port_block;
  logic core_rst;
  logic apb_port_block;
  logic apb_rst;

  nuc_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .port_block (core_port_block),
    .rst        (core_rst)
  );

  nuc_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .port_block (apb_port_block),
    .rst        (apb_rst)
  );

  // ---------------------------------------------------------------------------
  // Configuration from the register file
  // ---------------------------------------------------------------------------
  logic [10:0]  cfg_width;
  logic [9:0]   cfg_height;
  logic         cfg_sensor;
  logic [14:0]  cfg_clip;
  logic [15:0]  cfg_edge;
  logic [7:0]   cfg_percentile;
  logic [3:0]   cfg_hist_shift_col;
  logic [3:0]   cfg_hist_shift_row;
  logic [14:0]  cfg_lambda;
  logic [3:0]   cfg_k_sigma;
  logic [3:0]   cfg_k_tau;
  logic [3:0]   cfg_k_blend;
  logic [3:0]   cfg_k_res;
  logic [3:0]   cfg_k_edge;
  logic [8:0]   cfg_iter_col;
  logic [8:0]   cfg_iter_row;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------
  logic         pass_start;
  logic         pass_correct;
  logic         pass_done;
  logic         stats_done;
  logic         framing_error;
  logic         weight_start;
  logic         weight_done;
  logic         solve_start;
  logic         solve_done;
  logic         blend_start;
  logic         blend_done;
  logic         phase_row;
  logic [3:0]   mean_clear;
  logic [63:0]  table_mean;

  // ---------------------------------------------------------------------------
  // Bridge handshake
  // ---------------------------------------------------------------------------
  logic         bridge_req;
  logic [11:2]  bridge_addr;
  logic [31:0]  bridge_wdata;
  logic         bridge_write;
  logic         bridge_ack;
  logic [31:0]  bridge_rdata;
  logic         bridge_error;
  logic         irq_level;

  // ---------------------------------------------------------------------------
  // Offset table ports
  // ---------------------------------------------------------------------------
  logic [1:0]   table_owner;
  logic         ctl_col_ce;
  logic         ctl_col_we;
  logic [7:0]   ctl_col_addr;
  logic [127:0] ctl_col_wdata;
  logic         ctl_row_ce;
  logic         ctl_row_we;
  logic [7:0]   ctl_row_addr;
  logic [127:0] ctl_row_wdata;
  logic         pix_col_ce;
  logic [7:0]   pix_col_addr;
  logic         pix_row_ce;
  logic [7:0]   pix_row_addr;
  logic         bl_ce;
  logic         bl_we;
  logic         bl_row;
  logic [7:0]   bl_addr;
  logic [127:0] bl_wdata;
  logic [127:0] col_rdata;
  logic [127:0] row_rdata;

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  logic         stat_valid;
  logic [9:0]   stat_x;
  logic [9:0]   stat_y;
  logic [15:0]  stat_c0;
  logic [15:0]  stat_c1;
  logic         stat_last;
  logic         stat_rd_en;
  logic         stat_rd_row;
  logic [9:0]   stat_rd_index;
  logic [25:0]  stat_rd_sum;
  logic [25:0]  stat_rd_diff;
  logic [9:0]   stat_rd_count;

  // ---------------------------------------------------------------------------
  // Solver vectors
  // ---------------------------------------------------------------------------
  logic         init_we;
  logic [5:0]   init_addr;
  logic [255:0] init_wdata;
  logic [20:0]  tau;
  logic [22:0]  recip_width;
  logic [22:0]  recip_height;
  logic         vec_rd_en;
  logic [5:0]   vec_rd_addr;
  logic [255:0] vec_mean;
  logic [255:0] vec_primal;

  // ---------------------------------------------------------------------------
  // Stream ports
  // ---------------------------------------------------------------------------
  logic         s_tready_int;
  logic         m_tvalid_int;

  // The handshakes close on the first edge of a core reset, one cycle ahead
  // of the logic behind them.
  assign s_axis_tready = s_tready_int & ~core_port_block;
  assign m_axis_tvalid = m_tvalid_int & ~core_port_block;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // APB bridge
  // ---------------------------------------------------------------------------
  nuc_apb_bridge u_apb_bridge (
    .clk            (apb_clk),
    .rst            (apb_rst),
    .core_rst_n     (core_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .req            (bridge_req),
    .req_addr       (bridge_addr),
    .req_wdata      (bridge_wdata),
    .req_write      (bridge_write),
    .ack            (bridge_ack),
    .ack_rdata      (bridge_rdata),
    .ack_error      (bridge_error),
    .irq_level      (irq_level),
    .irq_frame_done (irq_frame_done)
  );

  // ---------------------------------------------------------------------------
  // Control and register file
  // ---------------------------------------------------------------------------
  nuc_control u_control (
    .clk                (core_clk),
    .rst                (core_rst),
    .req                (bridge_req),
    .req_addr           (bridge_addr),
    .req_wdata          (bridge_wdata),
    .req_write          (bridge_write),
    .ack                (bridge_ack),
    .ack_rdata          (bridge_rdata),
    .ack_error          (bridge_error),
    .irq_level          (irq_level),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_sensor         (cfg_sensor),
    .cfg_clip           (cfg_clip),
    .cfg_edge           (cfg_edge),
    .cfg_percentile     (cfg_percentile),
    .cfg_hist_shift_col (cfg_hist_shift_col),
    .cfg_hist_shift_row (cfg_hist_shift_row),
    .cfg_lambda         (cfg_lambda),
    .cfg_k_sigma        (cfg_k_sigma),
    .cfg_k_tau          (cfg_k_tau),
    .cfg_k_blend        (cfg_k_blend),
    .cfg_k_res          (cfg_k_res),
    .cfg_k_edge         (cfg_k_edge),
    .cfg_iter_col       (cfg_iter_col),
    .cfg_iter_row       (cfg_iter_row),
    .pass_start         (pass_start),
    .pass_correct       (pass_correct),
    .pass_done          (pass_done),
    .stats_done         (stats_done),
    .framing_error      (framing_error),
    .weight_start       (weight_start),
    .weight_done        (weight_done),
    .solve_start        (solve_start),
    .solve_done         (solve_done),
    .blend_start        (blend_start),
    .blend_done         (blend_done),
    .phase_row          (phase_row),
    .mean_clear         (mean_clear),
    .table_mean         (table_mean),
    .table_owner        (table_owner),
    .col_ce             (ctl_col_ce),
    .col_we             (ctl_col_we),
    .col_addr           (ctl_col_addr),
    .col_wdata          (ctl_col_wdata),
    .row_ce             (ctl_row_ce),
    .row_we             (ctl_row_we),
    .row_addr           (ctl_row_addr),
    .row_wdata          (ctl_row_wdata),
    .col_rdata          (col_rdata),
    .row_rdata          (row_rdata)
  );

  // ---------------------------------------------------------------------------
  // Ingest and correction
  // ---------------------------------------------------------------------------
  nuc_pixel_path u_pixel_path (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .s_tdata       (s_axis_tdata),
    .s_tvalid      (s_axis_tvalid),
    .s_tlast       (s_axis_tlast),
    .s_tuser       (s_axis_tuser),
    .s_tready      (s_tready_int),
    .m_tdata       (m_axis_tdata),
    .m_tvalid      (m_tvalid_int),
    .m_tlast       (m_axis_tlast),
    .m_tuser       (m_axis_tuser),
    .m_tready      (m_axis_tready),
    .pass_start    (pass_start),
    .pass_correct  (pass_correct),
    .pass_done     (pass_done),
    .framing_error (framing_error),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_sensor    (cfg_sensor),
    .cfg_edge      (cfg_edge),
    .cfg_k_res     (cfg_k_res),
    .col_ce        (pix_col_ce),
    .col_addr      (pix_col_addr),
    .col_rdata     (col_rdata),
    .row_ce        (pix_row_ce),
    .row_addr      (pix_row_addr),
    .row_rdata     (row_rdata),
    .stat_valid    (stat_valid),
    .stat_x        (stat_x),
    .stat_y        (stat_y),
    .stat_c0       (stat_c0),
    .stat_c1       (stat_c1),
    .stat_last     (stat_last)
  );

  // ---------------------------------------------------------------------------
  // Offset tables
  // ---------------------------------------------------------------------------
  nuc_offset_tables u_offset_tables (
    .clk           (core_clk),
    .owner         (table_owner),
    .ctl_col_ce    (ctl_col_ce),
    .ctl_col_we    (ctl_col_we),
    .ctl_col_addr  (ctl_col_addr),
    .ctl_col_wdata (ctl_col_wdata),
    .ctl_row_ce    (ctl_row_ce),
    .ctl_row_we    (ctl_row_we),
    .ctl_row_addr  (ctl_row_addr),
    .ctl_row_wdata (ctl_row_wdata),
    .pix_col_ce    (pix_col_ce),
    .pix_col_addr  (pix_col_addr),
    .pix_row_ce    (pix_row_ce),
    .pix_row_addr  (pix_row_addr),
    .bl_ce         (bl_ce),
    .bl_we         (bl_we),
    .bl_row        (bl_row),
    .bl_addr       (bl_addr),
    .bl_wdata      (bl_wdata),
    .col_rdata     (col_rdata),
    .row_rdata     (row_rdata)
  );

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  nuc_stats u_stats (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .cfg_width   (cfg_width),
    .cfg_height  (cfg_height),
    .cfg_clip    (cfg_clip),
    .stat_valid  (stat_valid),
    .stat_x      (stat_x),
    .stat_y      (stat_y),
    .stat_c0     (stat_c0),
    .stat_c1     (stat_c1),
    .stat_last   (stat_last),
    .stats_done  (stats_done),
    .rd_en       (stat_rd_en),
    .rd_row      (stat_rd_row),
    .rd_index    (stat_rd_index),
    .rd_sum      (stat_rd_sum),
    .rd_diff     (stat_rd_diff),
    .rd_count    (stat_rd_count)
  );

  // ---------------------------------------------------------------------------
  // Weight unit
  // ---------------------------------------------------------------------------
  nuc_weight u_weight (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .start              (weight_start),
    .row                (phase_row),
    .done               (weight_done),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_percentile     (cfg_percentile),
    .cfg_hist_shift_col (cfg_hist_shift_col),
    .cfg_hist_shift_row (cfg_hist_shift_row),
    .stat_rd_en         (stat_rd_en),
    .stat_rd_row        (stat_rd_row),
    .stat_rd_index      (stat_rd_index),
    .stat_rd_sum        (stat_rd_sum),
    .stat_rd_diff       (stat_rd_diff),
    .stat_rd_count      (stat_rd_count),
    .init_we            (init_we),
    .init_addr          (init_addr),
    .init_wdata         (init_wdata),
    .tau                (tau),
    .recip_width        (recip_width),
    .recip_height       (recip_height)
  );

  // ---------------------------------------------------------------------------
  // Solver
  // ---------------------------------------------------------------------------
  nuc_solver #(
    .NUM_LANES (NUM_LANES)
  ) u_solver (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (solve_start),
    .row          (phase_row),
    .done         (solve_done),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_iter_col (cfg_iter_col),
    .cfg_iter_row (cfg_iter_row),
    .cfg_lambda   (cfg_lambda),
    .cfg_k_edge   (cfg_k_edge),
    .cfg_k_sigma  (cfg_k_sigma),
    .cfg_k_tau    (cfg_k_tau),
    .tau          (tau),
    .init_we      (init_we),
    .init_addr    (init_addr),
    .init_wdata   (init_wdata),
    .vec_rd_en    (vec_rd_en),
    .vec_rd_addr  (vec_rd_addr),
    .vec_mean     (vec_mean),
    .vec_primal   (vec_primal)
  );

  // ---------------------------------------------------------------------------
  // Blend
  // ---------------------------------------------------------------------------
  nuc_blend u_blend (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (blend_start),
    .row          (phase_row),
    .sensor       (cfg_sensor),
    .done         (blend_done),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_k_blend  (cfg_k_blend),
    .recip_width  (recip_width),
    .recip_height (recip_height),
    .vec_rd_en    (vec_rd_en),
    .vec_rd_addr  (vec_rd_addr),
    .vec_mean     (vec_mean),
    .vec_primal   (vec_primal),
    .tab_ce       (bl_ce),
    .tab_we       (bl_we),
    .tab_row      (bl_row),
    .tab_addr     (bl_addr),
    .tab_wdata    (bl_wdata),
    .col_rdata    (col_rdata),
    .row_rdata    (row_rdata),
    .mean_clear   (mean_clear),
    .table_mean   (table_mean)
  );

endmodule
