// -----------------------------------------------------------------------------
// eco_gate_model.v : clock gate as an enable, for the RTL comparison
// -----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
