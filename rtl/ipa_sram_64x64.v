// Histogram bank memory: fakeregfile_64x64 behind a wrapper
module ipa_sram_64x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ren,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata
);

  // Chain contents must not reach the array while shifting
  wire ren_func = ren & ~scan_en;
  wire wen_func = wen & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren_func),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen_func),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
