// FRAME_ERRORS across its carries, from a loaded count
`timescale 1ns/1ps

module counter_carry_tb;

  localparam [11:0] CTRL = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] TILES_IN = 12'h008;
  localparam [11:0] RECORDS_OUT = 12'h00C;
  localparam [11:0] FRAME_ERRORS = 12'h010;
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] NONSEQ = 2'd2;
  localparam integer RECORDS_PER_TILE = 85;
  localparam integer TILES_PER_LOAD = 4;
  localparam integer WATCHDOG_CYCLES = 20000;

  // Clocks
  real period_ns = 1.0;
  reg clk = 1'b0;
  reg hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // Ports
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg [127:0] s_axis_tdata = 128'd0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tuser = 1'b0;
  reg s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [95:0] cand_data;
  wire cand_valid;
  reg hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0] htrans = IDLE;
  reg hwrite = 1'b0;
  reg [31:0] hwdata = 32'd0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [47:0] scan_out;

  carambola_ipa dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_ready(1'b1),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_in(48'd0),
    .scan_out(scan_out)
  );

  // Verdict
  integer cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL counter_carry: %s (core cycle %0d)", message, cycle);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) fail($sformatf("watchdog: the run did not end within %0d core cycles", WATCHDOG_CYCLES));
  end

  // Single-beat tile of the frame_carry case and its 85 records
  reg [131:0] beat_memory [0:1];
  reg [95:0] record_memory [0:RECORDS_PER_TILE];

  // Records, sampled on the falling edge before their handshake
  integer records_seen = 0;
  reg [95:0] expected;

  always @(negedge clk) begin
    if (rst_n && cand_valid === 1'b1) begin
      expected = record_memory[records_seen % RECORDS_PER_TILE + 1];
      expected[7:0] = expected[7:0] + 8'(records_seen / RECORDS_PER_TILE);
      if (cand_data !== expected) fail($sformatf("record %0d is %h, expected %h", records_seen, cand_data, expected));
      records_seen = records_seen + 1;
    end
  end

  // AHB transfers, driven on falling edges
  task automatic ahb_transfer(input bit write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = data;
    while (hreadyout !== 1'b1) @(negedge hclk);
    if (hresp !== 1'b0) fail($sformatf("ERROR response at %03h", address));
    read_data = hrdata;
  endtask

  task automatic check_register(input [11:0] address, input [31:0] expected_value, input string name);
    reg [31:0] value;
    ahb_transfer(1'b0, address, 32'd0, value);
    $display("%s reads %0d (%h)", name, value, value);
    if (value !== expected_value) fail($sformatf("%s reads %0d (%h), expected %0d", name, value, value, expected_value));
  endtask

  task automatic send_tile;
    integer start;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat_memory[1][127:0];
    s_axis_tuser = beat_memory[1][129];
    s_axis_tlast = beat_memory[1][128];
    while (s_axis_tready !== 1'b1) @(negedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    start = records_seen;
    while (records_seen < start + RECORDS_PER_TILE) @(negedge clk);
    repeat (200) @(negedge clk);
  endtask

  // Counting from a load
  // The counter is loaded from the bench because counting up to the carry into bit 16 takes 65,536 padded tiles,
  // over an hour of simulation. The load is made on a falling edge, while no frame error is pending.
  // The sign-off command builds its mutant benches on a flattened netlist in which the counter has no name, so
  // this bench runs from make check-counter-carry and not from the sign-off configuration.
  integer tiles_sent = 0;

  task automatic count_from(input integer start);
    integer tile;
    @(negedge clk);
    dut.u_core_counters.g_counter[2].value = 32'(start);
    repeat (200) @(negedge clk);
    check_register(FRAME_ERRORS, 32'(start), "FRAME_ERRORS after its load");
    for (tile = 1; tile <= TILES_PER_LOAD; tile = tile + 1) begin
      send_tile();
      tiles_sent = tiles_sent + 1;
      check_register(FRAME_ERRORS, 32'(start + tile), $sformatf("FRAME_ERRORS after tile %0d", tiles_sent));
    end
  endtask

  initial begin
    reg [31:0] value;
    $readmemh("tests/cases/frame_carry.beats.hex", beat_memory);
    $readmemh("tests/cases/frame_carry.records.hex", record_memory);
    if (beat_memory[0] !== 132'd1 || record_memory[0] !== 96'(RECORDS_PER_TILE))
      fail("tests/cases/frame_carry is missing or is not one tile");

    // Resets and enable
    repeat (12) @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    ahb_transfer(1'b1, CTRL, 32'd1, value);
    value = 32'd0;
    while (value[2] !== 1'b1) ahb_transfer(1'b0, STATUS, 32'd0, value);

    // Carries out of bits 11 and 15
    count_from(4093);
    count_from(65533);
    check_register(TILES_IN, 32'(tiles_sent), "TILES_IN");
    check_register(RECORDS_OUT, 32'(tiles_sent * RECORDS_PER_TILE), "RECORDS_OUT");

    $display("BENCH PASS");
    $finish;
  end

endmodule
