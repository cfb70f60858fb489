// -----------------------------------------------------------------------------
// nuc_tb_apb.svh : APB master, register tasks and APB port checks
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Master state
  // ---------------------------------------------------------------------------
  real    apb_ready_time;     // time the master may start the next setup at once
  real    apb_setup_time;     // last access: setup driven
  real    apb_done_time;      // last access: completion edge
  longint apb_setup_cycle;    // last access: apb_cycle when the setup was driven
  int     apb_edges;          // last access: apb_clk edges from setup to completion
  int     apb_span_max;       // longest access seen, in apb_clk edges
  bit     apb_aborted;        // last access abandoned in an APB reset
  int     apb_waits;          // monitor: wait states of the current access
  bit     apb_rst_window;     // monitor: APB reset seen, checks relaxed
  int     apb_rst_edges;
  int     apb_rel_edges;

  task automatic init_ports();
    core_rst_n     = 1'b0;
    apb_rst_n      = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = 1'b0;
    m_axis_tready  = 1'b1;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    apb_ready_time = -1.0;
    apb_setup_time = 0.0;
    apb_done_time  = 0.0;
    apb_span_max   = 0;
    apb_aborted    = 1'b0;
    apb_waits      = 0;
    apb_rst_window = 1'b1;
    apb_rst_edges  = 0;
    apb_rel_edges  = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Access server
  // ---------------------------------------------------------------------------
  // Every access is carried out by one server process. Verilator inlines
  // each task call, and a master with its checks at every call site makes
  // the model too large to build quickly.
  localparam int OP_RAW         = 0;     // one access, results returned
  localparam int OP_WRITE       = 1;     // write that must work
  localparam int OP_READ        = 2;     // read that must work
  localparam int OP_EXPECT      = 3;     // read compared under a mask
  localparam int OP_REFUSED     = 4;     // write that must be refused
  localparam int OP_TABLE_READ  = 5;     // TABLE_INDEX then TABLE_DATA read
  localparam int OP_TABLE_WRITE = 6;     // TABLE_INDEX then TABLE_DATA write

  int          apb_req_seq;
  int          apb_done_seq;
  int          op_code;
  bit          op_write;
  logic [11:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  string       op_what;
  logic [31:0] op_rdata;
  bit          op_error;

  task automatic apb_op(input int code, input bit write, input logic [11:0] addr, input logic [31:0] data,
                        input logic [31:0] mask, input string what);
    op_code  = code;
    op_write = write;
    op_addr  = addr;
    op_data  = data;
    op_mask  = mask;
    op_what  = what;
    apb_req_seq++;
    wait (apb_done_seq == apb_req_seq);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    apb_op(OP_RAW, write, addr, wdata, 32'h0, "");
    rdata = op_rdata;
    error = op_error;
  endtask

  // Inputs change APB_DRIVE after an apb_clk edge and outputs are sampled on
  // the edge. A request made at apb_ready_time starts its setup phase at
  // once, so accesses can follow each other without an idle cycle.
  initial begin : apb_server
    apb_req_seq  = 0;
    apb_done_seq = 0;
    forever begin
      int steps;
      wait (apb_req_seq != apb_done_seq);
      steps = op_code >= OP_TABLE_READ ? 2 : 1;
      for (int step = 0; step < steps; step++) begin
        int          waits;
        bit          write;
        logic [11:0] addr;
        logic [31:0] wdata;
        if (op_code >= OP_TABLE_READ && step == 0) begin
          write = 1'b1;
          addr  = REG_TABLE_INDEX;
          wdata = op_mask;
        end else if (op_code >= OP_TABLE_READ) begin
          write = op_code == OP_TABLE_WRITE;
          addr  = REG_TABLE_DATA;
          wdata = op_data;
        end else begin
          write = op_write;
          addr  = op_addr;
          wdata = op_data;
        end

        if ($realtime != apb_ready_time) begin
          @(posedge apb_clk);
          #(APB_DRIVE);
        end
        apb_aborted     = 1'b0;
        apb_setup_time  = $realtime;
        apb_setup_cycle = apb_cycle;
        apb_psel        = 1'b1;
        apb_penable     = 1'b0;
        apb_pwrite      = write;
        apb_paddr       = addr;
        apb_pwdata      = write ? wdata : rnd();
        @(posedge apb_clk);
        #(APB_DRIVE);
        apb_penable = 1'b1;
        waits       = 0;
        apb_edges   = 1;
        forever begin
          @(posedge apb_clk);
          apb_edges++;
          if (apb_pready) break;
          if (!apb_rst_n) begin
            apb_aborted = 1'b1;
            break;
          end
          waits++;
          if (waits > APB_TIMEOUT) begin
            fail($sformatf("APB %s of 0x%03h not answered in %0d apb_clk cycles",
                           pick(write, "write", "read"), addr, APB_TIMEOUT));
            break;
          end
        end
        op_rdata      = apb_aborted ? 32'h0 : apb_prdata;
        op_error      = apb_aborted ? 1'b1 : apb_pslverr;
        apb_done_time = $realtime;
        if (apb_edges > apb_span_max && !apb_aborted) apb_span_max = apb_edges;
        #(APB_DRIVE);
        apb_psel       = 1'b0;
        apb_penable    = 1'b0;
        apb_pwrite     = rnd() & 1;
        apb_paddr      = rnd();
        apb_pwdata     = rnd();
        apb_ready_time = $realtime;

        if (op_code != OP_RAW && op_code != OP_REFUSED && op_error)
          fail($sformatf("%s of 0x%08h %s 0x%03h returned pslverr%s%s", pick(write, "write", "read"),
                         write ? wdata : op_rdata, pick(write, "to", "from"), addr,
                         pick(op_what == "", "", ", "), op_what));
        if (op_code == OP_REFUSED && !op_error)
          fail($sformatf("%s: write of 0x%08h to 0x%03h was not refused", op_what, wdata, addr));
        if (op_code == OP_EXPECT && (op_rdata & op_mask) != (op_data & op_mask))
          fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                         op_what, addr, op_rdata, op_data, op_mask));
        if (op_code == OP_TABLE_READ && step == 1 && op_rdata[31:16] != 0)
          fail($sformatf("TABLE_DATA reads 0x%08h, reserved bits set", op_rdata));
      end
      apb_done_seq = apb_req_seq;
    end
  end

  // Puts the master on an apb_clk edge, ready to start an access there
  task automatic apb_align();
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_ready_time = $realtime;
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge apb_clk);
    #(APB_DRIVE);
    apb_ready_time = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Register access tasks
  // ---------------------------------------------------------------------------
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    apb_op(OP_WRITE, 1'b1, addr, data, 32'h0, "");
  endtask

  task automatic reg_write_refused(input logic [11:0] addr, input logic [31:0] data, input string what);
    apb_op(OP_REFUSED, 1'b1, addr, data, 32'h0, what);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    apb_op(OP_READ, 1'b0, addr, 32'h0, 32'h0, "");
    data = op_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    apb_op(OP_EXPECT, 1'b0, addr, expected, mask, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_op(OP_READ, 1'b0, REG_STATUS, 32'h0, 32'h0, "");
    status = op_rdata;
  endtask

  function automatic int status_phase(input logic [31:0] status);
    return int'(status[7:4]);
  endfunction

  // ERROR holds exactly the expected bits, which are then cleared
  task automatic do_error_expect_clear(input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(REG_ERROR, data);
    if (data != expected)
      fail($sformatf("%s: ERROR reads 0x%02h, expected 0x%02h", what, data, expected));
    if (data != 0) begin
      reg_write(REG_ERROR, data);
      reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR after its clear"});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Offset tables through TABLE_INDEX and TABLE_DATA
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] table_index(input bit row, input bit sensor, input int index);
    return (32'(index) & 32'h3FF) | (32'(sensor) << 12) | (32'(row) << 13);
  endfunction

  task automatic table_read(input bit row, input bit sensor, input int index, output logic [15:0] value);
    apb_op(OP_TABLE_READ, 1'b0, REG_TABLE_DATA, 32'h0, table_index(row, sensor, index), "");
    value = op_rdata[15:0];
  endtask

  task automatic table_write(input bit row, input bit sensor, input int index, input logic [15:0] value);
    apb_op(OP_TABLE_WRITE, 1'b1, REG_TABLE_DATA, {16'h0, value}, table_index(row, sensor, index), "");
  endtask

  // ---------------------------------------------------------------------------
  // APB port checks
  // ---------------------------------------------------------------------------
  always @(negedge apb_rst_n) begin
    apb_rst_window = 1'b1;
    apb_rst_edges  = 0;
    apb_rel_edges  = 0;
  end

  // The bridge enters and leaves its reset through a synchronizer, so the
  // protocol checks pause from the fall until six edges after the release.
  always @(posedge apb_clk) begin
    if (apb_rst_window) begin
      if (!apb_rst_n) begin
        apb_rst_edges++;
      end else begin
        apb_rel_edges++;
        if (apb_rel_edges > 6) apb_rst_window = 1'b0;
      end
    end
    if (apb_checks_on) begin
      if ($isunknown({apb_pready, apb_pslverr, irq_frame_done}))
        fail("X on pready, pslverr or irq_frame_done");
      if (!apb_rst_window && apb_pslverr && !(apb_psel && apb_penable && apb_pready))
        fail("pslverr high outside the completing cycle of an access");
      if (!apb_rst_n && apb_rst_edges >= 5 && apb_pready)
        fail("pready high during an APB reset");
      if (apb_psel && apb_penable) begin
        if (apb_pready) begin
          if (!apb_pslverr && apb_waits < 2)
            fail($sformatf("access to 0x%03h completed after %0d wait states", apb_paddr, apb_waits));
        end else begin
          apb_waits++;
        end
      end else begin
        apb_waits = 0;
      end
    end
  end
