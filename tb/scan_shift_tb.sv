// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 48;
  localparam FLUSH = 1000;
  localparam HOLD = 32;
  localparam CYCLES = FLUSH + HOLD;
  localparam WINDOW = 64;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  wire        s_axis_tready;
  wire [95:0] cand_data;
  wire        cand_valid;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  carambola_ipa dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_ready    (1'b0),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain table: length and clock (1 for hclk) of each chain
  reg [11:0] table_words [0:2*CHAINS-1];

  // Bits sent and seen, indexed by the chain's own clock cycle
  reg [CHAINS-1:0] sent [0:CYCLES-1];
  reg [CHAINS-1:0] seen [0:CYCLES-1];
  integer own_cycle [0:CHAINS-1];
  reg [CHAINS-1:0] chain_ok;
  reg [CHAINS-1:0] moved_while_stopped;
  reg [31:0] random_state = 32'h2545f491;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  // One shift cycle on either clock or both
  task automatic step(input core, input fabric);
    reg [63:0] bits;
    reg [CHAINS-1:0] previous_out;
    reg [CHAINS-1:0] running;
    integer chain;
    begin
      random_state = next_random(random_state);
      bits[31:0] = random_state;
      random_state = next_random(random_state);
      bits[63:32] = random_state;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        running[chain] = table_words[2*chain+1][0] ? fabric : core;
        if (running[chain]) begin
          seen[own_cycle[chain]][chain] = scan_out[chain];
          sent[own_cycle[chain]][chain] = bits[chain];
          scan_in[chain] = bits[chain];
          own_cycle[chain] = own_cycle[chain] + 1;
        end
      end
      previous_out = scan_out;
      #5;
      clk = core;
      #1;
      hclk = fabric;
      #4;
      clk = 1'b0;
      hclk = 1'b0;
      moved_while_stopped = moved_while_stopped | (~running & (scan_out ^ previous_out));
    end
  endtask

  integer chain;
  integer length;
  integer delay;
  integer found;
  integer found_polarity;
  integer polarity;
  integer cycle;
  integer agrees;
  integer passed = 0;
  integer failed = 0;
  string chains_file;
  string clock_name;
  string polarity_name;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("FAIL scan_bench: no +chains=FILE");
      $finish;
    end
    for (chain = 0; chain < 2 * CHAINS; chain = chain + 1) begin
      table_words[chain] = 12'hfff;
    end
    $readmemh(chains_file, table_words);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      own_cycle[chain] = 0;
    end
    moved_while_stopped = {CHAINS{1'b0}};
    chain_ok = {CHAINS{1'b0}};

    // Flush on both clocks, then each clock alone
    repeat (FLUSH) step(1'b1, 1'b1);
    repeat (HOLD) step(1'b1, 1'b0);
    repeat (HOLD) step(1'b0, 1'b1);

    // Length and polarity from the delay at which the sent bits come back
    // After L inverting stages the bit sent in cycle t is seen in cycle t + L, inverted when L is odd.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = table_words[2*chain];
      clock_name = table_words[2*chain+1][0] ? "hclk" : "clk";
      found = -1;
      found_polarity = 0;
      polarity_name = "not inverted";
      for (delay = 1; delay <= CYCLES - WINDOW && found < 0; delay = delay + 1) begin
        for (polarity = 0; polarity < 2 && found < 0; polarity = polarity + 1) begin
          agrees = 1;
          for (cycle = delay; cycle < CYCLES && agrees; cycle = cycle + 1) begin
            if (seen[cycle][chain] !== (sent[cycle-delay][chain] ^ polarity[0])) begin
              agrees = 0;
            end
          end
          if (agrees) begin
            found = delay;
            found_polarity = polarity;
            if (polarity == 1) begin
              polarity_name = "inverted";
            end
          end
        end
      end
      if (length == 12'hfff || length == 0) begin
        failed = failed + 1;
        $display("FAIL chain %0d: no length in the chain table", chain);
      end else if (found < 0) begin
        failed = failed + 1;
        $display("FAIL chain %0d: %0d flops on %s expected, the pattern never comes out intact", chain, length, clock_name);
      end else if (found != length || found_polarity != length % 2) begin
        failed = failed + 1;
        $display("FAIL chain %0d: %0d flops on %s expected, the pattern comes out after %0d cycles (%0s)", chain, length,
          clock_name, found, polarity_name);
      end else if (moved_while_stopped[chain]) begin
        failed = failed + 1;
        $display("FAIL chain %0d: %0d flops, but scan_out moves while %s is stopped", chain, length, clock_name);
      end else begin
        chain_ok[chain] = 1'b1;
        passed = passed + 1;
        $display("PASS chain %0d: %0d flops on %s, pattern intact (%0s)", chain, length, clock_name, polarity_name);
      end
    end

    // Chain 47 belongs to the fabric clock
    if (table_words[2*47+1][0] == 1'b1 && chain_ok[47]) begin
      passed = passed + 1;
      $display("PASS chain_47_clock: chain 47 shifts with hclk and holds while clk runs alone");
    end else begin
      failed = failed + 1;
      $display("FAIL chain_47_clock: chain 47 does not shift on hclk alone");
    end
    $display("scan bench: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("FAIL scan_bench: watchdog");
    $finish;
  end

endmodule
