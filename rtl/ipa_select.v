// Top-three selection and record build.
// Count items from the merge unit are reduced to their three heaviest modes in a short
// pipeline and folded into one tracker per open block, four for 8x8 blocks and seven for
// the parents. An emit item reads its tracker once every earlier count item has been
// folded in and leaves as a 96-bit record towards the record queue.
module ipa_select (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         a_valid,
  output wire         a_ready,
  input  wire [1:0]   a_tracker,
  input  wire         a_first,
  input  wire         a_half,
  input  wire         a_word,
  input  wire [255:0] a_count,
  input  wire         a_has66,
  input  wire [15:0]  a_count66,

  input  wire         b_valid,
  output wire         b_ready,
  input  wire [2:0]   b_tracker,
  input  wire         b_first,
  input  wire         b_word,
  input  wire [1:0]   b_pair,
  input  wire [127:0] b_count,
  input  wire         b_has66,
  input  wire [15:0]  b_count66,

  input  wire         e_valid,
  output wire         e_ready,
  input  wire         e_kind,
  input  wire [2:0]   e_tracker,
  input  wire [1:0]   e_level,
  input  wire [2:0]   e_col,
  input  wire [2:0]   e_row,
  input  wire [7:0]   e_tile,
  input  wire         e_err,

  output wire         rec_valid,
  input  wire         rec_ready,
  output wire [95:0]  rec_data,

  output wire         busy
);

  // A candidate is the key {count, ~mode}, so a larger key wins and equal counts go to
  // the lower mode. Key 0 stands for the empty entry (count 0, mode 127), which loses to
  // every real candidate.

  // Mode of counter k in word w of bank b
  function [6:0] mode_of;
    input [2:0] bank;
    input       word;
    input [1:0] counter;
    reg   [2:0] q;
    reg   [2:0] r;
    begin
      q = {word, counter};
      r = bank - q;
      mode_of = 7'd2 + {1'b0, q, r};
    end
  endfunction

  // Key compare a >= b as a balanced tree, so it takes five levels instead of a carry chain
  function key_ge;
    input [22:0] a;
    input [22:0] b;
    reg   [31:0] greater;
    reg   [31:0] equal;
    integer      level;
    integer      i;
    begin
      greater = 32'd0;
      equal = {32{1'b1}};
      greater[22:0] = b & ~a;
      equal[22:0] = ~(a ^ b);
      for (level = 0; level < 5; level = level + 1) begin
        for (i = 0; i < (16 >> level); i = i + 1) begin
          greater[i] = greater[2*i+1] | (equal[2*i+1] & greater[2*i]);
          equal[i] = equal[2*i+1] & equal[2*i];
        end
      end
      key_ge = ~greater[0];
    end
  endfunction

  // Top three of four keys, best first; equal keys rank by position
  function [68:0] top3_of4;
    input [91:0] keys;
    reg   [22:0] k0;
    reg   [22:0] k1;
    reg   [22:0] k2;
    reg   [22:0] k3;
    reg   [1:0]  rank0;
    reg   [1:0]  rank1;
    reg   [1:0]  rank2;
    reg   [1:0]  rank3;
    reg          c01;
    reg          c02;
    reg          c03;
    reg          c12;
    reg          c13;
    reg          c23;
    integer      slot;
    begin
      k0 = keys[22:0];
      k1 = keys[45:23];
      k2 = keys[68:46];
      k3 = keys[91:69];
      c01 = key_ge(k0, k1);
      c02 = key_ge(k0, k2);
      c03 = key_ge(k0, k3);
      c12 = key_ge(k1, k2);
      c13 = key_ge(k1, k3);
      c23 = key_ge(k2, k3);
      rank0 = {1'b0, ~c01} + {1'b0, ~c02} + {1'b0, ~c03};
      rank1 = {1'b0, c01} + {1'b0, ~c12} + {1'b0, ~c13};
      rank2 = {1'b0, c02} + {1'b0, c12} + {1'b0, ~c23};
      rank3 = {1'b0, c03} + {1'b0, c13} + {1'b0, c23};
      top3_of4 = 69'd0;
      for (slot = 0; slot < 3; slot = slot + 1) begin
        top3_of4[23*slot +: 23] = ({23{rank0 == slot[1:0]}} & k0) | ({23{rank1 == slot[1:0]}} & k1) | ({23{rank2 == slot[1:0]}} & k2) | ({23{rank3 == slot[1:0]}} & k3);
      end
    end
  endfunction

  // Top three of two sorted lists and one extra key; x wins ties over y, y over z
  function [68:0] merge3_3_1;
    input [68:0] x;
    input [68:0] y;
    input [22:0] z;
    reg   [8:0]  rank_x;
    reg   [8:0]  rank_y;
    reg   [2:0]  rank_z;
    reg          xy;
    integer      p;
    integer      q;
    integer      slot;
    begin
      rank_z = 3'd0;
      for (p = 0; p < 3; p = p + 1) begin
        rank_x[3*p +: 3] = p[2:0];
        rank_y[3*p +: 3] = p[2:0];
      end
      for (p = 0; p < 3; p = p + 1) begin
        for (q = 0; q < 3; q = q + 1) begin
          xy = key_ge(x[23*p +: 23], y[23*q +: 23]);
          rank_x[3*p +: 3] = rank_x[3*p +: 3] + {2'b00, ~xy};
          rank_y[3*q +: 3] = rank_y[3*q +: 3] + {2'b00, xy};
        end
        rank_x[3*p +: 3] = rank_x[3*p +: 3] + {2'b00, ~key_ge(x[23*p +: 23], z)};
        rank_y[3*p +: 3] = rank_y[3*p +: 3] + {2'b00, ~key_ge(y[23*p +: 23], z)};
        rank_z = rank_z + {2'b00, key_ge(x[23*p +: 23], z)} + {2'b00, key_ge(y[23*p +: 23], z)};
      end
      merge3_3_1 = 69'd0;
      for (slot = 0; slot < 3; slot = slot + 1) begin
        merge3_3_1[23*slot +: 23] = {23{rank_z == slot[2:0]}} & z;
        for (p = 0; p < 3; p = p + 1) begin
          merge3_3_1[23*slot +: 23] = merge3_3_1[23*slot +: 23] | ({23{rank_x[3*p +: 3] == slot[2:0]}} & x[23*p +: 23]) | ({23{rank_y[3*p +: 3] == slot[2:0]}} & y[23*p +: 23]);
        end
      end
    end
  endfunction

  // Top three of two sorted lists; x wins ties
  function [68:0] merge3_3;
    input [68:0] x;
    input [68:0] y;
    reg   [8:0]  rank_x;
    reg   [8:0]  rank_y;
    reg          xy;
    integer      p;
    integer      q;
    integer      slot;
    begin
      for (p = 0; p < 3; p = p + 1) begin
        rank_x[3*p +: 3] = p[2:0];
        rank_y[3*p +: 3] = p[2:0];
      end
      for (p = 0; p < 3; p = p + 1) begin
        for (q = 0; q < 3; q = q + 1) begin
          xy = key_ge(x[23*p +: 23], y[23*q +: 23]);
          rank_x[3*p +: 3] = rank_x[3*p +: 3] + {2'b00, ~xy};
          rank_y[3*q +: 3] = rank_y[3*q +: 3] + {2'b00, xy};
        end
      end
      merge3_3 = 69'd0;
      for (slot = 0; slot < 3; slot = slot + 1) begin
        for (p = 0; p < 3; p = p + 1) begin
          merge3_3[23*slot +: 23] = merge3_3[23*slot +: 23] | ({23{rank_x[3*p +: 3] == slot[2:0]}} & x[23*p +: 23]) | ({23{rank_y[3*p +: 3] == slot[2:0]}} & y[23*p +: 23]);
        end
      end
    end
  endfunction

  genvar g;
  genvar j;
  genvar k;

  // Emit ordering
  // The merge unit offers an emit only after every count item of its block has been taken,
  // and it may offer count items of later blocks next to it. While an emit is offered we
  // take no count item, and the emit waits until the items in flight have reached their
  // trackers, so a tracker is read after its last item and before it is refilled.
  reg  a0_valid;
  reg  a1_valid;
  reg  a2_valid;
  reg  a3_valid;
  reg  b1_valid;
  reg  b2_valid;

  wire stages_empty = ~a0_valid & ~a1_valid & ~a2_valid & ~a3_valid & ~b1_valid & ~b2_valid;

  assign a_ready = ~e_valid;
  assign b_ready = ~e_valid;
  assign e_ready = stages_empty & rec_ready;
  assign busy = ~stages_empty;

  wire a_take = a_valid & ~e_valid;
  wire b_take = b_valid & ~e_valid;

  // A input register
  // The 8x8 counts come from a multiplexer in the drain, so they are registered before
  // any comparison.
  reg  [1:0]   a0_tracker;
  reg          a0_first;
  reg          a0_half;
  reg          a0_word;
  reg  [255:0] a0_count;
  reg          a0_has66;
  reg  [15:0]  a0_count66;
  wire         a0_clk;

  ipa_clock_gate u_gate_a0 (
    .clk     (clk),
    .en      (a_take),
    .scan_en (scan_en),
    .gclk    (a0_clk)
  );

  always @(posedge a0_clk) begin
    a0_tracker <= a_tracker;
    a0_first <= a_first;
    a0_half <= a_half;
    a0_word <= a_word;
    a0_count <= a_count;
    a0_has66 <= a_has66;
    a0_count66 <= a_count66;
  end

  // A item keys
  wire [22:0] a_key [0:15];
  wire [22:0] a_key66 = a0_has66 ? {a0_count66, ~7'd66} : 23'd0;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_a_bank
      for (k = 0; k < 4; k = k + 1) begin : g_a_counter
        localparam [2:0] BANK = j;
        localparam [1:0] COUNTER = k;

        assign a_key[4*j+k] = {a0_count[16*(4*j+k) +: 16], ~mode_of({a0_half, 2'b00} | BANK, a0_word, COUNTER)};
      end
    end
  endgenerate

  // A stage 1: top three of each bank
  reg  [1:0]  a1_tracker;
  reg         a1_first;
  reg  [68:0] a1_list [0:3];
  reg  [22:0] a1_key66;
  wire        a1_clk;

  ipa_clock_gate u_gate_a1 (
    .clk     (clk),
    .en      (a0_valid),
    .scan_en (scan_en),
    .gclk    (a1_clk)
  );

  always @(posedge a1_clk) begin
    a1_tracker <= a0_tracker;
    a1_first <= a0_first;
    a1_list[0] <= top3_of4({a_key[3], a_key[2], a_key[1], a_key[0]});
    a1_list[1] <= top3_of4({a_key[7], a_key[6], a_key[5], a_key[4]});
    a1_list[2] <= top3_of4({a_key[11], a_key[10], a_key[9], a_key[8]});
    a1_list[3] <= top3_of4({a_key[15], a_key[14], a_key[13], a_key[12]});
    a1_key66 <= a_key66;
  end

  // A stage 2: two lists, mode 66 joins the upper one
  reg  [1:0]  a2_tracker;
  reg         a2_first;
  reg  [68:0] a2_list0;
  reg  [68:0] a2_list1;
  wire        a2_clk;

  ipa_clock_gate u_gate_a2 (
    .clk     (clk),
    .en      (a1_valid),
    .scan_en (scan_en),
    .gclk    (a2_clk)
  );

  always @(posedge a2_clk) begin
    a2_tracker <= a1_tracker;
    a2_first <= a1_first;
    a2_list0 <= merge3_3(a1_list[0], a1_list[1]);
    a2_list1 <= merge3_3_1(a1_list[2], a1_list[3], a1_key66);
  end

  // A stage 3: top three of the item, next to the tracker's current list
  // The tracker is looked up one stage early. When the item ahead updates the same
  // tracker in this cycle, its new list is taken instead.
  wire [68:0] a_track [0:3];
  wire [68:0] a_track_new;
  reg  [1:0]  a3_tracker;
  reg  [68:0] a3_list;
  reg  [68:0] a3_old;
  wire        a3_clk;
  wire        a3_forward = a3_valid & (a3_tracker == a2_tracker);

  ipa_clock_gate u_gate_a3 (
    .clk     (clk),
    .en      (a2_valid),
    .scan_en (scan_en),
    .gclk    (a3_clk)
  );

  always @(posedge a3_clk) begin
    a3_tracker <= a2_tracker;
    a3_list <= merge3_3(a2_list0, a2_list1);
    if (a2_first) begin
      a3_old <= 69'd0;
    end else if (a3_forward) begin
      a3_old <= a_track_new;
    end else begin
      a3_old <= a_track[a2_tracker];
    end
  end

  // 8x8 trackers
  assign a_track_new = merge3_3(a3_old, a3_list);

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_a_track
      wire       track_clk;
      reg [68:0] entry;

      ipa_clock_gate u_gate (
        .clk     (clk),
        .en      (a3_valid & (a3_tracker == g)),
        .scan_en (scan_en),
        .gclk    (track_clk)
      );

      always @(posedge track_clk) begin
        entry <= a_track_new;
      end

      assign a_track[g] = entry;
    end
  endgenerate

  // B item keys
  wire [22:0] b_key [0:7];
  wire [22:0] b_key66 = b_has66 ? {b_count66, ~7'd66} : 23'd0;

  generate
    for (j = 0; j < 2; j = j + 1) begin : g_b_bank
      for (k = 0; k < 4; k = k + 1) begin : g_b_counter
        localparam [2:0] BANK = j;
        localparam [1:0] COUNTER = k;

        assign b_key[4*j+k] = {b_count[16*(4*j+k) +: 16], ~mode_of({b_pair, 1'b0} | BANK, b_word, COUNTER)};
      end
    end
  endgenerate

  // B stage 1: top three of each bank
  reg  [2:0]  b1_tracker;
  reg         b1_first;
  reg  [68:0] b1_list0;
  reg  [68:0] b1_list1;
  reg  [22:0] b1_key66;
  wire        b1_clk;

  ipa_clock_gate u_gate_b1 (
    .clk     (clk),
    .en      (b_take),
    .scan_en (scan_en),
    .gclk    (b1_clk)
  );

  always @(posedge b1_clk) begin
    b1_tracker <= b_tracker;
    b1_first <= b_first;
    b1_list0 <= top3_of4({b_key[3], b_key[2], b_key[1], b_key[0]});
    b1_list1 <= top3_of4({b_key[7], b_key[6], b_key[5], b_key[4]});
    b1_key66 <= b_key66;
  end

  // B stage 2: top three of the item, next to the tracker's current list
  wire [68:0] b_track [0:6];
  wire [68:0] b_track_new;
  reg  [2:0]  b2_tracker;
  reg  [68:0] b2_list;
  reg  [68:0] b2_old;
  wire        b2_clk;
  wire        b2_forward = b2_valid & (b2_tracker == b1_tracker);

  ipa_clock_gate u_gate_b2 (
    .clk     (clk),
    .en      (b1_valid),
    .scan_en (scan_en),
    .gclk    (b2_clk)
  );

  always @(posedge b2_clk) begin
    b2_tracker <= b1_tracker;
    b2_list <= merge3_3_1(b1_list0, b1_list1, b1_key66);
    if (b1_first) begin
      b2_old <= 69'd0;
    end else if (b2_forward) begin
      b2_old <= b_track_new;
    end else begin
      b2_old <= b_track[b1_tracker];
    end
  end

  // Parent trackers: P0 to P3, R0, R1, TOP
  assign b_track_new = merge3_3(b2_old, b2_list);

  generate
    for (g = 0; g < 7; g = g + 1) begin : g_b_track
      wire       track_clk;
      reg [68:0] entry;

      ipa_clock_gate u_gate (
        .clk     (clk),
        .en      (b2_valid & (b2_tracker == g)),
        .scan_en (scan_en),
        .gclk    (track_clk)
      );

      always @(posedge track_clk) begin
        entry <= b_track_new;
      end

      assign b_track[g] = entry;
    end
  endgenerate

  // Pipeline valid bits
  always @(posedge clk) begin
    if (rst) begin
      a0_valid <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
    end else begin
      a0_valid <= a_take;
      a1_valid <= a0_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      b1_valid <= b_take;
      b2_valid <= b1_valid;
    end
  end

  // Record build
  // The record goes to the queue in the cycle the emit is taken, because its output
  // register is the first flop on the way to the port.
  wire [68:0] emit_list = e_kind ? b_track[e_tracker] : a_track[e_tracker[1:0]];

  assign rec_valid = e_valid & stages_empty;
  assign rec_data[7:0] = e_tile;
  assign rec_data[9:8] = e_level;
  assign rec_data[12:10] = e_col;
  assign rec_data[15:13] = e_row;
  assign rec_data[22:16] = ~emit_list[6:0];
  assign rec_data[29:23] = ~emit_list[29:23];
  assign rec_data[36:30] = ~emit_list[52:46];
  assign rec_data[52:37] = emit_list[22:7];
  assign rec_data[68:53] = emit_list[45:30];
  assign rec_data[84:69] = emit_list[68:53];
  assign rec_data[85] = e_err;
  assign rec_data[95:86] = 10'd0;

endmodule
