// -----------------------------------------------------------------------------
// nuc_tb_tests.svh : test procedures selected by +test
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Cases run as given
  // ---------------------------------------------------------------------------
  task automatic test_case_plain(input string name);
    load_case(name);
    program_case();
    for (int f = 0; f < case_frames; f++) begin
      program_frame(f);
      run_frame(f);
      if (f == 0) $display("FIGURE cycles %0d", last_cycle[2] - first_cycle[0] + 1);
    end
  endtask

  // New settings before every frame at 96x80, then long rows and the widest
  // frame. The settings case runs first, while the solver datapath still
  // holds its power-up contents, so a q(-1) taken from anything but zero
  // shows at element 0 (K_TAU is zero in its first frame).
  task automatic test_sizes();
    load_case("settings");
    program_case();
    for (int f = 0; f < case_frames; f++) begin
      program_frame(f);
      run_frame(f);
    end

    // The other cases start from reset values and cleared tables
    for (int i = 0; i < NUM_CONFIG - 1; i++) reg_write(CONFIG_ADDR[i], CONFIG_RESET[i]);
    clear_sensor(0);
    clear_sensor(1);
    test_case_plain("sizes");
    for (int i = 0; i < NUM_CONFIG - 1; i++) reg_write(CONFIG_ADDR[i], CONFIG_RESET[i]);
    clear_sensor(0);
    clear_sensor(1);
    load_case("widest");
    program_case();
    run_frame(0);
  endtask

  // ---------------------------------------------------------------------------
  // Frame without solver iterations
  // ---------------------------------------------------------------------------
  // With ITER at zero the stripe estimate m - u is zero, so the tables and
  // means stay at zero and the output follows from the correction and the
  // residual update alone, which the bench computes itself.
  function automatic longint rshift_round(input longint value, input int k);
    if (k == 0) return value;
    return (value + (longint'(1) << (k - 1))) >>> k;
  endfunction

  function automatic longint corrected_pixel(input int frame, input int x, input int y);
    logic [31:0] half;
    longint      c;
    half = in_mem[frame * case_beats + y * (case_width / 2) + x / 2] >> (32 * (x % 2));
    c    = 4 * longint'(half[29:16]) - rshift_round(longint'($signed(half[15:0])), 2);
    return c < 0 ? 0 : (c > 65535 ? 65535 : c);
  endfunction

  task automatic zero_iteration_frame();
    int     k_res;
    longint t_edge;
    k_res  = int'(shadow[6][15:12]);
    t_edge = shadow[3][15:0];
    for (int k = 0; k < case_beats; k++) begin
      logic [63:0] beat;
      for (int h = 0; h < 2; h++) begin
        int     x;
        int     y;
        longint c;
        longint d;
        longint magnitude;
        longint res;
        x   = 2 * (k % (case_width / 2)) + h;
        y   = k / (case_width / 2);
        c   = corrected_pixel(0, x, y);
        d   = 2 * c - corrected_pixel(0, x > 0 ? x - 1 : 0, y) -
              corrected_pixel(0, x < case_width - 1 ? x + 1 : case_width - 1, y);
        res = longint'($signed(in_mem[k][32 * h +: 16]));
        magnitude = rshift_round(2 * (d < 0 ? -d : d), k_res);
        if ((d < 0 ? -d : d) < 2 * t_edge) begin
          res += d < 0 ? -magnitude : magnitude;
          res = res < -32768 ? -32768 : (res > 32767 ? 32767 : res);
        end
        beat[32 * h +: 32] = {16'(c), 16'(res)};
      end
      out_mem[k] = beat;
    end
    clear_sensor(case_sensor[0]);
    reg_write(REG_ITER, 32'h0);
    shadow[7]  = 32'h0;
    opt_tables = 1'b0;
    run_frame(0);
    opt_tables = 1'b1;
    check_tables_zero(1'b1, "after a frame without iterations");
  endtask

  task automatic test_smallest();
    test_case_plain("smallest");
    zero_iteration_frame();
    negative_mean_frames();
  endtask

  // Two frames without iterations from tables at a negative constant: the
  // first blend keeps every entry and stores the constant as the table mean
  // (the step is zero and the stored mean was cleared), the second takes the
  // mean off, which leaves the tables and means at zero. The frames' outputs
  // are not compared, since the bench computes them only for zero offsets.
  task automatic negative_mean_frames();
    int sensor;
    logic signed [15:0] col_value;
    logic signed [15:0] row_value;
    sensor    = case_sensor[0];
    col_value = -16'sd300;
    row_value = -16'sd200;
    clear_sensor(sensor);
    for (int x = 0; x < case_width; x++) table_write(1'b0, sensor[0], x, col_value);
    for (int y = 0; y < case_height; y++) table_write(1'b1, sensor[0], y, row_value);
    reg_write(REG_ITER, 32'h0);
    shadow[7]   = 32'h0;
    opt_compare = 1'b0;
    opt_tables  = 1'b0;
    run_frame(0);
    reg_expect(REG_MEAN_COL0 + 12'(4 * sensor), 32'hFFFF_FFFF, 32'(col_value),
               "column table mean after a frame from negative entries");
    reg_expect(REG_MEAN_ROW0 + 12'(4 * sensor), 32'hFFFF_FFFF, 32'(row_value),
               "row table mean after a frame from negative entries");
    run_frame(0);
    opt_compare = 1'b1;
    opt_tables  = 1'b1;
    check_tables_zero(1'b1, "after a second frame from negative entries");
  endtask

  // ---------------------------------------------------------------------------
  // Workload: stream rate, frame cycles and power windows
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    real    idle_start;
    real    idle_end;
    real    stream_start;
    real    stream_end;
    real    solve_start;
    real    solve_end;
    longint cycles;
    load_case("workload");
    program_case();

    apb_align();
    idle_start = $realtime;
    #(2500.0);
    idle_end = $realtime;

    rate_min = 1.0e9;
    for (int f = 0; f < case_frames; f++) begin
      run_frame(f);
      update_rate();
      note($sformatf("frame %0d rates: statistics in %0.4f, correction in %0.4f, out %0.4f pixels/cycle",
                     f, pass_rate(0), pass_rate(1), pass_rate(2)));
      if (f == 0) begin
        cycles       = last_cycle[2] - first_cycle[0] + 1;
        stream_start = first_ns[1];
        stream_end   = last_ns[2];
        solve_start  = stats_ns + 20.0 * core_period;
        solve_end    = first_ns[1] - 2.0 * core_period;
      end
    end

    $display("FIGURE stream_pixels_per_cycle %0.4f", rate_min);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    $display("FIGURE stream_start_ns %0.1f", stream_start);
    $display("FIGURE stream_end_ns %0.1f", stream_end);
    $display("FIGURE solve_start_ns %0.1f", solve_start);
    $display("FIGURE solve_end_ns %0.1f", solve_end);
    if (idle_end - idle_start < 2000.0) fail("idle window shorter than 2 us");
    if (stream_end - stream_start < 2000.0)
      fail($sformatf("streaming window %0.1f ns, shorter than 2 us", stream_end - stream_start));
    if (solve_end - solve_start < 2000.0)
      fail($sformatf("solve window %0.1f ns, shorter than 2 us", solve_end - solve_start));
    if (rate_min < 2.0) fail($sformatf("stream rate %0.4f pixels per cycle, below 2.0", rate_min));
  endtask

  // ---------------------------------------------------------------------------
  // Input gaps and output backpressure
  // ---------------------------------------------------------------------------
  task automatic test_gaps();
    load_case("smallest");
    program_case();
    run_frame(0);

    // Same frame again from cleared tables, with gaps and stalls
    clear_sensor(case_sensor[0]);
    opt_gaps        = GAPS_RANDOM;
    opt_sink        = SINK_RANDOM;
    m_stall_longest = 0;
    s_idle_cycles   = 0;
    run_frame(0);
    note($sformatf("longest output stall %0d cycles, %0d idle input cycles", m_stall_longest, s_idle_cycles));
    if (m_stall_longest < 100) fail($sformatf("longest output stall only %0d cycles", m_stall_longest));
    if (s_idle_cycles < 100) fail($sformatf("only %0d idle input cycles", s_idle_cycles));

    // Gaps alone at the row ends, so beats wait for their neighbour with the
    // output ready
    clear_sensor(case_sensor[0]);
    opt_gaps = GAPS_ROW_ENDS;
    opt_sink = SINK_READY;
    run_frame(0);

    // Random gaps with the output ready, so every beat is timed from the
    // input it waits for
    clear_sensor(case_sensor[0]);
    opt_gaps = GAPS_RANDOM;
    run_frame(0);
    opt_gaps = GAPS_NONE;
  endtask

  // ---------------------------------------------------------------------------
  // Framing faults
  // ---------------------------------------------------------------------------
  task automatic frame_with_faults(input int fault0, input int fault1);
    opt_corrupt = '{fault0, fault1};
    frame_begin(0);
    wait_stats_pass();
    error_expect_clear(fault0 != FAULT_NONE ? ERR_FRAMING : 32'h0, "after the statistics pass");
    opt_error = fault1 != FAULT_NONE ? ERR_FRAMING : 32'h0;
    frame_end();
    opt_error   = 32'h0;
    opt_corrupt = '{FAULT_NONE, FAULT_NONE};
  endtask

  task automatic test_framing();
    load_case("smallest");
    program_case();
    frame_with_faults(FAULT_MISSING_TUSER, FAULT_EARLY_TLAST);
    clear_sensor(case_sensor[0]);
    frame_with_faults(FAULT_MISSING_TLAST, FAULT_TUSER_MID);
    clear_sensor(case_sensor[0]);
    frame_with_faults(FAULT_NONE, FAULT_NONE);
  endtask

  // ---------------------------------------------------------------------------
  // Stripe convergence
  // ---------------------------------------------------------------------------
  // The stripe is the column (and row) whose mean stands out most from its
  // neighbours in the raw input of the first frame. Its contrast in the
  // corrected output must fall to below half of the first frame's.
  function automatic longint line_contrast(input longint before_sum, input longint line_sum,
                                           input longint after_sum);
    longint d;
    d = 2 * line_sum - before_sum - after_sum;
    return d < 0 ? -d : d;
  endfunction

  task automatic test_stripes();
    longint raw_col [0:1023];
    longint raw_row [0:767];
    longint col_contrast [MAX_FRAMES];
    longint row_contrast [MAX_FRAMES];
    int     stripe_x;
    int     stripe_y;
    longint best;
    load_case("stripes");
    program_case();

    for (int x = 0; x < case_width; x++) raw_col[x] = 0;
    for (int y = 0; y < case_height; y++) raw_row[y] = 0;
    for (int k = 0; k < case_beats; k++) begin
      longint pair;
      pair = 4 * (longint'(in_mem[k][29:16]) + longint'(in_mem[k][61:48]));
      raw_col[2 * (k % (case_width / 2))]     += 4 * longint'(in_mem[k][29:16]);
      raw_col[2 * (k % (case_width / 2)) + 1] += 4 * longint'(in_mem[k][61:48]);
      raw_row[k / (case_width / 2)]           += pair;
    end
    stripe_x = 1;
    best     = -1;
    for (int x = 1; x < case_width - 1; x++)
      if (line_contrast(raw_col[x - 1], raw_col[x], raw_col[x + 1]) > best) begin
        best     = line_contrast(raw_col[x - 1], raw_col[x], raw_col[x + 1]);
        stripe_x = x;
      end
    stripe_y = 1;
    best     = -1;
    for (int y = 1; y < case_height - 1; y++)
      if (line_contrast(raw_row[y - 1], raw_row[y], raw_row[y + 1]) > best) begin
        best     = line_contrast(raw_row[y - 1], raw_row[y], raw_row[y + 1]);
        stripe_y = y;
      end

    for (int f = 0; f < case_frames; f++) begin
      run_frame(f);
      col_contrast[f] = line_contrast(col_sum[stripe_x - 1], col_sum[stripe_x], col_sum[stripe_x + 1]);
      row_contrast[f] = line_contrast(row_sum[stripe_y - 1], row_sum[stripe_y], row_sum[stripe_y + 1]);
      note($sformatf("frame %0d: contrast of column %0d %0.2f, of row %0d %0.2f (codes of c)", f,
                     stripe_x, real'(col_contrast[f]) / case_height, stripe_y,
                     real'(row_contrast[f]) / case_width));
    end
    if (case_frames < 2) begin
      fail("stripes case has a single frame");
    end else begin
      if (2 * col_contrast[case_frames - 1] >= col_contrast[0])
        fail($sformatf("column %0d stripe contrast %0d after %0d frames, not below half of the first frame's %0d",
                       stripe_x, col_contrast[case_frames - 1], case_frames, col_contrast[0]));
      if (2 * row_contrast[case_frames - 1] >= row_contrast[0])
        fail($sformatf("row %0d stripe contrast %0d after %0d frames, not below half of the first frame's %0d",
                       stripe_y, row_contrast[case_frames - 1], case_frames, row_contrast[0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Alternating sensors
  // ---------------------------------------------------------------------------
  task automatic test_sensors();
    logic [15:0] value;
    logic [31:0] mean;
    load_case("sensors");
    program_case();
    for (int f = 0; f < case_frames; f++) begin
      int     sensor;
      int     other;
      longint sum;
      run_frame(f);
      sensor = case_sensor[f];
      other  = 1 - sensor;

      sum = 0;
      for (int x = 0; x < case_width; x++) sum += longint'($signed(tab_seen[sensor][0][x]));
      if (sum > case_width || sum < -case_width)
        fail($sformatf("frame %0d: column table %0d mean %0.3f, more than 1 LSB from zero",
                       f, sensor, real'(sum) / case_width));
      sum = 0;
      for (int y = 0; y < case_height; y++) sum += longint'($signed(tab_seen[sensor][1][y]));
      if (sum > case_height || sum < -case_height)
        fail($sformatf("frame %0d: row table %0d mean %0.3f, more than 1 LSB from zero",
                       f, sensor, real'(sum) / case_height));
      for (int row = 0; row < 2; row++) begin
        reg_read(REG_MEAN_COL0 + 12'(8 * row + 4 * sensor), mean);
        if ($signed(mean) > 1 || $signed(mean) < -1)
          fail($sformatf("frame %0d: stored %s mean of sensor %0d is %0d", f, pick(row, "row", "column"),
                         sensor, $signed(mean)));
      end

      // The other sensor's tables are left alone
      for (int i = 0; i < 8; i++) begin
        int x;
        int y;
        x = rnd() % case_width;
        y = rnd() % case_height;
        table_read(1'b0, other[0], x, value);
        if (value != (tab_known[other] ? tab_seen[other][0][x] : 16'h0))
          fail($sformatf("frame %0d: column table %0d entry %0d changed to %0d", f, other, x, $signed(value)));
        table_read(1'b1, other[0], y, value);
        if (value != (tab_known[other] ? tab_seen[other][1][y] : 16'h0))
          fail($sformatf("frame %0d: row table %0d entry %0d changed to %0d", f, other, y, $signed(value)));
      end
      reg_write(REG_TABLE_INDEX, shadow[8]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  task automatic reg_reset_values();
    logic [31:0] data;
    read_status(data);
    if (data != ST_READY) fail($sformatf("STATUS 0x%02h after reset, expected READY only", data));
    check_reset_values("reset value");
    reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, 32'h0, "TABLE_DATA after reset");
  endtask

  task automatic reg_address_decode();
    logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h048, 12'h04C,
                                   12'h058, 12'h05C, 12'h070, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] data;
    bit          error;
    for (int i = 0; i < 12; i++) begin
      apb_access(1'b0, unmapped[i], 32'h0, data, error);
      if (!error) fail($sformatf("read of unmapped 0x%03h returned no pslverr", unmapped[i]));
    end
    for (int i = 0; i < 12; i += 4) begin
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error);
      if (!error) fail($sformatf("write to unmapped 0x%03h returned no pslverr", unmapped[i]));
    end

    // Address bits 1:0 are ignored
    for (int i = 1; i < 4; i++) reg_expect(REG_ID + 12'(i), 32'hFFFF_FFFF, ID_VALUE, "ID at an unaligned address");
    reg_write(REG_CLIP + 12'h3, 32'h123);
    reg_expect(REG_CLIP, 32'hFFFF_FFFF, 32'h123, "CLIP written at an unaligned address");
    reg_write(REG_CLIP, CONFIG_RESET[2]);

    // Read-only registers keep their contents
    apb_access(1'b1, REG_ID, 32'h0, data, error);
    apb_access(1'b1, REG_STATUS, 32'hFF, data, error);
    apb_access(1'b1, REG_MEAN_COL0, 32'h55, data, error);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, ST_READY, "STATUS after a write");
    reg_expect(REG_MEAN_COL0, 32'hFFFF_FFFF, 32'h0, "MEAN_COL0 after a write");
    check_reset_values("after unmapped and read-only writes");

    // No ERROR bit names these accesses; start the next checks from zero
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
  endtask

  task automatic reg_field_widths();
    logic [31:0] iter_write [6] = '{{7'h0, 9'd257, 7'h0, 9'd300}, 32'hFFFF_FFFF, {7'h0, 9'd256, 7'h0, 9'd256},
                                    {7'h0, 9'd0, 7'h0, 9'd255}, {7'h0, 9'd255, 7'h0, 9'd0},
                                    {7'h0, 9'd1, 7'h0, 9'd257}};
    logic [31:0] iter_read  [6] = '{{7'h0, 9'd256, 7'h0, 9'd256}, {7'h0, 9'd256, 7'h0, 9'd256},
                                    {7'h0, 9'd256, 7'h0, 9'd256}, {7'h0, 9'd0, 7'h0, 9'd255},
                                    {7'h0, 9'd255, 7'h0, 9'd0}, {7'h0, 9'd1, 7'h0, 9'd256}};
    for (int i = 2; i < NUM_CONFIG; i++) begin
      logic [31:0] expected;
      expected = CONFIG_ADDR[i] == REG_ITER ? 32'h0100_0100 : CONFIG_MASK[i];
      reg_write(CONFIG_ADDR[i], 32'hFFFF_FFFF);
      reg_expect(CONFIG_ADDR[i], 32'hFFFF_FFFF, expected, {CONFIG_NAME[i], " written with ones"});
      reg_write(CONFIG_ADDR[i], 32'h0);
      reg_expect(CONFIG_ADDR[i], 32'hFFFF_FFFF, 32'h0, {CONFIG_NAME[i], " written with zeros"});
      reg_write(CONFIG_ADDR[i], CONFIG_RESET[i]);
    end
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_ITER, iter_write[i]);
      reg_expect(REG_ITER, 32'hFFFF_FFFF, iter_read[i], $sformatf("ITER written with 0x%08h", iter_write[i]));
    end
    reg_write(REG_ITER, CONFIG_RESET[7]);
    reg_write(REG_TABLE_INDEX, 32'h0000_0400);
    reg_expect(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h0, "TABLE_INDEX bit 10 is reserved");
    reg_write(REG_TABLE_INDEX, 32'h0);
    error_expect_clear(32'h0, "field widths");
  endtask

  task automatic reg_sizes();
    int width_bad  [11] = '{0, 16, 48, 63, 65, 100, 1016, 1040, 1536, 2032, 2047};
    int width_good [4]  = '{64, 80, 512, 1024};
    int height_bad [9]  = '{0, 16, 32, 47, 50, 760, 784, 1008, 1023};
    int height_good [4] = '{48, 64, 400, 768};
    for (int i = 0; i < 11; i++) begin
      reg_write_refused(REG_WIDTH, width_bad[i], $sformatf("WIDTH %0d", width_bad[i]));
      reg_expect(REG_WIDTH, 32'hFFFF_FFFF, 32'd1024, $sformatf("WIDTH after refusing %0d", width_bad[i]));
      error_expect_clear(ERR_SIZE, $sformatf("WIDTH %0d", width_bad[i]));
    end
    for (int i = 0; i < 9; i++) begin
      reg_write_refused(REG_HEIGHT, height_bad[i], $sformatf("HEIGHT %0d", height_bad[i]));
      reg_expect(REG_HEIGHT, 32'hFFFF_FFFF, 32'd768, $sformatf("HEIGHT after refusing %0d", height_bad[i]));
      error_expect_clear(ERR_SIZE, $sformatf("HEIGHT %0d", height_bad[i]));
    end
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_WIDTH, width_good[i]);
      reg_expect(REG_WIDTH, 32'hFFFF_FFFF, width_good[i], "WIDTH of a legal size");
      reg_write(REG_HEIGHT, height_good[i]);
      reg_expect(REG_HEIGHT, 32'hFFFF_FFFF, height_good[i], "HEIGHT of a legal size");
    end
    error_expect_clear(32'h0, "legal sizes");
  endtask

  task automatic reg_commands();
    logic [31:0] bad [4] = '{32'h00, 32'h03, 32'h10, 32'h13};
    for (int i = 0; i < 4; i++) begin
      reg_write_refused(REG_CMD, bad[i], $sformatf("CMD 0x%02h", bad[i]));
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, ST_READY, $sformatf("STATUS after CMD 0x%02h", bad[i]));
      error_expect_clear(ERR_COMMAND, $sformatf("CMD 0x%02h", bad[i]));
    end

    // ERROR bits clear one by one
    reg_write_refused(REG_WIDTH, 32'd40, "WIDTH 40");
    reg_write_refused(REG_CMD, 32'h0, "CMD 0");
    reg_write(REG_TABLE_INDEX, table_index(1'b1, 1'b0, 768));
    reg_write_refused(REG_TABLE_DATA, 32'h1, "TABLE_DATA at row 768");
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, ERR_SIZE | ERR_COMMAND | ERR_TABLE, "ERROR with three bits");
    reg_write(REG_ERROR, ERR_COMMAND);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, ERR_SIZE | ERR_TABLE, "ERROR after clearing COMMAND");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, ERR_SIZE | ERR_TABLE, "ERROR after writing zero");
    reg_write(REG_ERROR, ERR_SIZE);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, ERR_TABLE, "ERROR after clearing SIZE");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clearing all");
    reg_write(REG_TABLE_INDEX, 32'h0);
  endtask

  // TABLE_DATA outside a frame
  logic [15:0] idle_value [2][2][6];
  int          idle_index [2][6] = '{'{0, 7, 8, 511, 1022, 1023}, '{0, 9, 15, 384, 766, 767}};

  task automatic reg_tables_idle();
    logic [31:0] data;
    logic [15:0] value;
    bit          error;

    // Row entries first, so a column write that also reaches the row table
    // is seen
    for (int sensor = 0; sensor < 2; sensor++)
      for (int row = 1; row >= 0; row--)
        for (int i = 0; i < 6; i++) begin
          idle_value[sensor][row][i] = 16'(16'h8000 >> i) ^ 16'(sensor * 16'h1111 + row * 16'h0303 + i);
          table_write(row[0], sensor[0], idle_index[row][i], idle_value[sensor][row][i]);
        end
    idle_value[1][1][5] = 16'hFFFF;
    table_write(1'b1, 1'b1, 767, 16'hFFFF);
    for (int sensor = 0; sensor < 2; sensor++)
      for (int row = 0; row < 2; row++)
        for (int i = 0; i < 6; i++) begin
          table_read(row[0], sensor[0], idle_index[row][i], value);
          if (value != idle_value[sensor][row][i])
            fail($sformatf("%s table %0d entry %0d reads 0x%04h, written 0x%04h", pick(row, "row", "column"),
                           sensor, idle_index[row][i], value, idle_value[sensor][row][i]));
        end

    // Reserved data bits
    reg_write(REG_TABLE_INDEX, table_index(1'b0, 1'b0, 100));
    reg_write(REG_TABLE_DATA, 32'hABCD_1234);
    reg_expect(REG_TABLE_DATA, 32'hFFFF_FFFF, 32'h0000_1234, "TABLE_DATA with reserved bits written");

    // Row indices beyond the table
    for (int i = 0; i < 2; i++) begin
      int index;
      index = i == 0 ? 768 : 1023;
      reg_write(REG_TABLE_INDEX, table_index(1'b1, 1'b0, index));
      apb_access(1'b0, REG_TABLE_DATA, 32'h0, data, error);
      if (!error || data != 0)
        fail($sformatf("TABLE_DATA read at row %0d: pslverr %0b, data 0x%08h", index, error, data));
      reg_write_refused(REG_TABLE_DATA, 32'h0000_4321, $sformatf("TABLE_DATA write at row %0d", index));
      error_expect_clear(ERR_TABLE, $sformatf("TABLE_DATA at row %0d", index));
    end
    for (int sensor = 0; sensor < 2; sensor++)
      for (int i = 0; i < 6; i++) begin
        table_read(1'b1, sensor[0], idle_index[1][i], value);
        if (value != idle_value[sensor][1][i])
          fail($sformatf("row table %0d entry %0d reads 0x%04h after refused writes", sensor,
                         idle_index[1][i], value));
      end
    reg_write(REG_TABLE_INDEX, 32'h0);
    error_expect_clear(32'h0, "table accesses");
  endtask

  // ---------------------------------------------------------------------------
  // Refusals in every phase of a frame
  // ---------------------------------------------------------------------------
  // Phases 2 to 7 are too short to meet by polling, so their timing is mapped
  // from STATUS reads at fixed apb_clk offsets after the last statistics beat.
  // Every frame of the sweep repeats the same frame from cleared tables, so
  // an access placed at an offset where STATUS showed a phase meets it again.
  localparam int KIND_TABLE_READ  = 0;
  localparam int KIND_TABLE_WRITE = 1;
  localparam int KIND_CLEAR       = 2;
  localparam int KIND_START       = 3;
  localparam int NUM_KINDS        = 4;
  localparam int MAP_SIZE         = 8192;
  localparam int PLAN_NONE        = -2;
  localparam int PLAN_PROBE       = -1;

  int          phase_map [0:MAP_SIZE-1];
  int          plan_at   [0:MAP_SIZE-1];
  bit          sweep_due [0:8][0:NUM_KINDS-1];
  logic [31:0] sweep_error;
  real         edge0_time;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_TABLE_READ:  return "TABLE_DATA read";
      KIND_TABLE_WRITE: return "TABLE_DATA write";
      KIND_CLEAR:       return "CLEAR";
      default:          return "START";
    endcase
  endfunction

  task automatic busy_access(input int kind, input int phase);
    logic [31:0] data;
    bit          error;
    case (kind)
      KIND_TABLE_READ:  apb_access(1'b0, REG_TABLE_DATA, 32'h0, data, error);
      KIND_TABLE_WRITE: apb_access(1'b1, REG_TABLE_DATA, 32'h0000_7777, data, error);
      KIND_CLEAR:       apb_access(1'b1, REG_CMD, CMD_CLEAR | (32'(fr_sensor) << CMD_SENSOR_BIT), data, error);
      default:          apb_access(1'b1, REG_CMD, CMD_START | (32'(fr_sensor) << CMD_SENSOR_BIT), data, error);
    endcase
    if (!error) fail($sformatf("%s in phase %0d was not refused", kind_name(kind), phase));
    if (kind == KIND_TABLE_READ && data != 0)
      fail($sformatf("refused TABLE_DATA read in phase %0d returned 0x%08h", phase, data));
    sweep_error |= kind <= KIND_TABLE_WRITE ? ERR_TABLE : ERR_COMMAND;
  endtask

  function automatic int sweep_pending();
    int count;
    count = 0;
    for (int p = 1; p <= 8; p++) for (int k = 0; k < NUM_KINDS; k++) count += sweep_due[p][k];
    return count;
  endfunction

  function automatic bit plan_free(input int offset, input int span);
    for (int o = offset - span + 1; o < offset + span; o++)
      if (o >= 0 && o < MAP_SIZE && plan_at[o] != PLAN_NONE) return 1'b0;
    return offset + span < MAP_SIZE;
  endfunction

  task automatic plan_build();
    int span;
    int limit;
    span  = apb_span_max > 2 ? apb_span_max : 6;
    limit = MAP_SIZE - span - 1;
    for (int o = 0; o < MAP_SIZE; o++) begin
      plan_at[o] = PLAN_NONE;
      if (phase_map[o] == 8 && o < limit) limit = o;
    end

    // Accesses under test, where a phase was seen
    for (int p = 2; p <= 7; p++)
      for (int k = 0; k < NUM_KINDS; k++) if (sweep_due[p][k])
        for (int o = 0; o < limit; o++) if (phase_map[o] == p && plan_free(o, span)) begin
          plan_at[o] = k;
          break;
        end

    // Probes between the neighbours of a phase not seen yet
    for (int p = 2; p <= 7; p++) begin
      bit seen;
      int low;
      int high;
      seen = 1'b0;
      low  = -1;
      high = limit;
      for (int o = 0; o < limit; o++) begin
        if (phase_map[o] == p) seen = 1'b1;
        if (phase_map[o] >= 0 && phase_map[o] < p) low = o;
        if (phase_map[o] > p && o < high) high = o;
      end
      if (!seen)
        for (int o = low + 1; o < high; o++) if (phase_map[o] < 0 && plan_free(o, span)) plan_at[o] = PLAN_PROBE;
    end

    // Probes wherever the phase is still unknown
    for (int o = 0; o < limit; o++) if (phase_map[o] < 0 && plan_free(o, span)) plan_at[o] = PLAN_PROBE;
  endtask

  // Runs the plan from the first apb_clk edge after the last statistics beat
  task automatic plan_execute();
    logic [31:0] status;
    int          phase;
    edge0_time = APB_PHASE + APB_PERIOD * ($floor((stats_ns - APB_PHASE) / APB_PERIOD) + 1.0);
    for (int o = 0; o < MAP_SIZE; o++) if (plan_at[o] != PLAN_NONE) begin
      real target;
      target = edge0_time + APB_PERIOD * o + APB_DRIVE;
      if ($realtime > target + 0.01) continue;
      while ($realtime < target - APB_DRIVE - 0.01) @(posedge apb_clk);
      if ($realtime < target - 0.01) #(target - $realtime);
      apb_ready_time = $realtime;
      if (plan_at[o] == PLAN_PROBE) begin
        read_status(status);
        phase = status_phase(status);
        if (phase_map[o] >= 0 && phase_map[o] != phase)
          fail($sformatf("STATUS.PHASE %0d at apb_clk offset %0d, %0d in an earlier identical frame",
                         phase, o, phase_map[o]));
        for (int other = 0; other < MAP_SIZE; other++)
          if (phase_map[other] >= 0 && ((other < o && phase_map[other] > phase) ||
                                        (other > o && phase_map[other] < phase))) begin
            fail($sformatf("STATUS.PHASE %0d at offset %0d out of order with phase %0d at offset %0d",
                           phase, o, phase_map[other], other));
            break;
          end
        phase_map[o] = phase;
        if (phase == 8 || phase == 0) break;
      end else begin
        busy_access(plan_at[o], phase_map[o]);
        sweep_due[phase_map[o]][plan_at[o]] = 1'b0;
        note($sformatf("%s refused in phase %0d (apb_clk offset %0d)", kind_name(plan_at[o]), phase_map[o], o));
      end
    end
  endtask

  // Accesses bracketed by STATUS reads of one phase, in phase 1 or 8
  task automatic sweep_long_phase(input int phase);
    logic [31:0] status;
    bit          due;
    due = 1'b0;
    for (int k = 0; k < NUM_KINDS; k++) due |= sweep_due[phase][k];
    if (!due) return;
    read_status(status);
    if (status_phase(status) != phase) begin
      fail($sformatf("bench: STATUS.PHASE %0d where phase %0d was expected", status_phase(status), phase));
      return;
    end
    for (int k = 0; k < NUM_KINDS; k++) if (sweep_due[phase][k]) busy_access(k, phase);
    read_status(status);
    if (status_phase(status) != phase) begin
      fail($sformatf("bench: phase %0d ended before its accesses were done", phase));
      return;
    end
    for (int k = 0; k < NUM_KINDS; k++) if (sweep_due[phase][k]) begin
      sweep_due[phase][k] = 1'b0;
      note($sformatf("%s refused in phase %0d", kind_name(k), phase));
    end
  endtask

  // Configuration writes while BUSY are refused, other writes and reads work
  task automatic sweep_config_writes();
    logic [31:0] status;
    logic [31:0] value;
    read_status(status);
    if (!status[1]) fail("bench: frame not running for the configuration writes");
    for (int i = 0; i < 9; i++) begin
      case (i)
        0:       value = shadow[i] == 64 ? 80 : 64;
        1:       value = shadow[i] == 48 ? 64 : 48;
        default: value = shadow[i] ^ 32'h1;
      endcase
      reg_write_refused(CONFIG_ADDR[i], value, {CONFIG_NAME[i], " while BUSY"});
    end
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID while BUSY");
    for (int i = 0; i < NUM_CONFIG; i++)
      reg_expect(CONFIG_ADDR[i], 32'hFFFF_FFFF, shadow[i], {CONFIG_NAME[i], " while BUSY"});
    for (int i = 0; i < 4; i++) reg_read(REG_MEAN_COL0 + 12'(4 * i), value);
    reg_read(REG_IRQ_STATUS, value);
    read_status(status);
    if (!status[1]) fail("bench: frame ended during the configuration writes");
    sweep_error |= ERR_CONFIG;
  endtask

  task automatic reg_busy_sweep();
    int sensor;
    int frames;
    bit config_due;
    sensor = case_sensor[0];
    for (int o = 0; o < MAP_SIZE; o++) phase_map[o] = -1;
    for (int p = 0; p <= 8; p++) for (int k = 0; k < NUM_KINDS; k++) sweep_due[p][k] = p >= 1;
    config_due = 1'b1;

    // A wrongly accepted table write would land in this frame's column table
    reg_write(REG_TABLE_INDEX, table_index(1'b0, sensor[0], 1));
    shadow[8] = table_index(1'b0, sensor[0], 1);

    frames = 0;
    while (sweep_pending() > 0 && frames < 16) begin
      clear_sensor(sensor);
      plan_build();
      sweep_error = 32'h0;
      opt_tables  = 1'b0;
      frame_begin(0);
      if (frames == 1 && config_due) begin
        sweep_config_writes();
        config_due = 1'b0;
      end else begin
        sweep_long_phase(1);
      end
      wait_stats_pass();
      plan_execute();
      while (in_count < fr_beats + 16) @(posedge core_clk);
      sweep_long_phase(8);
      opt_error = sweep_error;
      frame_end();
      opt_error = 32'h0;
      check_config("after a frame with refused writes");
      frames++;
    end
    if (sweep_pending() > 0 || config_due)
      for (int p = 1; p <= 8; p++) for (int k = 0; k < NUM_KINDS; k++) if (sweep_due[p][k])
        fail($sformatf("%s in phase %0d never met after %0d frames", kind_name(k), p, frames));
    note($sformatf("refusal sweep took %0d frames", frames));
    opt_tables = 1'b1;
    check_tables(0);
  endtask

  // ---------------------------------------------------------------------------
  // CLEAR command
  // ---------------------------------------------------------------------------
  task automatic reg_clear_command();
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] value;
    bit          error;
    bit          in_clear;
    real         clear_setup;
    int          sensor;
    int          other;
    sensor = case_sensor[0];
    other  = 1 - sensor;

    // The first CLEAR of the sensor and its effect
    data = 32'h0;
    for (int i = 0; i < 2; i++) begin
      logic [31:0] mean;
      reg_read(REG_MEAN_COL0 + 12'(8 * i + 4 * sensor), mean);
      data |= mean;
    end
    if (data == 0) fail("bench: both stored means of the sensor are zero before the CLEAR");
    reg_write(REG_CMD, CMD_CLEAR | (32'(sensor) << CMD_SENSOR_BIT));
    read_status(status);
    if (status != (ST_CLEARING | (32'(sensor) << ST_SENSOR_BIT)))
      fail($sformatf("STATUS 0x%02h during CLEAR, expected CLEARING, not READY, SENSOR %0d", status, sensor));
    do read_status(status); while (status[2]);
    if (!status[0]) fail($sformatf("STATUS 0x%02h after CLEAR, expected READY", status));
    for (int x = 0; x < case_width; x++) begin
      table_read(1'b0, sensor[0], x, value);
      if (value != 0) fail($sformatf("column table %0d entry %0d reads 0x%04h after CLEAR", sensor, x, value));
    end
    for (int y = 0; y < case_height; y++) begin
      table_read(1'b1, sensor[0], y, value);
      if (value != 0) fail($sformatf("row table %0d entry %0d reads 0x%04h after CLEAR", sensor, y, value));
    end
    for (int row = 0; row < 2; row++) begin
      reg_expect(REG_MEAN_COL0 + 12'(8 * row + 4 * sensor), 32'hFFFF_FFFF, 32'h0, "mean after CLEAR");
      for (int i = 0; i < 6; i++) begin
        table_read(row[0], other[0], idle_index[row][i], value);
        if (value != idle_value[other][row][i])
          fail($sformatf("%s table %0d entry %0d reads 0x%04h after a CLEAR of sensor %0d",
                         pick(row, "row", "column"), other, idle_index[row][i], value, sensor));
      end
    end
    error_expect_clear(32'h0, "CLEAR");

    // A refused access is judged inside the clear from its timing or from a
    // STATUS read after it that still shows CLEARING. The clear starts at
    // least one apb_clk edge and two core_clk cycles after the setup of the
    // CLEAR write, and an access is carried out at least one apb_clk period
    // before its pready, as the request and acknowledge cross through
    // two-flop synchronizers.
    for (int kind = 0; kind < 4; kind++) begin
      logic [31:0] expected;
      reg_write(REG_TABLE_INDEX, table_index(1'b0, other[0], idle_index[0][1]));
      reg_write(REG_CMD, CMD_CLEAR | (32'(sensor) << CMD_SENSOR_BIT));
      clear_setup = apb_setup_time;
      case (kind)
        0: begin
             apb_access(1'b1, REG_CMD, CMD_START | (32'(sensor) << CMD_SENSOR_BIT), data, error);
             expected = ERR_COMMAND;
           end
        1: begin
             apb_access(1'b1, REG_CMD, CMD_CLEAR | (32'(other) << CMD_SENSOR_BIT), data, error);
             expected = ERR_COMMAND;
           end
        2: begin
             apb_access(1'b0, REG_TABLE_DATA, 32'h0, data, error);
             if (data != 0) fail($sformatf("refused TABLE_DATA read during CLEAR returned 0x%08h", data));
             expected = ERR_TABLE;
           end
        default: begin
             apb_access(1'b1, REG_TABLE_DATA, 32'h0000_2222, data, error);
             expected = ERR_TABLE;
           end
      endcase
      in_clear = apb_done_time - APB_PERIOD <
                 clear_setup + APB_PERIOD - APB_DRIVE + (2 + CLEAR_CYCLES) * core_period;
      read_status(status);
      if (!in_clear && !status[2])
        fail($sformatf("bench: CLEAR may have ended before refusal %0d", kind));
      if (!error) fail($sformatf("access %0d during CLEAR was not refused", kind));
      do read_status(status); while (status[2]);
      error_expect_clear(expected, $sformatf("access %0d during CLEAR", kind));
    end
    reg_write(REG_TABLE_INDEX, 32'h0);
    for (int row = 0; row < 2; row++)
      for (int i = 0; i < 6; i++) begin
        table_read(row[0], other[0], idle_index[row][i], value);
        if (value != idle_value[other][row][i])
          fail($sformatf("%s table %0d entry %0d reads 0x%04h after refused accesses during CLEAR",
                         pick(row, "row", "column"), other, idle_index[row][i], value));
      end

    // A CLEAR of the other sensor leaves this one alone
    for (int row = 0; row < 2; row++)
      for (int i = 0; i < 6; i++) table_write(row[0], sensor[0], idle_index[row][i], idle_value[other][row][i]);
    clear_sensor(other);
    for (int row = 0; row < 2; row++)
      for (int i = 0; i < 6; i++) begin
        table_read(row[0], other[0], idle_index[row][i], value);
        if (value != 0)
          fail($sformatf("%s table %0d entry %0d reads 0x%04h after its CLEAR", pick(row, "row", "column"),
                         other, idle_index[row][i], value));
        table_read(row[0], sensor[0], idle_index[row][i], value);
        if (value != idle_value[other][row][i])
          fail($sformatf("%s table %0d entry %0d reads 0x%04h after a CLEAR of sensor %0d",
                         pick(row, "row", "column"), sensor, idle_index[row][i], value, other));
      end
    clear_sensor(sensor);
    reg_write(REG_TABLE_INDEX, shadow[8]);
  endtask

  // ---------------------------------------------------------------------------
  // Interrupt enable
  // ---------------------------------------------------------------------------
  task automatic reg_irq_enable();
    logic [31:0] data;
    int          polls;
    clear_sensor(case_sensor[0]);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    shadow[9] = 32'h0;
    frame_begin(0);
    polls = 0;
    do begin
      if (irq_frame_done) fail("irq_frame_done high with IRQ_ENABLE clear");
      reg_read(REG_IRQ_STATUS, data);
      polls++;
    end while (data == 0 && polls < 20_000);
    repeat (4) @(posedge apb_clk);
    if (irq_frame_done) fail("irq_frame_done high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    shadow[9] = 32'h1;
    repeat (4) @(posedge apb_clk);
    if (!irq_frame_done) fail("irq_frame_done low four apb_clk cycles after IRQ_ENABLE was set");
    frame_end();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset: refusals before READY and the reset values
  // ---------------------------------------------------------------------------
  task automatic reg_reset_ready();
    apb_align();
    #(4.37);
    core_reset_pulse(40.0);
    core_reset_recover(1);
    check_reset_values("after a core reset");
    check_tables_zero(1'b0, "after a core reset");
    apb_align();
    #(1.61);
    core_reset_pulse(40.0);
    core_reset_recover(2);
    check_tables_zero(1'b0, "after a core reset");
  endtask

  task automatic test_registers();
    reg_reset_values();
    reg_address_decode();
    reg_field_widths();
    reg_sizes();
    reg_commands();
    reg_tables_idle();
    load_case("smallest");
    program_case();
    reg_busy_sweep();

    // The extremes case leaves a stored mean away from zero for the CLEAR
    load_case("extremes");
    program_case();
    clear_sensor(case_sensor[0]);
    run_frame(0);
    reg_clear_command();
    reg_irq_enable();
    reg_reset_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in mid-frame
  // ---------------------------------------------------------------------------
  localparam int AT_STATISTICS   = 0;
  localparam int AT_SOLVE        = 1;
  localparam int AT_BLEND        = 2;
  localparam int AT_CORRECTION   = 3;
  localparam int AT_BACKPRESSURE = 4;

  longint correction_delay;         // last statistics beat to the first correction beat
  bit     completed_dummy;

  // Next core_clk rising edge after now, plus a fraction of a period
  function automatic real core_phase_time(input real fraction);
    real edge_time;
    edge_time = core_period * ($floor($realtime / core_period - 0.5) + 1.5);
    if (edge_time <= $realtime) edge_time += core_period;
    return edge_time + fraction * core_period;
  endfunction

  // Accesses inside a long core reset complete at once with pslverr
  task automatic accesses_in_core_reset(input real release_time);
    logic [31:0] data;
    bit          error;
    #(50.0);
    for (int i = 0; i < 3; i++) begin
      apb_access(i == 1, i == 1 ? REG_CLIP : (i == 0 ? REG_STATUS : REG_ID), 32'h777, data, error);
      if (apb_done_time < release_time) begin
        if (!error || data != 0)
          fail($sformatf("access %0d during a core reset: pslverr %0b, prdata 0x%08h", i, error, data));
      end else begin
        fail("bench: access in the core reset completed after the release");
      end
    end
  endtask

  // Back-to-back ID reads across the end of a core reset: refused until the
  // bridge has seen the end, at most three apb_clk edges after it, then
  // carried out. Reads start once the bridge has seen the reset begin.
  task automatic probe_across_release(input real start_time);
    logic [31:0] data;
    bit          error;
    int          attempts;
    if (start_time > $realtime) #(start_time - $realtime);
    apb_align();
    attempts = 0;
    forever begin
      apb_access(1'b0, REG_ID, 32'h0, data, error);
      attempts++;
      if (!error) begin
        if (data != ID_VALUE) fail($sformatf("ID read 0x%08h across the end of a core reset", data));
        if (!core_rst_n) fail("ID read carried out during a core reset");
        break;
      end
      if (data != 32'h0) fail($sformatf("read refused in a core reset returned prdata 0x%08h", data));
      if (core_rst_n && apb_setup_cycle - core_release_apb >= 3)
        fail($sformatf("read set up %0d apb_clk edges after the core reset ended was refused",
                       apb_setup_cycle - core_release_apb));
      if (attempts > 60) begin
        fail("reads still refused long after the core reset ended");
        break;
      end
    end
    note($sformatf("%0d reads refused across the end of the core reset", attempts - 1));
  endtask

  task automatic core_reset_scenario(input int at, input real length_ns, input int index);
    longint target;
    logic [31:0] status;
    real    fall;
    string  what;
    what = $sformatf("core reset %0d", index);
    clear_sensor(case_sensor[0]);
    frame_begin(0);
    case (at)
      AT_STATISTICS: begin
        while (in_count < fr_beats / 2) @(posedge core_clk);
      end
      AT_SOLVE: begin
        wait_stats_pass();
        do read_status(status); while (status_phase(status) != 3 && status_phase(status) != 6 &&
                                       status_phase(status) < 8);
        if (status_phase(status) >= 8) fail("bench: no solve phase seen for the core reset");
        note($sformatf("%s in phase %0d", what, status_phase(status)));
      end
      AT_BLEND: begin
        wait_stats_pass();
        target = stats_cycle + correction_delay - 10;
        while (core_cycle < target) @(posedge core_clk);
      end
      AT_CORRECTION: begin
        while (in_count < fr_beats + fr_beats / 2) @(posedge core_clk);
      end
      default: begin
        while (out_count < 100) @(posedge core_clk);
        fr_latency = 1'b0;
        fr_release = 1'b0;
        sink_hold  = 1'b1;
        repeat (300) @(posedge core_clk);
        if (!m_axis_tvalid || s_axis_tready) fail("bench: output not stalled before the core reset");
      end
    endcase

    fall = core_phase_time(0.1 + 0.8 * real'(rnd() % 1000) / 1000.0);
    #(fall - $realtime);
    fork
      core_reset_pulse(length_ns);
      begin
        if (length_ns >= 300.0) accesses_in_core_reset(fall + length_ns);
        probe_across_release(length_ns < 60.0 ? fall + 3.0 * APB_PERIOD : fall + length_ns - 25.0);
      end
      if (at == AT_BACKPRESSURE) begin
        repeat (rnd_range(0, 2)) @(posedge core_clk);
        #(core_drive);
        sink_hold = 1'b0;
      end
    join
    note($sformatf("%s: %0.1f ns long, fell at %0.3f ns, %0d/%0d beats in, %0d out",
                   what, length_ns, fall, in_count, 2 * fr_beats, out_count));

    core_reset_recover(0);
    check_reset_values(what);
    check_tables_zero(index == 0, what);
    stop_streams();
    program_case();
    run_frame(0);
  endtask

  task automatic test_core_reset();
    load_case("smallest");
    program_case();
    run_frame(0);
    correction_delay = first_cycle[1] - stats_cycle;
    if (correction_delay < 30) fail($sformatf("bench: phases 2 to 7 last only %0d cycles", correction_delay));
    core_reset_scenario(AT_STATISTICS, 40.0, 0);
    core_reset_scenario(AT_SOLVE, 300.0, 1);
    core_reset_scenario(AT_BLEND, 40.0, 2);
    core_reset_scenario(AT_CORRECTION, 1000.0, 3);
    core_reset_scenario(AT_BACKPRESSURE, 40.0, 4);
  endtask

  // ---------------------------------------------------------------------------
  // APB reset alone
  // ---------------------------------------------------------------------------
  // Pulses apb_rst_n in the access phase of an access started at once
  task automatic access_hit_by_apb_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                         input int delay_edges, output bit completed);
    logic [31:0] data;
    bit          error;
    apb_align();
    fork
      apb_access(write, addr, wdata, data, error);
      begin
        repeat (delay_edges) @(posedge apb_clk);
        #(3.3);
        apb_reset_pulse(40.0);
      end
    join
    completed = !apb_aborted;
    if (completed && error) fail($sformatf("access to 0x%03h completed with pslverr before an APB reset", addr));
  endtask

  // The first access after an APB reset starts on the first edge after it
  task automatic first_access_after_apb_reset(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    if (!apb_rst_n) wait (apb_rst_n);
    apb_ready_time = -1.0;
    apb_access(1'b0, addr, 32'h0, data, error);
    if (apb_setup_time > apb_release_time + APB_PERIOD + APB_DRIVE + 0.01)
      fail("bench: first access after the APB reset started late");
    if (error) fail($sformatf("first access after an APB reset (0x%03h) returned pslverr", addr));
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] previous;
    bit          completed;
    load_case("smallest");
    program_case();
    frame_begin(0);

    // Idle bus, in the statistics pass
    while (in_count < fr_beats / 4) @(posedge core_clk);
    apb_align();
    #(3.1);
    apb_reset_pulse(40.0);
    first_access_after_apb_reset(REG_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads 0x%08h after an APB reset", data));

    // In the access phase of a read, then of a write
    access_hit_by_apb_reset(1'b0, REG_STATUS, 32'h0, 1, completed);
    first_access_after_apb_reset(REG_IRQ_ENABLE, data);
    if (data != 32'h1) fail($sformatf("IRQ_ENABLE reads 0x%08h after an APB reset hit a STATUS read", data));
    access_hit_by_apb_reset(1'b1, REG_IRQ_ENABLE, 32'h0, 2, completed);
    first_access_after_apb_reset(REG_IRQ_ENABLE, previous);
    if (previous > 1) fail($sformatf("IRQ_ENABLE reads 0x%08h after an APB reset hit its write", previous));
    apb_idle(60);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, previous, "IRQ_ENABLE some time after an APB reset hit its write");
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // Long reset in the correction pass with an access held against it
    while (in_count < fr_beats + fr_beats / 4) @(posedge core_clk);
    apb_align();
    #(1.9);
    fork
      apb_reset_pulse(200.0);
      begin
        repeat (5) @(posedge apb_clk);
        #(APB_DRIVE);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = REG_ID;
        @(posedge apb_clk);
        #(APB_DRIVE);
        apb_penable = 1'b1;
        repeat (8) begin
          @(posedge apb_clk);
          if (apb_pready) fail("access completed during an APB reset");
        end
        #(APB_DRIVE);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    join
    first_access_after_apb_reset(REG_STATUS, data);
    if (!data[1]) fail($sformatf("STATUS 0x%02h after an APB reset in the correction pass, frame lost", data));

    // The frame completes; the interrupt level comes back after a reset
    while (!irq_frame_done) @(posedge apb_clk);
    apb_align();
    #(4.4);
    apb_reset_pulse(40.0);
    repeat (8) @(posedge apb_clk);
    if (!irq_frame_done) fail("irq_frame_done low after an APB reset with FRAME_DONE set");
    frame_end();

    // Outside a frame, a CLIP write met by the reset
    previous = shadow[2];
    access_hit_by_apb_reset(1'b1, REG_CLIP, 32'h0000_1357, 1, completed);
    first_access_after_apb_reset(REG_CLIP, data);
    if (data != previous && data != 32'h1357)
      fail($sformatf("CLIP reads 0x%08h after an APB reset hit its write", data));
    if (completed && data != 32'h1357) fail("CLIP write completed previous an APB reset but was lost");
    apb_idle(60);
    reg_expect(REG_CLIP, 32'hFFFF_FFFF, data, "CLIP some time after an APB reset hit its write");
    shadow[2] = data;
    check_config("after APB resets");
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after APB resets");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset against an APB write handshake, and both resets together
  // ---------------------------------------------------------------------------
  task automatic reset_during_write(input int position, input int index);
    logic [11:0] targets [4] = '{REG_CLIP, REG_EDGE, REG_LAMBDA, REG_TABLE_DATA};
    logic [11:0] target;
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] entry;
    bit          error;
    real         base;
    real         fall;
    real         write_setup;
    real         fractions [3] = '{0.1, 0.4, 0.7};
    target = targets[index % 4];
    value  = 32'h0000_2A00 + 32'(index);

    apb_align();
    base = $realtime - APB_DRIVE + APB_PERIOD * position + core_period * rnd_range(0, 9);
    fall = core_period * ($floor(base / core_period - 0.5) + 1.5) + fractions[index % 3] * core_period;
    while (fall <= $realtime) fall += core_period;
    fork
      begin
        apb_access(1'b1, target, value, data, error);
        write_setup = apb_setup_time;
      end
      begin
        #(fall - $realtime);
        core_reset_pulse(40.0);
      end
    join

    core_reset_recover(0);
    check_reset_values($sformatf("core reset %0d against a write", index));
    table_read(1'b0, 1'b0, 0, entry);
    if (entry != 0) fail($sformatf("core reset %0d: column table 0 entry 0 reads 0x%04h", index, entry));
    reg_write(REG_TABLE_INDEX, 32'h0);
    apb_idle(30);
    for (int i = 0; i < NUM_CONFIG; i++)
      reg_expect(CONFIG_ADDR[i], 32'hFFFF_FFFF, CONFIG_RESET[i],
                 $sformatf("core reset %0d, %s some time later", index, CONFIG_NAME[i]));
    note($sformatf("core reset %0d at %0.3f ns, write to 0x%03h set up at %0.3f ns, pslverr %0b",
                   index, fall, target, write_setup, error));
  endtask

  task automatic both_resets_mid_frame(input int index);
    logic [31:0] data;
    int          wait_cycles;
    real         core_delay;
    real         apb_delay;
    real         skew;
    string       what;
    what = $sformatf("both resets %0d", index);

    // Random configuration and table contents
    reg_write(REG_WIDTH, 64 + 16 * rnd_range(0, 4));
    reg_write(REG_HEIGHT, 48 + 16 * rnd_range(0, 3));
    reg_write(REG_CLIP, rnd() & 32'h7FFF);
    reg_write(REG_EDGE, rnd() & 32'hFFFF);
    reg_write(REG_HIST, rnd() & 32'hFFFF);
    reg_write(REG_LAMBDA, rnd() & 32'h7FFF);
    reg_write(REG_SHIFTS, rnd() & 32'hFFFFF);
    reg_write(REG_ITER, {7'h0, 9'(rnd_range(0, 12)), 7'h0, 9'(rnd_range(0, 12))});
    for (int i = 0; i < 6; i++) table_write(rnd() & 1, rnd() & 1, rnd_range(0, 767), rnd());
    reg_write(REG_TABLE_INDEX, rnd() & 32'h33FF);
    reg_write(REG_IRQ_ENABLE, rnd() & 1);
    for (int i = 0; i < NUM_CONFIG; i++) reg_read(CONFIG_ADDR[i], shadow[i]);

    case_sensor[MAX_FRAMES - 1] = rnd() & 1;
    opt_sink = SINK_RANDOM;
    frame_begin(MAX_FRAMES - 1, 1'b1);
    wait_cycles = rnd_range(0, 2 * fr_beats + 1500);
    repeat (wait_cycles) @(posedge core_clk);

    skew       = real'(rnd_range(-300, 300)) / 10.0;
    core_delay = skew < 0 ? -skew : 0.0;
    apb_delay  = skew > 0 ? skew : 0.0;
    #(0.1 + 0.8 * core_period * real'(rnd() % 100) / 100.0);
    fork
      begin
        #(core_delay);
        core_reset_pulse(40.0);
      end
      begin
        #(apb_delay);
        apb_reset_pulse(40.0);
      end
      begin
        apb_access(1'b0, REG_STATUS, 32'h0, data, completed_dummy);
      end
    join
    note($sformatf("%s after %0d cycles of the frame, apb_rst_n %0.1f ns after core_rst_n", what, wait_cycles, skew));

    // The bridge may see the core reset end only once out of its own reset
    if (apb_release_time > core_release_time) begin
      core_release_apb = apb_cycle + 3;
    end else begin
      core_release_apb = core_release_apb + 3;
    end
    core_reset_recover(0);
    check_reset_values(what);
    check_tables_zero(1'b0, what);
    stop_streams();
    opt_sink = SINK_READY;
  endtask

  task automatic test_reset_handshake();
    for (int i = 0; i < 24; i++) reset_during_write(i % 8, i);
    load_case("smallest");
    for (int i = 0; i < 3; i++) begin
      both_resets_mid_frame(i);
      program_case();
      run_frame(0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Procedure server
  // ---------------------------------------------------------------------------
  // The longer procedures run in one process for the same reason as the
  // access server. Their bodies call each other directly, never through
  // these wrappers, which would wait on the server itself.
  localparam int PROC_ERROR_CLEAR   = 0;
  localparam int PROC_LOAD_CASE     = 1;
  localparam int PROC_PROGRAM_CASE  = 2;
  localparam int PROC_CHECK_CONFIG  = 3;
  localparam int PROC_FRAME_BEGIN   = 4;
  localparam int PROC_FRAME_END     = 5;
  localparam int PROC_CHECK_TABLES  = 6;
  localparam int PROC_RECOVER       = 7;
  localparam int PROC_RESET_VALUES  = 8;
  localparam int PROC_TABLES_ZERO   = 9;
  localparam int PROC_CLEAR_SENSOR  = 10;
  localparam int PROC_PROGRAM_FRAME = 11;

  int          proc_req_seq;
  int          proc_done_seq;
  int          proc_code;
  int          proc_value;
  bit          proc_flag;
  logic [31:0] proc_word;
  string       proc_text;

  task automatic proc_call(input int code, input int value, input bit flag, input logic [31:0] word,
                           input string text);
    proc_code  = code;
    proc_value = value;
    proc_flag  = flag;
    proc_word  = word;
    proc_text  = text;
    proc_req_seq++;
    wait (proc_done_seq == proc_req_seq);
  endtask

  task automatic error_expect_clear(input logic [31:0] expected, input string what);
    proc_call(PROC_ERROR_CLEAR, 0, 1'b0, expected, what);
  endtask

  task automatic load_case(input string name);
    proc_call(PROC_LOAD_CASE, 0, 1'b0, 32'h0, name);
  endtask

  task automatic program_case();
    proc_call(PROC_PROGRAM_CASE, 0, 1'b0, 32'h0, "");
  endtask

  task automatic check_config(input string what);
    proc_call(PROC_CHECK_CONFIG, 0, 1'b0, 32'h0, what);
  endtask

  task automatic program_frame(input int frame);
    proc_call(PROC_PROGRAM_FRAME, frame, 1'b0, 32'h0, "");
  endtask

  task automatic frame_begin(input int frame, input bit junk_data = 1'b0);
    proc_call(PROC_FRAME_BEGIN, frame, junk_data, 32'h0, "");
  endtask

  task automatic frame_end();
    proc_call(PROC_FRAME_END, 0, 1'b0, 32'h0, "");
  endtask

  task automatic check_tables(input int frame);
    proc_call(PROC_CHECK_TABLES, frame, 1'b0, 32'h0, "");
  endtask

  task automatic core_reset_recover(input int refusals);
    proc_call(PROC_RECOVER, refusals, 1'b0, 32'h0, "");
  endtask

  task automatic check_reset_values(input string what);
    proc_call(PROC_RESET_VALUES, 0, 1'b0, 32'h0, what);
  endtask

  task automatic check_tables_zero(input bit every, input string what);
    proc_call(PROC_TABLES_ZERO, 0, every, 32'h0, what);
  endtask

  task automatic clear_sensor(input int sensor);
    proc_call(PROC_CLEAR_SENSOR, sensor, 1'b0, 32'h0, "");
  endtask

  initial begin : proc_server
    proc_req_seq  = 0;
    proc_done_seq = 0;
    forever begin
      wait (proc_req_seq != proc_done_seq);
      case (proc_code)
        PROC_ERROR_CLEAR:   do_error_expect_clear(proc_word, proc_text);
        PROC_LOAD_CASE:     do_load_case(proc_text);
        PROC_PROGRAM_CASE:  do_program_case();
        PROC_CHECK_CONFIG:  do_check_config(proc_text);
        PROC_FRAME_BEGIN:   do_frame_begin(proc_value, proc_flag);
        PROC_FRAME_END:     do_frame_end();
        PROC_CHECK_TABLES:  do_check_tables(proc_value);
        PROC_RECOVER:       do_core_reset_recover(proc_value);
        PROC_RESET_VALUES:  do_check_reset_values(proc_text);
        PROC_TABLES_ZERO:   do_check_tables_zero(proc_flag, proc_text);
        PROC_PROGRAM_FRAME: do_program_frame(proc_value);
        default:            do_clear_sensor(proc_value);
      endcase
      proc_done_seq = proc_req_seq;
    end
  end
