// -----------------------------------------------------------------------------
// nuc_pass_rule.sv : one pass at a time on the pixel path
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module nuc_pass_rule (
  input logic clk,
  input logic rst,
  input logic pass_start,
  input logic pass_done
);

  logic reset_seen = 1'b0;
  logic pass_open  = 1'b0;
  int   passes     = 0;

  initial $display("PASS RULE checked in %m");

  // ---------------------------------------------------------------------------
  // Pass state
  // ---------------------------------------------------------------------------
  // Opens and closes as the pass contract of the mutant 98 proof. It is
  // sampled on the core clock, where pass_done of the gated clock is settled.
  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      pass_open  <= 1'b0;
    end
    else if (pass_start) begin
      pass_open <= 1'b1;
    end
    else if (pass_done) begin
      pass_open <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Rule
  // ---------------------------------------------------------------------------
  // Values before the first reset are random fill and are not judged.
  always @(posedge clk) begin
    if (reset_seen && pass_start) begin
      assert (!pass_open)
        else $error("PASS RULE FAIL: pass_start while pass %0d is open", passes);
      passes <= passes + 1;
      $display("[%0.1f ns] pass %0d opened", $realtime, passes + 1);
    end
  end

endmodule

bind nuc_pixel_path nuc_pass_rule u_pass_rule (
  .clk        (clk),
  .rst        (rst),
  .pass_start (pass_start),
  .pass_done  (pass_done)
);
