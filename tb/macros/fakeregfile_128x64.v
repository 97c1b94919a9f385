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

  // Gate-level runs start from random flop values, so the access checks start
  // only after the bench's reset has had time to act.
  reg [4:0] edges_seen = 5'd0;

  always @(posedge rclk) begin
    if (edges_seen != 5'd31) begin
      edges_seen <= edges_seen + 5'd1;
    end
  end

  // Access checks
  always @(posedge rclk) begin
    if (edges_seen == 5'd31 && ren_in) begin
      assert (raddr_in < USED);
    end
    if (edges_seen == 5'd31 && wen_in) begin
      assert (waddr_in < USED);
    end
    if (edges_seen == 5'd31 && ren_in && wen_in) begin
      assert (raddr_in != waddr_in);
    end
  end

endmodule
