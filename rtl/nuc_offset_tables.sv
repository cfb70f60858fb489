// -----------------------------------------------------------------------------
// nuc_offset_tables.sv : column and row offset tables with owner mux
// -----------------------------------------------------------------------------
module nuc_offset_tables (
  input  logic          clk,
  input  logic [1:0]    owner,

  input  logic          ctl_col_ce,
  input  logic          ctl_col_we,
  input  logic [7:0]    ctl_col_addr,
  input  logic [127:0]  ctl_col_wdata,
  input  logic          ctl_row_ce,
  input  logic          ctl_row_we,
  input  logic [7:0]    ctl_row_addr,
  input  logic [127:0]  ctl_row_wdata,

  input  logic          pix_col_ce,
  input  logic [7:0]    pix_col_addr,
  input  logic          pix_row_ce,
  input  logic [7:0]    pix_row_addr,

  input  logic          bl_ce,
  input  logic          bl_we,
  input  logic          bl_row,
  input  logic [7:0]    bl_addr,
  input  logic [127:0]  bl_wdata,

  output logic [127:0]  col_rdata,
  output logic [127:0]  row_rdata
);

  localparam logic [1:0] OWNER_CONTROL = 2'd0;
  localparam logic [1:0] OWNER_PIXEL   = 2'd1;
  localparam logic [1:0] OWNER_BLEND   = 2'd2;

  logic          owner_control;
  logic          owner_pixel;
  logic          owner_blend;

  logic          col_ce;
  logic          col_we;
  logic [7:0]    col_addr;
  logic [127:0]  col_wdata;
  logic          row_ce;
  logic          row_we;
  logic [7:0]    row_addr;
  logic [127:0]  row_wdata;

  assign owner_control = (owner == OWNER_CONTROL);
  assign owner_pixel   = (owner == OWNER_PIXEL);
  assign owner_blend   = (owner == OWNER_BLEND);

  // ---------------------------------------------------------------------------
  // Column table port
  // ---------------------------------------------------------------------------
  always_comb begin
    col_ce    = 1'b0;
    col_we    = 1'b0;
    col_addr  = bl_addr;
    col_wdata = bl_wdata;
    if (owner_control) begin
      col_ce    = ctl_col_ce;
      col_we    = ctl_col_we;
      col_addr  = ctl_col_addr;
      col_wdata = ctl_col_wdata;
    end
    else if (owner_pixel) begin
      col_ce    = pix_col_ce;
      col_addr  = pix_col_addr;
    end
    else if (owner_blend) begin
      col_ce    = bl_ce & ~bl_row;
      col_we    = bl_we & ~bl_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Row table port
  // ---------------------------------------------------------------------------
  always_comb begin
    row_ce    = 1'b0;
    row_we    = 1'b0;
    row_addr  = bl_addr;
    row_wdata = bl_wdata;
    if (owner_control) begin
      row_ce    = ctl_row_ce;
      row_we    = ctl_row_we;
      row_addr  = ctl_row_addr;
      row_wdata = ctl_row_wdata;
    end
    else if (owner_pixel) begin
      row_ce    = pix_row_ce;
      row_addr  = pix_row_addr;
    end
    else if (owner_blend) begin
      row_ce    = bl_ce & bl_row;
      row_we    = bl_we & bl_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  nuc_sram_256x128 u_col_offset (
    .clk   (clk),
    .ce    (col_ce),
    .we    (col_we),
    .addr  (col_addr),
    .wdata (col_wdata),
    .rdata (col_rdata)
  );

  nuc_sram_256x128 u_row_offset (
    .clk   (clk),
    .ce    (row_ce),
    .we    (row_we),
    .addr  (row_addr),
    .wdata (row_wdata),
    .rdata (row_rdata)
  );

endmodule
