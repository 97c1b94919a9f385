// Core reset synchronizer, active-high output
module ipa_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output reg  rst
);

  reg stage1;

  always @(posedge clk) begin
    stage1 <= ~rst_n;
    rst <= stage1;
  end

endmodule
