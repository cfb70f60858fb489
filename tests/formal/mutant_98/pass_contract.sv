// -----------------------------------------------------------------------------
// pass_contract.sv : one pass at a time on the pixel path
// -----------------------------------------------------------------------------
module pass_contract (
  input  logic clk,
  input  logic rst,
  input  logic pass_start,
  input  logic pass_done,
  output logic pass_open
);

  // A pass is open from its pass_start to its pass_done, and reset closes it
  always @(posedge clk) begin
    if (rst) begin
      pass_open <= 1'b0;
    end
    else if (pass_start) begin
      pass_open <= 1'b1;
    end
    else if (pass_done) begin
      pass_open <= 1'b0;
    end
  end

  always @* begin
    if (pass_start) begin
      assert (!pass_open);
    end
  end

endmodule
