// -----------------------------------------------------------------------------
// pass_rule_tb.sv : top-level bench under the pass rule checker
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module pass_rule_tb;

  pertuis_nuc_tb bench ();

  // ---------------------------------------------------------------------------
  // Rule broken on request
  // ---------------------------------------------------------------------------
  // With +break_rule, pass_start is forced high for one core cycle, eight
  // cycles into the first pass after reset, while the pixel path is active.
  initial begin : breaker
    if ($test$plusargs("break_rule")) begin
      wait (bench.core_rst_n === 1'b1);
      @(posedge bench.dut.pass_start);
      repeat (8) @(negedge bench.core_clk);
      if (bench.dut.u_pixel_path.active !== 1'b1) begin
        $display("BREAK FAIL: the pass closed before the second pass_start");
      end
      else begin
        force bench.dut.pass_start = 1'b1;
        $display("[%0.1f ns] BREAK pass_start forced inside an open pass", $realtime);
        @(negedge bench.core_clk);
        release bench.dut.pass_start;
      end
    end
  end

endmodule
