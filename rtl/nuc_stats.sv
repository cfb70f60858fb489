// -----------------------------------------------------------------------------
// nuc_stats.sv : column and row statistics of the corrected frame
// -----------------------------------------------------------------------------
module nuc_stats (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [10:0]   cfg_width,
  input  logic [9:0]    cfg_height,
  input  logic [14:0]   cfg_clip,

  input  logic          stat_valid,
  input  logic [9:0]    stat_x,
  input  logic [9:0]    stat_y,
  input  logic [15:0]   stat_c0,
  input  logic [15:0]   stat_c1,
  input  logic          stat_last,
  output logic          stats_done,

  input  logic          rd_en,
  input  logic          rd_row,
  input  logic [9:0]    rd_index,
  output logic [25:0]   rd_sum,
  output logic [25:0]   rd_diff,
  output logic [9:0]    rd_count
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic busy;
  logic read_pending;

  // stat_valid and rd_en open the gate for the edge that captures them
  nuc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy | stat_valid | rd_en | read_pending | stats_done | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  logic        beat_valid;
  logic [8:0]  beat_index;
  logic [9:0]  beat_row;
  logic [15:0] beat_c0;
  logic [15:0] beat_c1;
  logic        beat_last;
  logic [16:0] clip_limit;
  logic [16:0] clip_negative;
  logic [8:0]  index_last;

  logic        beat_row_start;
  logic        beat_row_end;
  logic        beat_row_first;

  assign beat_row_start = (beat_index == 9'd0);
  assign beat_row_end   = (beat_index == index_last);
  assign beat_row_first = (beat_row == 10'd0);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= stat_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stat_valid) begin
      beat_index    <= stat_x[9:1];
      beat_row      <= stat_y;
      beat_c0       <= stat_c0;
      beat_c1       <= stat_c1;
      beat_last     <= stat_last;
      clip_limit    <= {2'b00, cfg_clip};
      clip_negative <= 17'd0 - {2'b00, cfg_clip};
      index_last    <= 9'(cfg_width[10:1] - 10'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Row sums
  // ---------------------------------------------------------------------------
  // Four rows are collected in flip-flops and written as one word, because
  // the macro has no write mask. The fourth row goes to the macro straight
  // from the accumulator, which the next row overwrites only on that edge.
  logic        pair_valid;
  logic [16:0] pair_sum;
  logic        pair_row_start;
  logic        pair_row_end;
  logic [9:0]  pair_row;

  logic [25:0] row_sum;
  logic [25:0] row_store0;
  logic [25:0] row_store1;
  logic [25:0] row_store2;
  logic        row_write;
  logic [7:0]  row_write_addr;

  logic [25:0] row_sum_next;
  logic        row_complete;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end
    else begin
      pair_valid <= beat_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      pair_sum       <= {1'b0, beat_c0} + {1'b0, beat_c1};
      pair_row_start <= beat_row_start;
      pair_row_end   <= beat_row_end;
      pair_row       <= beat_row;
    end
  end

  assign row_sum_next = (pair_row_start ? 26'd0 : row_sum) + {9'd0, pair_sum};
  assign row_complete = pair_valid & pair_row_end;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      row_write <= 1'b0;
    end
    else begin
      row_write <= row_complete & (pair_row[1:0] == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pair_valid) begin
      row_sum <= row_sum_next;
    end
    if (row_complete) begin
      row_write_addr <= pair_row[9:2];
      case (pair_row[1:0])
        2'd0:    row_store0 <= row_sum_next;
        2'd1:    row_store1 <= row_sum_next;
        2'd2:    row_store2 <= row_sum_next;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Column differences
  // ---------------------------------------------------------------------------
  // Column 2k + 1 needs c of column 2k + 2, so beat k waits here for beat
  // k + 1 unless it ends the row. Beats of even k go to banks 0 and 1 (pair
  // 0), beats of odd k to banks 2 and 3 (pair 1), at word k / 2.
  logic        hold_valid;
  logic [8:0]  hold_index;
  logic [15:0] hold_c0;
  logic [15:0] hold_c1;
  logic        hold_row_end;
  logic        hold_row_first;
  logic        hold_last;
  logic        hold_fire;

  assign hold_fire = hold_valid & (beat_valid | hold_row_end);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end
    else begin
      hold_valid <= beat_valid | (hold_valid & ~hold_fire);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      hold_index     <= beat_index;
      hold_c0        <= beat_c0;
      hold_c1        <= beat_c1;
      hold_row_end   <= beat_row_end;
      hold_row_first <= beat_row_first;
      hold_last      <= beat_last;
    end
  end

  // h(x) = c(x+1) - c(x)
  logic        diff_valid;
  logic        diff_pair;
  logic [7:0]  diff_word;
  logic        diff_read;
  logic        diff_last;
  logic        diff_inner;
  logic [15:0] diff_c0;
  logic [15:0] diff_c1;
  logic [16:0] diff_h0;
  logic [16:0] diff_h1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end
    else begin
      diff_valid <= hold_fire;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold_fire) begin
      diff_pair  <= hold_index[0];
      diff_word  <= hold_index[8:1];
      diff_read  <= ~hold_row_first;
      diff_last  <= hold_last;
      diff_inner <= ~hold_row_end;
      diff_c0    <= hold_c0;
      diff_c1    <= hold_c1;
      diff_h0    <= {1'b0, hold_c1} - {1'b0, hold_c0};
      diff_h1    <= {1'b0, beat_c0} - {1'b0, hold_c1};
    end
  end

  // Clipped increments
  logic        delta_valid;
  logic        delta_pair;
  logic [7:0]  delta_word;
  logic        delta_read;
  logic        delta_last;
  logic [15:0] delta_sum0;
  logic [15:0] delta_sum1;
  logic [16:0] delta_diff0;
  logic [16:0] delta_diff1;
  logic        delta_count0;
  logic        delta_count1;

  logic        counted0;
  logic        counted1;

  assign counted0 = ($signed(diff_h0) < $signed(clip_limit)) & ($signed(diff_h0) > $signed(clip_negative));
  assign counted1 = ($signed(diff_h1) < $signed(clip_limit)) & ($signed(diff_h1) > $signed(clip_negative))
                  & diff_inner;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      delta_valid <= 1'b0;
    end
    else begin
      delta_valid <= diff_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (diff_valid) begin
      delta_pair   <= diff_pair;
      delta_word   <= diff_word;
      delta_read   <= diff_read;
      delta_last   <= diff_last;
      delta_sum0   <= diff_c0;
      delta_sum1   <= diff_c1;
      delta_diff0  <= counted0 ? diff_h0 : 17'd0;
      delta_diff1  <= counted1 ? diff_h1 : 17'd0;
      delta_count0 <= counted0;
      delta_count1 <= counted1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank read-modify-write
  // ---------------------------------------------------------------------------
  // The first row of a pass reads nothing and writes its increments in place
  // of the old word. A write that meets a read of its pair waits one cycle.
  logic [1:0]  read_request;
  logic [7:0]  read_addr [2];
  logic [1:0]  write_pending;
  logic [7:0]  write_addr [2];
  logic [63:0] write_even [2];
  logic [63:0] write_odd  [2];
  logic [1:0]  write_last;
  logic [1:0]  write_go;

  logic [63:0] bank_rdata0;
  logic [63:0] bank_rdata1;
  logic [63:0] bank_rdata2;
  logic [63:0] bank_rdata3;

  logic        merge_valid;
  logic        merge_pair;
  logic [7:0]  merge_word;
  logic        merge_last;
  logic [15:0] merge_sum0;
  logic [15:0] merge_sum1;
  logic [16:0] merge_diff0;
  logic [16:0] merge_diff1;
  logic        merge_count0;
  logic        merge_count1;
  logic [61:0] merge_old0;
  logic [61:0] merge_old1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_request <= 2'b00;
    end
    else begin
      read_request[0] <= hold_fire & ~hold_row_first & ~hold_index[0];
      read_request[1] <= hold_fire & ~hold_row_first & hold_index[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold_fire & ~hold_index[0]) begin
      read_addr[0] <= hold_index[8:1];
    end
    if (hold_fire & hold_index[0]) begin
      read_addr[1] <= hold_index[8:1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end
    else begin
      merge_valid <= delta_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (delta_valid) begin
      merge_pair   <= delta_pair;
      merge_word   <= delta_word;
      merge_last   <= delta_last;
      merge_sum0   <= delta_sum0;
      merge_sum1   <= delta_sum1;
      merge_diff0  <= delta_diff0;
      merge_diff1  <= delta_diff1;
      merge_count0 <= delta_count0;
      merge_count1 <= delta_count1;
      merge_old0   <= 62'd0;
      merge_old1   <= 62'd0;
      if (delta_read) begin
        merge_old0 <= delta_pair ? bank_rdata2[61:0] : bank_rdata0[61:0];
        merge_old1 <= delta_pair ? bank_rdata3[61:0] : bank_rdata1[61:0];
      end
    end
  end

  // S in bits 25:0, D in bits 51:26, N in bits 61:52
  logic [63:0] merged0;
  logic [63:0] merged1;

  assign merged0 = {2'b00,
                    merge_old0[61:52] + {9'd0, merge_count0},
                    merge_old0[51:26] + {{9{merge_diff0[16]}}, merge_diff0},
                    merge_old0[25:0] + {10'd0, merge_sum0}};
  assign merged1 = {2'b00,
                    merge_old1[61:52] + {9'd0, merge_count1},
                    merge_old1[51:26] + {{9{merge_diff1[16]}}, merge_diff1},
                    merge_old1[25:0] + {10'd0, merge_sum1}};

  assign write_go = write_pending & ~read_request;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pending <= 2'b00;
      stats_done    <= 1'b0;
      busy          <= 1'b0;
    end
    else begin
      write_pending[0] <= (merge_valid & ~merge_pair) | (write_pending[0] & ~write_go[0]);
      write_pending[1] <= (merge_valid & merge_pair) | (write_pending[1] & ~write_go[1]);
      stats_done       <= |(write_go & write_last);
      if (stat_valid) begin
        busy <= 1'b1;
      end
      else if (|(write_go & write_last)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (merge_valid & ~merge_pair) begin
      write_addr[0] <= merge_word;
      write_even[0] <= merged0;
      write_odd[0]  <= merged1;
      write_last[0] <= merge_last;
    end
    if (merge_valid & merge_pair) begin
      write_addr[1] <= merge_word;
      write_even[1] <= merged0;
      write_odd[1]  <= merged1;
      write_last[1] <= merge_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [3:0]   port_read;
  logic [7:0]   pair_addr0;
  logic [7:0]   pair_addr1;
  logic         row_ce;
  logic [7:0]   row_addr;
  logic [127:0] row_wdata;
  logic [127:0] row_rdata;

  assign port_read[0] = rd_en & ~rd_row & (rd_index[1:0] == 2'd0);
  assign port_read[1] = rd_en & ~rd_row & (rd_index[1:0] == 2'd1);
  assign port_read[2] = rd_en & ~rd_row & (rd_index[1:0] == 2'd2);
  assign port_read[3] = rd_en & ~rd_row & (rd_index[1:0] == 2'd3);

  // One AND-OR level with selects from flip-flops
  assign pair_addr0 = ({8{read_request[0]}} & read_addr[0]) |
                      ({8{write_go[0]}} & write_addr[0]) |
                      ({8{~busy}} & rd_index[9:2]);
  assign pair_addr1 = ({8{read_request[1]}} & read_addr[1]) |
                      ({8{write_go[1]}} & write_addr[1]) |
                      ({8{~busy}} & rd_index[9:2]);

  assign row_ce    = row_write | (rd_en & rd_row);
  assign row_addr  = row_write ? row_write_addr : rd_index[9:2];
  assign row_wdata = {6'd0, row_sum, 6'd0, row_store2, 6'd0, row_store1, 6'd0, row_store0};

  nuc_sram_256x64 u_stat_bank0 (
    .clk   (clk),
    .ce    (read_request[0] | write_pending[0] | port_read[0]),
    .we    (write_go[0]),
    .addr  (pair_addr0),
    .wdata (write_even[0]),
    .rdata (bank_rdata0)
  );

  nuc_sram_256x64 u_stat_bank1 (
    .clk   (clk),
    .ce    (read_request[0] | write_pending[0] | port_read[1]),
    .we    (write_go[0]),
    .addr  (pair_addr0),
    .wdata (write_odd[0]),
    .rdata (bank_rdata1)
  );

  nuc_sram_256x64 u_stat_bank2 (
    .clk   (clk),
    .ce    (read_request[1] | write_pending[1] | port_read[2]),
    .we    (write_go[1]),
    .addr  (pair_addr1),
    .wdata (write_even[1]),
    .rdata (bank_rdata2)
  );

  nuc_sram_256x64 u_stat_bank3 (
    .clk   (clk),
    .ce    (read_request[1] | write_pending[1] | port_read[3]),
    .we    (write_go[1]),
    .addr  (pair_addr1),
    .wdata (write_odd[1]),
    .rdata (bank_rdata3)
  );

  nuc_sram_256x128 u_row_sum (
    .clk   (clk),
    .ce    (row_ce),
    .we    (row_write),
    .addr  (row_addr),
    .wdata (row_wdata),
    .rdata (row_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  logic        read_row;
  logic [1:0]  read_lane;
  logic [63:0] read_word;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= rd_en;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rd_en) begin
      read_row  <= rd_row;
      read_lane <= rd_index[1:0];
    end
  end

  always_comb begin
    case (read_lane)
      2'd0:    read_word = bank_rdata0;
      2'd1:    read_word = bank_rdata1;
      2'd2:    read_word = bank_rdata2;
      default: read_word = bank_rdata3;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      if (read_row) begin
        rd_sum   <= row_rdata[32 * read_lane +: 26];
        rd_diff  <= 26'd0;
        rd_count <= 10'd0;
      end
      else begin
        rd_sum   <= read_word[25:0];
        rd_diff  <= read_word[51:26];
        rd_count <= read_word[61:52];
      end
    end
  end

endmodule
