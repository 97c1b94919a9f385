// Top-level testbench of carambola_ipa
`timescale 1ns/1ps

module carambola_ipa_tb;

  // Tile and record sizes
  localparam integer BEATS_PER_TILE = 363;
  localparam integer RECORDS_PER_TILE = 85;
  localparam integer LANES = 4;

  // Targets
  localparam integer TILE_CYCLES_LIMIT = 4800 / LANES;
  localparam integer TILE_END_LIMIT = 192;

  // Bench storage
  localparam integer MAX_BEATS = 8192;
  localparam integer MAX_RECORDS = 4096;
  localparam integer MAX_TILES = 64;
  localparam integer HISTORY = 2048;
  localparam integer PIPE = 16;

  // Counts that one CLEAR may lose after its write: the core sees the request within four core cycles, and the
  // event that the counter registers at the clearing edge is lost with it
  localparam integer CLEAR_LOSS = 5;

  // A counter read returns a snapshot at most this many core cycles old
  localparam integer SNAPSHOT_AGE = 150;

  // Register offsets
  localparam [11:0] CTRL = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] TILES_IN = 12'h008;
  localparam [11:0] RECORDS_OUT = 12'h00C;
  localparam [11:0] FRAME_ERRORS = 12'h010;
  localparam [11:0] INPUT_STALLS = 12'h014;
  localparam [11:0] OUTPUT_STALLS = 12'h018;
  localparam [11:0] BANK_STALLS = 12'h01C;
  localparam [11:0] TILE_END_MAX = 12'h020;

  // Offsets that must give ERROR: 0x24 to 0x3C, mapped offsets with a high address bit set, and unaligned ones
  localparam integer UNMAPPED_COUNT = 25;
  localparam [11:0] UNMAPPED [0:UNMAPPED_COUNT-1] = '{
    12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h060, 12'h080, 12'h0A0, 12'h100,
    12'h120, 12'h200, 12'h220, 12'h400, 12'h420, 12'h800, 12'h820, 12'hFFC, 12'h3E0, 12'h002, 12'h021, 12'h022,
    12'h023};

  // Largest tile end that TILE_END_MAX can hold
  localparam integer TILE_END_SATURATED = 65535;

  // AHB transfer types and expected responses
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] BUSY = 2'd1;
  localparam [1:0] NONSEQ = 2'd2;
  localparam [1:0] SEQ = 2'd3;
  localparam integer OKAY = 0;
  localparam integer ERROR = 1;
  localparam integer IGNORED = 2;

  // Output ready patterns
  localparam integer READY_HIGH = 0;
  localparam integer READY_LOW = 1;
  localparam integer READY_RANDOM = 2;
  localparam integer READY_TOGGLE = 3;
  localparam integer READY_HOLD = 4;

  // Clocks
  real period_ns = 1.0;
  reg clk = 1'b0;
  reg hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts at an odd offset so that its edges never line up with the core clock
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
  reg cand_ready = 1'b1;
  reg hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0] htrans = IDLE;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'd2;
  reg [31:0] hwdata = 32'd0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  reg scan_en = 1'b0;
  reg [47:0] scan_in = 48'd0;
  wire [47:0] scan_out;

  // Another slave's wait state, seen by this slave as hready low
  reg other_wait = 1'b0;
  assign hready = hreadyout & ~other_wait;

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
    .cand_ready(cand_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Verdict
  string test_name = "workload";
  integer error_count = 0;
  integer error_limit = 1;
  integer watchdog_cycles = 20000;
  integer cycle = 0;

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL %s: %s (at %0.3f ns, core cycle %0d)", test_name, message, $realtime, cycle);
    if (error_count >= error_limit) $finish;
  endtask

  // Random numbers (xorshift, independent of the simulator's generator)
  reg [31:0] random_state = 32'h2545_f491;

  function automatic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic integer random_below(input integer limit);
    reg [31:0] value;
    value = next_random();
    return (limit <= 1) ? 0 : integer'(value % limit);
  endfunction

  function automatic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // Case files
  reg [131:0] beat_memory [0:MAX_BEATS];
  reg [95:0] record_memory [0:MAX_RECORDS];
  integer beat_total = 0;
  integer record_total = 0;

  // Tiles of the case, found by the framing rules
  integer tile_total = 0;
  integer faulty_total = 0;
  integer tile_first [0:MAX_TILES-1];
  integer tile_last [0:MAX_TILES-1];
  reg tile_faulty [0:MAX_TILES-1];

  task automatic close_tile(input integer last_beat, input bit faulty);
    tile_last[tile_total] = last_beat;
    tile_faulty[tile_total] = faulty;
    faulty_total = faulty_total + (faulty ? 1 : 0);
    tile_total = tile_total + 1;
  endtask

  task automatic build_tiles;
    integer index;
    integer count;
    integer state;
    reg user;
    reg last;
    tile_total = 0;
    faulty_total = 0;
    count = 0;
    state = 0;
    for (index = 0; index < beat_total; index = index + 1) begin
      user = beat_memory[index + 1][129];
      last = beat_memory[index + 1][128];
      if (tile_total >= MAX_TILES) begin
        fail("the case has more tiles than the bench holds");
        return;
      end
      if (user) begin
        if (state == 1) close_tile(index - 1, 1'b1);
        tile_first[tile_total] = index;
        count = 1;
        state = 1;
        if (last) begin
          close_tile(index, 1'b1);
          state = 0;
        end
      end else if (state == 1) begin
        count = count + 1;
        if (last) begin
          close_tile(index, count != BEATS_PER_TILE);
          state = 0;
        end else if (count == BEATS_PER_TILE) begin
          close_tile(index, 1'b1);
          state = 2;
        end
      end else if (state == 2 && last) begin
        state = 0;
      end
    end
    if (state == 1) fail("the case ends inside a tile");
    if (tile_total * RECORDS_PER_TILE != record_total)
      fail($sformatf("the case has %0d tiles but %0d records", tile_total, record_total));
  endtask

  task automatic load_case(input string name);
    string path;
    beat_memory[0] = {132{1'b1}};
    record_memory[0] = {96{1'b1}};
    path = {"tests/cases/", name, ".beats.hex"};
    $readmemh(path, beat_memory);
    path = {"tests/cases/", name, ".records.hex"};
    $readmemh(path, record_memory);
    if ($isunknown(beat_memory[0]) || beat_memory[0] == 0 || beat_memory[0] > 132'(MAX_BEATS)) begin
      fail($sformatf("tests/cases/%s.beats.hex is missing or has a bad count", name));
      return;
    end
    if ($isunknown(record_memory[0]) || record_memory[0] == 0 || record_memory[0] > 96'(MAX_RECORDS)) begin
      fail($sformatf("tests/cases/%s.records.hex is missing or has a bad count", name));
      return;
    end
    beat_total = integer'(beat_memory[0]);
    record_total = integer'(record_memory[0]);
    build_tiles();
    $display("case %s: %0d beats, %0d tiles (%0d faulty), %0d records", name, beat_total, tile_total, faulty_total,
             record_total);
  endtask

  function automatic string describe(input [95:0] record);
    return $sformatf("tile %0d level %0d column %0d row %0d modes %0d %0d %0d weights %0d %0d %0d error %0d spare %h",
                     record[7:0], record[9:8], record[12:10], record[15:13], record[22:16], record[29:23],
                     record[36:30], record[52:37], record[68:53], record[84:69], record[85], record[95:86]);
  endfunction

  // Reset of the core as the counters see it: rst_n sampled one, two and three core edges ago
  reg rst_n_seen1 = 1'b1;
  reg rst_n_seen2 = 1'b1;
  reg rst_n_seen3 = 1'b1;

  // Counters as the core must keep them
  integer tiles_seen = 0;
  integer records_seen = 0;
  integer input_stalls_seen = 0;
  integer output_stalls_seen = 0;
  reg count_clear = 1'b0;
  integer history_tiles [0:HISTORY-1];
  integer history_records [0:HISTORY-1];
  integer history_input_stalls [0:HISTORY-1];
  integer history_output_stalls [0:HISTORY-1];

  // Record checking
  integer record_pointer = 0;
  integer record_limit = 0;
  integer ready_low_cycle = 0;
  integer tile_end_worst = -1;
  integer tile_end_tiles = 0;
  reg tile_end_bound = 1'b0;
  reg output_held = 1'b0;
  reg [95:0] output_held_data = 96'd0;

  // A case sent over and over: pass r gives the case's records with the tile number moved on by r times its tiles
  reg record_repeat = 1'b0;

  // Source state
  integer beat_handshake_cycle [0:MAX_BEATS-1];
  integer src_next = 0;
  reg src_abort = 1'b0;
  integer gap_percent = 0;
  integer gap_max = 1;
  integer pause_permille = 0;
  integer pause_max = 1;
  integer edge_pause_percent = 0;

  task automatic check_record(input [95:0] data);
    integer tile;
    integer last_beat;
    integer latency;
    integer index;
    reg [95:0] expected;
    if (record_pointer >= record_limit) begin
      fail($sformatf("extra record %0d after the %0d expected: %s", record_pointer, record_limit, describe(data)));
    end else begin
      index = record_repeat ? record_pointer % record_total : record_pointer;
      expected = record_memory[index + 1];
      if (record_repeat) expected[7:0] = expected[7:0] + 8'(record_pointer / record_total * tile_total);
      if (data !== expected) begin
        $display("record %0d of tile %0d differs", record_pointer, record_pointer / RECORDS_PER_TILE);
        $display("  expected %h: %s", expected, describe(expected));
        $display("  received %h: %s", data, describe(data));
        fail($sformatf("record %0d mismatch", record_pointer));
      end
      if (index % RECORDS_PER_TILE == RECORDS_PER_TILE - 1) begin
        tile = index / RECORDS_PER_TILE;
        last_beat = tile_last[tile];
        if (!tile_faulty[tile] && beat_handshake_cycle[last_beat] >= 0 && ready_low_cycle < beat_handshake_cycle[last_beat]) begin
          latency = cycle - beat_handshake_cycle[last_beat];
          $display("tile %0d: last beat at cycle %0d, last record at cycle %0d, %0d cycles", tile,
                   beat_handshake_cycle[last_beat], cycle, latency);
          tile_end_tiles = tile_end_tiles + 1;
          if (latency > tile_end_worst) tile_end_worst = latency;
          if (tile_end_bound && latency > TILE_END_LIMIT)
            fail($sformatf("tile %0d: last record %0d cycles after its last beat, limit %0d", tile, latency, TILE_END_LIMIT));
        end
      end
    end
    record_pointer = record_pointer + 1;
  endtask

  // Tile end at the port. A measured tile opens the window at the handshake of its beat 363 with tlast, and the
  // next 64x64 record closes it. A tile that ends while a CLEAR may still be on its way to the core counts in
  // tile_end_kept only, so a read may give either figure.
  reg framing_open = 1'b0;
  integer framing_count = 0;
  reg window_open = 1'b0;
  integer window_start = 0;
  integer tile_end_max = 0;
  integer tile_end_kept = 0;
  integer tile_end_last = 0;
  integer tile_end_max_before = 0;
  integer tile_end_kept_before = 0;
  integer tile_end_changed = 0;
  reg tile_end_in_reset = 1'b0;
  integer measured_tiles = 0;
  integer clear_writes = 0;
  integer clear_write_cycle = 0;
  integer clears_seen = 0;
  integer clear_settled = 0;

  task automatic tile_end_change;
    tile_end_max_before = tile_end_max;
    tile_end_kept_before = tile_end_kept;
    tile_end_changed = cycle;
  endtask

  task automatic frame_beat(input bit user, input bit last);
    if (user) begin
      framing_open = !last;
      framing_count = 1;
    end else if (framing_open) begin
      framing_count = framing_count + 1;
      if (framing_count == BEATS_PER_TILE && last) begin
        if (window_open)
          fail($sformatf("a measured tile ends at the port while the one from cycle %0d waits for its 64x64 record",
                         window_start));
        window_open = 1'b1;
        window_start = cycle;
      end
      if (framing_count == BEATS_PER_TILE || last) framing_open = 1'b0;
    end
  endtask

  task automatic close_window;
    integer span;
    span = cycle - window_start;
    tile_end_last = span;
    if (span > TILE_END_SATURATED) span = TILE_END_SATURATED;
    tile_end_change();
    if (span > tile_end_kept) tile_end_kept = span;
    if (cycle > clear_settled && span > tile_end_max) tile_end_max = span;
    window_open = 1'b0;
    measured_tiles = measured_tiles + 1;
    $display("tile end %0d cycles from the last beat at cycle %0d", tile_end_last, window_start);
  endtask

  // Core clock monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_seen1 <= rst_n;
    rst_n_seen2 <= rst_n_seen1;
    rst_n_seen3 <= rst_n_seen2;

    // The reset acts from the third edge after rst_n falls and holds until two edges after it rises
    if (cycle >= 4) begin
      if ($isunknown(s_axis_tready) || $isunknown(cand_valid))
        fail($sformatf("s_axis_tready %b or cand_valid %b is unknown", s_axis_tready, cand_valid));
      if (!rst_n_seen3 && s_axis_tready === 1'b1) fail("s_axis_tready is high in core reset or the cycle after it");
      if (!rst_n_seen3 && cand_valid === 1'b1) fail("cand_valid is high in core reset or the cycle after it");
      if (output_held && rst_n_seen3) begin
        if (cand_valid !== 1'b1) fail("cand_valid dropped without a handshake");
        else if (cand_data !== output_held_data)
          fail($sformatf("cand_data changed while cand_ready was low: %h to %h", output_held_data, cand_data));
      end
    end
    // scan_out is not checked: the specification gives it as the chain outputs, which in func show the
    // state of each chain's last register once the chains are stitched; only the RTL ties it low.
    output_held <= cand_valid === 1'b1 && cand_ready === 1'b0;
    output_held_data <= cand_data;

    // Records
    if (cand_ready !== 1'b1) ready_low_cycle = cycle;
    if (cycle >= 4 && cand_valid === 1'b1 && cand_ready === 1'b1) check_record(cand_data);

    // Counters
    if (!rst_n_seen2 || count_clear) begin
      tiles_seen <= 0;
      records_seen <= 0;
      input_stalls_seen <= 0;
      output_stalls_seen <= 0;
    end else begin
      if (s_axis_tvalid && s_axis_tready === 1'b1 && s_axis_tuser) tiles_seen <= tiles_seen + 1;
      if (cand_valid === 1'b1 && cand_ready) records_seen <= records_seen + 1;
      if (s_axis_tvalid && s_axis_tready === 1'b0) input_stalls_seen <= input_stalls_seen + 1;
      if (cand_valid === 1'b1 && !cand_ready) output_stalls_seen <= output_stalls_seen + 1;
    end
    history_tiles[cycle % HISTORY] <= tiles_seen;
    history_records[cycle % HISTORY] <= records_seen;
    history_input_stalls[cycle % HISTORY] <= input_stalls_seen;
    history_output_stalls[cycle % HISTORY] <= output_stalls_seen;

    // Tile end
    if (!rst_n_seen2) begin
      if (!tile_end_in_reset) tile_end_change();
      tile_end_changed = cycle;
      tile_end_in_reset = 1'b1;
      framing_open = 1'b0;
      window_open = 1'b0;
      tile_end_max = 0;
      tile_end_kept = 0;
      clears_seen = clear_writes;
    end else begin
      tile_end_in_reset = 1'b0;
      if (clears_seen != clear_writes) begin
        clears_seen = clear_writes;
        tile_end_change();
        tile_end_max = 0;
        tile_end_kept = 0;
        clear_settled = clear_write_cycle + CLEAR_LOSS;
      end
      if (cycle >= 4 && cand_valid === 1'b1 && cand_ready === 1'b1 && cand_data[9:8] === 2'd3 && window_open)
        close_window();
      if (s_axis_tvalid && s_axis_tready === 1'b1) frame_beat(s_axis_tuser, s_axis_tlast);
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));
      $finish;
    end
  end

  // Output ready
  integer ready_mode = READY_HIGH;
  integer ready_low_percent = 50;
  integer ready_low_max = 1;
  integer ready_high_max = 1;
  integer ready_hold = 0;
  integer hold_record = -1;

  always @(posedge clk) begin
    if (ready_mode == READY_HIGH) begin
      cand_ready <= 1'b1;
    end else if (ready_mode == READY_LOW) begin
      cand_ready <= 1'b0;
    end else if (ready_mode == READY_TOGGLE) begin
      cand_ready <= ~cand_ready;
    end else if (ready_mode == READY_HOLD) begin
      cand_ready <= records_seen + ((cand_valid === 1'b1 && cand_ready === 1'b1) ? 1 : 0) != hold_record;
    end else if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
    end else if (random_below(100) < ready_low_percent) begin
      cand_ready <= 1'b0;
      ready_hold <= random_below(ready_low_max);
    end else begin
      cand_ready <= 1'b1;
      ready_hold <= random_below(ready_high_max);
    end
  end

  // Fabric clock monitor
  reg hresetn_seen = 1'b1;
  reg address_taken = 1'b0;
  reg error_first = 1'b0;
  reg clear_data_phase = 1'b0;
  integer hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (hclk_edges >= 2) begin
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail($sformatf("hreadyout %b or hresp %b is unknown", hreadyout, hresp));
      end else if (!hresetn_seen) begin
        if (!(hreadyout && !hresp)) fail("hreadyout must be high and hresp low in fabric reset");
      end else if (error_first) begin
        if (!(hreadyout && hresp)) fail("the second cycle of an ERROR response is missing");
      end else if (!address_taken) begin
        if (!(hreadyout && !hresp)) fail($sformatf("response hreadyout %b hresp %b without a transfer", hreadyout, hresp));
      end else if (!hreadyout && !hresp) begin
        fail("wait state on a transfer");
      end
    end
    hresetn_seen <= hresetn;
    address_taken <= hresetn && hsel && htrans[1] && hready;
    error_first <= hresetn && hreadyout === 1'b0 && hresp === 1'b1;

    // CLEAR writes as the slave takes them
    if (clear_data_phase && hready === 1'b1 && hresetn && hresp === 1'b0 && hwdata[1] === 1'b1) begin
      clear_write_cycle = cycle;
      clear_writes = clear_writes + 1;
    end
    if (hready === 1'b1) clear_data_phase <= hresetn && hsel && htrans[1] && hwrite && haddr == CTRL && hsize == 3'd2;
  end

  // Waits
  task automatic wait_clk(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input integer count);
    repeat (count) @(posedge hclk);
  endtask

  // AHB master: a list of transfers, pipelined, with the next address phase held while hready is low
  reg pipe_write [0:PIPE-1];
  reg pipe_select [0:PIPE-1];
  reg [11:0] pipe_address [0:PIPE-1];
  reg [2:0] pipe_size [0:PIPE-1];
  reg [1:0] pipe_trans [0:PIPE-1];
  reg [31:0] pipe_wdata [0:PIPE-1];
  integer pipe_expect [0:PIPE-1];
  reg [31:0] pipe_rdata [0:PIPE-1];

  task automatic pipe_set(input integer index, input bit write, input [11:0] address, input [2:0] size,
                          input [1:0] trans, input [31:0] wdata, input integer expect_response);
    pipe_write[index] = write;
    pipe_select[index] = 1'b1;
    pipe_address[index] = address;
    pipe_size[index] = size;
    pipe_trans[index] = trans;
    pipe_wdata[index] = wdata;
    pipe_expect[index] = expect_response;
    pipe_rdata[index] = 32'd0;
  endtask

  task automatic drive_address(input integer index);
    hsel <= pipe_select[index];
    htrans <= pipe_trans[index];
    haddr <= pipe_address[index];
    hwrite <= pipe_write[index];
    hsize <= pipe_size[index];
  endtask

  task automatic drive_idle;
    reg [31:0] junk;
    junk = next_random();
    hsel <= 1'b0;
    htrans <= IDLE;
    haddr <= junk[11:0];
    hwrite <= junk[12];
    hsize <= junk[15:13];
  endtask

  // Drives the first address phase at once: the caller stands just after a rising hclk edge
  task automatic ahb_run(input integer count);
    integer address_index;
    integer data_index;
    integer error_cycles;
    string what;
    address_index = 0;
    data_index = -1;
    error_cycles = 0;
    drive_address(0);
    while (address_index < count || data_index >= 0) begin
      @(posedge hclk);
      if (data_index >= 0) begin
        what = $sformatf("%s of %03h size %0d", pipe_write[data_index] ? "write" : "read", pipe_address[data_index],
                         pipe_size[data_index]);
        if (hreadyout === 1'b1) begin
          if (pipe_expect[data_index] == ERROR) begin
            if (hresp !== 1'b1 || error_cycles != 1) fail($sformatf("%s: no two-cycle ERROR response", what));
          end else if (hresp !== 1'b0) begin
            fail($sformatf("%s: ERROR response, OKAY expected", what));
          end
          pipe_rdata[data_index] = hrdata;
          data_index = -1;
          error_cycles = 0;
        end else begin
          if (hresp !== 1'b1 || error_cycles != 0 || pipe_expect[data_index] != ERROR)
            fail($sformatf("%s: hreadyout %b hresp %b, not %s", what, hreadyout, hresp,
                           pipe_expect[data_index] == ERROR ? "an ERROR response" : "zero wait states"));
          error_cycles = error_cycles + 1;
        end
      end
      if (hready === 1'b1 && address_index < count) begin
        data_index = address_index;
        hwdata <= pipe_write[data_index] ? pipe_wdata[data_index] : next_random();
        address_index = address_index + 1;
        if (address_index < count) drive_address(address_index);
        else drive_idle();
        if (!(pipe_select[data_index] && pipe_trans[data_index][1])) begin
          // No transfer: only the OKAY of the idle cycle after it is checked, by the monitor
          data_index = -1;
          if (address_index >= count) begin
            @(posedge hclk);
          end
        end
      end
    end
    hwdata <= next_random();
  endtask

  task automatic ahb_write(input [11:0] address, input [31:0] data);
    @(posedge hclk);
    pipe_set(0, 1'b1, address, 3'd2, NONSEQ, data, OKAY);
    ahb_run(1);
  endtask

  task automatic ahb_read(input [11:0] address, output [31:0] data);
    @(posedge hclk);
    pipe_set(0, 1'b0, address, 3'd2, NONSEQ, 32'd0, OKAY);
    ahb_run(1);
    data = pipe_rdata[0];
  endtask

  task automatic check_register(input [11:0] address, input [31:0] expected, input string name);
    reg [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic poll_status(input integer bit_index, input bit level, input integer reads, input string name);
    reg [31:0] value;
    integer count;
    count = 0;
    value = 32'd0;
    while (count < reads) begin
      ahb_read(STATUS, value);
      if (value[bit_index] === level) break;
      count = count + 1;
    end
    if (value[bit_index] !== level) fail($sformatf("STATUS.%s did not read %0d within %0d reads", name, level, reads));
  endtask

  // Counters through AHB
  function automatic string counter_name(input [11:0] address);
    case (address)
      TILES_IN: return "TILES_IN";
      RECORDS_OUT: return "RECORDS_OUT";
      FRAME_ERRORS: return "FRAME_ERRORS";
      INPUT_STALLS: return "INPUT_STALLS";
      OUTPUT_STALLS: return "OUTPUT_STALLS";
      BANK_STALLS: return "BANK_STALLS";
      TILE_END_MAX: return "TILE_END_MAX";
      CTRL: return "CTRL";
      default: return "STATUS";
    endcase
  endfunction

  function automatic integer count_now(input [11:0] address);
    case (address)
      TILES_IN: return tiles_seen;
      RECORDS_OUT: return records_seen;
      INPUT_STALLS: return input_stalls_seen;
      default: return output_stalls_seen;
    endcase
  endfunction

  function automatic integer count_then(input [11:0] address, input integer when);
    if (when < 0) return 0;
    case (address)
      TILES_IN: return history_tiles[when % HISTORY];
      RECORDS_OUT: return history_records[when % HISTORY];
      INPUT_STALLS: return history_input_stalls[when % HISTORY];
      default: return history_output_stalls[when % HISTORY];
    endcase
  endfunction

  // A counter read in traffic lies between the bench's count a snapshot age ago and its count now
  task automatic live_check(input [11:0] address, input bit allow_zero);
    reg [31:0] value;
    integer start;
    integer low;
    integer high;
    start = cycle;
    ahb_read(address, value);
    low = count_then(address, start - SNAPSHOT_AGE);
    high = count_now(address);

    // A tuser beat that ends a short tile may wait inside while the old tile is padded, and its tile is
    // counted only when it starts, so TILES_IN can trail the handshakes by one tile.
    if (address == TILES_IN && low > 0) low = low - 1;
    if (!(allow_zero && value === 32'd0) && ($isunknown(value) || value > high || value < low))
      fail($sformatf("%s reads %0d in traffic, expected %0d to %0d", counter_name(address), value, low, high));
  endtask

  // Index of the tile that has at least 30 beats in and its last beat still to come, else -1
  function automatic integer tile_in_flight();
    integer tile;
    for (tile = 0; tile < tile_total; tile = tile + 1)
      if (src_next >= tile_first[tile] + 30 && src_next <= tile_last[tile]) return tile;
    return -1;
  endfunction

  task automatic check_busy;
    reg [31:0] value;
    integer tile;
    tile = tile_in_flight();
    ahb_read(STATUS, value);
    if (tile >= 0 && tile_in_flight() == tile && value[2:0] !== 3'b110)
      fail($sformatf("STATUS reads %h with tile %0d in flight, expected BUSY and ENABLED", value, tile));
  endtask

  reg traffic_done = 1'b0;

  task automatic live_traffic;
    integer which;
    which = 0;
    while (!traffic_done) begin
      wait_clk(150 + random_below(250));
      if (traffic_done) break;
      case (which)
        0: live_check(TILES_IN, 1'b0);
        1: live_check(RECORDS_OUT, 1'b0);
        2: live_check(INPUT_STALLS, 1'b0);
        3: live_check(OUTPUT_STALLS, 1'b0);
        default: check_busy();
      endcase
      which = (which + 1) % 5;
    end
  endtask

  // A TILE_END_MAX read agrees with the bench's figure, or with the one before it while a snapshot may still be
  // older than the change
  function automatic bit tile_end_agrees(input [31:0] value, input integer start);
    if (value === 32'(tile_end_max) || value === 32'(tile_end_kept)) return 1'b1;
    return start < tile_end_changed + SNAPSHOT_AGE &&
           (value === 32'(tile_end_max_before) || value === 32'(tile_end_kept_before));
  endfunction

  function automatic string tile_end_expected();
    if (tile_end_kept != tile_end_max) return $sformatf("%0d or %0d", tile_end_max, tile_end_kept);
    return $sformatf("%0d", tile_end_max);
  endfunction

  task automatic check_tile_end(input string when);
    reg [31:0] value;
    integer start;
    start = cycle;
    ahb_read(TILE_END_MAX, value);
    if (!tile_end_agrees(value, start))
      fail($sformatf("TILE_END_MAX reads %0d %s, expected %s", value, when, tile_end_expected()));
    else
      $display("TILE_END_MAX %0d %s", value, when);
  endtask

  // Reads TILE_END_MAX 32 hclk cycles after the caller's last tile end, CLEAR or reset, so the shadow must show it
  task automatic check_tile_end_exact(input integer expected, input string when);
    reg [31:0] value;
    wait_hclk(32);
    if (tile_end_max != expected || tile_end_kept != expected)
      fail($sformatf("the bench's own largest tile end is %0d %s, expected %0d", tile_end_max, when, expected));
    ahb_read(TILE_END_MAX, value);
    if (value !== 32'(expected)) fail($sformatf("TILE_END_MAX reads %0d %s, expected exactly %0d", value, when, expected));
    else $display("TILE_END_MAX %0d %s", value, when);
  endtask

  // Reads every register in one NONSEQ and SEQ burst once the block is idle and compares the counters
  reg [31:0] tile_end_read = 32'd0;

  task automatic check_counters(input integer frame_errors, input bit enabled, input bit all_zero);
    integer index;
    integer start;
    reg [31:0] expected [0:7];
    wait_hclk(80);
    @(posedge hclk);
    start = cycle;
    for (index = 0; index < 9; index = index + 1)
      pipe_set(index, 1'b0, 12'(4 * index), 3'd2, index == 0 ? NONSEQ : SEQ, 32'd0, OKAY);
    ahb_run(9);
    expected[0] = {31'd0, enabled};
    expected[1] = {29'd0, enabled, 2'b00};
    expected[2] = tiles_seen;
    expected[3] = records_seen;
    expected[4] = frame_errors;
    expected[5] = input_stalls_seen;
    expected[6] = output_stalls_seen;
    expected[7] = all_zero ? 32'd0 : pipe_rdata[7];
    if (all_zero)
      for (index = 2; index < 8; index = index + 1)
        if (expected[index] != 0) fail($sformatf("the bench's own %s count is %0d, not 0", counter_name(12'(4 * index)), expected[index]));
    for (index = 0; index < 8; index = index + 1)
      if (pipe_rdata[index] !== expected[index])
        fail($sformatf("%s reads %0d (%h), expected %0d", counter_name(12'(4 * index)), pipe_rdata[index],
                       pipe_rdata[index], expected[index]));
    tile_end_read = pipe_rdata[8];
    if (all_zero && tile_end_kept != 0) fail($sformatf("the bench's own tile end is %0d, not 0", tile_end_kept));
    if (!tile_end_agrees(tile_end_read, start))
      fail($sformatf("TILE_END_MAX reads %0d (%h), expected %s over %0d measured tiles", tile_end_read, tile_end_read,
                     tile_end_expected(), measured_tiles));
    $display("counters: TILES_IN %0d RECORDS_OUT %0d FRAME_ERRORS %0d INPUT_STALLS %0d OUTPUT_STALLS %0d BANK_STALLS %0d",
             pipe_rdata[2], pipe_rdata[3], pipe_rdata[4], pipe_rdata[5], pipe_rdata[6], pipe_rdata[7]);
    $display("TILE_END_MAX %0d", tile_end_read);
  endtask

  // With cand_ready high since the last core reset and no CLEAR, TILE_END_MAX holds the worst tile end of the run
  task automatic check_tile_end_figure;
    if (tile_end_read !== 32'(tile_end_worst))
      fail($sformatf("TILE_END_MAX reads %0d, the worst tile end of the run is %0d", tile_end_read, tile_end_worst));
  endtask

  // Tile source
  task automatic send_beats(input integer first, input integer stop);
    integer index;
    integer idle;
    reg [131:0] beat;
    index = first;
    while (index < stop && !src_abort) begin
      beat = beat_memory[index + 1];
      idle = 0;
      if (gap_percent > 0 && random_below(100) < gap_percent) idle = 1 + random_below(gap_max);
      if (pause_permille > 0 && random_below(1000) < pause_permille) idle = 20 + random_below(pause_max);
      if (edge_pause_percent > 0 && (beat[129] || beat[128]) && random_below(100) < edge_pause_percent)
        idle = 5 + random_below(100);
      if (idle > 0) begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= random_word();
        s_axis_tuser <= random_below(2) == 1;
        s_axis_tlast <= random_below(2) == 1;
        wait_clk(idle);
        if (src_abort) break;
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat[127:0];
      s_axis_tuser <= beat[129];
      s_axis_tlast <= beat[128];
      @(posedge clk);
      while (s_axis_tready !== 1'b1 && !src_abort) @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        beat_handshake_cycle[index] = cycle;
        index = index + 1;
        src_next = index;
      end
    end
    s_axis_tvalid <= 1'b0;
  endtask

  // Offers one beat without tuser and reports whether it was taken within a number of cycles
  task automatic offer_stray_beat(input integer cycles, output bit taken);
    integer count;
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= random_word();
    s_axis_tuser <= 1'b0;
    s_axis_tlast <= random_below(2) == 1;
    count = 0;
    taken = 1'b0;
    while (count < cycles && !taken) begin
      @(posedge clk);
      taken = s_axis_tready === 1'b1;
      count = count + 1;
    end
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic new_epoch;
    integer index;
    record_pointer = 0;
    record_limit = 0;
    src_next = 0;
    src_abort = 1'b0;
    for (index = 0; index < MAX_BEATS; index = index + 1) beat_handshake_cycle[index] = -1;
  endtask

  task automatic wait_records(input integer timeout);
    integer start;
    start = cycle;
    while (record_pointer < record_limit && cycle - start < timeout) @(posedge clk);
    if (record_pointer < record_limit)
      fail($sformatf("only %0d of %0d records arrived within %0d cycles", record_pointer, record_limit, timeout));
  endtask

  // Tiles behind a cleared ENABLE
  localparam integer STATUS_LAG = 8;
  localparam integer CLOSED_CYCLES = 100;

  // Every call of a task gets its own copy of the task's non-blocking assignments in Verilator, and each copy costs
  // time in every cycle of every run, so the checks below reach the bus through the one call of ahb_run here.
  event agent_start;
  reg agent_done = 1'b0;
  reg agent_write = 1'b0;
  reg [11:0] agent_address = 12'd0;
  reg [31:0] agent_data = 32'd0;
  reg [31:0] agent_value = 32'd0;

  always begin : register_agent
    @(agent_start);
    @(posedge hclk);
    pipe_set(0, agent_write, agent_address, 3'd2, NONSEQ, agent_data, OKAY);
    ahb_run(1);
    agent_value = pipe_rdata[0];
    agent_done = 1'b1;
  end

  task automatic agent_access(input bit write, input [11:0] address, input [31:0] data, output [31:0] value);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_done = 1'b0;
    -> agent_start;
    wait (agent_done);
    value = agent_value;
  endtask

  task automatic write_enable(input bit enable);
    reg [31:0] value;
    agent_access(1'b1, CTRL, {31'd0, enable}, value);
  endtask

  task automatic wait_record_count(input integer records, input string what);
    integer start;
    start = cycle;
    while (record_pointer < records && cycle - start < 4000) @(posedge clk);
    if (record_pointer < records)
      fail($sformatf("only %0d of %0d records arrived within 4000 cycles after %s", record_pointer, records, what));
  endtask

  // Reads STATUS until `records` records have left. A read that starts STATUS_LAG core cycles after `from`, which
  // covers the core's busy flop and the synchronizer on hclk, and ends before the last of them must show BUSY.
  task automatic check_busy_until(input integer from, input integer records, input string what);
    reg [31:0] value;
    integer start;
    integer read_start;
    start = cycle;
    while (record_pointer < records && cycle - start < 4000) begin
      read_start = cycle;
      agent_access(1'b0, STATUS, 32'd0, value);
      if (read_start >= from + STATUS_LAG && record_pointer < records && value[1] !== 1'b1) begin
        fail($sformatf("STATUS reads %h %0d cycles after %s, with %0d of its records still to come", value,
                       read_start - from, what, records - record_pointer));
        break;
      end
    end
    wait_record_count(records, what);
  endtask

  // Beat `beat` is offered with ENABLE at 0 and must wait at the port, with `tiles` tiles started
  task automatic expect_port_closed(input integer beat, input integer tiles, input string what);
    reg [31:0] value;
    if (src_next != beat) fail($sformatf("beat %0d is next at the port %s, expected beat %0d", src_next, what, beat));
    repeat (CLOSED_CYCLES) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b with ENABLE at 0 and beat %0d offered %s", s_axis_tready, beat, what));
        break;
      end
    end
    agent_access(1'b0, TILES_IN, 32'd0, value);
    if (value !== 32'(tiles)) fail($sformatf("TILES_IN reads %0d %s, expected %0d", value, what, tiles));
  endtask

  // Resets and enable
  task automatic start_up;
    wait_hclk(12);
    hresetn <= 1'b1;
    wait_clk(2);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_clk(16);
  endtask

  task automatic enable_core;
    ahb_write(CTRL, 32'd1);
    poll_status(2, 1'b1, 20, "ENABLED");
  endtask

  integer records_before_reset = 0;
  integer tiles_before_reset = 0;
  integer reset_cycle = 0;

  task automatic assert_core_reset;
    @(posedge clk);
    #(period_ns * 0.37);
    records_before_reset = records_seen;
    tiles_before_reset = tiles_seen;
    reset_cycle = cycle;
    rst_n = 1'b0;
    src_abort = 1'b1;
  endtask

  task automatic release_core_reset;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    s_axis_tvalid <= 1'b0;
    new_epoch();
  endtask

  // Figures
  task automatic report_tile_cycles(input string figure, input bit hold);
    integer span;
    integer intervals;
    intervals = tile_total - 1;
    span = beat_handshake_cycle[tile_first[tile_total - 1]] - beat_handshake_cycle[tile_first[0]];
    $display("FIGURE %s %0d", figure, (span + intervals - 1) / intervals);
    if (hold && span > TILE_CYCLES_LIMIT * intervals)
      fail($sformatf("%0d cycles for %0d tiles, above %0d a tile", span, intervals, TILE_CYCLES_LIMIT));
  endtask

  task automatic report_tile_end;
    if (tile_end_tiles == 0) begin
      fail("no tile-end latency was measured");
    end else begin
      $display("tile end: worst %0d cycles over %0d tiles", tile_end_worst, tile_end_tiles);
      $display("FIGURE tile_end_cycles %0d", tile_end_worst);
    end
  endtask

  // Runs

  // A case file from a core reset, source always valid, cand_ready high
  task automatic run_case(input string name);
    reg [31:0] value;
    load_case(name);
    start_up();
    enable_core();
    tile_end_bound = 1'b1;
    record_limit = record_total;
    traffic_done = 1'b0;
    fork
      begin
        send_beats(0, beat_total);
        wait_records(4000);
        traffic_done = 1'b1;
      end
      live_traffic();
    join
    wait_clk(200);
    check_counters(faulty_total, 1'b1, 1'b0);
    if (tiles_seen != tile_total) fail($sformatf("%0d tiles started, the case has %0d", tiles_seen, tile_total));
    if (output_stalls_seen != 0) fail("OUTPUT_STALLS must be 0 with cand_ready high");
    if (name == "conflicts") begin
      ahb_read(BANK_STALLS, value);
      if (value == 0) fail("BANK_STALLS is 0 on the conflict case");
    end
    report_tile_end();
    check_tile_end_figure();
  endtask

  task automatic test_workload;
    run_case("workload");
    $display("FIGURE lanes %0d", LANES);
    report_tile_cycles("tile_cycles", 1'b1);
  endtask

  task automatic test_noise;
    run_case("noise");
    report_tile_cycles("noise_tile_cycles", 1'b0);
  endtask

  // Output back pressure, random and long enough to fill every queue
  task automatic test_backpressure;
    integer tiles;
    integer held;
    reg [31:0] value;
    load_case("workload");
    tiles = 6;
    start_up();
    enable_core();
    record_limit = tiles * RECORDS_PER_TILE;
    traffic_done = 1'b0;
    fork
      send_beats(0, tile_first[tiles]);
      begin
        ready_low_percent = 50;
        ready_low_max = 1;
        ready_high_max = 1;
        ready_mode = READY_RANDOM;
        wait (src_next > tile_first[1] + 100);

        // Long stop: the source must come to a halt and no record may leave
        ready_mode = READY_LOW;
        wait_clk(2500);
        held = src_next;
        if (cand_valid !== 1'b1) fail("no record waits after 2500 cycles of back pressure");
        wait_clk(500);
        if (src_next != held) fail($sformatf("%0d beats taken in the last 500 of 3000 stopped cycles", src_next - held));

        // Bursts of stop
        ready_low_percent = 60;
        ready_low_max = 200;
        ready_high_max = 40;
        ready_mode = READY_RANDOM;
        wait (src_next > tile_first[3] + 200);
        ready_mode = READY_TOGGLE;
        wait (src_next > tile_first[4] + 200);
        ready_low_percent = 30;
        ready_low_max = 3;
        ready_high_max = 3;
        ready_mode = READY_RANDOM;
        wait (src_next >= tile_first[tiles]);
        ready_mode = READY_HIGH;
        wait_records(4000);
        traffic_done = 1'b1;
      end
      live_traffic();
    join
    wait_clk(200);
    check_counters(0, 1'b1, 1'b0);
    if (output_stalls_seen == 0) fail("no output stall was counted");
    ahb_read(BANK_STALLS, value);
    if (value == 0) fail("BANK_STALLS is 0 after the issue point waited for a set");
  endtask

  // Input gaps and pauses, with junk on the bus while tvalid is low
  task automatic test_gaps;
    integer tiles;
    load_case("workload");
    tiles = 6;
    start_up();
    enable_core();
    tile_end_bound = 1'b1;
    record_limit = tiles * RECORDS_PER_TILE;
    gap_percent = 25;
    gap_max = 4;
    pause_permille = 8;
    pause_max = 180;
    edge_pause_percent = 40;
    traffic_done = 1'b0;
    fork
      begin
        send_beats(0, tile_first[tiles]);
        wait_records(4000);
        traffic_done = 1'b1;
      end
      live_traffic();
    join
    wait_clk(200);
    check_counters(0, 1'b1, 1'b0);
    report_tile_end();
    check_tile_end_figure();
  endtask

  // Core reset alone, in mid-tile with records queued and again with records leaving
  task automatic test_core_reset;
    bit taken;
    integer index;
    load_case("workload");
    start_up();
    enable_core();
    tile_end_bound = 1'b1;

    // Reset with records queued behind a stopped output
    record_limit = 3 * RECORDS_PER_TILE;
    fork
      send_beats(0, tile_first[3]);
      begin
        wait (src_next > tile_first[2] + 100);
        ready_mode = READY_LOW;
        wait_clk(300);
        if (cand_valid !== 1'b1) fail("no record is pending before the core reset");
        assert_core_reset();
      end
    join
    $display("core reset at cycle %0d with %0d records out, %0d tiles started", reset_cycle, records_before_reset,
             tiles_before_reset);

    // A beat without tuser waits on the bus through the reset
    wait_clk(4);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= random_word();
    s_axis_tuser <= 1'b0;
    s_axis_tlast <= 1'b0;
    poll_status(0, 1'b1, 40, "CORE_RESET");
    check_register(CTRL, 32'd1, "CTRL in core reset");
    check_register(TILES_IN, tiles_before_reset, "TILES_IN in core reset");
    check_register(RECORDS_OUT, records_before_reset, "RECORDS_OUT in core reset");
    while (cycle < reset_cycle + 200) @(posedge clk);
    release_core_reset();
    ready_mode = READY_HIGH;
    poll_status(0, 1'b0, 40, "CORE_RESET");
    check_counters(0, 1'b1, 1'b1);

    // Beats without tuser are dropped while enabled and idle
    for (index = 0; index < 3; index = index + 1) begin
      offer_stray_beat(20, taken);
      if (!taken) fail("a beat without tuser was not taken while enabled and idle");
    end

    // Reset while records of tile 0 are leaving
    record_limit = RECORDS_PER_TILE;
    fork
      send_beats(0, tile_first[1]);
      begin
        wait (src_next > 200);
        wait_clk(random_below(8));
        assert_core_reset();
      end
    join
    if (record_pointer == 0) fail("no record left before the second core reset");
    $display("second core reset after %0d records of tile 0", record_pointer);
    wait_clk(60);

    // The first beat is offered in the first cycle after the release and must wait
    release_core_reset();
    record_limit = 4 * RECORDS_PER_TILE;
    @(posedge clk);
    send_beats(0, tile_first[4]);
    wait_records(4000);
    wait_clk(200);
    check_counters(0, 1'b1, 1'b0);
    report_tile_end();
  endtask

  // A counter read in the third address phase after a fabric reset still sees the cleared shadow. The first
  // handshake after the reset copies nothing, and the next needs a request from after the reset to reach the
  // core and its acknowledge to come back, each through a two-flop synchronizer.
  task automatic check_fresh_shadow(input [31:0] value, input string which);
    if (value !== 32'd0)
      fail($sformatf("INPUT_STALLS reads %0d in the third address phase after %s, expected 0", value, which));
  endtask

  // Fabric reset alone, in AHB traffic with the core busy
  task automatic test_fabric_reset;
    integer start;
    load_case("workload");
    start_up();
    enable_core();
    tile_end_bound = 1'b1;
    record_limit = 6 * RECORDS_PER_TILE;
    fork
      send_beats(0, tile_first[6]);
      begin
        wait (src_next > tile_first[2] + 120);

        // Reset in the data phase of a read, with the next read in its address phase
        $display("fabric reset at core cycle %0d, beat %0d of tile 2", cycle, src_next - tile_first[2]);
        @(posedge hclk);
        pipe_set(0, 1'b0, RECORDS_OUT, 3'd2, NONSEQ, 32'd0, OKAY);
        drive_address(0);
        @(posedge hclk);
        pipe_set(0, 1'b0, TILES_IN, 3'd2, NONSEQ, 32'd0, OKAY);
        drive_address(0);
        hresetn <= 1'b0;

        // Writes of ENABLE in reset are ignored, so the core stops after the tile in flight
        pipe_set(0, 1'b1, CTRL, 3'd2, NONSEQ, 32'd1, IGNORED);
        start = -1;
        while (start < 0 || cycle < start + 400) begin
          @(posedge hclk);
          drive_address(0);
          hwdata <= 32'd1;
          if (start < 0 && src_next > tile_last[2] && record_pointer >= 3 * RECORDS_PER_TILE) start = cycle;
        end
        if (src_next != tile_first[3] || tiles_seen != 3)
          fail($sformatf("a tile started in fabric reset (%0d tiles, beat %0d)", tiles_seen, src_next));
        $display("tile 2 complete at core cycle %0d, tile 3 still waiting at core cycle %0d", start, cycle);

        // Write and read back CTRL from the first cycle after the release, then a counter that grew in the reset
        @(posedge hclk);
        hresetn <= 1'b1;
        pipe_set(0, 1'b1, CTRL, 3'd2, NONSEQ, 32'd1, OKAY);
        pipe_set(1, 1'b0, CTRL, 3'd2, NONSEQ, 32'd0, OKAY);
        pipe_set(2, 1'b0, INPUT_STALLS, 3'd2, NONSEQ, 32'd0, OKAY);
        ahb_run(3);
        if (pipe_rdata[1] !== 32'd1) fail($sformatf("CTRL reads %h after the first write out of fabric reset", pipe_rdata[1]));
        check_fresh_shadow(pipe_rdata[2], "the long fabric reset");
        $display("fabric reset released, CTRL written and read back from the first cycle, core cycle %0d", cycle);

        // Shadows read 0 until their first snapshot, then follow the core
        live_check(TILES_IN, 1'b1);
        wait_hclk(60);
        live_check(TILES_IN, 1'b0);
        live_check(RECORDS_OUT, 1'b0);
        live_check(INPUT_STALLS, 1'b0);
        poll_status(2, 1'b1, 20, "ENABLED");

        // Short reset in a burst while tile 4 is in flight
        wait (src_next > tile_first[4] + 150);
        @(posedge hclk);
        pipe_set(0, 1'b0, TILES_IN, 3'd2, NONSEQ, 32'd0, OKAY);
        drive_address(0);
        @(posedge hclk);
        pipe_set(0, 1'b0, RECORDS_OUT, 3'd2, SEQ, 32'd0, OKAY);
        drive_address(0);
        @(posedge hclk);
        pipe_set(0, 1'b0, FRAME_ERRORS, 3'd2, SEQ, 32'd0, OKAY);
        drive_address(0);
        hresetn <= 1'b0;
        wait_hclk(3);
        hresetn <= 1'b1;
        pipe_set(0, 1'b1, CTRL, 3'd2, NONSEQ, 32'd1, OKAY);
        pipe_set(1, 1'b0, CTRL, 3'd2, NONSEQ, 32'd0, OKAY);
        pipe_set(2, 1'b0, INPUT_STALLS, 3'd2, NONSEQ, 32'd0, OKAY);
        ahb_run(3);
        if (pipe_rdata[1] !== 32'd1) fail($sformatf("CTRL reads %h after the second fabric reset", pipe_rdata[1]));
        check_fresh_shadow(pipe_rdata[2], "the short fabric reset");
        wait_hclk(60);
        live_check(RECORDS_OUT, 1'b0);
      end
    join
    wait_records(4000);
    wait_clk(200);
    check_counters(0, 1'b1, 1'b0);
    report_tile_end();
    check_tile_end_figure();
  endtask

  // CLEAR while INPUT_STALLS counts every cycle. A beat without tuser waits while disabled, CLEAR is written,
  // and ENABLE later takes the beat. The counter must hold every stall after the clear but the few that the
  // request loses on its way through the synchronizer.
  task automatic check_single_clear;
    reg [31:0] value;
    integer stalls_at_clear;
    integer stalls;
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= random_word();
    s_axis_tuser <= 1'b0;
    s_axis_tlast <= 1'b0;
    wait_clk(100);
    ahb_write(CTRL, 32'd2);
    stalls_at_clear = input_stalls_seen;
    wait_clk(80);
    ahb_write(CTRL, 32'd1);
    @(posedge clk);
    while (s_axis_tready !== 1'b1) @(posedge clk);
    s_axis_tvalid <= 1'b0;
    wait_clk(2);
    stalls = input_stalls_seen - stalls_at_clear;
    wait_hclk(40);
    ahb_read(INPUT_STALLS, value);
    $display("CLEAR in stalls: INPUT_STALLS %0d, %0d stall cycles after the write", value, stalls);
    if ($isunknown(value) || value > stalls || value + CLEAR_LOSS < stalls)
      fail($sformatf("INPUT_STALLS reads %0d after one CLEAR, expected %0d to %0d", value, stalls - CLEAR_LOSS, stalls));

    // Disable again and start the bench's counts from an idle CLEAR
    ahb_write(CTRL, 32'd0);
    poll_status(2, 1'b0, 20, "ENABLED");
    ahb_write(CTRL, 32'd2);
    count_clear <= 1'b1;
    @(posedge clk);
    count_clear <= 1'b0;
    wait_hclk(40);
    check_counters(0, 1'b0, 1'b1);
  endtask

  // Every register, every error kind, CLEAR in traffic and when idle
  task automatic test_registers;
    reg [31:0] value;
    integer index;
    integer clear_start [0:3];
    integer clear_end [0:3];
    integer low;
    integer high;
    reg [11:0] address;
    load_case("workload");
    start_up();
    record_limit = 4 * RECORDS_PER_TILE;
    wait_clk(30);

    // Reset values and unmapped bits
    check_counters(0, 1'b0, 1'b1);
    ahb_write(CTRL, 32'hFFFF_FFFE);
    check_register(CTRL, 32'd0, "CTRL after writing every bit but ENABLE");
    check_register(STATUS, 32'd0, "STATUS disabled");
    check_single_clear();

    fork
      send_beats(0, tile_first[4]);
      begin
        // The first beat waits while disabled
        wait_clk(50);
        if (src_next != 0 || tiles_seen != 0) fail("a beat was taken while disabled");

        // Transfers that must have no effect; each write would set ENABLE
        for (index = 0; index < 32; index = index + 1) begin
          if (index % 16 / 2 != 2) begin
            @(posedge hclk);
            pipe_set(0, index % 2 == 0, index < 16 ? CTRL : TILE_END_MAX, 3'(index % 16 / 2), NONSEQ, 32'd1, ERROR);
            ahb_run(1);
          end
        end
        for (index = 0; index < 2 * UNMAPPED_COUNT; index = index + 1) begin
          @(posedge hclk);
          pipe_set(0, index % 2 == 0, UNMAPPED[index / 2], 3'd2, NONSEQ, 32'd1, ERROR);
          ahb_run(1);
        end

        // Bytes and halfwords at 0x21 to 0x23
        for (index = 0; index < 12; index = index + 1) begin
          @(posedge hclk);
          pipe_set(0, index % 2 == 0, TILE_END_MAX + 12'(1 + index / 4), 3'(index / 2 % 2), NONSEQ, 32'd1, ERROR);
          ahb_run(1);
        end

        // ENABLE written to TILE_END_MAX: CTRL reads 0 in the next data phase and the waiting beat stays out
        @(posedge hclk);
        pipe_set(0, 1'b1, TILE_END_MAX, 3'd2, NONSEQ, 32'd1, OKAY);
        pipe_set(1, 1'b0, CTRL, 3'd2, NONSEQ, 32'd0, OKAY);
        ahb_run(2);
        if (pipe_rdata[1] !== 32'd0) fail($sformatf("CTRL reads %h right after a write of 1 to TILE_END_MAX", pipe_rdata[1]));
        repeat (20) begin
          @(posedge clk);
          if (s_axis_tready !== 1'b0) fail("s_axis_tready rose after a write of 1 to TILE_END_MAX");
        end

        // Writes to read-only registers are ignored with OKAY
        for (index = 1; index < 9; index = index + 1) ahb_write(12'(4 * index), 32'hFFFF_FFFF);
        check_tile_end("after writes to the read-only registers");

        // IDLE and BUSY with hsel, and NONSEQ without hsel
        @(posedge hclk);
        pipe_set(0, 1'b1, CTRL, 3'd2, IDLE, 32'd1, OKAY);
        pipe_set(1, 1'b1, CTRL, 3'd2, BUSY, 32'd1, OKAY);
        pipe_set(2, 1'b1, CTRL, 3'd2, NONSEQ, 32'd1, OKAY);
        pipe_select[2] = 1'b0;
        pipe_set(3, 1'b0, STATUS, 3'd2, NONSEQ, 32'd0, OKAY);
        ahb_run(4);
        if (pipe_rdata[3] !== 32'd0) fail($sformatf("STATUS reads %h after transfers without effect", pipe_rdata[3]));

        // ERROR followed at once by a read, held through the first ERROR cycle
        @(posedge hclk);
        pipe_set(0, 1'b1, CTRL, 3'd0, NONSEQ, 32'd1, ERROR);
        pipe_set(1, 1'b0, CTRL, 3'd2, NONSEQ, 32'd0, OKAY);
        pipe_set(2, 1'b1, CTRL, 3'd1, NONSEQ, 32'd1, ERROR);
        pipe_set(3, 1'b0, FRAME_ERRORS, 3'd2, NONSEQ, 32'd0, OKAY);
        ahb_run(4);
        if (pipe_rdata[1] !== 32'd0) fail($sformatf("CTRL reads %h after a write with ERROR", pipe_rdata[1]));

        // An address phase while another slave holds hready low is taken only when hready rises
        @(posedge hclk);
        other_wait <= 1'b1;
        pipe_set(0, 1'b1, CTRL, 3'd0, NONSEQ, 32'd1, ERROR);
        drive_address(0);
        wait_hclk(2);
        other_wait <= 1'b0;
        hwdata <= 32'd1;
        ahb_run(1);

        check_register(CTRL, 32'd0, "CTRL after transfers without effect");
        if (src_next != 0 || tiles_seen != 0) fail("a beat was taken after transfers without effect");
        live_check(INPUT_STALLS, 1'b0);
        check_register(TILES_IN, 32'd0, "TILES_IN while disabled");

        // Enable, and read back in the next address phase
        @(posedge hclk);
        pipe_set(0, 1'b1, CTRL, 3'd2, NONSEQ, 32'd1, OKAY);
        pipe_set(1, 1'b0, CTRL, 3'd2, NONSEQ, 32'd0, OKAY);
        ahb_run(2);
        if (pipe_rdata[1] !== 32'd1) fail($sformatf("CTRL reads %h right after writing 1", pipe_rdata[1]));
        poll_status(2, 1'b1, 20, "ENABLED");
        wait (src_next > tile_first[0] + 100);
        check_busy();
        live_check(TILES_IN, 1'b0);

        // Disable in mid-tile: the tile completes and the next one waits
        wait (src_next > tile_first[1] + 150);
        ahb_write(CTRL, 32'd0);
        wait (src_next > tile_last[1]);
        wait_clk(400);
        if (src_next != tile_first[2] || tiles_seen != 2)
          fail($sformatf("a tile started while disabled (%0d tiles, beat %0d)", tiles_seen, src_next));
        if (record_pointer != 2 * RECORDS_PER_TILE) fail($sformatf("%0d records out after tile 1, expected 170", record_pointer));
        poll_status(1, 1'b0, 20, "BUSY");
        poll_status(2, 1'b0, 20, "ENABLED");
        check_register(TILES_IN, 32'd2, "TILES_IN after two tiles");
        check_register(RECORDS_OUT, 2 * RECORDS_PER_TILE, "RECORDS_OUT after two tiles");
        check_register(FRAME_ERRORS, 32'd0, "FRAME_ERRORS after two tiles");
        check_register(OUTPUT_STALLS, 32'd0, "OUTPUT_STALLS after two tiles");
        live_check(INPUT_STALLS, 1'b0);

        // Enable again with unmapped bits set, then CLEAR in traffic with output stalls
        ahb_write(CTRL, 32'hFFFF_FFFD);
        check_register(CTRL, 32'd1, "CTRL after writing every bit but CLEAR");
        ready_low_percent = 50;
        ready_low_max = 6;
        ready_high_max = 6;
        ready_mode = READY_RANDOM;
        wait (src_next > tile_first[3] + 100);
        clear_start[0] = tiles_seen;
        clear_start[1] = records_seen;
        clear_start[2] = input_stalls_seen;
        clear_start[3] = output_stalls_seen;
        ahb_write(CTRL, 32'd3);
        wait_clk(40);
        clear_end[0] = tiles_seen;
        clear_end[1] = records_seen;
        clear_end[2] = input_stalls_seen;
        clear_end[3] = output_stalls_seen;
        check_register(CTRL, 32'd1, "CTRL after CLEAR");
      end
    join
    ready_mode = READY_HIGH;
    record_limit = 4 * RECORDS_PER_TILE;
    wait_records(4000);
    wait_clk(200);

    // Counts since the CLEAR, which takes effect a few core cycles after its write
    wait_hclk(80);
    for (index = 0; index < 4; index = index + 1) begin
      address = 12'(TILES_IN + 4 * (index == 0 ? 0 : index == 1 ? 1 : index == 2 ? 3 : 4));
      ahb_read(address, value);
      low = count_now(address) - clear_end[index];
      high = count_now(address) - clear_start[index];
      if ($isunknown(value) || value < low || value > high)
        fail($sformatf("%s reads %0d after CLEAR in traffic, expected %0d to %0d", counter_name(address), value, low, high));
    end
    check_register(FRAME_ERRORS, 32'd0, "FRAME_ERRORS after CLEAR");

    // CLEAR when idle, then two tiles from zero
    ahb_write(CTRL, 32'd3);
    count_clear <= 1'b1;
    @(posedge clk);
    count_clear <= 1'b0;
    wait_hclk(40);
    check_counters(0, 1'b1, 1'b1);
    record_limit = 6 * RECORDS_PER_TILE;
    send_beats(tile_first[4], tile_first[6]);
    wait_records(4000);
    wait_clk(200);
    check_counters(0, 1'b1, 1'b0);
    if (tiles_seen != 2 || records_seen != 2 * RECORDS_PER_TILE) fail("the bench's own counts after CLEAR are wrong");
    check_tile_end_register();
    check_stop_at_tile_start();
  endtask

  // Output holds from the handshake of a given beat
  integer hold_start = 0;

  task automatic hold_from_beat(input integer beat);
    wait (src_next > beat);
    ready_mode = READY_LOW;
    hold_start = cycle;
  endtask

  task automatic release_hold(input integer cycles);
    while (cycle < hold_start + cycles) @(posedge clk);
    ready_mode = READY_HIGH;
  endtask

  task automatic wait_beat(input integer beat, input integer cycles, input string what);
    integer start;
    start = cycle;
    while (src_next <= beat && cycle - start < cycles) @(posedge clk);
    if (src_next <= beat) fail($sformatf("%s was not taken within %0d cycles", what, cycles));
  endtask

  task automatic expect_window(input string what);
    if (!window_open) fail($sformatf("%s, but the held tile's 64x64 record has already left", what));
  endtask

  // Reads TILE_END_MAX with its address phase in the first hclk cycle after the caller's reset release
  task automatic read_first_cycle(output [31:0] value);
    pipe_set(0, 1'b0, TILE_END_MAX, 3'd2, NONSEQ, 32'd0, OKAY);
    ahb_run(1);
    value = pipe_rdata[0];
    $display("TILE_END_MAX %0d in the first cycle after a reset", value);
  endtask

  // TILE_END_MAX against the bench's own measurement. Measured tiles are held at the output while stray beats,
  // faulty tiles, a CLEAR, a fabric reset or a snapshot meet them, each hold longer than the last, so that a tile
  // measured wrongly shows in the largest tile end. Two core resets drop a held tile and a tile at beat 360.
  localparam integer HOLD_CLEAR = 600;
  localparam integer HOLD_SHORT = 900;
  localparam integer HOLD_LONG = 1300;
  localparam integer HOLD_FABRIC = 1600;

  // Lets the 64x64 record of a held tile go exactly `tile_end` cycles after its beat 363. The records before it
  // leave in the last RELEASE_LEAD cycles, and cand_ready rises at the falling edge before the last cycle, so the
  // record transfers at the next rising edge but one.
  localparam integer RELEASE_LEAD = 2000;

  task automatic release_at_tile_end(input integer tile, input integer tile_end);
    integer last_record;
    last_record = (tile + 1) * RECORDS_PER_TILE - 1;
    @(negedge clk);
    expect_window($sformatf("tile %0d held to a tile end of %0d", tile, tile_end));
    while (cycle < window_start + tile_end - RELEASE_LEAD) @(posedge clk);
    @(negedge clk);
    hold_record = records_seen + last_record - record_pointer;
    ready_mode = READY_HOLD;
    while (cycle < window_start + tile_end - 1) @(negedge clk);
    if (record_pointer != last_record || cand_valid !== 1'b1 || cand_ready !== 1'b0)
      fail($sformatf("the 64x64 record of tile %0d does not wait %0d cycles after its beat 363", tile, tile_end));
    ready_mode = READY_HIGH;
    hold_record = -1;
  endtask

  task automatic check_held_tile_end(input integer tile, input integer tile_end, input integer expected);
    record_limit = (tile + 1) * RECORDS_PER_TILE;
    fork
      send_beats(tile_first[tile], tile_first[tile + 1]);
      begin
        hold_from_beat(tile_last[tile]);
        release_at_tile_end(tile, tile_end);
      end
    join
    wait_records(4000);
    if (tile_end_last != tile_end) fail($sformatf("tile %0d ended after %0d cycles, not %0d", tile, tile_end_last, tile_end));
    check_tile_end_exact(expected, $sformatf("after a tile end of %0d", tile_end));
  endtask

  // CLEAR, then faulty tiles and stray beats that must start no measurement, then the good tile behind them. The
  // last beat of the sequence is taken while records of its tiles still wait, so a tile end started by mistake
  // would close on their 64x64 record.
  task automatic check_unmeasured(input integer first, input integer good, input string what);
    integer measured;
    ahb_write(CTRL, 32'd3);
    check_tile_end_exact(0, {"after CLEAR before ", what});
    measured = measured_tiles;
    record_limit = good * RECORDS_PER_TILE;
    send_beats(tile_first[first], tile_first[good]);
    if (record_pointer >= record_limit) fail($sformatf("every record of %s left before its last beat", what));
    wait_records(4000);
    if (measured_tiles != measured) fail($sformatf("the bench measured a tile in %s", what));
    check_tile_end_exact(0, {"after ", what});

    record_limit = (good + 1) * RECORDS_PER_TILE;
    send_beats(tile_first[good], tile_first[good + 1]);
    wait_records(4000);
    if (measured_tiles != measured + 1 || tile_end_last < 1 || tile_end_last > TILE_END_LIMIT)
      fail($sformatf("tile %0d after %s measured %0d times, last tile end %0d", good, what, measured_tiles - measured,
                     tile_end_last));
    check_tile_end_exact(tile_end_last, $sformatf("after tile %0d behind %s", good, what));
  endtask

  task automatic check_tile_end_register;
    reg [31:0] value;
    integer before_reset;

    // Core reset while workload tile 6 waits for its last records
    record_limit = 7 * RECORDS_PER_TILE;
    fork
      send_beats(tile_first[6], tile_first[8]);
      begin
        hold_from_beat(tile_last[6]);
        wait_clk(200);
        check_tile_end("with tile 6 held");
        expect_window("core reset with tile 6 held");
        if (!framing_open) fail("no tile is open at the port when the core reset comes");
        before_reset = tile_end_max;
        assert_core_reset();
      end
    join
    wait_clk(20);
    poll_status(0, 1'b1, 40, "CORE_RESET");
    ahb_read(TILE_END_MAX, value);
    if (value !== 32'(before_reset)) fail($sformatf("TILE_END_MAX reads %0d in core reset, expected %0d", value, before_reset));
    while (cycle < reset_cycle + 200) @(posedge clk);
    ready_mode = READY_HIGH;
    release_core_reset();
    read_first_cycle(value);
    if (value !== 32'(before_reset) && value !== 32'd0)
      fail($sformatf("TILE_END_MAX reads %0d in the first cycle after a core reset, expected %0d or 0", value, before_reset));
    wait_hclk(32);
    ahb_read(TILE_END_MAX, value);
    if (value !== 32'd0) fail($sformatf("TILE_END_MAX reads %0d 32 hclk cycles after a core reset, expected 0", value));

    // After the reset, 363 stray beats with tlast on the last, more stray beats and a short tile, then a measured
    // tile. Framing kept open across the reset would end a tile at the 363rd stray beat.
    load_case("tile_end_max");
    record_limit = RECORDS_PER_TILE;
    send_beats(0, tile_first[1]);
    wait_records(4000);
    check_tile_end_exact(0, "after 363 stray beats, stray beats and a short tile");
    record_limit = 2 * RECORDS_PER_TILE;
    send_beats(tile_first[1], tile_first[2]);
    wait_records(4000);
    check_tile_end_exact(tile_end_last, "after tile 1");

    // Stray beats and a short tile by tlast behind held tile 2, a snapshot and a CLEAR in the hold
    record_limit = 4 * RECORDS_PER_TILE;
    fork
      send_beats(tile_first[2], tile_first[4]);
      begin
        hold_from_beat(tile_last[2]);
        wait_beat(tile_last[3], 2000, "the tlast of the short tile behind held tile 2");
        check_tile_end("with tile 2 held");
        ahb_write(CTRL, 32'd3);
        wait_hclk(40);
        check_tile_end("after CLEAR with tile 2 held");
        expect_window("CLEAR with tile 2 held");
        release_hold(HOLD_CLEAR);
      end
    join
    wait_records(4000);
    wait_hclk(40);
    check_tile_end("after tile 2 and the short tile");

    // A short tile by tuser behind held tile 4, then tile 6 with the output free
    record_limit = 7 * RECORDS_PER_TILE;
    fork
      send_beats(tile_first[4], tile_first[7]);
      begin
        hold_from_beat(tile_last[4]);
        wait_beat(tile_last[5], 2000, "the last beat of the short tile behind held tile 4");
        expect_window("the short tile by tuser taken");
        release_hold(HOLD_SHORT);
      end
    join
    wait_records(4000);
    wait_hclk(40);
    check_tile_end("after tiles 4 to 6");

    // A write is ignored, and a read in the data phase of a write to TILE_END_MAX or CTRL returns the register
    @(posedge hclk);
    pipe_set(0, 1'b1, TILE_END_MAX, 3'd2, NONSEQ, 32'd0, OKAY);
    pipe_set(1, 1'b0, TILE_END_MAX, 3'd2, NONSEQ, 32'd0, OKAY);
    pipe_set(2, 1'b1, CTRL, 3'd2, NONSEQ, 32'd1, OKAY);
    pipe_set(3, 1'b0, TILE_END_MAX, 3'd2, NONSEQ, 32'd0, OKAY);
    ahb_run(4);
    if (pipe_rdata[1] !== 32'(tile_end_max))
      fail($sformatf("TILE_END_MAX reads %0d right after a write of 0, expected %0d", pipe_rdata[1], tile_end_max));
    if (pipe_rdata[3] !== 32'(tile_end_max))
      fail($sformatf("TILE_END_MAX reads %0d right after a write of 1 to CTRL, expected %0d", pipe_rdata[3], tile_end_max));

    // Long tile held from its beat 363, with its excess beats up to tlast taken in the hold
    record_limit = 9 * RECORDS_PER_TILE;
    fork
      send_beats(tile_first[7], tile_first[9]);
      begin
        hold_from_beat(tile_last[7]);
        wait_beat(tile_last[7] + 3, 2000, "the tlast after the long tile");
        release_hold(HOLD_LONG);
      end
    join
    wait_records(4000);
    wait_hclk(40);
    check_tile_end("after the long tile and tile 8");

    // Fabric reset while tile 9 is held: the shadow reads 0 until its first copy, and the core goes on measuring
    record_limit = 10 * RECORDS_PER_TILE;
    fork
      send_beats(tile_first[9], tile_first[10]);
      begin
        hold_from_beat(tile_last[9]);
        wait_clk(100);
        check_tile_end("with tile 9 held");
        @(posedge hclk);
        hresetn <= 1'b0;
        wait_hclk(8);
        hresetn <= 1'b1;
        read_first_cycle(value);
        if (value !== 32'd0) fail($sformatf("TILE_END_MAX reads %0d in the first cycle after a fabric reset", value));
        wait_hclk(32);
        check_tile_end("32 hclk cycles after a fabric reset with tile 9 held");
        expect_window("fabric reset with tile 9 held");
        ahb_write(CTRL, 32'd1);
        release_hold(HOLD_FABRIC);
      end
    join
    wait_records(4000);
    wait_hclk(40);
    check_tile_end("after tile 9");

    // Tile ends of 65,534 and 65,536, CLEAR, 65,535, then tile 13 with the output free. The tile past 65,535 comes
    // while the register holds 65,534, so a count that wraps shows.
    check_held_tile_end(10, TILE_END_SATURATED - 1, TILE_END_SATURATED - 1);
    check_held_tile_end(11, TILE_END_SATURATED + 1, TILE_END_SATURATED);
    ahb_write(CTRL, 32'd3);
    check_tile_end_exact(0, "after CLEAR at saturation");
    check_held_tile_end(12, TILE_END_SATURATED, TILE_END_SATURATED);
    record_limit = 14 * RECORDS_PER_TILE;
    send_beats(tile_first[13], tile_first[14]);
    wait_records(4000);
    check_tile_end_exact(TILE_END_SATURATED, "after saturation and a shorter tile");

    // Beat 363 with tlast only by mistake: a stray tlast after a short tile of 362 beats, a tuser and tlast beat
    // after 362 beats, and tlast on beat 364 of a long tile
    check_unmeasured(14, 15, "a short tile ended at beat 362 and a stray tlast");
    check_unmeasured(16, 18, "a short tile ended by a single-beat tile at beat 363");
    check_unmeasured(19, 20, "a long tile with tlast on beat 364");

    // Core reset after beat 360 of tile 21; the three stray beats before tile 0 must not complete that tile
    record_limit = 22 * RECORDS_PER_TILE;
    send_beats(tile_first[21], tile_first[21] + 360);
    if (record_pointer < 21 * RECORDS_PER_TILE) fail("tile 20 is not out when beat 360 of tile 21 is taken");
    before_reset = tile_end_max;
    assert_core_reset();
    wait_clk(60);
    release_core_reset();
    read_first_cycle(value);
    if (value !== 32'(before_reset) && value !== 32'd0)
      fail($sformatf("TILE_END_MAX reads %0d in the first cycle after a core reset, expected %0d or 0", value, before_reset));
    wait_hclk(32);
    ahb_read(TILE_END_MAX, value);
    if (value !== 32'd0) fail($sformatf("TILE_END_MAX reads %0d 32 hclk cycles after a core reset, expected 0", value));
    record_limit = 2 * RECORDS_PER_TILE;
    send_beats(tile_first[0] - 3, tile_first[2]);
    wait_records(4000);
    wait_clk(200);
    check_counters(1, 1'b1, 1'b0);
  endtask

  // CTRL = 0x0 at a tile boundary, with the source valid throughout and cand_ready high. The write starts a number
  // of hclk cycles after beat 363 - STOP_LEAD of one tile, so that its data phase ends around the handshake of the
  // next tile's tuser beat: early enough for the beat to wait at the first point, then 1 cycle before and 1 and 3
  // cycles after it. A tuser beat that transferred must start its tile, which completes with BUSY set, and one that
  // did not must wait at the port. The tile left waiting is the first tile of the next boundary.
  localparam integer STOP_POINTS = 4;
  localparam integer STOP_LEAD = 8;
  localparam integer STOP_WAIT [0:STOP_POINTS-1] = '{7, 10, 11, 12};

  task automatic check_stop_at_tile_start;
    reg [31:0] value;
    integer point;
    integer tile;
    integer write_end;
    integer taken_cycle;
    integer started;
    integer waited;
    assert_core_reset();
    wait_clk(20);
    release_core_reset();
    load_case("workload");
    record_limit = record_total;
    tile = 1;
    started = 0;
    waited = 0;
    fork
      send_beats(0, beat_total);
      for (point = 0; point < STOP_POINTS; point = point + 1) begin
        wait (src_next > tile_last[tile - 1] - STOP_LEAD);
        wait_hclk(STOP_WAIT[point]);
        write_enable(1'b0);
        write_end = cycle;

        // The core sees ENABLE at 0 within four cycles, and the port then takes no tuser beat
        wait (src_next > tile_last[tile - 1]);
        while (cycle < write_end + 8) @(posedge clk);
        taken_cycle = beat_handshake_cycle[tile_first[tile]];
        if (taken_cycle >= 0) begin
          $display("CTRL = 0x0 ends at cycle %0d, the tuser beat of tile %0d transferred at %0d", write_end, tile,
                   taken_cycle);
          record_limit = (tile + 1) * RECORDS_PER_TILE;
          check_busy_until(taken_cycle, record_limit, $sformatf("the tuser beat of tile %0d", tile));
          expect_port_closed(tile_last[tile] + 1, tile + 1, $sformatf("after tile %0d", tile));
          started = started + 1;
          tile = tile + 2;
        end else begin
          $display("CTRL = 0x0 ends at cycle %0d, the last beat of tile %0d transferred at %0d, tile %0d waits",
                   write_end, tile - 1, beat_handshake_cycle[tile_last[tile - 1]], tile);
          record_limit = tile * RECORDS_PER_TILE;
          wait_records(4000);
          expect_port_closed(tile_first[tile], tile, $sformatf("after tile %0d", tile - 1));
          agent_access(1'b0, STATUS, 32'd0, value);
          if (value[1] !== 1'b0) fail($sformatf("STATUS reads %h with tile %0d waiting at the port", value, tile));
          waited = waited + 1;
          tile = tile + 1;
        end

        // The last point leaves the source idle
        if (point == STOP_POINTS - 1) src_abort = 1'b1;
        else record_limit = record_total;
        write_enable(1'b1);
      end
    join
    src_abort = 1'b0;
    if (started == 0 || waited == 0)
      fail($sformatf("%0d tiles started and %0d waited behind CTRL = 0x0, so the sweep misses the boundary", started,
                     waited));
    wait_clk(200);
    check_counters(0, 1'b1, 1'b0);
  endtask

  // Late final updates in bank 7 at the end of every block row, first with cand_ready high, then again from a
  // core reset with the output held across each tile boundary. The hold keeps the drain of the last block row
  // of one tile busy until the first block row of the next one is nearly issued, so its urgent reads slow the
  // bank while that row's last updates are still queued.
  task automatic test_late_updates;
    integer tile;
    load_case("late_updates");
    start_up();
    enable_core();
    tile_end_bound = 1'b1;
    record_limit = record_total;
    send_beats(0, beat_total);
    wait_records(4000);
    wait_clk(50);
    report_tile_end();

    // Second pass from a core reset
    assert_core_reset();
    wait_clk(20);
    release_core_reset();
    poll_status(0, 1'b0, 40, "CORE_RESET");
    record_limit = record_total;
    fork
      send_beats(0, beat_total);
      for (tile = 1; tile < tile_total; tile = tile + 1) begin
        wait (src_next > tile_first[tile] - 90);
        ready_mode = READY_LOW;
        wait (src_next > tile_first[tile] + 40);
        ready_mode = READY_HIGH;
      end
    join
    wait_records(4000);
    wait_clk(200);
    check_counters(0, 1'b1, 1'b0);
    if (output_stalls_seen == 0) fail("no output stall was counted in the second pass");

    // Third pass: drains that must wait for free read cycles in bank 7
    assert_core_reset();
    wait_clk(20);
    release_core_reset();
    poll_status(0, 1'b0, 40, "CORE_RESET");
    check_drain_wait();
  endtask

  // Block rows 1, 2, 5 and 6 begin with four output rows that update one word of bank 7 in every segment, each a
  // read once the word has been written in the block row, and every other row leaves bank 7 alone. The drains of
  // block rows 1 and 5 need reads of bank 7 while the next block row begins. They are not urgent there, so they
  // must take the free cycles after the busy rows. No segment puts two words into one bank, so a queue grows only
  // when a drain read takes the cycle of an update read, and the stop and the set hold stay off.
  task automatic check_drain_wait;
    reg [31:0] value;
    load_case("drain_wait");
    record_limit = record_total;
    send_beats(0, beat_total);
    wait_records(4000);
    wait_clk(200);
    check_counters(0, 1'b1, 1'b0);
    ahb_read(BANK_STALLS, value);
    if (value !== 32'd0) fail($sformatf("BANK_STALLS reads %0d on drains that can wait for free read cycles", value));
  endtask

  // A short tile of n beats ends in input row 12n div 66. Every later row is zeros that the framer makes only once
  // the tuser beat behind the tile has been taken, and the gearbox issues one step a cycle. Rows up to 63 must be
  // issued before the last zero beat fits into the gearbox, so no beat behind the held tuser beat may transfer sooner.
  function automatic integer padding_cycles(input integer beats);
    return (63 - 12 * beats / 66) * 64 / LANES;
  endfunction

  task automatic check_padding_hold(input integer short);
    integer held;
    integer gap;
    integer least;
    held = tile_first[short + 1];
    least = padding_cycles(tile_last[short] - tile_first[short] + 1);
    gap = beat_handshake_cycle[held + 1] - beat_handshake_cycle[held];
    $display("beat 2 of tile %0d taken %0d cycles after its tuser beat, which ended short tile %0d", short + 1, gap,
             short);
    if (gap < least)
      fail($sformatf("beat 2 of tile %0d transferred %0d cycles after its held tuser beat, and short tile %0d takes %0d to pad",
                     short + 1, gap, short, least));
  endtask

  // CTRL = 0x0 written `delay` cycles after the tuser beat behind short tile `short`, which ended by tlast and is
  // still padded. The tile of that beat completes with BUSY set, and no later beat is taken.
  task automatic check_stop_behind_short_tile(input integer short, input integer delay);
    integer tile;
    integer taken_cycle;
    string what;
    tile = short + 1;
    what = $sformatf("the tuser beat of tile %0d behind short tile %0d", tile, short);
    wait (src_next > tile_first[tile]);
    taken_cycle = beat_handshake_cycle[tile_first[tile]];
    while (cycle < taken_cycle + delay) @(posedge clk);
    if (record_pointer >= tile * RECORDS_PER_TILE)
      fail($sformatf("every record of short tile %0d left within %0d cycles of %s", short, delay, what));
    write_enable(1'b0);
    $display("CTRL = 0x0 %0d cycles after %s", delay, what);
    check_busy_until(taken_cycle, (tile + 1) * RECORDS_PER_TILE, what);
    expect_port_closed(tile_last[tile] + 1, tile + 1, $sformatf("after tile %0d", tile));
  endtask

  // CTRL = 0x0 once beat `trigger` has been taken, before the framer can start the tile of the tuser beat that
  // comes behind tile `tile` while the port still has that tile open. Tile `tile` completes, and the tuser beat
  // waits inside or at the port, with no beat behind it, until ENABLE is set again.
  task automatic check_held_tuser_waits(input integer tile, input integer trigger);
    integer held;
    string what;
    held = tile_first[tile + 1];
    what = $sformatf("the tuser beat of tile %0d", tile + 1);
    wait (src_next > trigger);
    write_enable(1'b0);
    wait_record_count((tile + 1) * RECORDS_PER_TILE, $sformatf("CTRL = 0x0 in tile %0d", tile));
    if (src_next > held + 1)
      fail($sformatf("beat %0d of tile %0d transferred behind its held tuser beat with ENABLE at 0", src_next - held,
                     tile + 1));
    $display("tile %0d complete with ENABLE at 0, %s %s", tile, what, src_next > held ? "held inside" : "at the port");
    expect_port_closed(src_next, tile + 1, {"behind ", what});
  endtask

  // The case streamed, then again from a core reset with ENABLE cleared behind short tiles 0 and 7 and while
  // short tile 2 is padded
  task automatic test_frame_errors;
    run_case("frame_errors");
    check_padding_hold(2);

    assert_core_reset();
    wait_clk(20);
    release_core_reset();
    record_limit = record_total;
    fork
      send_beats(0, beat_total);
      begin
        check_stop_behind_short_tile(0, 600);
        write_enable(1'b1);
        check_held_tuser_waits(2, tile_last[2]);
        write_enable(1'b1);
        check_stop_behind_short_tile(7, 20);
        write_enable(1'b1);
      end
    join
    wait_records(4000);
    wait_clk(200);
    check_counters(faulty_total, 1'b1, 1'b0);
  endtask

  // FRAME_ERRORS past the carry out of its low twelve bits, from single-beat tiles. Each is padded to a full tile
  // at one step a cycle, so the run takes about 1,060 cycles a tile.
  localparam integer CARRY_TILES = 4100;

  // The source stays valid across the passes, because a send_beats per pass would drop tvalid between them.
  task automatic test_frame_carry;
    integer taken;
    reg [131:0] beat;
    load_case("frame_carry");
    start_up();
    enable_core();
    record_repeat = 1'b1;
    record_limit = CARRY_TILES * record_total;
    taken = 0;
    while (taken < CARRY_TILES * beat_total) begin
      beat = beat_memory[taken % beat_total + 1];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat[127:0];
      s_axis_tuser <= beat[129];
      s_axis_tlast <= beat[128];
      @(posedge clk);
      while (s_axis_tready !== 1'b1) @(posedge clk);
      taken = taken + 1;
    end
    s_axis_tvalid <= 1'b0;
    wait_records(4000);
    wait_clk(200);
    check_counters(CARRY_TILES * faulty_total, 1'b1, 1'b0);
  endtask

  // Review cases. Tiles 0 and 1 put mode 38 into bank 0 word 1 in block row 6 but not in its last row, and mode 2
  // into bank 0 word 0 in every segment of block row 7. Tile 2 alternates modes 2 and 38 in block row 7, so that
  // every segment needs a read of bank 0 and the drain of block row 6 finds no free read cycle there. Tiles 3 to 6
  // are single-mode ramps, tiles 7 and 8 end early by tlast, tile 10 is long and is followed at once by a good
  // tile, and tile 13 starts with a tuser as beat 200 of tile 12.
  localparam integer REVIEW_END_TILES = 3;
  localparam integer REVIEW_RAMP = 3;
  localparam integer REVIEW_EARLY = 7;
  localparam integer REVIEW_LONG = 10;
  localparam integer REVIEW_CUT = 12;
  localparam integer REVIEW_STOP_CYCLES = 1000;

  // The tiles end in order and far apart, so one waiting loop sees each last record in its own cycle
  task automatic report_review_tile_end;
    integer latency [0:REVIEW_END_TILES-1];
    integer worst;
    integer tile;
    for (tile = 0; tile < REVIEW_END_TILES; tile = tile + 1) begin
      wait (record_pointer >= (tile + 1) * RECORDS_PER_TILE);
      latency[tile] = cycle - beat_handshake_cycle[tile_last[tile]];
    end
    worst = 0;
    for (tile = 0; tile < REVIEW_END_TILES; tile = tile + 1) begin
      if (latency[tile] > worst) worst = latency[tile];
    end
    $display("tile end with bank 0 updates in every segment of block row 7: %0d, %0d and %0d cycles", latency[0],
             latency[1], latency[2]);
    $display("FIGURE review_tile_end_cycles %0d", worst);
  endtask

  // Holds the output from the moment record `offset` of `tile` is next, until the source has stood still for
  // REVIEW_STOP_CYCLES cycles or has taken beat `until_beat` (counted within the tile, 0 for none)
  task automatic hold_output(input integer tile, input integer offset, input integer until_beat, output bit reached);
    integer target;
    integer taken;
    integer still;
    integer start;
    integer source_tile;
    target = tile * RECORDS_PER_TILE + offset;
    hold_record = target;
    ready_mode = READY_HOLD;
    wait (record_pointer == target && cand_valid === 1'b1 && cand_ready === 1'b0);
    start = cycle;
    taken = src_next;
    still = 0;
    reached = 1'b0;
    while (still < REVIEW_STOP_CYCLES && !reached) begin
      @(posedge clk);
      if (src_next != taken) begin
        taken = src_next;
        still = 0;
      end else begin
        still = still + 1;
      end
      reached = until_beat > 0 && src_next > tile_first[tile] + until_beat - 1;
      if (cycle - start > 8000) begin
        fail($sformatf("the source still runs %0d cycles after record %0d of tile %0d was held", cycle - start, offset, tile));
        break;
      end
    end
    if (record_pointer != target) fail($sformatf("%0d records left while cand_ready was low", record_pointer - target));
    if (!reached && (s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0))
      fail($sformatf("input not stopped with record %0d of tile %0d held", offset, tile));
    source_tile = tile;
    while (source_tile + 1 < tile_total && src_next >= tile_first[source_tile + 1]) source_tile = source_tile + 1;
    if (reached)
      $display("record %0d of tile %0d held %0d cycles, beat %0d of tile %0d taken in the hold", offset, tile,
               cycle - start, until_beat, tile);
    else
      $display("record %0d of tile %0d held %0d cycles, source stopped at beat %0d of tile %0d", offset, tile,
               cycle - start, src_next - tile_first[source_tile] + 1, source_tile);
    ready_mode = READY_HIGH;
    hold_record = -1;
  endtask

  task automatic test_review;
    bit reached;
    load_case("review_cases");
    start_up();
    enable_core();
    tile_end_bound = 1'b1;
    record_limit = record_total;
    fork
      send_beats(0, beat_total);
      report_review_tile_end();
      begin
        // Long output stops on the ramps, at the first record, in block row 3 and at the last record of a tile
        hold_output(REVIEW_RAMP, 0, 0, reached);
        hold_output(REVIEW_RAMP + 1, 28, 0, reached);
        hold_output(REVIEW_RAMP + 2, 84, 0, reached);
        hold_output(REVIEW_RAMP + 3, 40, 0, reached);

        // Early tlast at beat 200 behind the held first record of its tile; the source stops before it
        hold_output(REVIEW_EARLY, 0, 200, reached);

        // Early tlast that the block takes while the first record of its tile is held
        hold_output(REVIEW_EARLY + 1, 0, tile_last[REVIEW_EARLY + 1] - tile_first[REVIEW_EARLY + 1] + 1, reached);
        if (!reached) fail("the early tlast of the second short tile was not taken while its first record was held");

        // ENABLE cleared behind the second short tile, and in the long tile before the tuser beat that ends it
        check_stop_behind_short_tile(REVIEW_EARLY + 1, 200);
        write_enable(1'b1);
        check_held_tuser_waits(REVIEW_LONG, tile_first[REVIEW_LONG] + 200);
        write_enable(1'b1);
        wait (src_next >= beat_total);
        wait_records(4000);
      end
    join
    wait_clk(200);
    check_counters(faulty_total, 1'b1, 1'b0);
    if (tiles_seen != tile_total) fail($sformatf("%0d tiles started, the case has %0d", tiles_seen, tile_total));
    check_padding_hold(REVIEW_CUT);
    report_tile_end();
  endtask


  // Main
  // The scenario runs in an always block because Verilator executes a non-blocking assignment in an initial block
  // as a blocking one, which would race with the design's flops at the clock edge.
  reg main_started = 1'b0;

  always begin : main
    integer seed;
    if (main_started) begin
      @(posedge clk);
    end else begin
      main_started = 1'b1;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ seed;
      if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 1;
      new_epoch();
      case (test_name)
        "workload": watchdog_cycles = 20000;
        "backpressure": watchdog_cycles = 30000;
        "gaps": watchdog_cycles = 20000;
        "core_reset": watchdog_cycles = 20000;
        "fabric_reset": watchdog_cycles = 20000;
        "registers": watchdog_cycles = 280000;
        "frame_errors": watchdog_cycles = 30000;
        "flat_after_busy": watchdog_cycles = 10000;
        "conflicts": watchdog_cycles = 20000;
        "noise": watchdog_cycles = 12000;
        "late_updates": watchdog_cycles = 18000;
        "review": watchdog_cycles = 60000;
        "frame_carry": watchdog_cycles = 4500000;
        default: watchdog_cycles = 100;
      endcase
      $display("test %s, core clock period %0.3f ns", test_name, period_ns);
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "gaps": test_gaps();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "registers": test_registers();
        "frame_errors": test_frame_errors();
        "flat_after_busy": run_case("flat_after_busy");
        "conflicts": run_case("conflicts");
        "noise": test_noise();
        "late_updates": test_late_updates();
        "review": test_review();
        "frame_carry": test_frame_carry();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      $display("test %s ends at core cycle %0d", test_name, cycle);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $finish;
    end
  end

endmodule
