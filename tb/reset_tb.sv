// Power-up reset from an unknown state, four-state (Icarus)
`timescale 1ns/1ps
module reset_tb;

  reg          clk = 1'b0;
  reg          hclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          hresetn = 1'b0;
  reg  [127:0] s_axis_tdata = 128'd0;
  reg          s_axis_tvalid = 1'b0;
  reg          s_axis_tuser = 1'b0;
  reg          s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire [95:0]  cand_data;
  wire         cand_valid;
  reg          cand_ready = 1'b1;
  reg          hsel = 1'b0;
  reg  [11:0]  haddr = 12'd0;
  reg  [1:0]   htrans = 2'd0;
  reg          hwrite = 1'b0;
  reg  [2:0]   hsize = 3'd2;
  reg  [31:0]  hwdata = 32'd0;
  reg          hready = 1'b1;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  reg  [47:0]  scan_in = 48'd0;
  wire [47:0]  scan_out;

  carambola_ipa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks at their functional rates
  always #0.5 clk = ~clk;
  always #1.0 hclk = ~hclk;

  // Reset lengths and the settling allowance after each release, in cycles of the domain's clock
  localparam CORE_RESET_CYCLES = 48;
  localparam FABRIC_RESET_CYCLES = 16;
  localparam CORE_SETTLE = 4;
  localparam FABRIC_SETTLE = 2;
  localparam CORE_ENTRY = 4;
  localparam FABRIC_ENTRY = 2;

  integer clk_cycle = 0;
  integer hclk_cycle = 0;
  integer core_release = -1;
  integer fabric_release = -1;
  integer tready_in_reset = 0;
  integer cand_valid_in_reset = 0;
  integer fabric_in_reset = 0;
  integer core_unknown = 0;
  integer fabric_unknown = 0;
  integer scan_unknown = 0;
  integer first_core_unknown = -1;
  integer first_fabric_unknown = -1;
  integer checking = 1;
  integer passed = 0;
  integer failed = 0;
  string label;
  string unknown_reads;
  string bad_responses;
  string detail;

  task automatic result(input ok, input string name, input string detail);
    begin
      if (ok) begin
        passed = passed + 1;
        $display("PASS %s_%s: %s", label, name, detail);
      end else begin
        failed = failed + 1;
        $display("FAIL %s_%s: %s", label, name, detail);
      end
    end
  endtask

  // Core side, sampled on the falling edge
  always @(negedge clk) begin
    clk_cycle = clk_cycle + 1;
    if (checking && core_release < 0 && clk_cycle > CORE_ENTRY) begin
      if (s_axis_tready !== 1'b0) begin
        tready_in_reset = tready_in_reset + 1;
      end
      if (cand_valid !== 1'b0) begin
        cand_valid_in_reset = cand_valid_in_reset + 1;
      end
    end
    if (checking && core_release >= 0 && clk_cycle > core_release + CORE_SETTLE) begin
      if ((^{s_axis_tready, cand_valid}) === 1'bx) begin
        core_unknown = core_unknown + 1;
        if (first_core_unknown < 0) begin
          first_core_unknown = clk_cycle - core_release;
        end
      end
      if ((^scan_out) === 1'bx) begin
        scan_unknown = scan_unknown + 1;
      end
    end
  end

  // Fabric side, sampled on the falling edge
  always @(negedge hclk) begin
    hclk_cycle = hclk_cycle + 1;
    if (checking && fabric_release < 0 && hclk_cycle > FABRIC_ENTRY) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fabric_in_reset = fabric_in_reset + 1;
      end
    end
    if (checking && fabric_release >= 0 && hclk_cycle > fabric_release + FABRIC_SETTLE) begin
      if ((^{hreadyout, hresp}) === 1'bx) begin
        fabric_unknown = fabric_unknown + 1;
        if (first_fabric_unknown < 0) begin
          first_fabric_unknown = hclk_cycle - fabric_release;
        end
      end
    end
  end

  // One AHB-Lite transfer, started right after a rising hclk edge
  task automatic transfer(input write, input [11:0] address, input [31:0] data, output [31:0] read_data,
                          output response);
    integer waits;
    begin
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = write;
      haddr = address;
      hsize = 3'd2;
      @(posedge hclk);
      #0.1;
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = data;
      waits = 0;
      @(posedge hclk);
      while (hreadyout !== 1'b1 && waits < 8) begin
        waits = waits + 1;
        @(posedge hclk);
      end
      read_data = hrdata;
      response = hresp;
      #0.1;
    end
  endtask

  reg [31:0] read_data;
  reg        response;
  reg [7:0]  offset;
  integer    register;
  integer    enabled_cycle;

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "reset";
    end
    unknown_reads = "";
    bad_responses = "";

    // Fabric reset released from a flop on hclk, with the core still in reset
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    fabric_release = hclk_cycle;

    // Every register read in the first cycles after the release
    for (register = 0; register < 8; register = register + 1) begin
      offset = register * 4;
      transfer(1'b0, {4'd0, offset}, 32'd0, read_data, response);
      if ((^read_data) === 1'bx) begin
        unknown_reads = {unknown_reads, $sformatf(" 0x%h", offset)};
      end
      if (response !== 1'b0) begin
        bad_responses = {bad_responses, $sformatf(" 0x%h", offset)};
      end
    end

    // Core reset released between clock edges
    wait (clk_cycle >= CORE_RESET_CYCLES);
    #0.3;
    rst_n = 1'b1;
    core_release = clk_cycle;

    // Registers again once the core runs, an unmapped address, then ENABLE
    repeat (8) @(posedge hclk);
    #0.1;
    for (register = 0; register < 8; register = register + 1) begin
      offset = register * 4;
      transfer(1'b0, {4'd0, offset}, 32'd0, read_data, response);
      if ((^read_data) === 1'bx) begin
        unknown_reads = {unknown_reads, $sformatf(" 0x%h", offset)};
      end
      if (response !== 1'b0) begin
        bad_responses = {bad_responses, $sformatf(" 0x%h", offset)};
      end
    end
    transfer(1'b0, 12'h024, 32'd0, read_data, response);
    if (response !== 1'b1) begin
      bad_responses = {bad_responses, " 0x24 (no ERROR)"};
    end
    transfer(1'b1, 12'h000, 32'd1, read_data, response);
    enabled_cycle = -1;
    repeat (32) begin
      @(negedge clk);
      if (enabled_cycle < 0 && s_axis_tready === 1'b1) begin
        enabled_cycle = clk_cycle;
      end
    end
    repeat (100) @(posedge clk);
    checking = 0;

    result(tready_in_reset == 0, "tready_low", $sformatf("s_axis_tready low in every core reset cycle after the first %0d (%0d cycles not low)",
      CORE_ENTRY, tready_in_reset));
    result(cand_valid_in_reset == 0, "cand_valid_low", $sformatf("cand_valid low in every core reset cycle after the first %0d (%0d cycles not low)",
      CORE_ENTRY, cand_valid_in_reset));
    result(fabric_in_reset == 0, "fabric_idle", $sformatf("hreadyout high and hresp low in every fabric reset cycle after the first %0d (%0d cycles not)",
      FABRIC_ENTRY, fabric_in_reset));
    detail = $sformatf("s_axis_tready and cand_valid known from core cycle %0d after the release", CORE_SETTLE + 1);
    if (core_unknown > 0) begin
      detail = $sformatf("%s, but unknown in %0d cycles from cycle %0d on", detail, core_unknown, first_core_unknown);
    end
    result(core_unknown == 0, "core_outputs_known", detail);
    detail = $sformatf("hreadyout and hresp known from fabric cycle %0d after the release", FABRIC_SETTLE + 1);
    if (fabric_unknown > 0) begin
      detail = $sformatf("%s, but unknown in %0d cycles from cycle %0d on", detail, fabric_unknown, first_fabric_unknown);
    end
    result(fabric_unknown == 0, "fabric_outputs_known", detail);
    result(scan_unknown == 0, "scan_out_known", $sformatf("scan_out known after the core release (%0d unknown cycles)", scan_unknown));
    detail = {"unknown read data at", unknown_reads};
    if (unknown_reads.len() == 0) begin
      detail = "all 16 register reads returned known data";
    end
    result(unknown_reads.len() == 0, "hrdata_known", detail);
    detail = {"wrong response at", bad_responses};
    if (bad_responses.len() == 0) begin
      detail = "OKAY for every register, ERROR for 0x24";
    end
    result(bad_responses.len() == 0, "responses", detail);
    detail = "s_axis_tready not high within 32 core cycles of the ENABLE write";
    if (enabled_cycle >= 0) begin
      detail = $sformatf("s_axis_tready high %0d core cycles after the core release", enabled_cycle - core_release);
    end
    result(enabled_cycle >= 0, "tready_after_enable", detail);
    $display("reset bench: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("FAIL %s_bench: watchdog", label);
    $finish;
  end

endmodule
