// -----------------------------------------------------------------------------
// nuc_pixel_path.sv : pixel correction, residual update and output buffer
// -----------------------------------------------------------------------------
module nuc_pixel_path (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [63:0]   s_tdata,
  input  logic          s_tvalid,
  input  logic          s_tlast,
  input  logic          s_tuser,
  output logic          s_tready,

  output logic [63:0]   m_tdata,
  output logic          m_tvalid,
  output logic          m_tlast,
  output logic          m_tuser,
  input  logic          m_tready,

  input  logic          pass_start,
  input  logic          pass_correct,
  output logic          pass_done,
  output logic          framing_error,

  input  logic [10:0]   cfg_width,
  input  logic [9:0]    cfg_height,
  input  logic          cfg_sensor,
  input  logic [15:0]   cfg_edge,
  input  logic [3:0]    cfg_k_res,

  output logic          col_ce,
  output logic [7:0]    col_addr,
  input  logic [127:0]  col_rdata,
  output logic          row_ce,
  output logic [7:0]    row_addr,
  input  logic [127:0]  row_rdata,

  output logic          stat_valid,
  output logic [9:0]    stat_x,
  output logic [9:0]    stat_y,
  output logic [15:0]   stat_c0,
  output logic [15:0]   stat_c1,
  output logic          stat_last
);

  localparam int BUFFER_DEPTH = 16;
  localparam int MEMORY_DEPTH = BUFFER_DEPTH - 1;

  typedef struct packed {
    logic [8:0] beat;
    logic [9:0] row;
    logic       row_start;
    logic       row_end;
    logic       first;
    logic       last;
  } beat_tag_t;

  typedef struct packed {
    logic        last;
    logic        first;
    logic        row_end;
    logic [63:0] data;
  } out_entry_t;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic active;

  // The pulse outputs keep the clock running for the edge that clears them
  nuc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active | pass_start | pass_done | framing_error | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Pass configuration
  // ---------------------------------------------------------------------------
  logic [8:0]  beat_last;
  logic [6:0]  word_last;
  logic [9:0]  row_last;
  logic        sensor;
  logic [7:0]  row_base;
  logic [16:0] edge_limit;
  logic [3:0]  k_res;

  always_ff @(posedge gated_clk) begin
    if (pass_start) begin
      beat_last  <= 9'(cfg_width[10:1] - 10'd1);
      word_last  <= 7'(cfg_width[10:3] - 8'd1);
      row_last   <= cfg_height - 10'd1;
      sensor     <= cfg_sensor;
      row_base   <= cfg_sensor ? 8'd96 : 8'd0;
      edge_limit <= {cfg_edge, 1'b0};
      k_res      <= cfg_k_res;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass control and input framing
  // ---------------------------------------------------------------------------
  logic        correct;
  logic [2:0]  prefetch;
  logic        streaming;
  logic [8:0]  beat;
  logic [9:0]  row;
  logic [4:0]  outstanding;
  logic        output_frame_last;

  logic        in_hs;
  logic        out_hs;
  logic        row_end_beat;
  logic        frame_first_beat;
  logic        frame_last_beat;
  logic        pass_end;
  logic        streaming_next;
  logic [4:0]  outstanding_next;

  assign in_hs            = s_tvalid & s_tready;
  assign out_hs           = m_tvalid & m_tready;
  assign row_end_beat     = (beat == beat_last);
  assign frame_first_beat = (beat == 9'd0) & (row == 10'd0);
  assign frame_last_beat  = row_end_beat & (row == row_last);

  assign pass_end         = correct ? (out_hs & output_frame_last) : (stat_valid & stat_last);
  assign streaming_next   = (prefetch == 3'd4) | (streaming & ~(in_hs & frame_last_beat));
  assign outstanding_next = outstanding + 5'(in_hs & correct) - 5'(out_hs);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active        <= 1'b0;
      correct       <= 1'b0;
      prefetch      <= 3'd0;
      streaming     <= 1'b0;
      beat          <= 9'd0;
      row           <= 10'd0;
      outstanding   <= 5'd0;
      s_tready      <= 1'b0;
      pass_done     <= 1'b0;
      framing_error <= 1'b0;
    end
    else begin
      pass_done     <= pass_end;
      framing_error <= in_hs & ((s_tuser ^ frame_first_beat) | (s_tlast ^ row_end_beat));
      streaming     <= streaming_next;
      outstanding   <= outstanding_next;

      // The buffer holds 16 beats, so a beat is taken only while fewer than
      // 16 are in flight or waiting. The statistics pass has no output.
      s_tready      <= streaming_next & ~outstanding_next[4];

      if (pass_start) begin
        active   <= 1'b1;
        correct  <= pass_correct;
        prefetch <= 3'd1;
        beat     <= 9'd0;
        row      <= 10'd0;
      end
      else begin
        if (pass_end) begin
          active <= 1'b0;
        end
        if (prefetch == 3'd4) begin
          prefetch <= 3'd0;
        end
        else if (prefetch != 3'd0) begin
          prefetch <= prefetch + 3'd1;
        end
        if (in_hs) begin
          if (row_end_beat) begin
            beat <= 9'd0;
            row  <= row + 10'd1;
          end
          else begin
            beat <= beat + 9'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offset prefetch
  // ---------------------------------------------------------------------------
  // A column word serves four beats and is double buffered. A row word serves
  // eight rows, and the entry of the current row is kept apart, so the next
  // word can be loaded during the last row of a group. The second column word
  // of a pass is read four cycles after the first, so no table is read more
  // often than every four cycles.
  logic [127:0] col_current;
  logic [127:0] col_next;
  logic [127:0] row_word;
  logic [15:0]  row_offset;
  logic         col_capture;
  logic         row_capture;
  logic [6:0]   col_fetch;

  logic         col_advance;
  logic         row_advance;
  logic         row_fetch;
  logic [2:0]   row_entry_next;

  assign col_advance    = in_hs & (beat[1:0] == 2'd3) & ~frame_last_beat;
  assign row_advance    = in_hs & row_end_beat & ~frame_last_beat;
  assign row_fetch      = row_advance & (row[2:0] == 3'd6) & (row[9:3] != row_last[9:3]);
  assign row_entry_next = row[2:0] + 3'd1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      col_ce      <= 1'b0;
      row_ce      <= 1'b0;
      col_capture <= 1'b0;
      row_capture <= 1'b0;
      col_fetch   <= 7'd0;
    end
    else begin
      col_capture <= col_ce;
      row_capture <= row_ce;
      col_ce      <= pass_start | (prefetch == 3'd4) | col_advance;
      row_ce      <= pass_start | row_fetch;
      if (pass_start) begin
        col_fetch <= 7'd1;
      end
      else if ((prefetch == 3'd4) | col_advance) begin
        col_fetch <= (col_fetch == word_last) ? 7'd0 : col_fetch + 7'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_start) begin
      col_addr <= {cfg_sensor, 7'd0};
      row_addr <= cfg_sensor ? 8'd96 : 8'd0;
    end
    else begin
      if ((prefetch == 3'd4) | col_advance) begin
        col_addr <= {sensor, col_fetch};
      end
      if (row_fetch) begin
        row_addr <= row_base + {1'b0, row[9:3]} + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (col_capture) begin
      col_next <= col_rdata;
    end
    if (row_capture) begin
      row_word <= row_rdata;
    end
    if ((prefetch == 3'd3) | col_advance) begin
      col_current <= col_next;
    end
    if (prefetch == 3'd3) begin
      row_offset <= row_word[15:0];
    end
    else if (row_advance) begin
      row_offset <= row_word[16 * row_entry_next +: 16];
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic        input_valid;
  logic [13:0] input_raw0;
  logic [13:0] input_raw1;
  logic [15:0] input_res0;
  logic [15:0] input_res1;
  logic [15:0] input_col0;
  logic [15:0] input_col1;
  logic [15:0] input_row;
  beat_tag_t   input_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= in_hs;
    end
  end

  // The data register loads on every cycle of a pass and the next stage takes
  // it only with input_valid. This keeps the late s_tvalid off its enables.
  always_ff @(posedge gated_clk) begin
    if (streaming) begin
      input_res0          <= s_tdata[15:0];
      input_raw0          <= s_tdata[29:16];
      input_res1          <= s_tdata[47:32];
      input_raw1          <= s_tdata[61:48];
      input_col0          <= col_current[32 * beat[1:0] +: 16];
      input_col1          <= col_current[32 * beat[1:0] + 16 +: 16];
      input_row           <= row_offset;
      input_tag.beat      <= beat;
      input_tag.row       <= row;
      input_tag.row_start <= (beat == 9'd0);
      input_tag.row_end   <= row_end_beat;
      input_tag.first     <= frame_first_beat;
      input_tag.last      <= frame_last_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------
  // term = rshift_round(col_off + row_off + res, 2)
  logic        term_valid;
  logic [15:0] term0;
  logic [15:0] term1;
  logic [13:0] term_raw0;
  logic [13:0] term_raw1;
  logic [15:0] term_res0;
  logic [15:0] term_res1;
  beat_tag_t   term_tag;

  logic [17:0] offset_sum0;
  logic [17:0] offset_sum1;

  assign offset_sum0 = 18'($signed(input_col0)) + 18'($signed(input_row)) + 18'($signed(input_res0)) + 18'd2;
  assign offset_sum1 = 18'($signed(input_col1)) + 18'($signed(input_row)) + 18'($signed(input_res1)) + 18'd2;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end
    else begin
      term_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_valid) begin
      term0     <= offset_sum0[17:2];
      term1     <= offset_sum1[17:2];
      term_raw0 <= input_raw0;
      term_raw1 <= input_raw1;
      term_res0 <= input_res0;
      term_res1 <= input_res1;
      term_tag  <= input_tag;
    end
  end

  // c = sat_u16(4 * raw - term)
  logic        pixel_valid;
  logic [15:0] pixel_c0;
  logic [15:0] pixel_c1;
  logic [15:0] pixel_res0;
  logic [15:0] pixel_res1;
  beat_tag_t   pixel_tag;

  logic [17:0] level0;
  logic [17:0] level1;
  logic [15:0] corrected0;
  logic [15:0] corrected1;

  assign level0 = {2'b00, term_raw0, 2'b00} - 18'($signed(term0));
  assign level1 = {2'b00, term_raw1, 2'b00} - 18'($signed(term1));

  always_comb begin
    corrected0 = level0[15:0];
    corrected1 = level1[15:0];
    if (level0[17]) begin
      corrected0 = 16'h0000;
    end
    else if (level0[16]) begin
      corrected0 = 16'hffff;
    end
    if (level1[17]) begin
      corrected1 = 16'h0000;
    end
    else if (level1[16]) begin
      corrected1 = 16'hffff;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
      stat_valid  <= 1'b0;
    end
    else begin
      pixel_valid <= term_valid & correct;
      stat_valid  <= term_valid & ~correct;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (term_valid) begin
      pixel_c0   <= corrected0;
      pixel_c1   <= corrected1;
      pixel_res0 <= term_res0;
      pixel_res1 <= term_res1;
      pixel_tag  <= term_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics report
  // ---------------------------------------------------------------------------
  assign stat_x    = {pixel_tag.beat, 1'b0};
  assign stat_y    = pixel_tag.row;
  assign stat_c0   = pixel_c0;
  assign stat_c1   = pixel_c1;
  assign stat_last = pixel_tag.last;

  // ---------------------------------------------------------------------------
  // Neighbour hold
  // ---------------------------------------------------------------------------
  // Pixel 2k + 1 needs c of pixel 2k + 2, so beat k waits here for beat k + 1
  // unless it ends the row. The left neighbour of a beat is chosen when the
  // beat enters, which is always a row start when the hold is empty, and
  // 2 c - c of the other pixel is formed there to shorten the next stage.
  logic        hold_valid;
  logic [15:0] hold_c0;
  logic [15:0] hold_c1;
  logic [15:0] hold_res0;
  logic [15:0] hold_res1;
  logic        hold_row_end;
  logic        hold_first;
  logic        hold_last;
  logic [15:0] hold_left;
  logic [17:0] hold_base0;
  logic [17:0] hold_base1;
  logic        hold_fire;

  assign hold_fire = hold_valid & (pixel_valid | hold_row_end);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end
    else begin
      hold_valid <= pixel_valid | (hold_valid & ~hold_fire);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pixel_valid) begin
      hold_c0        <= pixel_c0;
      hold_c1        <= pixel_c1;
      hold_res0      <= pixel_res0;
      hold_res1      <= pixel_res1;
      hold_row_end   <= pixel_tag.row_end;
      hold_first     <= pixel_tag.first;
      hold_last      <= pixel_tag.last;
      hold_left      <= pixel_tag.row_start ? pixel_c0 : hold_c1;
      hold_base0     <= {1'b0, pixel_c0, 1'b0} - {2'b00, pixel_c1};
      hold_base1     <= {1'b0, pixel_c1, 1'b0} - {2'b00, pixel_c0};
    end
  end

  // ---------------------------------------------------------------------------
  // Residual update
  // ---------------------------------------------------------------------------
  // d = 2 c(x) - c(x-1) - c(x+1), with -d alongside so the magnitude is a mux
  logic        error_valid;
  logic [16:0] error_pos0;
  logic [16:0] error_pos1;
  logic [16:0] error_flip0;
  logic [16:0] error_flip1;
  logic        error_neg0;
  logic        error_neg1;
  logic [15:0] error_c0;
  logic [15:0] error_c1;
  logic [15:0] error_res0;
  logic [15:0] error_res1;
  logic [2:0]  error_tag;

  logic [15:0] right_c;
  logic [18:0] high_pass0;
  logic [18:0] high_pass1;
  logic [18:0] high_neg0;
  logic [18:0] high_neg1;

  assign right_c    = hold_row_end ? hold_c1 : pixel_c0;
  assign high_pass0 = 19'($signed(hold_base0)) - {3'b000, hold_left};
  assign high_pass1 = 19'($signed(hold_base1)) - {3'b000, right_c};
  assign high_neg0  = {3'b000, hold_left} - 19'($signed(hold_base0));
  assign high_neg1  = {3'b000, right_c} - 19'($signed(hold_base1));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end
    else begin
      error_valid <= hold_fire;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold_fire) begin
      error_pos0  <= high_pass0[16:0];
      error_pos1  <= high_pass1[16:0];
      error_flip0 <= high_neg0[16:0];
      error_flip1 <= high_neg1[16:0];
      error_neg0  <= high_pass0[18];
      error_neg1  <= high_pass1[18];
      error_c0    <= hold_c0;
      error_c1    <= hold_c1;
      error_res0  <= hold_res0;
      error_res1  <= hold_res1;
      error_tag   <= {hold_last, hold_first, hold_row_end};
    end
  end

  // a = rshift_round(2 |d|, k_res) = (2|d| >> k) + bit k-1 of 2|d|
  logic        step_valid;
  logic [17:0] step_shift0;
  logic [17:0] step_shift1;
  logic        step_round0;
  logic        step_round1;
  logic        step_neg0;
  logic        step_neg1;
  logic        step_apply0;
  logic        step_apply1;
  logic [15:0] step_c0;
  logic [15:0] step_c1;
  logic [15:0] step_res0;
  logic [15:0] step_res1;
  logic [2:0]  step_tag;

  logic [16:0] magnitude0;
  logic [16:0] magnitude1;
  logic [17:0] doubled0;
  logic [17:0] doubled1;
  logic [18:0] round_bits0;
  logic [18:0] round_bits1;

  assign magnitude0  = error_neg0 ? error_flip0 : error_pos0;
  assign magnitude1  = error_neg1 ? error_flip1 : error_pos1;
  assign doubled0    = {magnitude0, 1'b0};
  assign doubled1    = {magnitude1, 1'b0};
  assign round_bits0 = {doubled0, 1'b0};
  assign round_bits1 = {doubled1, 1'b0};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end
    else begin
      step_valid <= error_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (error_valid) begin
      step_shift0 <= doubled0 >> k_res;
      step_shift1 <= doubled1 >> k_res;
      step_round0 <= round_bits0[{1'b0, k_res}];
      step_round1 <= round_bits1[{1'b0, k_res}];
      step_neg0   <= error_neg0;
      step_neg1   <= error_neg1;
      step_apply0 <= (magnitude0 < edge_limit);
      step_apply1 <= (magnitude1 < edge_limit);
      step_c0     <= error_c0;
      step_c1     <= error_c1;
      step_res0   <= error_res0;
      step_res1   <= error_res1;
      step_tag    <= error_tag;
    end
  end

  // res_new = sat16(res +- a) inside the edge limit
  logic        update_valid;
  out_entry_t  update_entry;

  logic [19:0] res_sum0;
  logic [19:0] res_sum1;
  logic [15:0] res_new0;
  logic [15:0] res_new1;

  assign res_sum0 = 20'($signed(step_res0)) + ({2'b00, step_shift0} ^ {20{step_neg0}})
                  + 20'(step_round0 ^ step_neg0);
  assign res_sum1 = 20'($signed(step_res1)) + ({2'b00, step_shift1} ^ {20{step_neg1}})
                  + 20'(step_round1 ^ step_neg1);

  always_comb begin
    res_new0 = step_res0;
    res_new1 = step_res1;
    if (step_apply0) begin
      res_new0 = res_sum0[15:0];
      if (res_sum0[19] & ~(&res_sum0[18:15])) begin
        res_new0 = 16'h8000;
      end
      else if (~res_sum0[19] & (|res_sum0[18:15])) begin
        res_new0 = 16'h7fff;
      end
    end
    if (step_apply1) begin
      res_new1 = res_sum1[15:0];
      if (res_sum1[19] & ~(&res_sum1[18:15])) begin
        res_new1 = 16'h8000;
      end
      else if (~res_sum1[19] & (|res_sum1[18:15])) begin
        res_new1 = 16'h7fff;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end
    else begin
      update_valid <= step_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_valid) begin
      update_entry.data    <= {step_c1, res_new1, step_c0, res_new0};
      update_entry.row_end <= step_tag[0];
      update_entry.first   <= step_tag[1];
      update_entry.last    <= step_tag[2];
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------
  // Sixteen entries: the port register and fifteen behind it. An update goes
  // straight to the port register when the buffer behind it is empty. Every
  // update is written at the write pointer and only the pointer move depends
  // on m_tready, to keep the late m_tready off the memory enables.
  out_entry_t  buffer_memory [MEMORY_DEPTH];
  logic [3:0]  buffer_write;
  logic [3:0]  buffer_read;
  logic [3:0]  buffer_count;

  logic        buffer_filled;
  logic        port_free;
  logic        port_load;
  logic        buffer_pop;
  logic        buffer_push;

  assign buffer_filled = (buffer_count != 4'd0);
  assign port_free     = ~m_tvalid | m_tready;
  assign port_load     = port_free & (buffer_filled | update_valid);
  assign buffer_pop    = port_free & buffer_filled;
  assign buffer_push   = update_valid & ~(port_free & ~buffer_filled);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_tvalid     <= 1'b0;
      buffer_write <= 4'd0;
      buffer_read  <= 4'd0;
      buffer_count <= 4'd0;
    end
    else begin
      m_tvalid     <= port_load | (m_tvalid & ~m_tready);
      buffer_count <= buffer_count + 4'(buffer_push) - 4'(buffer_pop);
      if (buffer_push) begin
        buffer_write <= (buffer_write == 4'(MEMORY_DEPTH - 1)) ? 4'd0 : buffer_write + 4'd1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 4'(MEMORY_DEPTH - 1)) ? 4'd0 : buffer_read + 4'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (update_valid) begin
      buffer_memory[buffer_write] <= update_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (port_load) begin
      {output_frame_last, m_tuser, m_tlast, m_tdata} <= buffer_filled ? buffer_memory[buffer_read]
                                                                      : update_entry;
    end
  end

endmodule
