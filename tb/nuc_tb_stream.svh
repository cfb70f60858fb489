// -----------------------------------------------------------------------------
// nuc_tb_stream.svh : case data, stream drivers, stream checks and frames
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  localparam logic [63:0] BEAT_SENTINEL  = 64'hA5C3_0F96_5A3C_F069;
  localparam logic [15:0] TABLE_SENTINEL = 16'hA55A;

  logic [31:0] meta_mem  [0:MAX_FRAMES+3];
  logic [31:0] regs_mem  [0:511];
  logic [31:0] frame_regs_mem [0:767];
  logic [63:0] in_mem    [0:MAX_BEATS-1];
  logic [63:0] out_mem   [0:MAX_BEATS-1];
  logic [15:0] tab_mem   [0:MAX_TABLE-1];

  string       case_name;
  int          case_width;
  int          case_height;
  int          case_frames;
  int          case_beats;
  int          case_sensor [MAX_FRAMES];
  logic [31:0] shadow      [NUM_CONFIG];   // programmed configuration

  // Frame options, set before frame_begin
  int          opt_gaps;            // idle cycles on s_axis, GAPS_*
  int          opt_sink;            // m_axis_tready pattern
  bit          opt_compare;         // compare m_axis with the case
  bit          opt_tables;          // read back the tables after the frame
  int          opt_corrupt [2];     // framing fault of each pass
  logic [31:0] opt_error;           // ERROR expected after the frame

  localparam int SINK_READY    = 0;
  localparam int SINK_RANDOM   = 1;

  localparam int GAPS_NONE     = 0;
  localparam int GAPS_RANDOM   = 1;     // mostly short, now and then long
  localparam int GAPS_ROW_ENDS = 2;     // around the first and last beats of each row

  localparam int FAULT_NONE          = 0;
  localparam int FAULT_EARLY_TLAST   = 1;
  localparam int FAULT_MISSING_TLAST = 2;
  localparam int FAULT_MISSING_TUSER = 3;
  localparam int FAULT_TUSER_MID     = 4;

  // ---------------------------------------------------------------------------
  // Frame under check
  // ---------------------------------------------------------------------------
  bit          fr_active;
  bit          fr_compare;
  bit          fr_latency;
  bit          fr_release;
  int          fr_frame;
  int          fr_sensor;
  int          fr_width;
  int          fr_height;
  int          fr_beats;
  int          in_count;
  int          out_count;
  longint      first_cycle [3];     // input statistics pass, input correction pass, output
  longint      last_cycle  [3];
  real         first_ns    [3];
  real         last_ns     [3];
  longint      in_hs_cycle [0:MAX_BEATS-1];
  int          latency_max;
  bit          stats_seen;
  longint      stats_cycle;
  real         stats_ns;
  longint      col_sum     [0:1023];   // corrected pixels of the frame, by column
  longint      row_sum     [0:767];    // and by row
  bit          irq_guard;

  // Stream drivers
  bit          stream_abort;
  bit          source_busy;
  bit          sink_busy;
  bit          sink_hold;

  // Output hold check
  bit          m_held;
  logic [65:0] m_held_beat;
  int          m_stall_run;
  int          m_stall_longest;
  int          s_idle_cycles;

  // Core reset window
  bit          rst_window;
  int          rst_edges;

  task automatic init_stream_state();
    fr_active    = 1'b0;
    fr_compare   = 1'b0;
    fr_latency   = 1'b0;
    fr_release   = 1'b0;
    fr_frame     = 0;
    fr_sensor    = 0;
    fr_width     = 64;
    fr_height    = 48;
    fr_beats     = 1536;
    in_count     = 0;
    out_count    = 0;
    latency_max  = 0;
    stats_seen   = 1'b0;
    stats_cycle  = 0;
    stats_ns     = 0.0;
    irq_guard    = 1'b0;
    stream_abort = 1'b0;
    source_busy  = 1'b0;
    sink_busy    = 1'b0;
    sink_hold       = 1'b0;
    m_held          = 1'b0;
    m_held_beat     = '0;
    m_stall_run     = 0;
    m_stall_longest = 0;
    s_idle_cycles   = 0;
    rst_window      = 1'b1;
    rst_edges       = 0;
    opt_gaps        = GAPS_NONE;
    opt_sink        = SINK_READY;
    opt_compare     = 1'b1;
    opt_tables      = 1'b1;
    opt_corrupt     = '{FAULT_NONE, FAULT_NONE};
    opt_error       = 32'h0;
    for (int i = 0; i < 3; i++) begin
      first_cycle[i] = 0;
      last_cycle[i]  = 0;
      first_ns[i]    = 0.0;
      last_ns[i]     = 0.0;
    end
    for (int i = 0; i < NUM_CONFIG; i++) shadow[i] = CONFIG_RESET[i];
  endtask

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic do_load_case(input string name);
    string dir;
    int    table_words;
    bit    ended;
    dir       = {case_root, "/", name};
    case_name = name;
    for (int i = 0; i <= MAX_FRAMES + 3; i++) meta_mem[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "/meta.hex"}, meta_mem);
    case_width  = int'(meta_mem[0]);
    case_height = int'(meta_mem[1]);
    case_frames = int'(meta_mem[2]);
    if (case_width < 64 || case_width > 1024 || case_width % 16 != 0 ||
        case_height < 48 || case_height > 768 || case_height % 16 != 0 ||
        case_frames < 1 || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %s: %s/meta.hex missing or invalid", name, dir));
      return;
    end
    case_beats = case_width * case_height / 2;
    if (case_frames * case_beats > MAX_BEATS) begin
      fail($sformatf("case %s: %0d frames of %0d beats exceed the bench arrays", name, case_frames, case_beats));
      return;
    end
    for (int f = 0; f < case_frames; f++) begin
      if (meta_mem[3 + f] > 1) fail($sformatf("case %s: sensor of frame %0d invalid", name, f));
      case_sensor[f] = int'(meta_mem[3 + f] & 1);
    end

    for (int i = 0; i < 512; i++) regs_mem[i] = 32'hFFFF_FFFF;
    regs_mem[0] = 32'h0BAD_0BAD;
    $readmemh({dir, "/regs.hex"}, regs_mem);
    if (regs_mem[0] == 32'h0BAD_0BAD) fail($sformatf("case %s: regs.hex missing", name));
    ended = 1'b0;
    for (int i = 0; i < 512; i += 2) if (regs_mem[i] == 32'hFFFF_FFFF) begin
      ended = 1'b1;
      break;
    end
    if (!ended) fail($sformatf("case %s: regs.hex has no end marker", name));

    // Writes between frames, from the optional frame_regs.hex. The filler
    // differs from the end marker, so a truncated file is seen.
    for (int i = 0; i < 768; i++) frame_regs_mem[i] = 32'h0BAD_0BAD;
    frame_regs_mem[0] = 32'hFFFF_FFFF;
    if (file_exists({dir, "/frame_regs.hex"})) begin
      frame_regs_mem[0] = 32'h0BAD_0BAD;
      $readmemh({dir, "/frame_regs.hex"}, frame_regs_mem);
      ended = 1'b0;
      for (int i = 0; i < 768 && frame_regs_mem[i] != 32'h0BAD_0BAD; i += 3) begin
        if (frame_regs_mem[i] == 32'hFFFF_FFFF) begin
          ended = 1'b1;
          break;
        end
        if (frame_regs_mem[i] >= case_frames || frame_regs_mem[i + 1] == REG_WIDTH ||
            frame_regs_mem[i + 1] == REG_HEIGHT)
          fail($sformatf("case %s: frame_regs.hex entry %0d invalid", name, i / 3));
      end
      if (!ended) begin
        fail($sformatf("case %s: frame_regs.hex empty or without its end marker", name));
        frame_regs_mem[0] = 32'hFFFF_FFFF;
      end
    end

    in_mem[case_frames * case_beats - 1]  = BEAT_SENTINEL;
    out_mem[case_frames * case_beats - 1] = BEAT_SENTINEL;
    $readmemh({dir, "/input.hex"}, in_mem);
    $readmemh({dir, "/output.hex"}, out_mem);
    if (in_mem[case_frames * case_beats - 1] == BEAT_SENTINEL)
      fail($sformatf("case %s: input.hex missing or short", name));
    if (out_mem[case_frames * case_beats - 1] == BEAT_SENTINEL)
      fail($sformatf("case %s: output.hex missing or short", name));

    table_words = case_frames * (case_width + case_height + 4);
    if (table_words > MAX_TABLE) fail($sformatf("case %s: tables exceed the bench array", name));
    tab_mem[table_words - 1] = TABLE_SENTINEL;
    tab_mem[table_words - 2] = TABLE_SENTINEL;
    $readmemh({dir, "/tables.hex"}, tab_mem);
    if (tab_mem[table_words - 1] == TABLE_SENTINEL && tab_mem[table_words - 2] == TABLE_SENTINEL)
      fail($sformatf("case %s: tables.hex missing or short", name));
    note($sformatf("case %s: %0dx%0d, %0d frames", name, case_width, case_height, case_frames));
  endtask

  // WIDTH and HEIGHT from meta.hex, then regs.hex, then the interrupt enable
  task automatic do_program_case();
    reg_write(REG_WIDTH, case_width);
    reg_write(REG_HEIGHT, case_height);
    for (int i = 0; i < 512 && regs_mem[i] != 32'hFFFF_FFFF; i += 2)
      reg_write(regs_mem[i][11:0], regs_mem[i + 1]);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int i = 0; i < NUM_CONFIG; i++) begin
      logic [31:0] value;
      reg_read(CONFIG_ADDR[i], value);
      shadow[i] = value;
    end
    if (shadow[0] != case_width || shadow[1] != case_height)
      fail($sformatf("case %s: WIDTH/HEIGHT read %0d/%0d after programming", case_name, shadow[0], shadow[1]));
  endtask

  // Writes of frame_regs.hex for one frame, then the configuration read back
  task automatic do_program_frame(input int frame);
    int writes;
    writes = 0;
    for (int i = 0; i < 768 && frame_regs_mem[i] != 32'hFFFF_FFFF; i += 3)
      if (frame_regs_mem[i] == frame) begin
        reg_write(frame_regs_mem[i + 1][11:0], frame_regs_mem[i + 2]);
        writes++;
      end
    if (writes == 0) return;
    for (int i = 0; i < NUM_CONFIG; i++) begin
      logic [31:0] value;
      reg_read(CONFIG_ADDR[i], value);
      shadow[i] = value;
    end
    note($sformatf("case %s: %0d registers written before frame %0d", case_name, writes, frame));
  endtask

  task automatic do_check_config(input string what);
    for (int i = 0; i < NUM_CONFIG; i++)
      reg_expect(CONFIG_ADDR[i], 32'hFFFF_FFFF, shadow[i], {what, ", ", CONFIG_NAME[i]});
  endtask

  // ---------------------------------------------------------------------------
  // Input stream
  // ---------------------------------------------------------------------------
  task automatic source_junk();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = {rnd(), rnd()};
    s_axis_tlast  = rnd() & 1;
    s_axis_tuser  = rnd() & 1;
  endtask

  // Sends both passes of one frame. The first beat of the correction pass is
  // offered as soon as the statistics pass is taken, so s_axis_tready is
  // tested low through the solve.
  task automatic stream_source(input int frame, input int gaps, input int fault0, input int fault1,
                               input bit junk_data);
    int row_beats;
    int rows;
    source_busy = 1'b1;
    row_beats   = fr_width / 2;
    rows        = fr_height;
    @(posedge core_clk);
    #(core_drive);
    for (int pass = 0; pass < 2; pass++) begin
      int fault;
      fault = pass == 0 ? fault0 : fault1;
      for (int k = 0; k < fr_beats; k++) begin
        bit user;
        bit last;
        user = (k == 0);
        last = (k % row_beats == row_beats - 1);
        case (fault)
          FAULT_EARLY_TLAST:   if (k == 3 * row_beats + row_beats - 3) last = 1'b1;
          FAULT_MISSING_TLAST: if (k == 5 * row_beats + row_beats - 1) last = 1'b0;
          FAULT_MISSING_TUSER: if (k == 0) user = 1'b0;
          FAULT_TUSER_MID:     if (k == (rows / 2) * row_beats + 7) user = 1'b1;
          default: ;
        endcase
        if ((gaps == GAPS_RANDOM && rnd() % 4 == 0) ||
            (gaps == GAPS_ROW_ENDS && (k % row_beats < 2 || k % row_beats == row_beats - 1))) begin
          int idle;
          if (gaps == GAPS_ROW_ENDS) idle = rnd_range(1, 3);
          else idle = rnd() % 64 == 0 ? rnd_range(40, 200) : rnd_range(1, 6);
          source_junk();
          repeat (idle) begin
            @(posedge core_clk);
            if (stream_abort) begin
              source_busy = 1'b0;
              return;
            end
          end
          #(core_drive);
        end
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = junk_data ? {rnd(), rnd()} : in_mem[frame * fr_beats + k];
        s_axis_tuser  = user;
        s_axis_tlast  = last;
        forever begin
          @(posedge core_clk);
          if (s_axis_tready) break;
          if (stream_abort) begin
            source_busy = 1'b0;
            return;
          end
        end
        #(core_drive);
        source_junk();
      end
    end
    source_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------
  task automatic stream_sink(input int mode);
    bit forced;
    sink_busy = 1'b1;
    forced    = 1'b0;
    @(posedge core_clk);
    #(core_drive);
    while (!stream_abort && out_count < fr_beats) begin
      int cycles;
      bit ready;
      if (sink_hold) begin
        ready  = 1'b0;
        cycles = 1;
      end else if (mode == SINK_RANDOM && out_count == 0) begin
        ready  = 1'b1;
        cycles = 1;
      end else if (mode == SINK_RANDOM && !forced) begin
        forced = 1'b1;
        ready  = 1'b0;
        cycles = 300;
      end else if (mode == SINK_RANDOM) begin
        case (rnd() % 16)
          0:       begin ready = 1'b0; cycles = rnd_range(100, 500); end
          1, 2, 3: begin ready = 1'b0; cycles = rnd_range(1, 12);    end
          default: begin ready = 1'b1; cycles = rnd_range(1, 80);    end
        endcase
      end else begin
        ready  = 1'b1;
        cycles = 1;
      end
      m_axis_tready = ready;
      for (int i = 0; i < cycles; i++) begin
        @(posedge core_clk);
        if (stream_abort || out_count >= fr_beats || (sink_hold && ready)) break;
      end
      #(core_drive);
    end
    m_axis_tready = 1'b1;
    sink_busy     = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Stream checks
  // ---------------------------------------------------------------------------
  function automatic string pixel_text(input logic [31:0] half);
    return $sformatf("c=%0d res=%0d", half[31:16], $signed(half[15:0]));
  endfunction

  task automatic check_output_beat(input int k);
    int          row_beats;
    bit          exp_user;
    bit          exp_last;
    logic [63:0] expected;
    row_beats = fr_width / 2;
    exp_user  = (k == 0);
    exp_last  = (k % row_beats == row_beats - 1);
    if (m_axis_tuser != exp_user)
      fail($sformatf("frame %0d beat %0d: m_axis_tuser %0b, expected %0b", fr_frame, k, m_axis_tuser, exp_user));
    if (m_axis_tlast != exp_last)
      fail($sformatf("frame %0d beat %0d: m_axis_tlast %0b, expected %0b", fr_frame, k, m_axis_tlast, exp_last));
    if (fr_compare) begin
      expected = out_mem[fr_frame * fr_beats + k];
      if (m_axis_tdata != expected)
        fail({$sformatf("frame %0d beat %0d (x=%0d, y=%0d): m_axis_tdata 0x%016h, expected 0x%016h",
                        fr_frame, k, 2 * (k % row_beats), k / row_beats, m_axis_tdata, expected),
              $sformatf(" [x0 %s vs %s, x1 %s vs %s]", pixel_text(m_axis_tdata[31:0]), pixel_text(expected[31:0]),
                        pixel_text(m_axis_tdata[63:32]), pixel_text(expected[63:32]))});
    end
    if (k < fr_beats && in_count > fr_beats + k) begin
      longint latency;
      latency = core_cycle - in_hs_cycle[k];
      if (latency > latency_max) latency_max = int'(latency);
      if (fr_latency && latency > LATENCY_MAX)
        fail($sformatf("frame %0d beat %0d left %0d cycles after its input handshake, bound %0d",
                       fr_frame, k, latency, LATENCY_MAX));
    end

    // A beat waits for its right neighbour only, and a row end for nothing
    if (fr_release && k < fr_beats && in_count > fr_beats + k) begin
      longint waited_for;
      waited_for = in_hs_cycle[k];
      if (!exp_last && in_count > fr_beats + k + 1) waited_for = in_hs_cycle[k + 1];
      if (core_cycle - waited_for > LATENCY_MAX)
        fail($sformatf("frame %0d beat %0d%s left %0d cycles after the input it waits for, bound %0d",
                       fr_frame, k, pick(exp_last, " (row end)", ""), core_cycle - waited_for, LATENCY_MAX));
    end
    col_sum[2 * (k % row_beats)]     += longint'(m_axis_tdata[31:16]);
    col_sum[2 * (k % row_beats) + 1] += longint'(m_axis_tdata[63:48]);
    row_sum[k / row_beats]           += longint'(m_axis_tdata[31:16]) + longint'(m_axis_tdata[63:48]);
  endtask

  always @(negedge core_rst_n) begin
    rst_window = 1'b1;
    rst_edges  = 0;
  end

  always @(posedge core_clk) begin
    bit s_hs;
    bit m_hs;
    if (rst_window && rst_edges < 1_000_000) rst_edges++;
    if (checks_on) begin
      s_hs = s_axis_tvalid && s_axis_tready;
      m_hs = m_axis_tvalid && m_axis_tready;

      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail("X on s_axis_tready or m_axis_tvalid");
      if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser}))
        fail("X on m_axis data while tvalid is high");

      // Ports closed from the third edge after a core reset falls
      if (rst_window && rst_edges >= 4) begin
        if (s_axis_tready) fail($sformatf("s_axis_tready high at edge %0d after the core reset fell", rst_edges));
        if (m_axis_tvalid) fail($sformatf("m_axis_tvalid high at edge %0d after the core reset fell", rst_edges));
      end

      // Output held while stalled
      if (m_held && !rst_window) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its beat was accepted");
        else if ({m_axis_tdata, m_axis_tlast, m_axis_tuser} != m_held_beat)
          fail("m_axis data changed while stalled");
      end
      m_held      = m_axis_tvalid && !m_axis_tready && !rst_window;
      m_held_beat = {m_axis_tdata, m_axis_tlast, m_axis_tuser};
      m_stall_run = m_held ? m_stall_run + 1 : 0;
      if (m_stall_run > m_stall_longest) m_stall_longest = m_stall_run;
      if (fr_active && in_count > 0 && in_count < 2 * fr_beats && !s_axis_tvalid) s_idle_cycles++;

      // No output buffer is in use, so the statistics pass never throttles
      if (fr_active && !rst_window && in_count > 0 && in_count < fr_beats && !s_axis_tready)
        fail($sformatf("s_axis_tready low after %0d beats of the statistics pass", in_count));

      if (s_hs) begin
        if (!fr_active) begin
          fail("s_axis beat accepted outside a frame");
        end else if (in_count >= 2 * fr_beats) begin
          fail("s_axis beat accepted after the correction pass");
        end else begin
          int pass;
          int k;
          pass = in_count < fr_beats ? 0 : 1;
          k    = in_count % fr_beats;
          if (k == 0) begin
            first_cycle[pass] = core_cycle;
            first_ns[pass]    = $realtime;
          end
          last_cycle[pass] = core_cycle;
          last_ns[pass]    = $realtime;
          if (pass == 1) in_hs_cycle[k] = core_cycle;
          in_count++;
          if (in_count == fr_beats) begin
            stats_seen  = 1'b1;
            stats_cycle = core_cycle;
            stats_ns    = $realtime;
          end
        end
      end

      if (m_hs) begin
        if (!fr_active) begin
          fail("m_axis beat sent outside a frame");
        end else if (out_count >= fr_beats) begin
          fail("m_axis beat beyond the end of the frame");
        end else if (in_count <= fr_beats + out_count) begin
          fail($sformatf("m_axis beat %0d sent before its input beat", out_count));
        end else begin
          if (out_count == 0) begin
            first_cycle[2] = core_cycle;
            first_ns[2]    = $realtime;
          end
          last_cycle[2] = core_cycle;
          last_ns[2]    = $realtime;
          check_output_beat(out_count);
          out_count++;
        end
      end

      if (rst_window && rst_edges == 3) fr_active = 1'b0;
    end
  end

  // Frame done only after the last output beat
  always @(posedge apb_clk) begin
    if (checks_on && irq_guard && fr_active && out_count < fr_beats && irq_frame_done)
      fail($sformatf("irq_frame_done high after %0d of %0d output beats", out_count, fr_beats));
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  task automatic wait_streams_idle();
    int cycles;
    cycles = 0;
    while (source_busy || sink_busy) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 100_000) begin
        fail("stream drivers did not stop");
        break;
      end
    end
  endtask

  task automatic stop_streams();
    stream_abort = 1'b1;
    wait_streams_idle();
    stream_abort = 1'b0;
    @(posedge core_clk);
    #(core_drive);
    source_junk();
    m_axis_tready = 1'b1;
  endtask

  // Starts a frame of the loaded case and leaves both streams running
  task automatic do_frame_begin(input int frame, input bit junk_data);
    logic [31:0] status;
    fr_frame    = frame;
    fr_sensor   = case_sensor[frame];
    fr_width    = int'(shadow[0]);
    fr_height   = int'(shadow[1]);
    fr_beats    = fr_width * fr_height / 2;
    fr_compare  = opt_compare && !junk_data;
    fr_latency  = opt_gaps == GAPS_NONE && opt_sink == SINK_READY;
    fr_release  = opt_sink == SINK_READY;
    in_count    = 0;
    out_count   = 0;
    latency_max = 0;
    stats_seen  = 1'b0;
    for (int x = 0; x < 1024; x++) col_sum[x] = 0;
    for (int y = 0; y < 768; y++) row_sum[y] = 0;
    if (irq_frame_done) fail("irq_frame_done high before START");
    rst_window  = 1'b0;
    fr_active   = 1'b1;
    irq_guard   = 1'b1;
    reg_write(REG_CMD, CMD_START | (32'(fr_sensor) << CMD_SENSOR_BIT));
    fork
      stream_source(frame, opt_gaps, opt_corrupt[0], opt_corrupt[1], junk_data);
      stream_sink(opt_sink);
    join_none
    read_status(status);
    if (!status[1] || status[ST_SENSOR_BIT] != fr_sensor[0] || status_phase(status) != 1)
      fail($sformatf("frame %0d: STATUS 0x%02h after START, expected BUSY, SENSOR %0d, PHASE 1",
                     frame, status, fr_sensor));
  endtask

  task automatic wait_stats_pass();
    int cycles;
    cycles = 0;
    while (!stats_seen) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 8 * fr_beats + 20_000) begin
        fail($sformatf("statistics pass stalled after %0d of %0d beats", in_count, fr_beats));
        return;
      end
    end
  endtask

  // Waits for frame done and checks the interrupt, STATUS, ERROR and tables
  task automatic do_frame_end();
    int          cycles;
    logic [31:0] status;
    cycles = 0;
    while (!irq_frame_done) begin
      @(posedge apb_clk);
      cycles++;
      if (cycles > (8 * fr_beats + 200_000) / 10) begin
        fail($sformatf("frame %0d: no irq_frame_done, %0d/%0d input and %0d/%0d output beats",
                       fr_frame, in_count, 2 * fr_beats, out_count, fr_beats));
        return;
      end
    end
    irq_guard = 1'b0;
    if (out_count != fr_beats || in_count != 2 * fr_beats)
      fail($sformatf("frame %0d: frame done after %0d input and %0d output beats", fr_frame, in_count, out_count));
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS at frame done");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after writing zero");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after its clear");
    repeat (4) @(posedge apb_clk);
    if (irq_frame_done) fail("irq_frame_done still high four apb_clk cycles after the clear");
    read_status(status);
    if (status != (ST_READY | (32'(fr_sensor) << ST_SENSOR_BIT)))
      fail($sformatf("frame %0d: STATUS 0x%02h after frame done, expected READY, SENSOR %0d, PHASE 0",
                     fr_frame, status, fr_sensor));
    do_error_expect_clear(opt_error, $sformatf("frame %0d", fr_frame));
    wait_streams_idle();
    fr_active = 1'b0;
    if (opt_gaps == GAPS_NONE && first_cycle[1] - last_cycle[0] - 1 > solve_budget())
      fail($sformatf("frame %0d: %0d cycles from the statistics pass to the correction pass, budget %0d",
                     fr_frame, first_cycle[1] - last_cycle[0] - 1, solve_budget()));
    if (opt_tables) do_check_tables(fr_frame);
    note($sformatf("frame %0d of %s done: sensor %0d, %0d cycles (passes %0d, %0d and %0d), output latency up to %0d",
                   fr_frame, case_name, fr_sensor, last_cycle[2] - first_cycle[0] + 1,
                   last_cycle[0] - first_cycle[0] + 1, first_cycle[1] - last_cycle[0] - 1,
                   last_cycle[2] - first_cycle[1] + 1, latency_max));
  endtask

  // Phases 2 to 7 against the cycle budget of the block specification, at
  // the block's lane count. The measured time also holds the end of the
  // statistics pass after its last beat and the start of the correction
  // pass, hence the allowance.
  localparam longint LANE_FACTOR = 16 / BLOCK_LANES;

  function automatic longint solve_budget();
    longint width;
    longint height;
    longint iter_col;
    longint iter_row;
    width    = shadow[0];
    height   = shadow[1];
    iter_col = shadow[7][8:0];
    iter_row = shadow[7][24:16];
    return (2 * width + 80) + (iter_col * (width / 16 > 6 ? width / 16 : 6) * 2 * LANE_FACTOR + 16) + (2 * (width / 8) + 30) +
           (height + 80) + (iter_row * (height / 16 > 6 ? height / 16 : 6) * 2 * LANE_FACTOR + 16) + (2 * (height / 8) + 30) +
           PHASE_ALLOWANCE;
  endfunction

  task automatic run_frame(input int frame);
    frame_begin(frame);
    frame_end();
  endtask

  // ---------------------------------------------------------------------------
  // Tables against the case
  // ---------------------------------------------------------------------------
  logic [15:0] tab_seen [2][2][0:1023];   // sensor, row table, entry
  bit          tab_known [2];

  task automatic do_check_tables(input int frame);
    int          base;
    int          sensor;
    logic [15:0] value;
    logic [31:0] mean;
    base   = frame * (case_width + case_height + 4);
    sensor = case_sensor[frame];
    for (int x = 0; x < case_width; x++) begin
      table_read(1'b0, sensor[0], x, value);
      tab_seen[sensor][0][x] = value;
      if (value != tab_mem[base + x])
        fail($sformatf("frame %0d: column table %0d entry %0d reads %0d, expected %0d",
                       frame, sensor, x, $signed(value), $signed(tab_mem[base + x])));
    end
    for (int y = 0; y < case_height; y++) begin
      table_read(1'b1, sensor[0], y, value);
      tab_seen[sensor][1][y] = value;
      if (value != tab_mem[base + case_width + y])
        fail($sformatf("frame %0d: row table %0d entry %0d reads %0d, expected %0d",
                       frame, sensor, y, $signed(value), $signed(tab_mem[base + case_width + y])));
    end
    tab_known[sensor] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] expected;
      expected = {{16{tab_mem[base + case_width + case_height + i][15]}},
                  tab_mem[base + case_width + case_height + i]};
      reg_read(REG_MEAN_COL0 + 12'(4 * i), mean);
      if (mean != expected)
        fail($sformatf("frame %0d: MEAN register %0d reads 0x%08h, expected 0x%08h", frame, i, mean, expected));
    end
    reg_write(REG_TABLE_INDEX, shadow[8]);
  endtask

  // ---------------------------------------------------------------------------
  // Stream figures
  // ---------------------------------------------------------------------------
  real rate_min;

  function automatic real pass_rate(input int which);
    return 2.0 * real'(fr_beats) / real'(last_cycle[which] - first_cycle[which] + 1);
  endfunction

  task automatic update_rate();
    for (int i = 0; i < 3; i++) if (pass_rate(i) < rate_min) rate_min = pass_rate(i);
  endtask
