// -----------------------------------------------------------------------------
// miter.sv : pixel path against its mutated copy, inputs unconstrained
// -----------------------------------------------------------------------------
module miter (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [63:0]   s_tdata,
  input  logic          s_tvalid,
  input  logic          s_tlast,
  input  logic          s_tuser,
  input  logic          m_tready,
  input  logic          pass_start,
  input  logic          pass_correct,
  input  logic [10:0]   cfg_width,
  input  logic [9:0]    cfg_height,
  input  logic          cfg_sensor,
  input  logic [15:0]   cfg_edge,
  input  logic [3:0]    cfg_k_res,
  input  logic [127:0]  col_rdata,
  input  logic [127:0]  row_rdata
);

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  wire [141:0] original_out;
  wire [141:0] mutant_out;

  nuc_pixel_path_original u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_tdata       (s_tdata),
    .s_tvalid      (s_tvalid),
    .s_tlast       (s_tlast),
    .s_tuser       (s_tuser),
    .s_tready      (original_out[0]),
    .m_tdata       (original_out[64:1]),
    .m_tvalid      (original_out[65]),
    .m_tlast       (original_out[66]),
    .m_tuser       (original_out[67]),
    .m_tready      (m_tready),
    .pass_start    (pass_start),
    .pass_correct  (pass_correct),
    .pass_done     (original_out[68]),
    .framing_error (original_out[69]),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_sensor    (cfg_sensor),
    .cfg_edge      (cfg_edge),
    .cfg_k_res     (cfg_k_res),
    .col_ce        (original_out[70]),
    .col_addr      (original_out[78:71]),
    .col_rdata     (col_rdata),
    .row_ce        (original_out[79]),
    .row_addr      (original_out[87:80]),
    .row_rdata     (row_rdata),
    .stat_valid    (original_out[88]),
    .stat_x        (original_out[98:89]),
    .stat_y        (original_out[108:99]),
    .stat_c0       (original_out[124:109]),
    .stat_c1       (original_out[140:125]),
    .stat_last     (original_out[141])
  );

  nuc_pixel_path_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_tdata       (s_tdata),
    .s_tvalid      (s_tvalid),
    .s_tlast       (s_tlast),
    .s_tuser       (s_tuser),
    .s_tready      (mutant_out[0]),
    .m_tdata       (mutant_out[64:1]),
    .m_tvalid      (mutant_out[65]),
    .m_tlast       (mutant_out[66]),
    .m_tuser       (mutant_out[67]),
    .m_tready      (m_tready),
    .pass_start    (pass_start),
    .pass_correct  (pass_correct),
    .pass_done     (mutant_out[68]),
    .framing_error (mutant_out[69]),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_sensor    (cfg_sensor),
    .cfg_edge      (cfg_edge),
    .cfg_k_res     (cfg_k_res),
    .col_ce        (mutant_out[70]),
    .col_addr      (mutant_out[78:71]),
    .col_rdata     (col_rdata),
    .row_ce        (mutant_out[79]),
    .row_addr      (mutant_out[87:80]),
    .row_rdata     (row_rdata),
    .stat_valid    (mutant_out[88]),
    .stat_x        (mutant_out[98:89]),
    .stat_y        (mutant_out[108:99]),
    .stat_c0       (mutant_out[124:109]),
    .stat_c1       (mutant_out[140:125]),
    .stat_last     (mutant_out[141])
  );

  // ---------------------------------------------------------------------------
  // Outputs in every cycle
  // ---------------------------------------------------------------------------
  always @* begin
    assert (original_out == mutant_out);
  end

endmodule
