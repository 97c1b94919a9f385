// AHB-Lite register slave on hclk and the fabric side of every crossing.
// Word accesses to the nine registers complete with no wait state, and every other
// transfer gets the two-cycle ERROR response. The counter shadows are refreshed by a
// toggle handshake with the core and keep their values while the core is in reset.
module ipa_ahb_regs (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         scan_en,

  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output reg  [31:0]  hrdata,
  output reg          hreadyout,
  output reg          hresp,

  output reg          enable,
  output reg          clear_request,
  input  wire         clear_ack,

  input  wire         core_reset,
  input  wire         core_busy,
  input  wire         core_enabled,

  output reg          snapshot_request,
  input  wire         snapshot_ack,
  input  wire [207:0] snapshot_data
);

  wire rst = ~hresetn;

  // Core levels
  wire [4:0] core_sync;

  ipa_sync #(
    .WIDTH (5)
  ) u_sync_core (
    .clk (hclk),
    .d   ({clear_ack, snapshot_ack, core_enabled, core_busy, core_reset}),
    .q   (core_sync)
  );

  wire core_reset_hclk = core_sync[0];
  wire core_busy_hclk = core_sync[1];
  wire core_enabled_hclk = core_sync[2];
  wire ack_hclk = core_sync[3];
  wire clear_ack_hclk = core_sync[4];

  // Address phase
  wire        start = hsel & hready & htrans[1];
  wire        mapped = (hsize == 3'b010) & (haddr[11:6] == 6'd0) & (haddr[1:0] == 2'b00) &
                       (~haddr[5] | (haddr[4:2] == 3'd0));
  wire [3:0]  index = haddr[5:2];

  reg         write_pending;
  reg         error_pending;

  // Data phase
  // A CTRL write completes at the edge that samples the next address phase, so a read of
  // CTRL right behind it takes the written value from hwdata.
  wire write_enable = write_pending & hwdata[0];
  wire write_clear = write_pending & hwdata[1];
  wire enable_now = write_pending ? hwdata[0] : enable;

  always @(posedge hclk) begin
    if (rst) begin
      write_pending <= 1'b0;
      error_pending <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      write_pending <= start & mapped & hwrite & (index == 4'd0);
      error_pending <= start & ~mapped;
      if (start & ~mapped) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (error_pending) begin
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  // Control register
  wire control_clk;

  ipa_clock_gate u_gate_control (
    .clk     (hclk),
    .en      (write_pending | rst),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always @(posedge control_clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else begin
      enable <= write_enable;
    end
  end

  // Clear handshake
  // The request is a level that the core acknowledges, so a fabric reset that drops it
  // never reads as a new clear. A CLEAR written while the last one is still being
  // acknowledged waits for that to finish.
  reg  clear_pending;
  wire clear_wanted = clear_pending | write_clear;
  wire clear_launch = clear_wanted & ~clear_request & ~clear_ack_hclk;

  always @(posedge hclk) begin
    if (rst) begin
      clear_pending <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      clear_pending <= clear_wanted & ~clear_launch;
      if (clear_launch) begin
        clear_request <= 1'b1;
      end else if (clear_ack_hclk) begin
        clear_request <= 1'b0;
      end
    end
  end

  // Snapshot handshake
  // The first handshake after either reset skips its copy, because the holding register
  // may have been loaded across that reset.
  reg  skip_copy;
  wire handshake = (ack_hclk == snapshot_request) & ~rst;
  wire copy = handshake & ~skip_copy & ~core_reset_hclk;

  always @(posedge hclk) begin
    if (rst) begin
      snapshot_request <= 1'b0;
      skip_copy <= 1'b1;
    end else begin
      if (handshake) begin
        snapshot_request <= ~snapshot_request;
      end
      if (core_reset_hclk) begin
        skip_copy <= 1'b1;
      end else if (handshake) begin
        skip_copy <= 1'b0;
      end
    end
  end

  // Counter shadows
  wire         shadow_clk;
  reg  [207:0] shadow;

  ipa_clock_gate u_gate_shadow (
    .clk     (hclk),
    .en      (copy | rst),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    if (rst) begin
      shadow <= 208'd0;
    end else begin
      shadow <= snapshot_data;
    end
  end

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    case (index)
      4'd0: read_value = {31'd0, enable_now};
      4'd1: read_value = {29'd0, core_enabled_hclk, core_busy_hclk, core_reset_hclk};
      4'd2: read_value = shadow[31:0];
      4'd3: read_value = shadow[63:32];
      4'd4: read_value = shadow[95:64];
      4'd5: read_value = shadow[127:96];
      4'd6: read_value = shadow[159:128];
      4'd7: read_value = shadow[191:160];
      default: read_value = {16'd0, shadow[207:192]};
    endcase
  end

  wire read_clk;

  ipa_clock_gate u_gate_read (
    .clk     (hclk),
    .en      (start & mapped & ~hwrite & ~rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    hrdata <= read_value;
  end

endmodule
