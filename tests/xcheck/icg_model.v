// -----------------------------------------------------------------------------
// icg_model.v : four-state model of the kit clock-gate cell
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Transparent while the clock is low, as the Liberty state function
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch <= ENA | SE;
    end
    else if (CLK !== 1'b1) begin
      enable_latch <= 1'bx;
    end
  end

  // An unknown enable passes no clock edge. State behind a gate that the
  // reset does not open then stays unknown, as a gate that powers up closed
  // would leave it.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
