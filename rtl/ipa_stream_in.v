// Tile input and segment issue. Beats land in a two-entry buffer, and the framer at its head turns them into
// exactly 363 beats a tile: it starts a tile on tuser, pads a short tile with zero beats and drops beats that
// belong to no tile. A tuser beat taken between tiles starts its tile whatever enable does later, and one
// taken while the port still has a tile open is held, with tready low, until the framer starts it with enable
// high. The gearbox holds two beats and issues one step a cycle, LANES + 2 samples of one row at
// an even offset, and the issue register presents the step to the Sobel stage until stall lets it go. A row
// takes 64 / LANES steps.
module ipa_stream_in #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         enable,

  // Tile input
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tuser,
  input  wire         s_axis_tlast,
  output reg          s_axis_tready,

  // Segment issue
  input  wire         stall,
  output reg          gb_valid,
  output reg  [6:0]   gb_row,
  output reg  [10*LANES+19:0] gb_samples,
  output reg          gb_tag_last,
  output reg          gb_tag_parity,
  output reg  [2:0]   gb_tag_col,

  // Histogram sets
  input  wire [1:0]   set_release,
  output wire         hold_for_set,
  output wire         hold_parity,
  output reg          in_block_row,

  // Row descriptors
  output reg          desc_valid,
  output reg  [7:0]   desc_tile,
  output reg  [2:0]   desc_row,
  output reg          desc_err,

  // Status and counter events
  output wire         busy,
  output reg          tile_started,
  output reg          frame_error,
  output reg          input_stall,
  output reg          bank_stall
);

  // LANES is 4 or 8
  localparam         STEP_BITS  = (LANES >= 8) ? 3 : 4;
  localparam integer STEP_PAIRS = LANES / 2;
  localparam integer NEED_B_AT  = 6 - LANES / 2;

  localparam FRAME_IDLE = 2'd0;
  localparam FRAME_TILE = 2'd1;
  localparam FRAME_PAD  = 2'd2;

  // Input buffer
  reg  [119:0] entry0_data;
  reg          entry0_user;
  reg          entry0_last;
  reg          entry0_admitted;
  reg  [119:0] entry1_data;
  reg          entry1_user;
  reg          entry1_last;
  reg          entry1_admitted;
  reg          write_pointer;
  reg          read_pointer;
  reg  [1:0]   buffer_count;
  reg          port_idle;
  reg          held_user;

  wire         push = s_axis_tvalid & s_axis_tready;
  wire         pop;

  wire         entry0_clk;
  wire         entry1_clk;

  ipa_clock_gate u_gate_entry0 (
    .clk     (clk),
    .en      (push & ~write_pointer),
    .scan_en (scan_en),
    .gclk    (entry0_clk)
  );

  ipa_clock_gate u_gate_entry1 (
    .clk     (clk),
    .en      (push & write_pointer),
    .scan_en (scan_en),
    .gclk    (entry1_clk)
  );

  // A tuser beat taken between tiles was admitted by enable at the port
  always @(posedge entry0_clk) begin
    entry0_data     <= s_axis_tdata[119:0];
    entry0_user     <= s_axis_tuser;
    entry0_last     <= s_axis_tlast;
    entry0_admitted <= s_axis_tuser & port_idle;
  end

  always @(posedge entry1_clk) begin
    entry1_data     <= s_axis_tdata[119:0];
    entry1_user     <= s_axis_tuser;
    entry1_last     <= s_axis_tlast;
    entry1_admitted <= s_axis_tuser & port_idle;
  end

  wire         head_valid = (buffer_count != 2'd0);
  wire [119:0] head_data  = read_pointer ? entry1_data : entry0_data;
  wire         head_user  = read_pointer ? entry1_user : entry0_user;
  wire         head_last  = read_pointer ? entry1_last : entry0_last;
  wire         head_admitted = read_pointer ? entry1_admitted : entry0_admitted;
  wire         tail_user     = read_pointer ? entry0_user : entry1_user;
  wire         tail_admitted = read_pointer ? entry0_admitted : entry1_admitted;
  wire         admitted_waiting = (head_valid & head_user & head_admitted) |
                                  ((buffer_count == 2'd2) & tail_user & tail_admitted);

  wire [1:0]   count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  // A tile is open at the port from its tuser beat to its tlast beat. With enable low and no tile open,
  // tready stays low, so the next tile waits outside the block.
  wire         port_idle_next = push ? (s_axis_tlast | (port_idle & ~s_axis_tuser)) : port_idle;

  // A tuser beat taken with a tile open at the port ends a short tile or the dropping of a long tile's
  // excess beats. No later beat is taken until the framer has started its tile.
  wire         held_start;
  wire         held_next = (held_user & ~held_start) | (push & s_axis_tuser & ~port_idle);

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      buffer_count  <= 2'd0;
      port_idle     <= 1'b1;
      held_user     <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      buffer_count  <= count_next;
      port_idle     <= port_idle_next;
      held_user     <= held_next;
      s_axis_tready <= (count_next != 2'd2) & (enable | ~port_idle_next) & ~held_next;
    end
  end

  // Framer
  reg  [1:0]   frame_state;
  reg  [8:0]   beat_count;
  wire         gearbox_space;

  wire         frame_idle = (frame_state == FRAME_IDLE);
  wire         frame_tile = (frame_state == FRAME_TILE);
  wire         frame_pad  = (frame_state == FRAME_PAD);
  wire         final_beat = (beat_count == 9'd362);

  wire         tile_start = frame_idle & head_valid & head_user & (head_admitted | enable);
  wire         stray_beat = frame_idle & head_valid & ~head_user;
  wire         tile_cut   = frame_tile & head_valid & head_user;
  wire         tile_beat  = frame_tile & head_valid & ~head_user;

  wire         offer_valid = tile_start | tile_beat | frame_pad;
  wire [119:0] offer_data  = frame_pad ? 120'd0 : head_data;

  // The last beat of a long tile is marked like padding, so that only block row 7 carries the error
  wire         offer_bad   = frame_pad | (tile_beat & final_beat & ~head_last);
  wire         offer_take  = offer_valid & gearbox_space;

  assign pop = stray_beat | ((tile_start | tile_beat) & gearbox_space);

  wire         start_taken = tile_start & gearbox_space;

  assign held_start = start_taken & ~head_admitted;
  wire         beat_taken  = tile_beat & gearbox_space;
  wire         pad_taken   = frame_pad & gearbox_space;
  wire         frame_clk;

  reg  [1:0]   frame_state_next;
  reg  [8:0]   beat_count_next;
  reg          frame_fault;

  always @(*) begin
    frame_state_next = frame_state;
    beat_count_next  = beat_count + 9'd1;
    frame_fault      = 1'b0;
    if (start_taken) begin
      beat_count_next = 9'd1;
      if (head_last) begin
        frame_state_next = FRAME_PAD;
        frame_fault      = 1'b1;
      end else begin
        frame_state_next = FRAME_TILE;
      end
    end
    if (tile_cut) begin
      frame_state_next = FRAME_PAD;
      frame_fault      = 1'b1;
    end
    if (beat_taken) begin
      if (final_beat) begin
        frame_state_next = FRAME_IDLE;
        frame_fault      = ~head_last;
      end else if (head_last) begin
        frame_state_next = FRAME_PAD;
        frame_fault      = 1'b1;
      end
    end
    if (pad_taken & final_beat) begin
      frame_state_next = FRAME_IDLE;
    end
  end

  wire         count_clk;

  ipa_clock_gate u_gate_frame (
    .clk     (clk),
    .en      (start_taken | tile_cut | beat_taken | pad_taken | rst),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  ipa_clock_gate u_gate_count (
    .clk     (clk),
    .en      (start_taken | beat_taken | pad_taken | rst),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always @(posedge frame_clk) begin
    if (rst) begin
      frame_state <= FRAME_IDLE;
    end else begin
      frame_state <= frame_state_next;
    end
  end

  always @(posedge count_clk) begin
    if (rst) begin
      beat_count <= 9'd0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // Gearbox: beat A holds the step's first sample at offset 2 x half_offset, beat B follows it
  reg  [119:0] beat_a_data;
  reg          beat_a_bad;
  reg          beat_a_valid;
  reg  [119:0] beat_b_data;
  reg          beat_b_bad;
  reg          beat_b_valid;
  reg  [2:0]   half_offset;
  reg  [6:0]   row;
  reg  [STEP_BITS-1:0] step;
  reg  [7:0]   tile;
  reg  [1:0]   set_busy;

  wire         row_last_step   = &step;
  wire         block_row_first = (row[2:0] == 3'd2) & (step == {STEP_BITS{1'b0}});
  wire         block_row_last  = (row[2:0] == 3'd1) & (row[6:3] != 4'd0) & row_last_step;
  wire         set_wait        = block_row_first & set_busy[row[3]];
  wire         need_b          = (half_offset >= NEED_B_AT[2:0]);
  wire         step_ready      = beat_a_valid & (~need_b | beat_b_valid) & ~set_wait;
  wire         issue           = step_ready & (~gb_valid | ~stall);

  // The last step of a row also takes columns 64 and 65, so it moves one sample pair more
  wire [3:0]   offset_sum   = {1'b0, half_offset} + STEP_PAIRS[3:0] + {3'd0, row_last_step};
  wire         beat_done    = (offset_sum >= 4'd6);
  wire [2:0]   offset_next  = beat_done ? offset_sum[2:0] - 3'd6 : offset_sum[2:0];
  wire         shift        = issue & beat_done;

  wire         a_after      = shift ? beat_b_valid : beat_a_valid;
  wire         b_to_a       = shift & beat_b_valid;
  wire         offer_to_a   = offer_take & ~a_after;
  wire         offer_to_b   = offer_take & a_after;

  assign gearbox_space = shift | ~beat_b_valid;

  wire         beat_a_clk;
  wire         beat_b_clk;

  ipa_clock_gate u_gate_beat_a (
    .clk     (clk),
    .en      (b_to_a | offer_to_a),
    .scan_en (scan_en),
    .gclk    (beat_a_clk)
  );

  ipa_clock_gate u_gate_beat_b (
    .clk     (clk),
    .en      (offer_to_b),
    .scan_en (scan_en),
    .gclk    (beat_b_clk)
  );

  always @(posedge beat_a_clk) begin
    beat_a_data <= b_to_a ? beat_b_data : offer_data;
    beat_a_bad  <= b_to_a ? beat_b_bad : offer_bad;
  end

  always @(posedge beat_b_clk) begin
    beat_b_data <= offer_data;
    beat_b_bad  <= offer_bad;
  end

  always @(posedge clk) begin
    if (rst) begin
      beat_a_valid <= 1'b0;
      beat_b_valid <= 1'b0;
    end else begin
      beat_a_valid <= a_after | offer_to_a;
      beat_b_valid <= (beat_b_valid & ~shift) | offer_to_b;
    end
  end

  // Step position and tile number
  wire         tile_end = (row == 7'd65) & row_last_step;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [6:0]   output_row = row - 7'd2;
  /* verilator lint_on UNUSEDSIGNAL */
  wire         position_clk;
  wire         row_clk;
  wire         tile_clk;

  ipa_clock_gate u_gate_position (
    .clk     (clk),
    .en      (issue | rst),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  ipa_clock_gate u_gate_row (
    .clk     (clk),
    .en      ((issue & row_last_step) | rst),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  ipa_clock_gate u_gate_tile (
    .clk     (clk),
    .en      ((issue & tile_end) | rst),
    .scan_en (scan_en),
    .gclk    (tile_clk)
  );

  always @(posedge position_clk) begin
    if (rst) begin
      half_offset <= 3'd0;
      step        <= {STEP_BITS{1'b0}};
    end else begin
      half_offset <= offset_next;
      step        <= step + 1'b1;
    end
  end

  always @(posedge row_clk) begin
    if (rst) begin
      row <= 7'd0;
    end else begin
      row <= tile_end ? 7'd0 : row + 7'd1;
    end
  end

  always @(posedge tile_clk) begin
    if (rst) begin
      tile <= 8'd0;
    end else begin
      tile <= tile + 8'd1;
    end
  end

  // Issue register
  wire [239:0] beat_pair = {beat_b_data, beat_a_data};
  wire         issue_clk;

  ipa_clock_gate u_gate_issue (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always @(posedge issue_clk) begin
    gb_row        <= row;
    gb_samples    <= beat_pair[20 * half_offset +: 10 * LANES + 20];
    gb_tag_last   <= block_row_last;
    gb_tag_parity <= output_row[3];
    gb_tag_col    <= step[STEP_BITS-1 -: 3];
  end

  always @(posedge clk) begin
    if (rst) begin
      gb_valid <= 1'b0;
    end else begin
      gb_valid <= issue | (gb_valid & stall);
    end
  end

  // Histogram sets and block rows
  always @(posedge clk) begin
    if (rst) begin
      set_busy     <= 2'b00;
      in_block_row <= 1'b0;
    end else begin
      set_busy[0] <= (set_busy[0] & ~set_release[0]) | (issue & block_row_first & ~row[3]);
      set_busy[1] <= (set_busy[1] & ~set_release[1]) | (issue & block_row_first & row[3]);
      if (issue & block_row_first) begin
        in_block_row <= 1'b1;
      end else if (issue & block_row_last) begin
        in_block_row <= 1'b0;
      end
    end
  end

  assign hold_for_set = set_wait & beat_a_valid;
  assign hold_parity  = row[3];

  // Row descriptors
  wire         descriptor_clk;

  ipa_clock_gate u_gate_descriptor (
    .clk     (clk),
    .en      (issue & block_row_last),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  // The last step of a block row ends with beat A, and that beat ends the row
  always @(posedge descriptor_clk) begin
    desc_tile <= tile;
    desc_row  <= output_row[5:3];
    desc_err  <= beat_a_bad;
  end

  always @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= issue & block_row_last;
    end
  end

  // Status and counter events
  assign busy = ~frame_idle | admitted_waiting | beat_a_valid | gb_valid;

  always @(posedge clk) begin
    if (rst) begin
      tile_started <= 1'b0;
      frame_error  <= 1'b0;
      input_stall  <= 1'b0;
      bank_stall   <= 1'b0;
    end else begin
      tile_started <= start_taken;
      frame_error  <= frame_fault;
      input_stall  <= s_axis_tvalid & ~s_axis_tready;
      bank_stall   <= (gb_valid & stall & (gb_row >= 7'd2)) | hold_for_set;
    end
  end

endmodule
