// Event counters of the core clock domain and the core side of the snapshot handshake.
// Events are registered before they are counted, so port timing stays off the counter
// enables. A clear request clears the counters once and is acknowledged by level. A
// snapshot request that differs from the acknowledge captures all six counters and the
// largest tile end into the holding register and flips the acknowledge, which tells the
// fabric side that the holding register is stable until its next request. The tile end
// of a normal tile runs from the handshake of its beat 363 to that of its 64x64 record.
module ipa_core_counters (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         tile_started,
  input  wire         record_out,
  input  wire         frame_error,
  input  wire         input_stall,
  input  wire         output_stall,
  input  wire         bank_stall,

  input  wire         beat_valid,
  input  wire         beat_ready,
  input  wire         beat_user,
  input  wire         beat_last,

  input  wire         clear_request,
  output reg          clear_ack,
  input  wire         snapshot_request,
  output reg          snapshot_ack,
  output reg  [207:0] snapshot_data,

  input  wire         tile_done,
  input  wire         busy_in,
  output reg          busy
);

  // Event registers
  reg  [5:0] event_q;
  reg        tile_done_q;

  always @(posedge clk) begin
    if (rst) begin
      event_q <= 6'd0;
      tile_done_q <= 1'b0;
    end else begin
      event_q <= {bank_stall, output_stall, input_stall, frame_error, record_out, tile_started};
      tile_done_q <= tile_done;
    end
  end

  // Port beats
  reg        beat_q;
  reg        beat_user_q;
  reg        beat_last_q;

  always @(posedge clk) begin
    if (rst) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= beat_valid & beat_ready;
    end
    beat_user_q <= beat_user;
    beat_last_q <= beat_last;
  end

  // Port framing
  // The beats are framed again here as they pass the port, by the rules of the input
  // unit, because the tile end counts from the handshake of beat 363 and the input
  // unit may take that beat from its buffer much later.
  reg        port_open;
  reg  [8:0] port_beats;
  wire       port_final = (port_beats == 9'd362);
  wire       port_clk;

  ipa_clock_gate u_gate_port (
    .clk     (clk),
    .en      (beat_q | rst),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always @(posedge port_clk) begin
    if (rst) begin
      port_open <= 1'b0;
      port_beats <= 9'd0;
    end else if (beat_user_q) begin
      port_open <= ~beat_last_q;
      port_beats <= 9'd1;
    end else if (port_open) begin
      port_open <= ~port_final & ~beat_last_q;
      port_beats <= port_beats + 9'd1;
    end
  end

  wire tile_end_start = beat_q & ~beat_user_q & port_open & port_final & beat_last_q;

  // Tile end of the measured tile
  reg        tile_end_open;
  reg [15:0] tile_end_count;
  wire       tile_end_clk;

  ipa_clock_gate u_gate_tile_end (
    .clk     (clk),
    .en      (tile_end_start | tile_end_open),
    .scan_en (scan_en),
    .gclk    (tile_end_clk)
  );

  always @(posedge tile_end_clk) begin
    if (tile_end_start) begin
      tile_end_count <= 16'd1;
    end else if (tile_end_count != 16'hFFFF) begin
      tile_end_count <= tile_end_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      tile_end_open <= 1'b0;
    end else begin
      tile_end_open <= tile_end_start | (tile_end_open & ~tile_done_q);
    end
  end

  // Busy from tile start to the handshake of its last record
  reg [2:0] tiles_open;

  always @(posedge clk) begin
    if (rst) begin
      tiles_open <= 3'd0;
      busy <= 1'b0;
    end else begin
      if (event_q[0] & ~tile_done_q) begin
        tiles_open <= tiles_open + 3'd1;
      end else if (tile_done_q & ~event_q[0]) begin
        tiles_open <= tiles_open - 3'd1;
      end
      busy <= busy_in | (tiles_open != 3'd0);
    end
  end

  // Clear handshake
  wire clear = clear_request & ~clear_ack & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_request;
    end
  end

  // Largest tile end
  reg  [15:0] tile_end_max;
  wire        tile_end_update = tile_done_q & tile_end_open & (tile_end_count > tile_end_max);
  wire        tile_end_max_clk;

  ipa_clock_gate u_gate_tile_end_max (
    .clk     (clk),
    .en      (tile_end_update | clear | rst),
    .scan_en (scan_en),
    .gclk    (tile_end_max_clk)
  );

  always @(posedge tile_end_max_clk) begin
    if (rst | clear) begin
      tile_end_max <= 16'd0;
    end else begin
      tile_end_max <= tile_end_count;
    end
  end

  // Counters
  // The increment takes its carries from a prefix tree of ANDs, which keeps a 32-bit
  // counter to a few gate levels.
  function [31:0] increment;
    input [31:0] value;
    reg   [31:0] ones;
    integer      step;
    integer      i;
    begin
      ones = value;
      for (step = 1; step < 32; step = step * 2) begin
        for (i = 31; i >= step; i = i - 1) begin
          ones[i] = ones[i] & ones[i-step];
        end
      end
      increment = value ^ {ones[30:0], 1'b1};
    end
  endfunction

  wire [191:0] counts;

  genvar i;

  generate
    for (i = 0; i < 6; i = i + 1) begin : g_counter
      wire       counter_clk;
      reg [31:0] value;

      ipa_clock_gate u_gate (
        .clk     (clk),
        .en      (event_q[i] | clear | rst),
        .scan_en (scan_en),
        .gclk    (counter_clk)
      );

      always @(posedge counter_clk) begin
        if (rst | clear) begin
          value <= 32'd0;
        end else if (event_q[i]) begin
          value <= increment(value);
        end
      end

      assign counts[32*i +: 32] = value;
    end
  endgenerate

  // Snapshot capture
  // A reset sets the acknowledge to the request's level instead of clearing it, so the
  // acknowledge only ever moves to follow the request. Cleared across a short reset, it
  // would pulse, and the fabric side could take the pulse for an answer and copy the
  // holding register while it changes.
  wire capture = (snapshot_request != snapshot_ack) & ~rst;
  wire hold_clk;

  ipa_clock_gate u_gate_hold (
    .clk     (clk),
    .en      (capture),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk) begin
    snapshot_data <= {tile_end_max, counts};
  end

  always @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= snapshot_request;
    end else if (capture) begin
      snapshot_ack <= ~snapshot_ack;
    end
  end

endmodule
