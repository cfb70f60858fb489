// -----------------------------------------------------------------------------
// nuc_blend.sv : stripe estimate blended into the offset tables
// -----------------------------------------------------------------------------
module nuc_blend (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          start,
  input  logic          row,
  input  logic          sensor,
  output logic          done,
  input  logic [10:0]   cfg_width,
  input  logic [9:0]    cfg_height,
  input  logic [3:0]    cfg_k_blend,
  input  logic [22:0]   recip_width,
  input  logic [22:0]   recip_height,
  output logic          vec_rd_en,
  output logic [5:0]    vec_rd_addr,
  input  logic [255:0]  vec_mean,
  input  logic [255:0]  vec_primal,
  output logic          tab_ce,
  output logic          tab_we,
  output logic          tab_row,
  output logic [7:0]    tab_addr,
  output logic [127:0]  tab_wdata,
  input  logic [127:0]  col_rdata,
  input  logic [127:0]  row_rdata,
  input  logic [3:0]    mean_clear,
  output logic [63:0]   table_mean
);

  // Saturation from the sign and the bits above it, with no comparator
  function automatic logic signed [15:0] sat16(input logic signed [23:0] value);
    if (!value[23] && (value[22:15] != 8'h00)) begin
      return 16'sh7fff;
    end
    else if (value[23] && (value[22:15] != 8'hff)) begin
      return 16'sh8000;
    end
    else begin
      return value[15:0];
    end
  endfunction

  localparam int STAGES = 6;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic busy;
  logic gated_clk;

  nuc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy | start | done | (|mean_clear) | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Blend parameters, captured at start
  // ---------------------------------------------------------------------------
  logic signed [15:0] stored_mean [4];
  logic [1:0]         mean_select;
  logic [7:0]         table_base;
  logic [6:0]         last_word;
  logic [3:0]         k_blend;
  logic [17:0]        round_half;
  logic signed [15:0] previous_mean;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      mean_select   <= {row, sensor};
      tab_row       <= row;
      table_base    <= row ? (sensor ? 8'd96 : 8'd0) : {sensor, 7'd0};
      last_word     <= row ? 7'(cfg_height[9:3] - 7'd1) : 7'(cfg_width[10:3] - 8'd1);
      k_blend       <= cfg_k_blend;
      round_half    <= (18'd1 << cfg_k_blend) >> 1;
      previous_mean <= stored_mean[{row, sensor}];
    end
  end

  // ---------------------------------------------------------------------------
  // Word sequence
  // ---------------------------------------------------------------------------
  // A table word enters every second cycle. Stage 0 reads its half vector
  // word, stage 1 reads the table word, stage 3 adds the step, stage 4
  // saturates and stage 6 writes the word back, so table reads (odd stages
  // after issue) and writes (even) take alternate cycles.
  logic              issuing;
  logic              phase;
  logic              issue;
  logic [6:0]        word;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;
  logic [6:0]        stage_word [STAGES];
  logic              multiply_done;

  assign issue = start | (issuing & phase);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
      phase   <= 1'b0;
      done    <= 1'b0;
    end
    else begin
      done  <= multiply_done;
      phase <= ~phase & ~start;
      if (start) begin
        busy    <= 1'b1;
        issuing <= 1'b1;
      end
      else if (issue & (word == last_word)) begin
        issuing <= 1'b0;
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      word <= 7'd1;
    end
    else if (issue) begin
      word <= word + 7'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_word[0] <= start ? 7'd0 : word;
    stage_last[0] <= ~start & (word == last_word);
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_word[stage] <= stage_word[stage-1];
    end
    stage_last[STAGES-1:1] <= stage_last[STAGES-2:0];
  end

  assign vec_rd_en   = stage_valid[0];
  assign vec_rd_addr = stage_word[0][6:1];

  // Table port, registered one stage ahead
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tab_ce <= 1'b0;
      tab_we <= 1'b0;
    end
    else begin
      tab_ce <= stage_valid[0] | stage_valid[5];
      tab_we <= stage_valid[5];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[5]) begin
      tab_addr <= table_base + {1'b0, stage_word[5]};
    end
    else if (stage_valid[0]) begin
      tab_addr <= table_base + {1'b0, stage_word[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Offset update
  // ---------------------------------------------------------------------------
  logic [127:0]       mean_capture;
  logic [127:0]       primal_capture;
  logic [127:0]       offset_capture;
  logic signed [17:0] step [8];
  logic signed [18:0] offset_sum [8];
  logic signed [15:0] offset_new [8];

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      mean_capture   <= stage_word[1][0] ? vec_mean[255:128] : vec_mean[127:0];
      primal_capture <= stage_word[1][0] ? vec_primal[255:128] : vec_primal[127:0];
    end
    if (stage_valid[2]) begin
      offset_capture <= tab_row ? row_rdata : col_rdata;
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic signed [15:0] mean_value;
    logic signed [15:0] primal_value;
    logic signed [15:0] offset_value;
    logic signed [17:0] difference;
    logic signed [17:0] shifted;

    assign mean_value   = mean_capture[16*entry +: 16];
    assign primal_value = primal_capture[16*entry +: 16];
    assign offset_value = offset_capture[16*entry +: 16];

    // rshift_round(m - u, k_blend) as one add of the rounding half and a
    // shift. The previous table mean is taken off here, in stage 2, so that
    // stage 3 adds only two terms after the table read, whose data cross the
    // block from the table SRAMs. The sum is registered in stage 3 and
    // saturated in stage 4, since add and saturation in one cycle were the
    // longest path of the block.
    assign difference = 18'(mean_value) - 18'(primal_value) + signed'(round_half);
    assign shifted    = difference >>> k_blend;

    always_ff @(posedge gated_clk) begin
      if (stage_valid[2]) begin
        step[entry] <= 18'(signed'(shifted[16:0])) - 18'(previous_mean);
      end
      if (stage_valid[3]) begin
        offset_sum[entry] <= 19'(offset_value) + 19'(step[entry]);
      end
      if (stage_valid[4]) begin
        offset_new[entry] <= sat16(24'(offset_sum[entry]));
      end
    end

    assign tab_wdata[16*entry +: 16] = offset_new[entry];
  end


  // ---------------------------------------------------------------------------
  // Table mean
  // ---------------------------------------------------------------------------
  // The sum is multiplied by the 23-bit reciprocal one bit a cycle, by shift
  // and add. The blend runs twice a frame, so the 23 cycles cost nothing,
  // while a product in fewer cycles was the longest path of the block. The
  // step of bit 0 is taken with the start of the product, which keeps the
  // phase as long as before the saturation stage was added.
  localparam int RECIP_BITS = 23;

  logic signed [17:0] quad_sum [2];
  logic               sum_valid;
  logic               sum_last;
  logic signed [26:0] total;
  logic               multiply_start;
  logic               multiplying;
  logic [4:0]         multiply_step;
  logic [22:0]        reciprocal;
  logic [22:0]        reciprocal_shift;
  logic signed [50:0] addend;
  logic signed [50:0] product;

  // The word is summed in two halves of four entries, registered in stage
  // 5, which are added to the total in stage 6
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_last  <= 1'b0;
    end
    else begin
      sum_valid <= stage_valid[5];
      sum_last  <= stage_valid[5] & stage_last[5];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[5]) begin
      for (int half = 0; half < 2; half++) begin
        quad_sum[half] <= 18'(offset_new[4*half])     + 18'(offset_new[4*half + 1])
                        + 18'(offset_new[4*half + 2]) + 18'(offset_new[4*half + 3]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      total <= 27'sd0;
    end
    else if (sum_valid) begin
      total <= total + 27'(quad_sum[0]) + 27'(quad_sum[1]);
    end
  end

  // Steps 1 to 22 follow the start, which takes bit 0
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      multiply_start <= 1'b0;
      multiplying    <= 1'b0;
      multiply_done  <= 1'b0;
      multiply_step  <= 5'd0;
    end
    else begin
      multiply_start <= sum_last;
      multiply_done  <= multiplying & (multiply_step == 5'(RECIP_BITS - 2));
      if (multiply_start) begin
        multiplying   <= 1'b1;
        multiply_step <= 5'd0;
      end
      else if (multiplying) begin
        multiplying   <= (multiply_step != 5'(RECIP_BITS - 2));
        multiply_step <= multiply_step + 5'd1;
      end
    end
  end

  assign reciprocal = tab_row ? recip_height : recip_width;

  // Half of the 28-bit fraction is added first, for rounding half up
  always_ff @(posedge gated_clk) begin
    if (multiply_start) begin
      reciprocal_shift <= reciprocal >> 1;
      addend           <= 51'(total) <<< 1;
      product          <= (51'sd1 <<< 27) + (reciprocal[0] ? 51'(total) : 51'sd0);
    end
    else if (multiplying) begin
      reciprocal_shift <= reciprocal_shift >> 1;
      addend           <= addend <<< 1;
      if (reciprocal_shift[0]) begin
        product <= product + addend;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (rst | mean_clear[index]) begin
        stored_mean[index] <= 16'sd0;
      end
      else if (multiply_done & (mean_select == 2'(index))) begin
        stored_mean[index] <= sat16(24'(product >>> 28));
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_mean
    assign table_mean[16*index +: 16] = stored_mean[index];
  end

endmodule
