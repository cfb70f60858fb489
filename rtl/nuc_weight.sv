// -----------------------------------------------------------------------------
// nuc_weight.sv : means, edge histogram and threshold of one direction
// -----------------------------------------------------------------------------
module nuc_weight (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         row,
  output logic         done,
  input  logic [10:0]  cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [7:0]   cfg_percentile,
  input  logic [3:0]   cfg_hist_shift_col,
  input  logic [3:0]   cfg_hist_shift_row,
  output logic         stat_rd_en,
  output logic         stat_rd_row,
  output logic [9:0]   stat_rd_index,
  input  logic [25:0]  stat_rd_sum,
  input  logic [25:0]  stat_rd_diff,
  input  logic [9:0]   stat_rd_count,
  output logic         init_we,
  output logic [5:0]   init_addr,
  output logic [255:0] init_wdata,
  output logic [20:0]  tau,
  output logic [22:0]  recip_width,
  output logic [22:0]  recip_height
);

  function automatic logic [15:0] divide_step(input logic [14:0] remainder,
                                              input logic [14:0] divisor);
    if (remainder >= divisor) begin
      return {1'b1, remainder - divisor};
    end
    else begin
      return {1'b0, remainder};
    end
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    SWEEP_MEAN,
    GAP,
    SWEEP_VECTOR,
    FINISH
  } state_t;

  localparam int STAGES = 8;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  state_t state;
  logic   busy;
  logic   gated_clk;

  assign busy = (state != IDLE);

  nuc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy | start | done | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Configuration, isolated while idle
  // ---------------------------------------------------------------------------
  logic        row_phase;
  logic [10:0] width;
  logic [9:0]  height;
  logic [7:0]  percentile;
  logic [3:0]  hist_shift;
  logic [9:0]  last_index;

  assign width      = cfg_width & {11{busy}};
  assign height     = cfg_height & {10{busy}};
  assign percentile = cfg_percentile & {8{busy}};
  assign hist_shift = (row_phase ? cfg_hist_shift_row : cfg_hist_shift_col) & {4{busy}};
  assign last_index = row_phase ? height - 10'd1 : 10'(width - 11'd1);

  // ---------------------------------------------------------------------------
  // Reciprocals
  // ---------------------------------------------------------------------------
  // recip(n) = floor((2^28 + floor(n/2)) / n) has no quotient bits above 22
  // for n >= 48, so the division starts with the remainder 2^28 >> 23 = 32
  // and shifts in the 23 low dividend bits, which are floor(n/2).
  logic        dividing;
  logic        divide_width;
  logic [4:0]  divide_count;
  logic [10:0] divide_remainder;
  logic [22:0] dividend_bits;
  logic [10:0] divisor;
  logic [11:0] remainder_shifted;
  logic [12:0] trial;
  logic        quotient_bit;
  logic        height_ready;

  assign divisor           = divide_width ? width : {1'b0, height};
  assign remainder_shifted = {divide_remainder, dividend_bits[22]};
  assign trial             = {1'b0, remainder_shifted} - {2'b00, divisor};
  assign quotient_bit      = ~trial[12];
  assign height_ready      = dividing & ~divide_width & (divide_count == 5'd22);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      dividing <= 1'b0;
    end
    else if (start & ~row) begin
      dividing <= 1'b1;
    end
    else if (dividing & divide_width & (divide_count == 5'd22)) begin
      dividing <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      divide_width     <= 1'b0;
      divide_count     <= 5'd0;
      divide_remainder <= 11'd32;
      dividend_bits    <= {14'd0, cfg_height[9:1]};
    end
    else if (dividing) begin
      if (divide_count == 5'd22) begin
        divide_width     <= 1'b1;
        divide_count     <= 5'd0;
        divide_remainder <= 11'd32;
        dividend_bits    <= {13'd0, width[10:1]};
      end
      else begin
        divide_count     <= divide_count + 5'd1;
        divide_remainder <= quotient_bit ? trial[10:0] : remainder_shifted[10:0];
        dividend_bits    <= {dividend_bits[21:0], 1'b0};
      end
      if (divide_width) begin
        recip_width <= {recip_width[21:0], quotient_bit};
      end
      else begin
        recip_height <= {recip_height[21:0], quotient_bit};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence and statistics reads
  // ---------------------------------------------------------------------------
  logic       read_mean;
  logic       read_last;
  logic [1:0] gap_count;
  logic       vector_done;
  logic       tau_ready;

  assign read_last = (stat_rd_index == last_index);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state       <= IDLE;
      stat_rd_en  <= 1'b0;
      done        <= 1'b0;
    end
    else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (row) begin
              state      <= SWEEP_VECTOR;
              stat_rd_en <= 1'b1;
            end
            else begin
              state <= DIVIDE;
            end
          end
        end
        DIVIDE: begin
          if (height_ready) begin
            state      <= SWEEP_MEAN;
            stat_rd_en <= 1'b1;
          end
        end
        SWEEP_MEAN: begin
          if (read_last) begin
            state      <= GAP;
            stat_rd_en <= 1'b0;
          end
        end
        GAP: begin
          if (gap_count == 2'd3) begin
            state      <= SWEEP_VECTOR;
            stat_rd_en <= 1'b1;
          end
        end
        SWEEP_VECTOR: begin
          if (read_last) begin
            state      <= FINISH;
            stat_rd_en <= 1'b0;
          end
        end
        FINISH: begin
          if (vector_done & tau_ready) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state      <= IDLE;
          stat_rd_en <= 1'b0;
        end
      endcase
    end
  end

  // The second column sweep waits four cycles, so the frame mean takes the
  // multiplier between the two sweeps and is ready for the first mean.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      row_phase     <= row;
      stat_rd_row   <= row;
      stat_rd_index <= 10'd0;
      read_mean     <= ~row;
      gap_count     <= 2'd0;
    end
    else begin
      if (stat_rd_en) begin
        stat_rd_index <= read_last ? 10'd0 : stat_rd_index + 10'd1;
        if (read_last) begin
          read_mean <= 1'b0;
        end
      end
      gap_count <= (state == GAP) ? gap_count + 2'd1 : 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------
  logic [STAGES-1:1] tag_valid;
  logic [STAGES-1:1] tag_mean;
  logic [STAGES-1:1] tag_last;
  logic [9:0]        tag_index [1:STAGES-1];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tag_valid <= '0;
    end
    else begin
      tag_valid <= {tag_valid[STAGES-2:1], stat_rd_en};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_mean     <= {tag_mean[STAGES-2:1], read_mean};
    tag_last     <= {tag_last[STAGES-2:1], read_last};
    tag_index[1] <= stat_rd_index;
    for (int stage = 2; stage < STAGES; stage++) begin
      tag_index[stage] <= tag_index[stage-1];
    end
  end

  // Read data, two cycles after the read. The sum register also takes the
  // column total for the frame mean, so the multiplier has no operand select.
  logic        load_mean;
  logic [28:0] total;
  logic [28:0] capture_sum;
  logic [25:0] capture_diff;
  logic [9:0]  capture_count;

  assign load_mean = tag_valid[6] & tag_mean[6] & tag_last[6];

  always_ff @(posedge gated_clk) begin
    if (tag_valid[2]) begin
      capture_sum   <= {3'd0, stat_rd_sum};
      capture_diff  <= stat_rd_diff;
      capture_count <= stat_rd_count;
    end
    else if (load_mean) begin
      capture_sum <= total;
    end
  end

  // ---------------------------------------------------------------------------
  // Means
  // ---------------------------------------------------------------------------
  // Stage 3 forms three partial products of the 23-bit reciprocal and stage 4
  // adds them with the rounding constant. The frame mean takes the same
  // multiplier in the gap after the first column sweep.
  logic               multiply_mean;
  logic [22:0]        multiplier;
  logic [36:0]        product_low;
  logic [36:0]        product_middle;
  logic [35:0]        product_high;
  logic               product_mean;
  logic [51:0]        product;
  logic [18:0]        raw_mean;
  logic [18:0]        frame_mean;
  logic signed [19:0] centred;
  logic signed [15:0] element;
  logic signed [15:0] element_previous;

  always_ff @(posedge gated_clk) begin
    multiplier <= (load_mean | row_phase) ? recip_width : recip_height;
  end

  always_ff @(posedge gated_clk) begin
    if (tag_valid[3] | multiply_mean) begin
      product_low    <= capture_sum * multiplier[7:0];
      product_middle <= capture_sum * multiplier[15:8];
      product_high   <= capture_sum * multiplier[22:16];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      multiply_mean <= 1'b0;
      product_mean  <= 1'b0;
    end
    else begin
      multiply_mean <= load_mean;
      product_mean  <= multiply_mean;
    end
  end

  assign product = {15'd0, product_low}
                 + {7'd0, product_middle, 8'd0}
                 + {product_high, 16'd0}
                 + (product_mean ? 52'd1 << 27 : 52'd1 << 25);

  always_ff @(posedge gated_clk) begin
    if (product_mean) begin
      frame_mean <= product[46:28];
    end
    if (tag_valid[4]) begin
      raw_mean <= product[44:26];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      total <= 29'd0;
    end
    else if (tag_valid[5] & tag_mean[5]) begin
      total <= total + {10'd0, raw_mean};
    end
  end

  assign centred = signed'({1'b0, raw_mean}) - signed'({1'b0, frame_mean});

  always_ff @(posedge gated_clk) begin
    if (tag_valid[5] & ~tag_mean[5]) begin
      if (!centred[19] && (centred[18:15] != 4'b0000)) begin
        element <= 16'sh7fff;
      end
      else if (centred[19] && (centred[18:15] != 4'b1111)) begin
        element <= 16'sh8000;
      end
      else begin
        element <= centred[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Vector words
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      init_we <= 1'b0;
    end
    else begin
      init_we <= tag_valid[6] & ~tag_mean[6] & (tag_index[6][3:0] == 4'd15);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tag_valid[6] & ~tag_mean[6]) begin
      init_wdata       <= {element, init_wdata[255:16]};
      init_addr        <= tag_index[6][9:4];
      element_previous <= element;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      vector_done <= 1'b0;
    end
    else if (tag_valid[7] & ~tag_mean[7] & tag_last[7]) begin
      vector_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Column edge histogram
  // ---------------------------------------------------------------------------
  // floor(4|D| / (N * 2^hs)) is floor(floor(4|D| / 2^hs) / N). A quotient of
  // 32 or more saturates at once; otherwise the dividend is below 32 * N and
  // five restoring steps, two a stage after the first, give the bin.
  logic [25:0] diff_magnitude;
  logic        column_counted;

  assign diff_magnitude = capture_diff[25] ? 26'(-capture_diff) : capture_diff;
  assign column_counted = tag_mean[3]
                        & ({capture_count, 1'b0} >= {1'b0, height})
                        & (tag_index[3] != last_index);

  logic [27:0] scaled_diff;
  logic [9:0]  scaled_count;
  logic        scaled_counted;

  always_ff @(posedge gated_clk) begin
    if (tag_valid[3]) begin
      scaled_diff    <= {diff_magnitude, 2'b00} >> hist_shift;
      scaled_count   <= capture_count;
      scaled_counted <= column_counted;
    end
  end

  logic [15:0] step_four;
  logic [15:0] step_three;
  logic [15:0] step_two;
  logic [15:0] step_one;
  logic [15:0] step_zero;
  logic [14:0] quotient_remainder [2];
  logic [4:0]  quotient [2];
  logic        quotient_saturated [2];
  logic [9:0]  quotient_count [2];
  logic        quotient_counted [2];

  assign step_four  = divide_step(scaled_diff[14:0], {1'b0, scaled_count, 4'd0});
  assign step_three = divide_step(quotient_remainder[0], {2'd0, quotient_count[0], 3'd0});
  assign step_two   = divide_step(step_three[14:0], {3'd0, quotient_count[0], 2'd0});
  assign step_one   = divide_step(quotient_remainder[1], {4'd0, quotient_count[1], 1'd0});
  assign step_zero  = divide_step(step_one[14:0], {5'd0, quotient_count[1]});

  always_ff @(posedge gated_clk) begin
    if (tag_valid[4]) begin
      quotient_remainder[0] <= step_four[14:0];
      quotient[0]           <= {step_four[15], 4'd0};
      quotient_saturated[0] <= (scaled_diff[27:15] != 13'd0) || (scaled_diff[14:5] >= scaled_count);
      quotient_count[0]     <= scaled_count;
      quotient_counted[0]   <= scaled_counted;
    end
    if (tag_valid[5]) begin
      quotient_remainder[1] <= step_two[14:0];
      quotient[1]           <= {quotient[0][4], step_three[15], step_two[15], 2'd0};
      quotient_saturated[1] <= quotient_saturated[0];
      quotient_count[1]     <= quotient_count[0];
      quotient_counted[1]   <= quotient_counted[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Row edge histogram
  // ---------------------------------------------------------------------------
  logic signed [16:0] row_step;
  logic               row_step_valid;
  logic [16:0]        row_magnitude;
  logic [16:0]        row_shifted;

  always_ff @(posedge gated_clk) begin
    if (tag_valid[6]) begin
      row_step       <= 17'(element) - 17'(element_previous);
      row_step_valid <= row_phase & (tag_index[6] != 10'd0);
    end
  end

  assign row_magnitude = row_step[16] ? 17'(-row_step) : row_step;
  assign row_shifted   = row_magnitude >> hist_shift;

  // ---------------------------------------------------------------------------
  // Histogram
  // ---------------------------------------------------------------------------
  logic        bin_valid;
  logic        bin_last;
  logic [4:0]  bin_index;
  logic [9:0]  histogram [32];
  logic [17:0] target;
  logic        histogram_ready;
  logic [4:0]  scan_index;
  logic        scan_active;
  logic [4:0]  read_index;
  logic [9:0]  bin_count;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_last  <= 1'b0;
    end
    else if (row_phase) begin
      bin_valid <= tag_valid[7] & row_step_valid;
      bin_last  <= tag_valid[7] & tag_last[7];
    end
    else begin
      bin_valid <= tag_valid[6] & quotient_counted[1];
      bin_last  <= tag_valid[6] & tag_mean[6] & tag_last[6];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_phase) begin
      bin_index <= (row_shifted > 17'd31) ? 5'd31 : row_shifted[4:0];
    end
    else begin
      bin_index <= quotient_saturated[1] ? 5'd31
                 : {quotient[1][4:2], step_one[15], step_zero[15]};
    end
  end

  assign read_index = scan_active ? scan_index : bin_index;
  assign bin_count  = histogram[read_index];

  // The percentile target n * P grows by P with every counted edge
  always_ff @(posedge gated_clk) begin
    if (start) begin
      for (int bin = 0; bin < 32; bin++) begin
        histogram[bin] <= 10'd0;
      end
      target <= 18'd0;
    end
    else if (bin_valid) begin
      histogram[bin_index] <= bin_count + 10'd1;
      target               <= target + {10'd0, percentile};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      histogram_ready <= 1'b0;
    end
    else begin
      histogram_ready <= bin_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Percentile scan
  // ---------------------------------------------------------------------------
  // The threshold bin is the first whose cumulative count reaches n * P / 256.
  // Bin 31 always qualifies, because P is at most 255. The scan reads a bin,
  // adds it and tests the sum in three stages, one bin a cycle.
  logic        scan_read_valid;
  logic [4:0]  scan_read_index;
  logic [9:0]  scan_read_count;
  logic        scan_sum_valid;
  logic [4:0]  scan_sum_index;
  logic [10:0] cumulative;
  logic        scan_found;
  logic [4:0]  found_index;
  logic        scan_done;

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      scan_active     <= 1'b0;
      scan_read_valid <= 1'b0;
      scan_sum_valid  <= 1'b0;
      scan_found      <= 1'b0;
      scan_done       <= 1'b0;
      tau_ready       <= 1'b0;
    end
    else begin
      if (histogram_ready) begin
        scan_active <= 1'b1;
      end
      else if (scan_index == 5'd31) begin
        scan_active <= 1'b0;
      end
      scan_read_valid <= scan_active;
      scan_sum_valid  <= scan_read_valid;
      if (scan_sum_valid & ({cumulative, 8'd0} >= {1'b0, target})) begin
        scan_found <= 1'b1;
      end
      scan_done <= scan_sum_valid & (scan_sum_index == 5'd31);
      if (scan_done) begin
        tau_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (histogram_ready) begin
      scan_index <= 5'd0;
      cumulative <= 11'd0;
    end
    else begin
      if (scan_active) begin
        scan_index <= scan_index + 5'd1;
      end
      if (scan_read_valid) begin
        cumulative <= cumulative + {1'b0, scan_read_count};
      end
    end
    if (scan_active) begin
      scan_read_index <= scan_index;
      scan_read_count <= bin_count;
    end
    if (scan_read_valid) begin
      scan_sum_index <= scan_read_index;
    end
    if (scan_sum_valid & ~scan_found) begin
      found_index <= scan_sum_index;
    end
    if (scan_done) begin
      tau <= 21'({1'b0, found_index} + 6'd1) << hist_shift;
    end
  end

endmodule
