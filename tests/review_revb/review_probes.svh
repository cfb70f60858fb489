// -----------------------------------------------------------------------------
// review_probes.svh : held-frame probes of revision B
// -----------------------------------------------------------------------------

  string       review_root;

  // ---------------------------------------------------------------------------
  // Sequencer phase and command decode
  // ---------------------------------------------------------------------------
  // The probes read the sequencer phase inside the block to time a reset or
  // an access into a phase of a few dozen cycles. Nothing is checked on it.
  logic [3:0]  seen_phase = 4'd0;
  longint      phase_entry  [0:8];
  longint      phase_length [0:8];
  int          cmd_decodes = 0;
  logic [3:0]  cmd_phase;

  always @(negedge core_clk) begin
    logic [3:0] now;
    now = dut.u_control.phase_q;
    if (now != seen_phase) begin
      if (seen_phase != 0 && (now == seen_phase + 4'd1 || (seen_phase == 4'd8 && now == 4'd0)))
        phase_length[seen_phase] = core_cycle - phase_entry[seen_phase];
      if (now != 0) phase_entry[now] = core_cycle;
      seen_phase = now;
    end
    if (dut.u_control.decode_q && dut.u_control.write_q && dut.u_control.select_cmd) begin
      cmd_decodes++;
      cmd_phase = dut.u_control.phase_q;
    end
  end

  function automatic int block_phase();
    return int'(dut.u_control.phase_q);
  endfunction

  // Waits until the frame reaches the phase, or passes it
  task automatic wait_phase(input int phase, output bit reached);
    int cycles;
    cycles = 0;
    while (block_phase() < phase && block_phase() != 0) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 400_000) begin
        fail($sformatf("bench: phase %0d not reached", phase));
        break;
      end
    end
    reached = block_phase() == phase;
  endtask

  function automatic logic [31:0] status_word(input bit ready, input bit busy, input int sensor, input int phase,
                                              input bit hold);
    return 32'(ready) | (32'(busy) << 1) | (32'(sensor) << ST_SENSOR_BIT) | (32'(phase) << 4) |
           (32'(hold) << ST_HOLD_BIT);
  endfunction

  // ---------------------------------------------------------------------------
  // Held output against the model
  // ---------------------------------------------------------------------------
  bit model_check = 1'b0;
  int model_count = 0;

  always @(posedge core_clk) begin
    if (checks_on && model_check && fr_active && fr_hold && !rst_window && m_axis_tvalid && m_axis_tready) begin
      logic [63:0] expected;
      expected = out_mem[fr_frame * fr_beats + model_count];
      if (m_axis_tdata != expected)
        fail($sformatf("held frame %0d beat %0d: m_axis_tdata 0x%016h, model 0x%016h", fr_frame, model_count,
                       m_axis_tdata, expected));
      model_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // Frames started outside frame_begin
  // ---------------------------------------------------------------------------
  // Takes over a frame whose START was written by the probe itself
  task automatic adopt_frame(input int frame, input bit hold);
    fr_frame    = frame;
    fr_sensor   = case_sensor[frame];
    fr_width    = int'(shadow[0]);
    fr_height   = int'(shadow[1]);
    fr_beats    = fr_width * fr_height / 2;
    fr_hold     = hold;
    fr_compare  = opt_compare;
    fr_latency  = opt_gaps == GAPS_NONE && opt_sink == SINK_READY;
    fr_release  = opt_sink == SINK_READY;
    in_count    = 0;
    out_count   = 0;
    latency_max = 0;
    stats_seen  = 1'b0;
    model_count = 0;
    for (int x = 0; x < 1024; x++) col_sum[x] = 0;
    for (int y = 0; y < 768; y++) row_sum[y] = 0;
    rst_window  = 1'b0;
    fr_active   = 1'b1;
    irq_guard   = 1'b1;
    st_hold     = hold;
    fork
      stream_source(frame, opt_gaps, opt_corrupt[0], opt_corrupt[1], 1'b0);
      stream_sink(opt_sink);
    join_none
  endtask

  // A CMD write that must be refused, with the phase in which it was decoded
  task automatic refused_command(input logic [31:0] command, input string what, output int phase);
    logic [31:0] data;
    bit          error;
    int          decodes_before;
    decodes_before = cmd_decodes;
    apb_access(1'b1, REG_CMD, command, data, error);
    if (!error) fail($sformatf("%s: CMD 0x%02h was not refused", what, command));
    if (cmd_decodes != decodes_before + 1) fail($sformatf("bench: %s: CMD write not decoded once", what));
    phase = int'(cmd_phase);
  endtask

  // Commands refused outside a frame, STATUS unchanged after each
  task automatic idle_refusals(input string what);
    logic [31:0] commands [4] = '{CMD_HOLD, CMD_CLEAR | CMD_HOLD, CMD_START | CMD_CLEAR | CMD_HOLD, 32'h08};
    int          phase;
    for (int i = 0; i < 4; i++) begin
      refused_command(commands[i] | (32'(1 - fr_sensor) << CMD_SENSOR_BIT), what, phase);
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, status_word(1'b1, 1'b0, fr_sensor, 0, fr_hold),
                 $sformatf("STATUS after CMD 0x%02h refused %s", commands[i], what));
    end
    error_expect_clear(ERR_COMMAND, what);
  endtask

  // ---------------------------------------------------------------------------
  // ID, STATUS.HOLD, reserved CMD bits and CLEAR
  // ---------------------------------------------------------------------------
  task automatic probe_hold_status();
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-on");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, ST_READY, "STATUS after power-on");
    load_case("smallest");
    program_case();
    run_frame(0);

    // START and HOLD with every reserved bit set start a held frame of sensor 0
    hold_image();
    reg_write(REG_CMD, 32'hFFFF_FFE5);
    adopt_frame(0, 1'b1);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, status_word(1'b1, 1'b1, 0, 1, 1'b1), "STATUS after START 0xFFFFFFE5");
    frame_end();
    idle_refusals("after a held frame");

    // A CLEAR keeps STATUS.HOLD, and START with HOLD is refused while it runs
    reg_write(REG_CMD, CMD_CLEAR | (32'h1 << CMD_SENSOR_BIT));
    apb_access(1'b1, REG_CMD, CMD_START | CMD_HOLD, data, error);
    if (!error) fail("START with HOLD during a CLEAR was not refused");
    read_status(status);
    if (status[ST_HOLD_BIT] != 1'b1 || status[ST_SENSOR_BIT] != 1'b0 || status[1])
      fail($sformatf("STATUS 0x%03h after START with HOLD refused in a CLEAR, expected HOLD 1, SENSOR 0", status));
    do read_status(status); while (status[2]);
    if (status != status_word(1'b1, 1'b0, 0, 0, 1'b1))
      fail($sformatf("STATUS 0x%03h after the CLEAR, expected READY, SENSOR 0, HOLD 1", status));
    error_expect_clear(ERR_COMMAND, "START with HOLD during a CLEAR");

    // Bit 3 is reserved too
    hold_image();
    reg_write(REG_CMD, CMD_START | CMD_HOLD | 32'h08);
    adopt_frame(0, 1'b1);
    frame_end();

    // Framing faults in both passes of a held frame
    opt_hold    = 1'b1;
    opt_corrupt = '{FAULT_MISSING_TUSER, FAULT_EARLY_TLAST};
    frame_begin(0);
    wait_stats_pass();
    error_expect_clear(ERR_FRAMING, "statistics pass of a held frame");
    opt_error = ERR_FRAMING;
    frame_end();
    opt_error   = 32'h0;
    opt_corrupt = '{FAULT_NONE, FAULT_NONE};
    opt_hold    = 1'b0;

    // An ordinary START clears STATUS.HOLD, and the frame matches the case
    clear_sensor(0);
    run_frame(0);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, ST_READY, "STATUS after an ordinary frame following held ones");

    // A held frame right after a CLEAR corrects with zero offsets
    clear_sensor(0);
    hold_image();
    opt_hold = 1'b1;
    run_frame(0);
    opt_hold = 1'b0;
    check_tables_zero(1'b1, "held frame after a CLEAR");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, status_word(1'b1, 1'b0, 0, 0, 1'b1), "STATUS after a held frame");
    run_frame(0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID at the end");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in every phase of a held frame
  // ---------------------------------------------------------------------------
  // Spot 0 is the first cycles after START, 1 to 8 the middle of each phase,
  // and 9 the correction pass with the output stalled.
  task automatic probe_hold_reset();
    load_case("sensors");
    program_case();
    run_frame(0);
    run_frame(1);
    for (int spot = 0; spot <= 9; spot++) begin
      string what;
      bit    reached;
      int    phase;
      real   fall;
      what = $sformatf("core reset at spot %0d of a held frame", spot);
      if (!img_valid) hold_image();
      opt_hold = 1'b1;
      frame_begin(2);
      case (spot)
        0: ;
        1: while (in_count < fr_beats / 2) @(posedge core_clk);
        8: while (in_count < fr_beats + fr_beats / 2) @(posedge core_clk);
        9: begin
             while (out_count < 100) @(posedge core_clk);
             fr_latency = 1'b0;
             fr_release = 1'b0;
             sink_hold  = 1'b1;
             repeat (300) @(posedge core_clk);
             if (!m_axis_tvalid || s_axis_tready) fail("bench: output not stalled before the core reset");
           end
        default: begin
             wait_phase(spot, reached);
             if (!reached) fail($sformatf("bench: %s, phase passed", what));
             repeat (phase_length[spot] / 2) @(posedge core_clk);
           end
      endcase
      fall = core_phase_time(0.1 + 0.8 * real'(rnd() % 1000) / 1000.0);
      #(fall - $realtime);
      phase = block_phase();
      fork
        core_reset_pulse(40.0);
        if (spot == 9) begin
          repeat (rnd_range(0, 2)) @(posedge core_clk);
          #(core_drive);
          sink_hold = 1'b0;
        end
      join
      note($sformatf("%s: phase %0d, %0d/%0d beats in, %0d out", what, phase, in_count, 2 * fr_beats, out_count));
      if (spot >= 1 && spot <= 8 && phase != spot) fail($sformatf("bench: %s met phase %0d", what, phase));
      opt_hold = 1'b0;

      core_reset_recover(0);
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, ST_READY, {"STATUS.HOLD after ", what});
      check_reset_values(what);
      check_tables_zero(spot == 1 || spot == 4 || spot == 7, what);
      stop_streams();
      program_case();

      // A held frame from the reset clear, then the case from its start
      hold_image();
      opt_hold = 1'b1;
      run_frame(0);
      opt_hold = 1'b0;
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, status_word(1'b1, 1'b0, 0, 0, 1'b1),
                 {"STATUS after the held frame following ", what});
      run_frame(0);
      run_frame(1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Refused commands in every phase of held and ordinary frames
  // ---------------------------------------------------------------------------
  localparam int NUM_REFUSED = 4;

  logic [31:0] refused_value [NUM_REFUSED] = '{CMD_HOLD, CMD_START | CMD_HOLD, CMD_CLEAR | CMD_HOLD,
                                                CMD_START | CMD_CLEAR | CMD_HOLD};
  bit          refused_seen  [2][0:8][NUM_REFUSED];

  function automatic int refused_missing();
    int count;
    count = 0;
    for (int hold = 0; hold < 2; hold++)
      for (int phase = 1; phase <= 8; phase++)
        for (int kind = 0; kind < NUM_REFUSED; kind++) count += !refused_seen[hold][phase][kind];
    return count;
  endfunction

  task automatic refuse_in_phase(input int phase, input bit every);
    int decoded;
    for (int kind = 0; kind < NUM_REFUSED; kind++) if (!refused_seen[fr_hold][phase][kind]) begin
      refused_command(refused_value[kind] | (32'(fr_sensor) << CMD_SENSOR_BIT),
                      $sformatf("%s frame, phase %0d", pick(fr_hold, "held", "ordinary"), phase), decoded);
      if (decoded >= 1 && decoded <= 8) refused_seen[fr_hold][decoded][kind] = 1'b1;
      if (!every) break;
    end
  endtask

  // Phases 2 to 7 of a held frame against the ordinary frame before it, on
  // the same input and settings
  longint ordinary_length [2:7];

  task automatic compare_phase_lengths();
    for (int phase = 2; phase <= 7; phase++) begin
      if (!fr_hold) ordinary_length[phase] = phase_length[phase];
      else if (phase_length[phase] != ordinary_length[phase])
        fail($sformatf("held frame: phase %0d took %0d cycles, %0d in the ordinary frame", phase,
                       phase_length[phase], ordinary_length[phase]));
    end
  endtask

  task automatic refusal_frame(input int round);
    bit reached;
    frame_begin(0);
    opt_error = ERR_COMMAND;
    for (int phase = 1; phase <= 8; phase++) begin
      bit long_phase;
      long_phase = phase == 1 || phase == 3 || phase == 6 || phase == 8;
      if (!long_phase && phase != 2 && phase != 7 && phase != (round % 2 == 0 ? 4 : 5)) continue;
      wait_phase(phase, reached);
      if (!reached) continue;
      refuse_in_phase(phase, long_phase);
      if (long_phase)
        reg_expect(REG_STATUS, 32'h0000_010E, status_word(1'b0, 1'b1, fr_sensor, 0, fr_hold),
                   $sformatf("STATUS after refusals in phase %0d", phase));
    end
    frame_end();
    compare_phase_lengths();
    opt_error = 32'h0;
    idle_refusals($sformatf("after %s frame of round %0d", pick(fr_hold, "held", "ordinary"), round));
  endtask

  task automatic probe_hold_refusals();
    int round;
    for (int hold = 0; hold < 2; hold++)
      for (int phase = 0; phase <= 8; phase++)
        for (int kind = 0; kind < NUM_REFUSED; kind++) refused_seen[hold][phase][kind] = 1'b0;
    load_case("smallest");
    program_case();
    round = 0;
    while (refused_missing() > 0 && round < 12) begin
      clear_sensor(0);
      opt_hold = 1'b0;
      refusal_frame(round);
      hold_image();
      opt_hold = 1'b1;
      refusal_frame(round);
      opt_hold = 1'b0;
      round++;
    end
    for (int hold = 0; hold < 2; hold++)
      for (int phase = 1; phase <= 8; phase++)
        for (int kind = 0; kind < NUM_REFUSED; kind++)
          if (!refused_seen[hold][phase][kind])
            fail($sformatf("bench: CMD 0x%02h never met phase %0d of a%s frame in %0d rounds",
                           refused_value[kind], phase, pick(hold[0], " held", "n ordinary"), round));
    note($sformatf("refusals: every command in every phase of both kinds of frame in %0d rounds", round));
  endtask

  // ---------------------------------------------------------------------------
  // APB reset in held frames
  // ---------------------------------------------------------------------------
  task automatic apb_reset_now();
    apb_align();
    #(3.1);
    apb_reset_pulse(40.0);
  endtask

  task automatic probe_hold_apb_reset();
    int          spots [6] = '{1, 3, 4, 6, 7, 8};
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    bit          reached;
    load_case("sensors");
    program_case();
    run_frame(0);
    run_frame(1);

    foreach (spots[i]) begin
      string what;
      int    phase;
      what = $sformatf("APB reset in phase %0d of a held frame", spots[i]);
      if (!img_valid) hold_image();
      opt_hold = 1'b1;
      frame_begin(2);
      if (spots[i] == 1) while (in_count < fr_beats / 3) @(posedge core_clk);
      else if (spots[i] == 8) while (in_count < fr_beats + fr_beats / 3) @(posedge core_clk);
      else begin
        wait_phase(spots[i], reached);
        if (!reached) fail($sformatf("bench: %s, phase passed", what));
      end
      apb_align();
      #(3.1);
      phase = block_phase();
      apb_reset_pulse(40.0);
      first_access_after_apb_reset(REG_STATUS, status);
      if (spots[i] != 1 && spots[i] != 8 && phase != spots[i]) fail($sformatf("bench: %s met phase %0d", what, phase));
      if (status[ST_HOLD_BIT] != 1'b1 || status[ST_SENSOR_BIT] != 1'b0 || !status[1])
        fail($sformatf("STATUS 0x%03h after %s, expected BUSY, SENSOR 0, HOLD 1", status, what));
      note($sformatf("%s: phase %0d at the reset, STATUS 0x%03h after it", what, phase, status));
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {"ID after ", what});
      frame_end();

      // After frame done STATUS.HOLD survives another APB reset
      apb_reset_now();
      first_access_after_apb_reset(REG_STATUS, status);
      if (status != status_word(1'b1, 1'b0, 0, 0, 1'b1))
        fail($sformatf("STATUS 0x%03h after an APB reset following %s, expected READY, HOLD 1", status, what));
      opt_hold = 1'b0;
    end

    // A refused START with HOLD met by an APB reset in its access phase
    opt_hold = 1'b1;
    frame_begin(2);
    while (in_count < fr_beats / 4) @(posedge core_clk);
    for (int delay = 1; delay <= 3; delay++) begin
      apb_align();
      fork
        apb_access(1'b1, REG_CMD, CMD_START | (32'h1 << CMD_SENSOR_BIT), data, error);
        begin
          repeat (delay) @(posedge apb_clk);
          #(3.3);
          apb_reset_pulse(40.0);
        end
      join
      first_access_after_apb_reset(REG_STATUS, status);
      if (status[ST_HOLD_BIT] != 1'b1 || status[ST_SENSOR_BIT] != 1'b0 || !status[1])
        fail($sformatf("STATUS 0x%03h after an APB reset met a refused START, expected BUSY, SENSOR 0, HOLD 1",
                       status));
    end
    reg_read(REG_ERROR, data);
    if ((data & ~ERR_COMMAND) != 0) fail($sformatf("ERROR 0x%02h after refused STARTs met by APB resets", data));
    if (data != 0) reg_write(REG_ERROR, data);
    frame_end();
    opt_hold = 1'b0;

    // START with HOLD met by an APB reset outside a frame: either it started
    // a held frame or it left everything as it was
    for (int delay = 0; delay <= 4; delay++) begin
      if (!img_valid) hold_image();
      apb_align();
      fork
        apb_access(1'b1, REG_CMD, CMD_START | CMD_HOLD, data, error);
        begin
          repeat (delay) @(posedge apb_clk);
          #(3.3);
          apb_reset_pulse(40.0);
        end
      join
      first_access_after_apb_reset(REG_STATUS, status);
      note($sformatf("START with HOLD met by an APB reset %0d edges in: STATUS 0x%03h", delay, status));
      if (status[1]) begin
        if (status[ST_HOLD_BIT] != 1'b1 || status[ST_SENSOR_BIT] != 1'b0)
          fail($sformatf("STATUS 0x%03h of a frame started by a START with HOLD", status));
        adopt_frame(2, 1'b1);
        frame_end();
      end else if (status != status_word(1'b1, 1'b0, 0, 0, 1'b1)) begin
        fail($sformatf("STATUS 0x%03h after a START with HOLD lost in an APB reset", status));
      end
    end

    // The case goes on as if no held frame had run
    for (int f = 2; f < case_frames; f++) run_frame(f);
  endtask

  // ---------------------------------------------------------------------------
  // Held and ordinary frames alternating, against the revision B model
  // ---------------------------------------------------------------------------
  logic [31:0] plan_mem [0:MAX_FRAMES-1];

  task automatic probe_hold_alternate();
    string root;
    root      = case_root;
    case_root = review_root;
    load_case("alternate");
    case_root = root;
    for (int f = 0; f < MAX_FRAMES; f++) plan_mem[f] = 32'hFFFF_FFFF;
    $readmemh({review_root, "/alternate/plan.hex"}, plan_mem);
    for (int f = 0; f < case_frames; f++)
      if (plan_mem[f] > 32'hF) fail($sformatf("case alternate: plan.hex entry %0d missing", f));
    program_case();
    model_check = 1'b1;
    for (int f = 0; f < case_frames; f++) begin
      bit hold;
      hold = plan_mem[f][0];
      if (plan_mem[f][1]) clear_sensor(plan_mem[f][2]);
      program_frame(f);
      if (hold && !img_valid) hold_image();
      opt_hold = hold;
      if (plan_mem[f][3]) begin
        opt_gaps = GAPS_RANDOM;
        opt_sink = SINK_RANDOM;
      end
      model_count = 0;
      frame_begin(f);
      frame_end();
      if (hold) check_tables(f);
      if (hold && model_count != fr_beats)
        fail($sformatf("held frame %0d: %0d beats compared with the model", f, model_count));
      opt_hold = 1'b0;
      opt_gaps = GAPS_NONE;
      opt_sink = SINK_READY;
    end
    model_check = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Widest held frames from random tables and input
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] extreme_word();
    case (rnd() % 10)
      0:       return 16'h7FFF;
      1:       return 16'h8000;
      default: return 16'(rnd());
    endcase
  endfunction

  task automatic probe_hold_widest();
    int frame;
    frame = 9;
    reg_write(REG_WIDTH, 1024);
    reg_write(REG_HEIGHT, 48);
    reg_write(REG_ITER, (32'd2 << 16) | 32'd3);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int i = 0; i < NUM_CONFIG; i++) reg_read(CONFIG_ADDR[i], shadow[i]);
    case_name   = "widest random";
    case_width  = 1024;
    case_height = 48;
    case_beats  = 1024 * 48 / 2;

    for (int sensor = 0; sensor < 2; sensor++) begin
      for (int x = 0; x < 1024; x++) table_write(1'b0, sensor[0], x, extreme_word());
      for (int y = 0; y < 48; y++) table_write(1'b1, sensor[0], y, extreme_word());
    end
    reg_write(REG_TABLE_INDEX, 32'h0);
    hold_image();

    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < case_beats; k++) begin
        logic [63:0] beat;
        for (int h = 0; h < 2; h++) begin
          logic [13:0] raw;
          case (rnd() % 8)
            0:       raw = 14'd0;
            1:       raw = 14'h3FFF;
            default: raw = 14'(rnd());
          endcase
          beat[32 * h +: 32] = {2'(rnd()), raw, extreme_word()};
        end
        in_mem[frame * case_beats + k] = beat;
      end
      case_sensor[frame] = pass;
      opt_hold = 1'b1;
      if (pass == 1) begin
        opt_gaps = GAPS_RANDOM;
        opt_sink = SINK_RANDOM;
      end
      frame_begin(frame);
      frame_end();
      opt_hold = 1'b0;
      opt_gaps = GAPS_NONE;
      opt_sink = SINK_READY;
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, status_word(1'b1, 1'b0, pass, 0, 1'b1),
                 $sformatf("STATUS after the widest held frame of sensor %0d", pass));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Held frames of other sizes and settings between the frames of a case
  // ---------------------------------------------------------------------------
  // Every held frame runs on random input at its own size, and the case frame
  // after it must still match the model.
  task automatic probe_hold_sizes();
    int          widths  [5] = '{128, 1024, 64, 80, 256};
    int          heights [5] = '{96, 48, 768, 64, 48};
    logic [31:0] iters   [5] = '{32'h0100_0100, 32'h0002_0003, 32'h0001_0000, 32'h0, 32'h0005_0001};
    logic [31:0] saved   [NUM_CONFIG];
    int          frame;
    frame = 9;
    load_case("sensors");
    program_case();
    saved = shadow;
    run_frame(0);
    for (int f = 1; f < case_frames; f++) begin
      int i;
      i = f - 1;
      reg_write(REG_WIDTH, widths[i]);
      reg_write(REG_HEIGHT, heights[i]);
      reg_write(REG_ITER, iters[i]);
      reg_write(REG_SHIFTS, rnd() & 32'hFFFFF);
      reg_write(REG_EDGE, rnd() & 32'hFFFF);
      for (int n = 0; n < NUM_CONFIG; n++) reg_read(CONFIG_ADDR[n], shadow[n]);
      for (int k = 0; k < widths[i] * heights[i] / 2; k++) in_mem[frame * widths[i] * heights[i] / 2 + k] = {rnd(), rnd()};
      case_sensor[frame] = f % 2;
      hold_image();
      opt_hold = 1'b1;
      frame_begin(frame);
      frame_end();
      opt_hold = 1'b0;
      note($sformatf("held frame of sensor %0d at %0dx%0d before case frame %0d", case_sensor[frame], widths[i],
                     heights[i], f));
      for (int n = 2; n < NUM_CONFIG; n++) reg_write(CONFIG_ADDR[n], saved[n]);
      program_case();
      run_frame(f);
    end
  endtask
