// -----------------------------------------------------------------------------
// nuc_solver.sv : primal-dual total variation solver and vector memories
// -----------------------------------------------------------------------------
module nuc_solver #(
  parameter int NUM_LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         row,
  output logic         done,
  input  logic [10:0]  cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [8:0]   cfg_iter_col,
  input  logic [8:0]   cfg_iter_row,
  input  logic [14:0]  cfg_lambda,
  input  logic [3:0]   cfg_k_edge,
  input  logic [3:0]   cfg_k_sigma,
  input  logic [3:0]   cfg_k_tau,
  input  logic [20:0]  tau,
  input  logic         init_we,
  input  logic [5:0]   init_addr,
  input  logic [255:0] init_wdata,
  input  logic         vec_rd_en,
  input  logic [5:0]   vec_rd_addr,
  output logic [255:0] vec_mean,
  output logic [255:0] vec_primal
);

  localparam int PASSES     = 16 / NUM_LANES;
  localparam int HALF_BITS  = (PASSES > 2) ? 2 : 1;
  localparam int LANE_BITS  = 16 * NUM_LANES;
  localparam int HOLD_BITS  = 256 - LANE_BITS;
  localparam int DEPTH      = 12;
  localparam int MIN_SLOTS  = 6;

  // Pipeline taps, in cycles after a pass enters the descriptor pipeline
  localparam int TAP_DUAL_READ    = 0;
  localparam int TAP_VECTOR_READ  = 1;
  localparam int TAP_VECTOR_DATA  = 2;
  localparam int TAP_PRIMAL       = 3;
  localparam int TAP_PRIMAL_WRITE = 6;
  localparam int TAP_DUAL         = 8;
  localparam int TAP_DUAL_WRITE   = 11;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic busy;
  logic gated_clk;

  nuc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy | start | done | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Solve parameters, captured at start
  // ---------------------------------------------------------------------------
  logic [6:0]  words;
  logic [6:0]  slots;
  logic [8:0]  last_iteration;
  logic [3:0]  k_tau;
  logic [3:0]  k_sigma;
  logic [15:0] tau_limit;
  logic [14:0] lambda;
  logic [14:0] lambda_edge;

  logic [6:0]  start_words;
  logic [8:0]  start_iterations;
  logic [14:0] start_lambda_edge;
  logic [15:0] edge_mask;

  assign start_words      = row ? {1'b0, cfg_height[9:4]} : cfg_width[10:4];
  assign start_iterations = row ? cfg_iter_row : cfg_iter_col;
  assign edge_mask        = (16'd1 << cfg_k_edge) >> 1;

  always_comb begin
    if (cfg_k_edge == 4'd0) begin
      start_lambda_edge = cfg_lambda;
    end
    else begin
      start_lambda_edge = (cfg_lambda >> cfg_k_edge) + {14'd0, |({1'b0, cfg_lambda} & edge_mask)};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      words          <= start_words;
      slots          <= (start_words < 7'(MIN_SLOTS)) ? 7'(MIN_SLOTS) : start_words;
      last_iteration <= start_iterations - 9'd1;
      k_tau          <= cfg_k_tau;
      k_sigma        <= cfg_k_sigma;
      tau_limit      <= (tau > 21'd65535) ? 16'hffff : tau[15:0];
      lambda         <= cfg_lambda;
      lambda_edge    <= start_lambda_edge;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass sequencer
  // ---------------------------------------------------------------------------
  // One pass of NUM_LANES elements enters every second cycle. An iteration is
  // max(words, 6) word slots; slots past the last word are empty, so a word is
  // written back before the next iteration reads it. The last iteration stops
  // after its last word, and empty passes keep the lanes stepping until the
  // last dual write.
  logic                 issuing;
  logic                 phase;
  logic [8:0]           iteration;
  logic [6:0]           slot;
  logic [HALF_BITS-1:0] half;
  logic                 slot_valid;
  logic                 half_last;
  logic                 pass_final;
  logic                 load_pass;

  assign slot_valid = slot < words;
  assign half_last  = (half == HALF_BITS'(PASSES - 1));
  assign pass_final = (iteration == last_iteration) && (slot == words - 7'd1) && half_last;
  assign load_pass  = issuing & ~phase;

  logic [DEPTH-1:0]     pipe_strobe;
  logic [DEPTH-1:0]     pipe_read;
  logic [DEPTH-1:0]     pipe_write;
  logic [DEPTH-1:0]     pipe_valid;
  logic [DEPTH-1:0]     pipe_first;
  logic [DEPTH-1:0]     pipe_last;
  logic [DEPTH-1:0]     pipe_final;
  logic [5:0]           pipe_word [DEPTH];
  logic [HALF_BITS-1:0] pipe_half [DEPTH];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy      <= 1'b0;
      issuing   <= 1'b0;
      phase     <= 1'b0;
      done      <= 1'b0;
      iteration <= 9'd0;
      slot      <= 7'd0;
      half      <= '0;
    end
    else begin
      done <= 1'b0;
      if (start) begin
        phase     <= 1'b0;
        iteration <= 9'd0;
        slot      <= 7'd0;
        half      <= '0;
        if (start_iterations == 9'd0) begin
          done <= 1'b1;
        end
        else begin
          busy    <= 1'b1;
          issuing <= 1'b1;
        end
      end
      else if (busy) begin
        phase <= ~phase;
        if (load_pass) begin
          if (pass_final) begin
            issuing <= 1'b0;
          end
          if (half_last) begin
            half <= '0;
            if (slot == slots - 7'd1) begin
              slot      <= 7'd0;
              iteration <= iteration + 9'd1;
            end
            else begin
              slot <= slot + 7'd1;
            end
          end
          else begin
            half <= half + HALF_BITS'(1);
          end
        end
        if (pipe_strobe[DEPTH-1] & pipe_final[DEPTH-1]) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Descriptor pipeline, one stage a cycle. The clock stops with empty passes
  // still in flight, so start clears it.
  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      pipe_strobe <= '0;
      pipe_read   <= '0;
      pipe_write  <= '0;
      pipe_valid  <= '0;
      pipe_final  <= '0;
    end
    else begin
      pipe_strobe <= {pipe_strobe[DEPTH-2:0], busy & ~phase};
      pipe_read   <= {pipe_read[DEPTH-2:0], load_pass & slot_valid & (half == '0)};
      pipe_write  <= {pipe_write[DEPTH-2:0], load_pass & slot_valid & half_last};
      pipe_valid  <= {pipe_valid[DEPTH-2:0], load_pass & slot_valid};
      pipe_final  <= {pipe_final[DEPTH-2:0], load_pass & pass_final};
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe_first   <= {pipe_first[DEPTH-2:0], slot == 7'd0};
    pipe_last    <= {pipe_last[DEPTH-2:0], slot == words - 7'd1};
    pipe_word[0] <= slot[5:0];
    pipe_half[0] <= half;
    for (int stage = 1; stage < DEPTH; stage++) begin
      pipe_word[stage] <= pipe_word[stage-1];
      pipe_half[stage] <= pipe_half[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Vector memories
  // ---------------------------------------------------------------------------
  // The dual word is read one cycle ahead of the mean and primal words, which
  // puts its write-back on the cycles free of reads (see the taps above).
  logic         mean_ce;
  logic         mean_we;
  logic [5:0]   mean_addr;
  logic [255:0] mean_rdata;
  logic         primal_ce;
  logic         primal_we;
  logic [5:0]   primal_addr;
  logic [255:0] primal_wdata;
  logic [255:0] primal_rdata;
  logic         dual_ce;
  logic         dual_we;
  logic [5:0]   dual_addr;
  logic [255:0] dual_wdata;
  logic [255:0] dual_rdata;
  logic [255:0] primal_word;
  logic [255:0] dual_word;

  logic         run_vector_read;
  logic         run_primal_write;
  logic         run_dual_read;
  logic         run_dual_write;

  assign run_dual_read    = pipe_read[TAP_DUAL_READ];
  assign run_vector_read  = pipe_read[TAP_VECTOR_READ];
  assign run_primal_write = pipe_write[TAP_PRIMAL_WRITE];
  assign run_dual_write   = pipe_write[TAP_DUAL_WRITE];

  always_comb begin
    if (busy) begin
      mean_ce     = run_vector_read;
      mean_we     = 1'b0;
      mean_addr   = pipe_word[TAP_VECTOR_READ];
      primal_ce   = run_vector_read | run_primal_write;
      primal_we   = run_primal_write;
      primal_addr = run_primal_write ? pipe_word[TAP_PRIMAL_WRITE] : pipe_word[TAP_VECTOR_READ];
      dual_ce     = run_dual_read | run_dual_write;
      dual_we     = run_dual_write;
      dual_addr   = run_dual_write ? pipe_word[TAP_DUAL_WRITE] : pipe_word[TAP_DUAL_READ];
    end
    else begin
      mean_ce     = init_we | vec_rd_en;
      mean_we     = init_we;
      mean_addr   = init_we ? init_addr : vec_rd_addr;
      primal_ce   = init_we | vec_rd_en;
      primal_we   = init_we;
      primal_addr = init_we ? init_addr : vec_rd_addr;
      dual_ce     = init_we;
      dual_we     = init_we;
      dual_addr   = init_addr;
    end
  end

  assign primal_wdata = busy ? primal_word : init_wdata;
  assign dual_wdata   = busy ? dual_word : 256'd0;

  nuc_sram_64x256 u_mean (
    .clk   (clk),
    .ce    (mean_ce),
    .we    (mean_we),
    .addr  (mean_addr),
    .wdata (init_wdata),
    .rdata (mean_rdata)
  );

  nuc_sram_64x256 u_primal (
    .clk   (clk),
    .ce    (primal_ce),
    .we    (primal_we),
    .addr  (primal_addr),
    .wdata (primal_wdata),
    .rdata (primal_rdata)
  );

  nuc_sram_64x256 u_dual (
    .clk   (clk),
    .ce    (dual_ce),
    .we    (dual_we),
    .addr  (dual_addr),
    .wdata (dual_wdata),
    .rdata (dual_rdata)
  );

  assign vec_mean   = mean_rdata;
  assign vec_primal = primal_rdata;

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  logic [255:0] mean_capture;
  logic [255:0] primal_capture;
  logic [255:0] dual_capture;
  logic [15:0]  mean_last;
  logic [15:0]  dual_last;

  always_ff @(posedge gated_clk) begin
    if (pipe_read[TAP_VECTOR_READ]) begin
      dual_capture <= dual_rdata;
    end
    if (pipe_read[TAP_VECTOR_DATA]) begin
      mean_capture   <= mean_rdata;
      primal_capture <= primal_rdata;
    end
  end

  // Element 15 of the word, the left neighbour of the next word
  always_ff @(posedge gated_clk) begin
    if (pipe_strobe[TAP_PRIMAL] & (pipe_half[TAP_PRIMAL] == HALF_BITS'(PASSES - 1))) begin
      mean_last <= mean_capture[255:240];
      dual_last <= dual_capture[255:240];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [NUM_LANES-1:0] lane_edge_current;
  logic [NUM_LANES-1:0] lane_edge_previous;
  logic [15:0]          lane_ubar_current [NUM_LANES];
  logic [15:0]          lane_ubar_previous [NUM_LANES];
  logic [15:0]          lane_result [NUM_LANES];
  logic [LANE_BITS-1:0] lane_word;
  logic                 primal_strobe;
  logic                 dual_strobe;
  logic [HALF_BITS-1:0] primal_half;
  logic                 first_element;
  logic                 last_element;

  assign primal_strobe = pipe_strobe[TAP_PRIMAL];
  assign dual_strobe   = pipe_strobe[TAP_DUAL];
  assign primal_half   = pipe_half[TAP_PRIMAL];
  assign first_element = pipe_first[TAP_PRIMAL] & (primal_half == '0);
  assign last_element  = pipe_last[TAP_DUAL] & (pipe_half[TAP_DUAL] == HALF_BITS'(PASSES - 1));

  genvar lane;

  for (lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [15:0] mean_value;
    logic [15:0] mean_left;
    logic [15:0] primal_value;
    logic [15:0] dual_value;
    logic [15:0] dual_left;
    logic [15:0] ubar_right;
    logic        edge_right;

    always_comb begin
      mean_value   = mean_capture[16*lane +: 16];
      primal_value = primal_capture[16*lane +: 16];
      dual_value   = dual_capture[16*lane +: 16];
      mean_left    = (lane == 0) ? mean_last : mean_capture[(16*lane+240) % 256 +: 16];
      dual_left    = (lane == 0) ? dual_last : dual_capture[(16*lane+240) % 256 +: 16];
      for (int pass = 1; pass < PASSES; pass++) begin
        if (primal_half == HALF_BITS'(pass)) begin
          mean_value   = mean_capture[16*(pass*NUM_LANES+lane) +: 16];
          primal_value = primal_capture[16*(pass*NUM_LANES+lane) +: 16];
          dual_value   = dual_capture[16*(pass*NUM_LANES+lane) +: 16];
          mean_left    = mean_capture[16*(pass*NUM_LANES+lane-1) +: 16];
          dual_left    = dual_capture[16*(pass*NUM_LANES+lane-1) +: 16];
        end
      end
      if (lane == 0 && first_element) begin
        dual_left = 16'd0;
      end
    end

    if (lane == NUM_LANES - 1) begin : g_right_wrap
      assign ubar_right = lane_ubar_current[0];
      assign edge_right = lane_edge_current[0];
    end
    else begin : g_right
      assign ubar_right = lane_ubar_previous[lane+1];
      assign edge_right = lane_edge_previous[lane+1];
    end

    nuc_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .enable        (busy),
      .primal        (primal_strobe),
      .dual          (dual_strobe),
      .k_tau         (k_tau),
      .k_sigma       (k_sigma),
      .tau           (tau_limit),
      .lambda        (lambda),
      .lambda_edge   (lambda_edge),
      .mean          (mean_value),
      .mean_left     (mean_left),
      .primal_value  (primal_value),
      .dual_value    (dual_value),
      .dual_left     (dual_left),
      .weight_zero   ((lane == NUM_LANES - 1) && last_element),
      .ubar_right    (ubar_right),
      .edge_right    (edge_right),
      .ubar_current  (lane_ubar_current[lane]),
      .ubar_previous (lane_ubar_previous[lane]),
      .edge_current  (lane_edge_current[lane]),
      .edge_previous (lane_edge_previous[lane]),
      .result        (lane_result[lane])
    );

    assign lane_word[16*lane +: 16] = lane_result[lane];
  end

  // ---------------------------------------------------------------------------
  // Write-back words
  // ---------------------------------------------------------------------------
  // With fewer than 16 lanes the passes of a word before the last are held
  // until the last pass completes, so each word is written once.
  if (PASSES > 1) begin : g_hold
    logic [HOLD_BITS-1:0] primal_hold;
    logic [HOLD_BITS-1:0] dual_hold;
    logic [255:0]         primal_shift;
    logic [255:0]         dual_shift;

    assign primal_shift = {lane_word, primal_hold};
    assign dual_shift   = {lane_word, dual_hold};

    always_ff @(posedge gated_clk) begin
      if (pipe_valid[TAP_PRIMAL_WRITE] & ~pipe_write[TAP_PRIMAL_WRITE]) begin
        primal_hold <= primal_shift[255:LANE_BITS];
      end
      if (pipe_valid[TAP_DUAL_WRITE] & ~pipe_write[TAP_DUAL_WRITE]) begin
        dual_hold <= dual_shift[255:LANE_BITS];
      end
    end

    assign primal_word = primal_shift;
    assign dual_word   = dual_shift;
  end
  else begin : g_direct
    assign primal_word = lane_word;
    assign dual_word   = lane_word;
  end

endmodule
