// -----------------------------------------------------------------------------
// nuc_control.sv : register file, frame sequencer and table clear
// -----------------------------------------------------------------------------
module nuc_control (
  input  logic         clk,
  input  logic         rst,

  input  logic         req,
  input  logic [11:2]  req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         req_write,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,
  output logic         irq_level,

  output logic [10:0]  cfg_width,
  output logic [9:0]   cfg_height,
  output logic         cfg_sensor,
  output logic [14:0]  cfg_clip,
  output logic [15:0]  cfg_edge,
  output logic [7:0]   cfg_percentile,
  output logic [3:0]   cfg_hist_shift_col,
  output logic [3:0]   cfg_hist_shift_row,
  output logic [14:0]  cfg_lambda,
  output logic [3:0]   cfg_k_sigma,
  output logic [3:0]   cfg_k_tau,
  output logic [3:0]   cfg_k_blend,
  output logic [3:0]   cfg_k_res,
  output logic [3:0]   cfg_k_edge,
  output logic [8:0]   cfg_iter_col,
  output logic [8:0]   cfg_iter_row,

  output logic         pass_start,
  output logic         pass_correct,
  input  logic         pass_done,
  input  logic         stats_done,
  input  logic         framing_error,
  output logic         weight_start,
  input  logic         weight_done,
  output logic         solve_start,
  input  logic         solve_done,
  output logic         blend_start,
  input  logic         blend_done,
  output logic         phase_row,
  output logic [3:0]   mean_clear,
  input  logic [63:0]  table_mean,

  output logic [1:0]   table_owner,
  output logic         col_ce,
  output logic         col_we,
  output logic [7:0]   col_addr,
  output logic [127:0] col_wdata,
  output logic         row_ce,
  output logic         row_we,
  output logic [7:0]   row_addr,
  output logic [127:0] row_wdata,
  input  logic [127:0] col_rdata,
  input  logic [127:0] row_rdata
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] OFFSET_ID          = 12'h000;
  localparam logic [11:0] OFFSET_CMD         = 12'h004;
  localparam logic [11:0] OFFSET_STATUS      = 12'h008;
  localparam logic [11:0] OFFSET_ERROR       = 12'h00C;
  localparam logic [11:0] OFFSET_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] OFFSET_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] OFFSET_WIDTH       = 12'h020;
  localparam logic [11:0] OFFSET_HEIGHT      = 12'h024;
  localparam logic [11:0] OFFSET_CLIP        = 12'h030;
  localparam logic [11:0] OFFSET_EDGE        = 12'h034;
  localparam logic [11:0] OFFSET_HIST        = 12'h038;
  localparam logic [11:0] OFFSET_LAMBDA      = 12'h03C;
  localparam logic [11:0] OFFSET_SHIFTS      = 12'h040;
  localparam logic [11:0] OFFSET_ITER        = 12'h044;
  localparam logic [11:0] OFFSET_TABLE_INDEX = 12'h050;
  localparam logic [11:0] OFFSET_TABLE_DATA  = 12'h054;
  localparam logic [11:0] OFFSET_MEAN_COL0   = 12'h060;
  localparam logic [11:0] OFFSET_MEAN_COL1   = 12'h064;
  localparam logic [11:0] OFFSET_MEAN_ROW0   = 12'h068;
  localparam logic [11:0] OFFSET_MEAN_ROW1   = 12'h06C;

  localparam logic [31:0] ID_VALUE           = 32'h4E55_4301;

  // Error bits
  localparam int ERROR_SIZE    = 0;
  localparam int ERROR_COMMAND = 1;
  localparam int ERROR_TABLE   = 2;
  localparam int ERROR_FRAMING = 3;
  localparam int ERROR_CONFIG  = 4;

  // Sequencer phases
  localparam logic [3:0] PHASE_IDLE         = 4'd0;
  localparam logic [3:0] PHASE_STATS        = 4'd1;
  localparam logic [3:0] PHASE_COL_WEIGHT   = 4'd2;
  localparam logic [3:0] PHASE_COL_SOLVE    = 4'd3;
  localparam logic [3:0] PHASE_COL_BLEND    = 4'd4;
  localparam logic [3:0] PHASE_ROW_WEIGHT   = 4'd5;
  localparam logic [3:0] PHASE_ROW_SOLVE    = 4'd6;
  localparam logic [3:0] PHASE_ROW_BLEND    = 4'd7;
  localparam logic [3:0] PHASE_CORRECT      = 4'd8;

  // Table owners
  localparam logic [1:0] OWNER_CONTROL      = 2'd0;
  localparam logic [1:0] OWNER_PIXEL        = 2'd1;
  localparam logic [1:0] OWNER_BLEND        = 2'd2;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------
  logic        req_sync;
  logic        req_seen_low_q;
  logic        access_busy_q;
  logic        decode_q;
  logic        ack_q;
  logic        table_wait_q;
  logic        table_capture_q;
  logic        table_reply_q;
  logic        request_start;
  logic        ack_set;
  logic [11:2] addr_q;
  logic [24:0] wdata_q;
  logic        write_q;

  nuc_sync_bit u_sync_req (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  // A request that was pending at a core reset stays high through it. It is
  // carried out only after req has been seen low since the reset ended, so
  // it is never performed after the reset.
  assign request_start = req_sync & req_seen_low_q & ~access_busy_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen_low_q <= 1'b0;
      access_busy_q  <= 1'b0;
      decode_q       <= 1'b0;
      ack_q          <= 1'b0;
    end
    else begin
      if (!req_sync) begin
        req_seen_low_q <= 1'b1;
      end

      if (request_start) begin
        access_busy_q <= 1'b1;
      end
      else if (ack_set) begin
        access_busy_q <= 1'b0;
      end

      decode_q <= request_start;

      if (ack_set) begin
        ack_q <= 1'b1;
      end
      else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Request fields, stable while req is high
  always_ff @(posedge clk) begin
    if (request_start) begin
      addr_q  <= req_addr;
      wdata_q <= req_wdata[24:0];
      write_q <= req_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Register state
  // ---------------------------------------------------------------------------
  logic [10:0] width_q;
  logic [9:0]  height_q;
  logic [14:0] clip_q;
  logic [15:0] edge_q;
  logic [7:0]  percentile_q;
  logic [3:0]  hist_shift_col_q;
  logic [3:0]  hist_shift_row_q;
  logic [14:0] lambda_q;
  logic [3:0]  k_sigma_q;
  logic [3:0]  k_tau_q;
  logic [3:0]  k_blend_q;
  logic [3:0]  k_res_q;
  logic [3:0]  k_edge_q;
  logic [8:0]  iter_col_q;
  logic [8:0]  iter_row_q;
  logic [9:0]  table_index_q;
  logic        table_sensor_q;
  logic        table_row_q;
  logic        irq_enable_q;
  logic        frame_done_q;
  logic [4:0]  error_q;
  logic        sensor_q;
  logic        irq_level_q;

  logic [3:0]  phase_q;
  logic        clear_active_q;
  logic        busy;
  logic        ready;

  assign busy  = (phase_q != PHASE_IDLE);
  assign ready = ~clear_active_q;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic [11:0] offset;
  logic        select_cmd;
  logic        select_error;
  logic        select_irq_status;
  logic        select_table_data;
  logic        select_config;
  logic        width_legal;
  logic        height_legal;
  logic        table_index_legal;
  logic        size_illegal;
  logic        command_start;
  logic        command_clear;
  logic        mapped;
  logic [31:0] register_rdata;
  logic        refuse_size;
  logic        refuse_command;
  logic        refuse_table;
  logic        refuse_config;
  logic        access_error;
  logic        config_write;
  logic        accept_start;
  logic        accept_clear;
  logic        table_go;
  logic [4:0]  error_set;
  logic [4:0]  error_clear;
  logic        frame_done_set;
  logic        frame_done_clear;

  assign offset            = {addr_q, 2'b00};
  assign select_cmd        = (offset == OFFSET_CMD);
  assign select_error      = (offset == OFFSET_ERROR);
  assign select_irq_status = (offset == OFFSET_IRQ_STATUS);
  assign select_table_data = (offset == OFFSET_TABLE_DATA);
  assign select_config     = (offset >= OFFSET_WIDTH) & (offset <= OFFSET_TABLE_INDEX);

  assign width_legal       = (wdata_q[3:0] == 4'd0) & (wdata_q[10:0] >= 11'd64) & (wdata_q[10:0] <= 11'd1024);
  assign height_legal      = (wdata_q[3:0] == 4'd0) & (wdata_q[9:0] >= 10'd48) & (wdata_q[9:0] <= 10'd768);
  assign table_index_legal = ~table_row_q | (table_index_q < 10'd768);

  assign command_start     = wdata_q[0];
  assign command_clear     = wdata_q[1];

  // Read data and mapping
  always_comb begin
    register_rdata = 32'd0;
    mapped         = 1'b1;
    case (offset)
      OFFSET_ID: begin
        register_rdata = ID_VALUE;
      end
      OFFSET_CMD: begin
        register_rdata = 32'd0;
      end
      OFFSET_STATUS: begin
        register_rdata[0]   = ready;
        register_rdata[1]   = busy;
        register_rdata[2]   = clear_active_q;
        register_rdata[3]   = sensor_q;
        register_rdata[7:4] = phase_q;
      end
      OFFSET_ERROR: begin
        register_rdata[4:0] = error_q;
      end
      OFFSET_IRQ_STATUS: begin
        register_rdata[0] = frame_done_q;
      end
      OFFSET_IRQ_ENABLE: begin
        register_rdata[0] = irq_enable_q;
      end
      OFFSET_WIDTH: begin
        register_rdata[10:0] = width_q;
      end
      OFFSET_HEIGHT: begin
        register_rdata[9:0] = height_q;
      end
      OFFSET_CLIP: begin
        register_rdata[14:0] = clip_q;
      end
      OFFSET_EDGE: begin
        register_rdata[15:0] = edge_q;
      end
      OFFSET_HIST: begin
        register_rdata[7:0]   = percentile_q;
        register_rdata[11:8]  = hist_shift_col_q;
        register_rdata[15:12] = hist_shift_row_q;
      end
      OFFSET_LAMBDA: begin
        register_rdata[14:0] = lambda_q;
      end
      OFFSET_SHIFTS: begin
        register_rdata[3:0]   = k_sigma_q;
        register_rdata[7:4]   = k_tau_q;
        register_rdata[11:8]  = k_blend_q;
        register_rdata[15:12] = k_res_q;
        register_rdata[19:16] = k_edge_q;
      end
      OFFSET_ITER: begin
        register_rdata[8:0]   = iter_col_q;
        register_rdata[24:16] = iter_row_q;
      end
      OFFSET_TABLE_INDEX: begin
        register_rdata[9:0] = table_index_q;
        register_rdata[12]  = table_sensor_q;
        register_rdata[13]  = table_row_q;
      end
      OFFSET_TABLE_DATA: begin
        register_rdata = 32'd0;
      end
      OFFSET_MEAN_COL0: begin
        register_rdata = {{16{table_mean[15]}}, table_mean[15:0]};
      end
      OFFSET_MEAN_COL1: begin
        register_rdata = {{16{table_mean[31]}}, table_mean[31:16]};
      end
      OFFSET_MEAN_ROW0: begin
        register_rdata = {{16{table_mean[47]}}, table_mean[47:32]};
      end
      OFFSET_MEAN_ROW1: begin
        register_rdata = {{16{table_mean[63]}}, table_mean[63:48]};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Refusals
  assign size_illegal   = ((offset == OFFSET_WIDTH) & ~width_legal) | ((offset == OFFSET_HEIGHT) & ~height_legal);
  assign refuse_config  = write_q & select_config & mapped & busy;
  assign refuse_size    = write_q & size_illegal & ~busy;
  assign refuse_command = write_q & select_cmd & ((command_start == command_clear) | busy | clear_active_q);
  assign refuse_table   = select_table_data & (busy | clear_active_q | ~table_index_legal);
  assign access_error   = ~mapped | refuse_config | refuse_size | refuse_command | refuse_table;

  assign config_write   = decode_q & write_q & select_config & ~refuse_config & ~refuse_size;
  assign accept_start   = decode_q & write_q & select_cmd & ~refuse_command & command_start;
  assign accept_clear   = decode_q & write_q & select_cmd & ~refuse_command & command_clear;
  assign table_go       = decode_q & select_table_data & ~refuse_table;
  assign ack_set        = (decode_q & ~table_go) | table_reply_q;

  // Sticky bits, where a set wins over a clear in the same cycle
  assign error_set[ERROR_SIZE]    = decode_q & refuse_size;
  assign error_set[ERROR_COMMAND] = decode_q & refuse_command;
  assign error_set[ERROR_TABLE]   = decode_q & refuse_table;
  assign error_set[ERROR_FRAMING] = framing_error;
  assign error_set[ERROR_CONFIG]  = decode_q & refuse_config;
  assign error_clear              = (decode_q & write_q & select_error) ? wdata_q[4:0] : 5'd0;
  assign frame_done_clear         = decode_q & write_q & select_irq_status & wdata_q[0];

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      width_q          <= 11'd1024;
      height_q         <= 10'd768;
      clip_q           <= 15'd400;
      edge_q           <= 16'd64;
      percentile_q     <= 8'd230;
      hist_shift_col_q <= 4'd2;
      hist_shift_row_q <= 4'd2;
      lambda_q         <= 15'd64;
      k_sigma_q        <= 4'd2;
      k_tau_q          <= 4'd2;
      k_blend_q        <= 4'd3;
      k_res_q          <= 4'd4;
      k_edge_q         <= 4'd3;
      iter_col_q       <= 9'd256;
      iter_row_q       <= 9'd256;
      table_index_q    <= 10'd0;
      table_sensor_q   <= 1'b0;
      table_row_q      <= 1'b0;
    end
    else if (config_write) begin
      case (offset)
        OFFSET_WIDTH: begin
          width_q <= wdata_q[10:0];
        end
        OFFSET_HEIGHT: begin
          height_q <= wdata_q[9:0];
        end
        OFFSET_CLIP: begin
          clip_q <= wdata_q[14:0];
        end
        OFFSET_EDGE: begin
          edge_q <= wdata_q[15:0];
        end
        OFFSET_HIST: begin
          percentile_q     <= wdata_q[7:0];
          hist_shift_col_q <= wdata_q[11:8];
          hist_shift_row_q <= wdata_q[15:12];
        end
        OFFSET_LAMBDA: begin
          lambda_q <= wdata_q[14:0];
        end
        OFFSET_SHIFTS: begin
          k_sigma_q <= wdata_q[3:0];
          k_tau_q   <= wdata_q[7:4];
          k_blend_q <= wdata_q[11:8];
          k_res_q   <= wdata_q[15:12];
          k_edge_q  <= wdata_q[19:16];
        end
        OFFSET_ITER: begin
          iter_col_q <= (wdata_q[8:0] > 9'd256) ? 9'd256 : wdata_q[8:0];
          iter_row_q <= (wdata_q[24:16] > 9'd256) ? 9'd256 : wdata_q[24:16];
        end
        OFFSET_TABLE_INDEX: begin
          table_index_q  <= wdata_q[9:0];
          table_sensor_q <= wdata_q[12];
          table_row_q    <= wdata_q[13];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable_q <= 1'b0;
      frame_done_q <= 1'b0;
      error_q      <= 5'd0;
      sensor_q     <= 1'b0;
      irq_level_q  <= 1'b0;
    end
    else begin
      if (decode_q && write_q && (offset == OFFSET_IRQ_ENABLE)) begin
        irq_enable_q <= wdata_q[0];
      end

      frame_done_q <= (frame_done_q & ~frame_done_clear) | frame_done_set;
      error_q      <= (error_q & ~error_clear) | error_set;

      if (accept_start) begin
        sensor_q <= wdata_q[4];
      end

      irq_level_q <= frame_done_q & irq_enable_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame sequencer
  // ---------------------------------------------------------------------------
  logic       pass_start_q;
  logic       pass_correct_q;
  logic       weight_start_q;
  logic       solve_start_q;
  logic       blend_start_q;
  logic       phase_row_q;
  logic [1:0] table_owner_q;

  assign frame_done_set = (phase_q == PHASE_CORRECT) & pass_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q        <= PHASE_IDLE;
      pass_start_q   <= 1'b0;
      pass_correct_q <= 1'b0;
      weight_start_q <= 1'b0;
      solve_start_q  <= 1'b0;
      blend_start_q  <= 1'b0;
      phase_row_q    <= 1'b0;
      table_owner_q  <= OWNER_CONTROL;
    end
    else begin
      pass_start_q   <= 1'b0;
      weight_start_q <= 1'b0;
      solve_start_q  <= 1'b0;
      blend_start_q  <= 1'b0;

      case (phase_q)
        PHASE_IDLE: begin
          if (accept_start) begin
            phase_q        <= PHASE_STATS;
            pass_start_q   <= 1'b1;
            pass_correct_q <= 1'b0;
            phase_row_q    <= 1'b0;
            table_owner_q  <= OWNER_PIXEL;
          end
        end
        PHASE_STATS: begin
          if (stats_done) begin
            phase_q        <= PHASE_COL_WEIGHT;
            weight_start_q <= 1'b1;
          end
        end
        PHASE_COL_WEIGHT: begin
          if (weight_done) begin
            phase_q       <= PHASE_COL_SOLVE;
            solve_start_q <= 1'b1;
          end
        end
        PHASE_COL_SOLVE: begin
          if (solve_done) begin
            phase_q       <= PHASE_COL_BLEND;
            blend_start_q <= 1'b1;
            table_owner_q <= OWNER_BLEND;
          end
        end
        PHASE_COL_BLEND: begin
          if (blend_done) begin
            phase_q        <= PHASE_ROW_WEIGHT;
            weight_start_q <= 1'b1;
            phase_row_q    <= 1'b1;
          end
        end
        PHASE_ROW_WEIGHT: begin
          if (weight_done) begin
            phase_q       <= PHASE_ROW_SOLVE;
            solve_start_q <= 1'b1;
          end
        end
        PHASE_ROW_SOLVE: begin
          if (solve_done) begin
            phase_q       <= PHASE_ROW_BLEND;
            blend_start_q <= 1'b1;
            table_owner_q <= OWNER_BLEND;
          end
        end
        PHASE_ROW_BLEND: begin
          if (blend_done) begin
            phase_q        <= PHASE_CORRECT;
            pass_start_q   <= 1'b1;
            pass_correct_q <= 1'b1;
            table_owner_q  <= OWNER_PIXEL;
          end
        end
        PHASE_CORRECT: begin
          if (pass_done) begin
            phase_q       <= PHASE_IDLE;
            table_owner_q <= OWNER_CONTROL;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Table clear
  // ---------------------------------------------------------------------------
  logic       clear_all_q;
  logic       clear_sensor_q;
  logic [7:0] clear_index_q;
  logic [3:0] mean_clear_q;
  logic       clear_last;

  // Reset clear of every word, command clear of one sensor
  assign clear_last = clear_all_q ? (clear_index_q == 8'd255) : (clear_index_q == 8'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active_q <= 1'b1;
      clear_all_q    <= 1'b1;
      clear_index_q  <= 8'd0;
      mean_clear_q   <= 4'b1111;
    end
    else begin
      mean_clear_q <= 4'b0000;

      if (accept_clear) begin
        clear_active_q <= 1'b1;
        clear_all_q    <= 1'b0;
        clear_index_q  <= 8'd0;
        mean_clear_q   <= wdata_q[4] ? 4'b1010 : 4'b0101;
      end
      else if (clear_active_q) begin
        clear_index_q <= clear_index_q + 8'd1;
        if (clear_last) begin
          clear_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_clear) begin
      clear_sensor_q <= wdata_q[4];
    end
  end

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------
  logic [7:0]   table_col_word;
  logic [7:0]   table_row_word;
  logic [7:0]   clear_col_word;
  logic [7:0]   clear_row_word;
  logic         clear_row_enable;
  logic [127:0] table_rdata;
  logic [127:0] word_next;
  logic [127:0] word_q;
  logic [15:0]  entry;
  logic         col_ce_q;
  logic         col_we_q;
  logic [7:0]   col_addr_q;
  logic         row_ce_q;
  logic         row_we_q;
  logic [7:0]   row_addr_q;

  assign table_col_word   = {table_sensor_q, table_index_q[9:3]};
  assign table_row_word   = table_sensor_q ? ({1'b0, table_index_q[9:3]} + 8'd96) : {1'b0, table_index_q[9:3]};
  assign clear_col_word   = clear_all_q ? clear_index_q : {clear_sensor_q, clear_index_q[6:0]};
  assign clear_row_word   = (clear_all_q | ~clear_sensor_q) ? clear_index_q : (clear_index_q + 8'd96);
  assign clear_row_enable = clear_all_q | (clear_index_q < 8'd96);

  // Read, capture, then reply or write back
  always_ff @(posedge clk) begin
    if (rst) begin
      table_wait_q    <= 1'b0;
      table_capture_q <= 1'b0;
      table_reply_q   <= 1'b0;
    end
    else begin
      table_wait_q    <= table_go;
      table_capture_q <= table_wait_q;
      table_reply_q   <= table_capture_q;
    end
  end

  // Port enables
  always_ff @(posedge clk) begin
    if (rst) begin
      col_ce_q <= 1'b0;
      col_we_q <= 1'b0;
      row_ce_q <= 1'b0;
      row_we_q <= 1'b0;
    end
    else if (clear_active_q) begin
      col_ce_q <= 1'b1;
      col_we_q <= 1'b1;
      row_ce_q <= clear_row_enable;
      row_we_q <= clear_row_enable;
    end
    else begin
      col_ce_q <= ~table_row_q & (table_go | (table_reply_q & write_q));
      col_we_q <= table_reply_q & write_q;
      row_ce_q <= table_row_q & (table_go | (table_reply_q & write_q));
      row_we_q <= table_reply_q & write_q;
    end
  end

  // Port addresses, held from the read to the write back
  always_ff @(posedge clk) begin
    if (clear_active_q) begin
      col_addr_q <= clear_col_word;
      row_addr_q <= clear_row_word;
    end
    else if (table_go) begin
      col_addr_q <= table_col_word;
      row_addr_q <= table_row_word;
    end
  end

  // Chosen table word, with the entry replaced on a write
  assign table_rdata = table_row_q ? row_rdata : col_rdata;

  always_comb begin
    word_next = table_rdata;
    for (int e = 0; e < 8; e++) begin
      if (write_q && (table_index_q[2:0] == e[2:0])) begin
        word_next[16*e +: 16] = wdata_q[15:0];
      end
    end
  end

  // The clear loads zeros into the word register instead of masking wdata,
  // so the macro inputs stay straight from flops.
  always_ff @(posedge clk) begin
    if (clear_active_q) begin
      word_q <= 128'd0;
    end
    else if (table_capture_q) begin
      word_q <= word_next;
    end
  end

  assign entry = word_q[16*table_index_q[2:0] +: 16];

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  logic [31:0] ack_rdata_q;
  logic        ack_error_q;

  always_ff @(posedge clk) begin
    if (table_reply_q) begin
      ack_rdata_q <= write_q ? 32'd0 : {16'd0, entry};
      ack_error_q <= 1'b0;
    end
    else if (decode_q) begin
      ack_rdata_q <= (write_q | access_error) ? 32'd0 : register_rdata;
      ack_error_q <= access_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign ack                = ack_q;
  assign ack_rdata          = ack_rdata_q;
  assign ack_error          = ack_error_q;
  assign irq_level          = irq_level_q;

  assign cfg_width          = width_q;
  assign cfg_height         = height_q;
  assign cfg_sensor         = sensor_q;
  assign cfg_clip           = clip_q;
  assign cfg_edge           = edge_q;
  assign cfg_percentile     = percentile_q;
  assign cfg_hist_shift_col = hist_shift_col_q;
  assign cfg_hist_shift_row = hist_shift_row_q;
  assign cfg_lambda         = lambda_q;
  assign cfg_k_sigma        = k_sigma_q;
  assign cfg_k_tau          = k_tau_q;
  assign cfg_k_blend        = k_blend_q;
  assign cfg_k_res          = k_res_q;
  assign cfg_k_edge         = k_edge_q;
  assign cfg_iter_col       = iter_col_q;
  assign cfg_iter_row       = iter_row_q;

  assign pass_start         = pass_start_q;
  assign pass_correct       = pass_correct_q;
  assign weight_start       = weight_start_q;
  assign solve_start        = solve_start_q;
  assign blend_start        = blend_start_q;
  assign phase_row          = phase_row_q;
  assign mean_clear         = mean_clear_q;
  assign table_owner        = table_owner_q;

  assign col_ce             = col_ce_q;
  assign col_we             = col_we_q;
  assign col_addr           = col_addr_q;
  assign col_wdata          = word_q;
  assign row_ce             = row_ce_q;
  assign row_we             = row_we_q;
  assign row_addr           = row_addr_q;
  assign row_wdata          = word_q;

endmodule
