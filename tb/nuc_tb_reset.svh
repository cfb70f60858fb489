// -----------------------------------------------------------------------------
// nuc_tb_reset.svh : reset pulses and the checks after a core reset
// -----------------------------------------------------------------------------

  real    core_fall_time;
  real    core_release_time;
  longint core_release_apb;     // apb_cycle when core_rst_n rose
  real    apb_release_time;

  task automatic init_reset_state();
    core_fall_time    = 0.0;
    core_release_time = 0.0;
    core_release_apb  = 0;
    apb_release_time  = 0.0;
    for (int s = 0; s < 2; s++) tab_known[s] = 1'b0;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    core_rst_n     = 1'b0;
    core_fall_time = $realtime;
    #(length_ns);
    core_rst_n        = 1'b1;
    core_release_time = $realtime;
    core_release_apb  = apb_cycle;
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n        = 1'b1;
    apb_release_time = $realtime;
  endtask

  // Both resets low from time zero; checks start once the resets have acted
  task automatic power_on_reset();
    #(99.0);
    checks_on     = 1'b1;
    apb_checks_on = 1'b1;
    #(100.0);
    apb_rst_n        = 1'b1;
    apb_release_time = $realtime;
    #(23.3);
    core_rst_n        = 1'b1;
    core_release_time = $realtime;
    core_release_apb  = apb_cycle;
    core_reset_recover(0);
  endtask

  // ---------------------------------------------------------------------------
  // After core_rst_n rises
  // ---------------------------------------------------------------------------
  // Reads ID back to back from the release: accesses may be refused until
  // the bridge has seen the reset end, at most three apb_clk edges later, and
  // the first one carried out must work. READY must then rise within the
  // window of the 256-cycle reset clear. Refusals 1 tries START and a table
  // read while the clear runs, refusals 2 a table write.
  task automatic do_core_reset_recover(input int refusals);
    logic [31:0] data;
    logic [31:0] expected_error;
    bit          error;
    bit          ready;
    int          attempts;
    longint      edges;
    longint      opened_edges;
    real         clear_end;
    real         ready_limit;
    clear_end      = core_release_time + RESET_CLEAR * core_period;
    ready_limit    = core_release_time + (RESET_CLEAR + READY_SLACK) * core_period;
    expected_error = 32'h0;
    apb_align();

    attempts = 0;
    forever begin
      apb_access(1'b0, REG_ID, 32'h0, data, error);
      edges = apb_setup_cycle - core_release_apb;
      attempts++;
      if (!error) begin
        if (data != ID_VALUE)
          fail($sformatf("first access after the core reset read ID as 0x%08h", data));
        opened_edges = edges;
        break;
      end
      if (data != 32'h0)
        fail($sformatf("access refused after a core reset returned prdata 0x%08h", data));
      if (edges >= 3)
        fail($sformatf("access set up %0d apb_clk edges after the core reset ended was refused", edges));
      if (attempts > 12) begin
        fail("APB bridge did not reopen after the core reset");
        return;
      end
    end

    // Two accesses fit in the reset clear after the bridge reopens
    if (refusals == 1) begin
      apb_access(1'b1, REG_CMD, CMD_START, data, error);
      if (apb_done_time - APB_PERIOD >= clear_end)
        fail("bench: START before READY may have landed after the reset clear");
      if (!error) fail("START before READY was not refused");
      apb_access(1'b0, REG_TABLE_DATA, 32'h0, data, error);
      if (apb_done_time - APB_PERIOD >= clear_end)
        fail("bench: TABLE_DATA read before READY may have landed after the reset clear");
      if (!error || data != 0)
        fail($sformatf("TABLE_DATA read before READY: pslverr %0b, data 0x%08h", error, data));
      expected_error = ERR_COMMAND | ERR_TABLE;
    end else if (refusals == 2) begin
      apb_access(1'b1, REG_TABLE_DATA, 32'h0000_5A5A, data, error);
      if (apb_done_time - APB_PERIOD >= clear_end)
        fail("bench: TABLE_DATA write before READY may have landed after the reset clear");
      if (!error) fail("TABLE_DATA write before READY was not refused");
      expected_error = ERR_TABLE;
    end

    attempts = 0;
    forever begin
      read_status(data);
      ready = data[0];
      attempts++;
      if (ready) begin
        note($sformatf("core reset ended: access set up %0d apb_clk edges later carried out, READY read %0.1f ns later",
                       opened_edges, apb_done_time - core_release_time));
        if (apb_done_time < clear_end)
          fail($sformatf("READY read %0.1f ns after the core reset ended, before the reset clear",
                         apb_done_time - core_release_time));
        break;
      end
      if (data[1] || status_phase(data) != 0)
        fail($sformatf("STATUS 0x%02h before READY", data));
      if (apb_setup_time > ready_limit)
        fail($sformatf("READY still low %0.1f ns after the core reset ended", apb_setup_time - core_release_time));
      if (attempts > 200) return;
    end
    if (data != ST_READY) fail($sformatf("STATUS 0x%02h after a core reset, expected READY only", data));
    do_error_expect_clear(expected_error, "after a core reset");
  endtask

  // Registers at their reset values
  task automatic do_check_reset_values(input string what);
    for (int i = 0; i < NUM_CONFIG; i++)
      reg_expect(CONFIG_ADDR[i], 32'hFFFF_FFFF, CONFIG_RESET[i], {what, ", ", CONFIG_NAME[i]});
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR"});
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", IRQ_STATUS"});
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ", ID"});
    for (int i = 0; i < 4; i++)
      reg_expect(REG_MEAN_COL0 + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, $sformatf("%s, MEAN %0d", what, i));
    for (int i = 0; i < NUM_CONFIG; i++) shadow[i] = CONFIG_RESET[i];
  endtask

  // Entries of the tables read zero: every entry of the case size, or a sample
  task automatic do_check_tables_zero(input bit every, input string what);
    logic [15:0] value;
    for (int sensor = 0; sensor < 2; sensor++)
      for (int row = 0; row < 2; row++) begin
        int size;
        int count;
        size  = row ? 768 : 1024;
        count = every ? (row ? case_height : case_width) : 12;
        for (int i = 0; i < count; i++) begin
          int index;
          index = every ? i : (i < 4 ? i : (i < 8 ? size - 1 - (i - 4) : rnd() % size));
          table_read(row[0], sensor[0], index, value);
          if (value != 0)
            fail($sformatf("%s: %s table %0d entry %0d reads 0x%04h, expected zero",
                           what, pick(row, "row", "column"), sensor, index, value));
        end
      end
    reg_write(REG_TABLE_INDEX, 32'h0);
    for (int i = 0; i < 4; i++)
      reg_expect(REG_MEAN_COL0 + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, $sformatf("%s, MEAN %0d", what, i));
    for (int s = 0; s < 2; s++) tab_known[s] = 1'b0;
  endtask

  // A CLEAR of one sensor, waited out
  task automatic do_clear_sensor(input int sensor);
    logic [31:0] status;
    int          polls;
    reg_write(REG_CMD, CMD_CLEAR | (32'(sensor) << CMD_SENSOR_BIT));
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 100) begin
        fail("CLEAR did not finish");
        return;
      end
    end while (status[2] || !status[0]);
    tab_known[sensor] = 1'b0;
  endtask
