// Behavioural model of fakeregfile_128x64 with the LEF's pins
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  // Words the design uses
  localparam USED = 88;

  reg [63:0] mem [0:127];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Access checks
  always @(posedge rclk) begin
    if (ren_in) begin
      assert (raddr_in < USED) else $error("fakeregfile_128x64: read address %0d beyond the used words", raddr_in);
    end
    if (wen_in) begin
      assert (waddr_in < USED) else $error("fakeregfile_128x64: write address %0d beyond the used words", waddr_in);
    end
    if (ren_in && wen_in) begin
      assert (raddr_in != waddr_in) else $error("fakeregfile_128x64: read and write of word %0d in one cycle", raddr_in);
    end
  end

endmodule
